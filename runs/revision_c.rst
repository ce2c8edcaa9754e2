Revision C of mvdr_engine: ECO 2 in the sources, base B's pins (r22, r23, r25 to r27)
=====================================================================================

Release 1.3 handed off ECO 2, made in metal on base B's spare cells. Revision C takes ECO 2's
patch set into rtl/, model/, tb/ and tests/ unchanged (commit 498fc5f), adds the lane-count macro
that the level's design file sets, and freezes the RTL again at commit 32c97fb. The two-lane block
is laid out again from these sources at the locked outline, with its spare cells, so that a new
all-layer block carries every fix made so far.

Pins
----

The chip routes to the eight engines at base B's pins, so revision C keeps them. The pin places
of base B's abstract stand in ``flow/mvdr_engine_pins.tsv``, written once by
``flow/pin_table.py`` from the abstract as committed in 1d29870. The build never writes the table
again, because ``make update-views`` overwrites the abstract. The pin step places every pin from
it, and the floorplan check compares every pin of the placed and of the routed DEF with it. Its
damaged copies move ``in_data[0]`` two tracks along its edge and put ``beam_valid`` on M6, and
both fail::

    self-test, pin moved along its edge: caught: pin in_data[0] at (0.042, 46.188) um, the pin table has (0.042, 45.996)
    pins: 127 rows in flow/mvdr_engine_pins.tsv, compared with 127 signal pins
    floorplan check passed

Revision C's abstract equals base B's byte for byte. Against release 1.2, base B had moved 64
pins (57 west, 7 east) by up to 4.7 um; from base B on they stay.

Runs
----

r22 is the flow on commit d3ac379 to GDS, 9 minutes at eight threads. r23 is the whole sign-off
of that layout with ``--record`` on commit 1c21847, whose later commits change only tests, views
and documents::

    PASS  slack        36 of 36 items passed, 322 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  gatesim      24 of 24 items passed, 1162 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record is not applicable because the run wrote ``runs/signoff.csv``. The own checks (spares, scan
shift, reset, broadside weights, register file, clock figures) and the floorplan check of the
legalized and routed layouts passed on r22, each after its damaged copy failed.

.. list-table:: Base B against revision C
   :header-rows: 1

   * - Figure
     - Base B (r17)
     - Revision C (r23)
   * - Cells after synthesis (sign-off's count)
     - 30,743
     - 30,674
   * - Standard cells after routing, of them spares
     - 35,499, 844
     - 35,635, 844
   * - Standard-cell area, of it spares
     - 5,975.4 um\ :sup:`2`, 105.65 um\ :sup:`2`
     - 5,981.1 um\ :sup:`2`, 105.65 um\ :sup:`2`
   * - Largest distance from a row site to a grid cluster
     - 17.09 um
     - 16.66 um
   * - Hold buffers (scan, memory, ports, other)
     - 1,483 (60, 311, 112, 1,000)
     - 1,780 (62, 357, 216, 1,145)
   * - Setup slack, func, SS / TT / FF
     - +28.0 / +183.6 / +218.7 ps
     - +29.5 / +165.8 / +209.2 ps
   * - Hold slack, FF / TT / SS
     - +8.7 / +15.1 / +25.4 ps
     - +9.5 / +14.3 / +24.2 ps
   * - Power in the workload run (estimate)
     - 24.27 mW
     - 24.18 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.31% / 1.85%
     - 1.25% / 1.83%
   * - SLVT share
     - 4.9%
     - 6.1%
   * - Clock at SS: flops' arrival, skew, worst clock-pin slew
     - 195 to 230 ps, 35.6 ps, 57.4 ps
     - 196 to 238 ps, 41.5 ps, 54.5 ps
   * - Wire length
     - 264,048 um
     - 264,742 um
   * - Pins against base B
     - 
     - 127 of 127 at base B's places

The TT and FF setup figures are each corner's worst path, which is a scan input at TT and FF in
revision C. Every other target of base B holds: latency 14 with spread 0, interval 8, weight
latency 343, register-file reads in one cycle (worst +74.9 ps, 100% of the flops gated), SLVT
under 25%, IR drop under 3%, the locked outline, and the spare counts and reach.

Hold buffers
------------

Revision C misses one target: its hold buffers should stay within 5% of base B's 1,483, and there
are 1,780. Power stays within 5% (24.18 against 24.27 mW). We compared base B, rebuilt from its
commit on this machine (1,483 again, the same netlist), with r22 string by string, and read the
clock arrivals at FF of both:

- 196 buffers end at the input ports against 102. Each ``in_*`` bit has 0 ps of input delay
  counted from the mean clock arrival, and the port flops sat 6.8 ps before the mean in base B
  but 2.4 ps before it in r22 (114.3 and 121.3 ps against 121.1 and 123.7 ps), so each bit needs
  two buffers more.
- 313 buffers end at beamformer flops against 144, 248 of them at ``u_beamformer.active``, which
  copies the shadow weights in one cycle with no logic between. The copy is clocked 3.3 ps after
  its source in r22 and 1.6 ps after it in base B, so most of its 256 bits crossed the hold
  margin.
- At the banks 246 against 151, at the transform SRAMs 108 against 160, and at the committed
  configuration 291 against 370, each following which leaves of the tree came out a few ps
  earlier.

Synthesis of the new sources gave 69 cells fewer, so global placement and the tree came out different,
and a shift of 2 to 7 ps in a few leaves moves some hundreds of buffers. Runs r14 (1,370), r16
(1,483) and release 1.1 (1,778) span the same range with the same flow. We tried three changes at
these causes in a scratch folder, from the legalized placement of r22 on:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold buffers
     - Setup SS, hold FF (flow)
   * - r22
     - none
     - 1,780
     - +21.6, +9.7 ps
   * - r25
     - Hold margin 4 ps in the repair after the tree, 10 ps at global route as before. The
       placement estimate of hold lay within 3.3 ps of the extracted one for 99% of the endpoints
       (``runs/closure.rst``), so global route, whose wires come closer, finishes the repair.
     - 1,686
     - +19.6, +9.1 ps
   * - r26
     - The clock gates of ``u_beamformer.active`` and ``u_config.committed`` take the clock one
       tree buffer up, so the copies are clocked before their source banks.
     - 1,730
     - +18.3, +8.6 ps
   * - r27
     - both
     - 1,726
     - +19.1, +9.6 ps

The earlier copies removed the hold buffers at the copies but added as many on the paths that
the copies launch, and r25's 94 fewer buffers leave it 14% above base B. None of the three reaches
the target, none was signed off, and the flow stays as in r22. The best figure is r25's 1,686.
Revision C is handed off with 1,780 hold buffers, 297 more than base B and 27.5 um\ :sup:`2` more
of their area.
