Closure at the frozen outline (r5, signed off)
==============================================

Run r4 signed off, but hold repair had added 6,368 buffers, 16% of the cells. We counted them
by the endpoint that each string of hold buffers ends at (``flow/hold_buffers.py`` on the routed
netlist). Three quarters ended at scan inputs. Two causes stood out in the paths. The chains
were ordered on the trial placement, before timing-driven placement moved the flops, so
neighbours on a chain sat on different branches of the tree. Hold was also padded by 15 ps,
although the constraints already hold the 8 ps uncertainty and the OCV derates. Unbuffered links
in r4 met hold at FF with 13 to 14 ps to spare where the capturing flop was clocked about 20 ps
after the launching one, so the buffers came from the skew between distant leaves and from the
margin.

We stitch the chains again on the legalized placement, before the tree, with sixteen balanced
chains west to east as before. We derived the hold margin from r4's routed netlist. At FF, the
placement estimate of hold slack exceeded the extracted slack by at most 8.3 ps on the 6,057
endpoints estimated under 25 ps, and 99% were within 3.3 ps. So the margin is now 10 ps. It
binds only at FF, where r4's worst hold was 12.1 ps against 32.6 ps at SS.

The outline now stands fixed in the flow's settings (die 150.498 x 93.96 um), and the floorplan
check fails on any other. The same check now also runs, with no cell allowed in a halo, on the
legalized placement and on the routed DEF. Both pass: the cut rows keep every cell out of the
halos once legalized. The 27 to 62 cells that global placement leaves in each halo are noted
there only, as before.

Run r5 rebuilt the layout from the floorplan (commit 8984f3e) and signed it off, recording the
figures that moved in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 655 s
    PASS  gatesim      24 of 24 items passed, 1212 s
    PASS  mutants      2 of 2 items passed, 1333 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 25 minutes with the sign-off at four jobs. Record is not applicable because this
run wrote the file. The goals include the die area (14,141 um\ :sup:`2`).

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - Hold buffers at scan inputs (strings)
     - 4,849 (3,914)
     - 3,139 (2,786)
   * - Hold buffers at memory inputs (strings)
     - 365 (148)
     - 221 (102)
   * - Hold buffers at other functional endpoints (strings)
     - 1,154 (853)
     - 1,246 (1,024)
   * - Hold buffers in all, their area
     - 6,368, 510 um\ :sup:`2`
     - 4,606, 358 um\ :sup:`2`
   * - Hold buffers inserted after the tree, at global route
     - 5,596, 772
     - 3,627, 979
   * - Standard cells, area, utilization
     - 39,596, 6,307 um\ :sup:`2`, 60.3%
     - 37,571, 6,148 um\ :sup:`2`, 59.2%
   * - Setup slack, func, SS
     - +28.1 ps
     - +30.6 ps
   * - Hold slack, FF and SS
     - +12.1 ps, +32.6 ps
     - +8.5 ps, +23.8 ps
   * - Power in the workload run (estimate)
     - 24.43 mW
     - 24.35 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.31%, 1.73%
     - 1.26%, 1.74%
   * - SLVT share
     - 12.0%
     - 11.9%

The memory class is the 50 ps hold that the memories' views ask at every input. It fell with
the margin. The other functional class grew by 92 buffers, mostly at global route, where the
lower margin leaves more endpoints for the estimate of routed wires to catch. The FF hold slack
fell by 3.6 ps, less than the 5 ps cut from the margin, and the extracted slack lies 1.6 ps under
the flow's estimate at global route (+10.1 ps).

ECO stage
---------

The new ECO stage times the routed layout on its extracted wires before the final stage. In r5
nothing failed (slow setup +23.6 ps, fast hold +8.5 ps, no slew, capacitance or fanout
violation), so the stage passed the database on unchanged. Its first version repaired anyway:
the repair padded 193 endpoints that it judged too narrow for coupling, with 109 buffers and
885 nets routed again, and no router violation. No limit asks for that margin, so the stage now
repairs only where something fails (commit 8984f3e). A forced test on r4's layout with a 25 ps
hold margin inserted 6,160 buffers and routed them incrementally with no violations in 27 s.

Clock figures
-------------

The new clock report times the routed tree with the extracted wires, one corner at a time. All
figures lie within the bounds that the specification derives in Section "Clock tree".

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - all flops, earliest to latest (skew)
     - 198.1 to 240.3 (42.2)
     - 116.2 to 142.8 (26.6)
   * - register-file flops
     - 205.5 to 234.5 (29.0)
     - 120.4 to 137.0 (16.6)
   * - transform SRAM clock pins
     - 210.1 to 231.6 (21.5)
     - 122.8 to 133.7 (10.9)
   * - bank clock pins
     - 206.2 to 230.3 (24.1)
     - 119.9 to 133.6 (13.7)
   * - worst slew at a clock pin
     - 53.8, bound 60
     - 40.3

The worst slew is at a clock gate's clock pin, 6.2 ps under the bound at SS. The skew bound of
50.9 ps is held without the derates, as sign-off takes port registers.

Own checks
----------

All sixteen chains flush (448 or 449 flops each). The reset simulation passes on the RTL and on
the routed netlist, where 4,763 cycles show no unknown control output. The register-file report
gives 1,648 of 1,648 flops behind 44 clock gates and one-cycle read paths, worst slack 161 ps
from the Y port's address. Each check failed first on its damaged input.

Not checked here: the memories' power, drop and timing at SS and FF rest on typical-only
abstract views and are estimates. The reset simulation of the netlist covers one reset pulse.
The scan check shifts at zero delay.
