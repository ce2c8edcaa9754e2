Memory clock gates and bump feed points (r3, signed off)
=========================================================

Run r2 passed every check but left two points open. The memories drew 46.8 of the block's
52.1 mW in the workload run, because their Liberty views charge every edge of their clock pins
and those pins ran free. The drop of r2 (1.93% on VSS) also rested on feed points every 5.4 um along
every M9 pin, far denser than any bump array.

We put a clock gate in each memory wrapper (commit 53b189d; the feed points below were
committed with the record in 2c2d17b), enabled in the cycles that use
that port: ``ce_in`` for the SRAMs, ``ren_in`` and ``wen_in`` for the banks' two clocks. The
behaviour at the pins is unchanged and every bench run passes as before. The clock-tree hook
leaves a memory behind its own gate on that gate's output, where the tree reaches it through
the gate. The sign-off configuration now feeds each rail through six 16 um bumps on a grid of
about 45 x 50 um, each taken as three points on the M9 strap under it.

The rebuild from synthesis took 3 minutes, the whole sign-off 18 minutes. A ``make signoff``
from a fresh clone of commit 2c2d17b rebuilt the layout from synthesis, ran the sign-off and the
own checks, and passed in 38 minutes, with the record check now comparing against
``runs/signoff.csv`` (``SIGNOFF PASS mvdr_engine: 29 passed``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
     - r3
   * - Verdict
     - OPEN (record only)
     - PASS
   * - Setup slack, func, SS
     - +31.8 ps
     - +28.1 ps
   * - Hold slack, FF
     - +12.6 ps
     - +12.1 ps
   * - Power, of it memories
     - 52.1 mW, 46.8 mW
     - 24.4 mW, 19.3 mW
   * - IR drop, VDD and VSS
     - 1.52% and 1.93% (119 points a rail)
     - 1.31% and 1.73% (18 points a rail)
   * - Clock-pin slew (TT), skew
     - 25.9 ps, 25.6 ps
     - 30.5 ps, 27.9 ps
   * - Cells, area, utilization
     - 39,805, 6,377 um\ :sup:`2`, 60.8%
     - 39,596, 6,307 um\ :sup:`2`, 60.3%
   * - SLVT share
     - 13.1%
     - 12.0%

Sign-off report, last lines::

    PASS  mutants      2 of 2 items passed, 917 s
            note: survivor 24 (all): rtl/mvdr_regfile.sv:57: u_solver.u_regfile.g_entry[26].stored_value[17] stuck at 0
    PASS  power        3 of 3 items passed, 980 s
    PASS  ir           2 of 2 items passed, 1048 s
    SIGNOFF PASS mvdr_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the routed netlist: all sixteen scan chains flush (448 or
449 flops each), no control output is unknown after reset, and the register-file report gives
1,648 of 1,648 flops behind 44 clock gates with every read port reaching its operand register in
one cycle (worst slack 151 ps, from the Z port's address).

Not checked here: the memories' power and timing rest on typical-only abstract views, so the
power and drop figures are estimates. The kit has no antenna rules. The die shrank by 0.2 um in
width against p1, because the floorplan is sized from the synthesized area, which the new gates
changed.
