Release 1.0 (r6)
================

Release 1.0 is commit 0eb2550. We ran ``make release`` from a fresh clone of
that commit with an empty build folder. It ran synthesis, the flow to GDS with the ECO stage, the
hand-off views with the own checks, the sign-off run with ``--release`` and the layout checks,
in 34 minutes on eight threads (the sign-off at four jobs). From its report::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        36 of 36 items passed, 638 s
    PASS  bench        15 of 15 items passed, 1269 s
    PASS  mutants      2 of 2 items passed, 1718 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt views equal the committed ones: the LEF byte for byte, and no entry of the three
timing models differs. Every figure of the report equals run r5's, apart from the simulator's
own run time. The own checks passed: all sixteen chains flush (1,010 shift cycles), the reset
simulation passes on the RTL and on the routed netlist, the register-file report and the clock
figures pass, and the floorplan check passes on the legalized placement and the routed DEF.

The sustained-workload bench run (``workload``, 16,727 cycles) carried eight blocks and gave
1,024 beam samples in eight complete second halves, one every 8 cycles, with a latency of
14 cycles. Its four window closes were each answered by new weights 343 cycles later.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
   * - Setup slack, func, SS
     - +30.6 ps
   * - Hold slack, FF
     - +8.5 ps
   * - Standard cells, area
     - 37,571, 6,148 um\ :sup:`2`
   * - Die
     - 150.498 x 93.96 um (14,141 um\ :sup:`2`)
   * - Power in the workload run (estimate)
     - 24.35 mW
   * - IR drop, worst rail (estimate)
     - 1.74%

Nothing is open and ``signoff/pending`` lists nothing. The memories' timing at SS and FF, the
power and the drop rest on typical-only abstract views and are estimates.

Release 1.1 (r10)
=================

Release 1.1 is commit d5d2cde. We ran ``make release`` from a fresh clone of that commit with an
empty build folder, in 39 minutes on eight threads (the sign-off at four jobs). From its report::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 860 s
    PASS  bench        15 of 15 items passed, 1457 s
    PASS  mutants      2 of 2 items passed, 1952 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEF is identical to r9's, and every figure of the report equals r9's apart from the
simulator's own run time. The rebuilt abstract and timing models equal the committed ones. The
own checks passed: all sixteen chains flush (1,010 shift cycles), the reset simulation passes
on the RTL and on the routed netlist, and the register-file report and the clock figures pass.
The floorplan check passes on the legalized placement and the routed DEF, and the routed netlist
has 1,778 hold buffers, 63 of them at scan inputs.

The sustained-workload bench run (``workload``, 16,727 cycles) carried eight blocks and gave
1,024 beam samples in eight complete second halves, one every 8 cycles, with a latency of
14 cycles. Its four window closes were each answered by new weights 343 cycles later.

Nothing is open and ``signoff/pending`` lists nothing. The memories' timing at SS and FF, the
power and the drop rest on typical-only abstract views and are estimates.

Release 1.2 (r12)
=================

Release 1.2 is commit 3d669e3, and its hand-off is ECO 1's layout on release 1.1's base. We ran
``make release`` from a fresh clone of that commit with an empty build folder, in 72 minutes on
eight threads (each sign-off at four jobs). It built release 1.1's layout from synthesis with its
views and own checks, signed it off with the release bars, then made ECO 1 on it (plan, change,
incremental route, final stages, views, own checks) and signed that off with the release bars in
its own configuration. From the two reports::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 899 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       7 of 7 items passed, 182 s
    PASS  slack        36 of 36 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1855 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_eco1: 31 passed; not applicable: antenna, levels, faults

Release 1.1's routed DEF is identical to r10's, and ECO 1's to r11's. Every figure of the ECO's
report equals r11's apart from the simulator's own run time. The committed abstract and timing
models passed ``rebuilt`` against both layouts. The own checks passed on both layouts, with the
weights of the ECO's netlist held at their broadside reset value in the reset simulation, and the
floorplan check passed on the legalized placement and both routed DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 layout (r12)
     - ECO 1 layout (r12)
   * - Setup slack, func, SS
     - +27.7 ps
     - +27.7 ps
   * - Hold slack, FF
     - +9.7 ps
     - +9.7 ps
   * - Cells added, removed, resized; nets routed again
     - 
     - 8, 8, 0; 18
   * - Standard cells, area
     - 34,928, 5,926 um\ :sup:`2`
     - 34,928, 5,926 um\ :sup:`2`
   * - Power in the workload run (estimate)
     - 24.29 mW
     - 24.34 mW
   * - IR drop, worst rail (estimate)
     - 1.74%
     - 1.74%

Nothing is open and ``signoff/pending`` lists nothing.

Release 1.3 (r20)
=================

Release 1.3 is commit 41cc8c1, and its hand-off is ECO 2's layout on base revision B. We ran
``make release`` from a fresh clone of that commit with an empty build folder, in 61 minutes on
eight threads (each sign-off at four jobs). It built base B from synthesis, spare cells included,
with its views and own checks, signed it off with the release bars, then made ECO 2 on it (plan
with its must-fail runs and proof, metal-only change and route, final stages, views, own checks)
and signed that off with the release bars in its own configuration. From the two reports::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 928 s
    PASS  mutants      2 of 2 items passed, 1560 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 163 s
    PASS  slack        36 of 36 items passed, 691 s
    PASS  mutants      2 of 2 items passed, 1523 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_eco2: 31 passed; not applicable: antenna, levels, faults

Base B's routed DEF is identical to r16's, and ECO 2's to r19's; ECO 2's stage again routed the 10
planned nets and no other. The committed abstract and timing models passed ``rebuilt`` against
both layouts. The own checks passed on both layouts, the spare check with ECO 2's mapping among
them, and the floorplan check passed on the legalized placement and both routed DEFs. With the
test of mutant 103 in the ECO's cases, its mutation run caught 29 of 30 mutants and 20 of 20 in
control logic, as base B's did.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base B (r20)
     - ECO 2 (r20)
   * - Setup slack, func, SS
     - +28.0 ps
     - +27.9 ps
   * - Hold slack, FF
     - +8.7 ps
     - +8.7 ps
   * - Cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 10
   * - Standard cells (spares), area
     - 35,499 (844), 5,975 um\ :sup:`2`
     - 35,499 (844, 4 in use), 5,975 um\ :sup:`2`
   * - Power in the workload run (estimate)
     - 24.27 mW
     - 24.27 mW
   * - IR drop, worst rail (estimate)
     - 1.85%
     - 1.85%

Nothing is open and ``signoff/pending`` lists nothing.

Release 1.4 (r28, r29)
======================

Release 1.4 is commit af3acd8. Its hand-off is revision C's layout of ``mvdr_engine`` and the
layout of ``mvdr_engine_l1``, each with its views under its own name.

Run r28 was ``make release`` from a fresh clone of commit 314976b, and it passed for both blocks
as below. The floorplan check then got each block's fixed outline in its own table (af3acd8),
because it had compared the die only with the level's settings. Run r29 repeated ``make release``
from a fresh clone of af3acd8 in 70 minutes and gave the same result: both routed DEFs equal
r28's, both reports give 30 passed with the same figures, and the floorplan check's new damaged
copy, with the settings and the die widened together, failed on both blocks before the check
passed. The rest of this section describes r28.

We ran ``make release`` from a fresh clone of commit 314976b. Both blocks went from synthesis to GDS side by side at eight
threads each, and then each got its views with the own checks, the sign-off run with
``--release`` and the layout check, one block after the other. The whole run took 65 minutes,
the sign-offs at four jobs. From the two reports::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 30 passed; not applicable: frozen, antenna, levels, faults

Both routed DEFs are identical to r22's and r21's, and every figure of both reports equals r23's
and r24's apart from the simulator's own run time. The views were renamed after each block, and
the rename failed on each damaged view as it should. The own checks passed on both blocks: the
spare check, the scan shift through all sixteen chains (1,024 and 982 shift cycles), the reset
checks on the RTL and the routed netlist, the broadside weights, the register-file report and the
clock figures. The floorplan check passed on the legalized and routed layouts of both, with the
pin check of ``mvdr_engine`` (127 of 127 pins at base B's places). Both engines give a beam
latency of 14 cycles, and the check of that failed first on its damaged report.

.. list-table::
   :header-rows: 1

   * - Figure
     - mvdr_engine (r28)
     - mvdr_engine_l1 (r28)
   * - Setup slack, func, SS
     - +29.5 ps
     - +31.0 ps
   * - Hold slack, FF
     - +9.5 ps
     - +9.4 ps
   * - Standard cells (spares), area
     - 35,635 (844), 5,981 um\ :sup:`2`
     - 32,673 (862), 5,568 um\ :sup:`2`
   * - Hold buffers
     - 1,780
     - 1,202
   * - Power in the workload run (estimate)
     - 24.18 mW
     - 21.94 mW
   * - Weight latency
     - 343 cycles
     - 361 cycles

The continuous integration script passed from fresh clones with an empty HOME, of commit 4eff657
in 406 s (6.8 minutes) and of b522f03 in 420 s. It runs both blocks side by side: the model's tests at each lane
count, lock, design, bench, coverage and mutants, the flow through global placement with its
floorplan check, the equivalence proof and the early sign-off, and then the latency check across
the two blocks.

Nothing is open and ``signoff/pending`` lists nothing. The hold-buffer target of this release is
missed on ``mvdr_engine`` (1,780 against base B's 1,483, ``runs/revision_c.rst``). The memories'
timing at SS and FF, the power and the drop rest on typical-only abstract views and are
estimates.

Release 1.5 (r35)
=================

Release 1.5 is commit 92415e7. Its hand-off is revision D's layout of ``mvdr_engine``, signed off
at 983.04 MHz and at 1,081.344 MHz, and the layout of ``mvdr_engine_l1`` with its bank group
beside the SRAM group and its pins at release 1.4's places.

A first attempt on cce084e stopped in the flow of ``mvdr_engine`` before any sign-off: under the
release's parallel make, the stock flow's own make started the fill stage beside detailed
routing, before its database existed (ORD-0007). Commit 92415e7 runs the flow's make with
``-j1``, and changes nothing else.

Run r35 was ``make release`` from a fresh clone of commit 92415e7. Both blocks went from
synthesis to GDS side by side at eight threads each, and then each block got its views with the
own checks, the model comparison across grades, the sign-off run of every configuration with
``--release`` and the layout check. The whole run took 86 minutes, the sign-offs at four
jobs one after the other. From the three reports::

    signoff/mvdr_engine.toml, 983.04 MHz
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 1419 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_1081.toml, 1,081.344 MHz
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 1526 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_1081: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_l1.toml, 983.04 MHz
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 607 s
    PASS  mutants      2 of 2 items passed, 1510 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 30 passed; not applicable: frozen, antenna, levels, faults

Both routed DEFs are identical to r32's and l1d's, so the three reports sign off the layouts of
r33, r34 and l1e. Every figure of the three reports equals
the recorded one. The views were renamed after each block, and the rename failed on each damaged
view as it should. The timing models written at each grade agreed with those of the layout's
grade at every corner. The own checks passed on both blocks: the spare check, the scan shift
through all sixteen chains (1,024 and 982 shift cycles), the reset checks on the RTL and the
routed netlist, the broadside weights, and the register-file report and the clock figures at
each grade of the block, each after its damaged copy failed. The floorplan check passed on the
legalized and routed layouts of both, with the pin check (127 of 127 pins at base B's places in
``mvdr_engine``, and at release 1.4's in ``mvdr_engine_l1``). All three configurations give a
beam latency of 14 cycles, and the check of that failed first on its damaged report.

.. list-table::
   :header-rows: 1

   * - Figure
     - mvdr_engine at 983.04 MHz
     - mvdr_engine at 1,081.344 MHz
     - mvdr_engine_l1
   * - Setup slack, func, SS
     - +104.8 ps
     - +28.4 ps
     - +30.3 ps
   * - Hold slack, FF
     - +9.7 ps
     - +9.7 ps
     - +9.0 ps
   * - Power in the workload run (estimate)
     - 24.16 mW
     - 26.48 mW
     - 21.85 mW
   * - Static IR drop, worst rail (estimate)
     - 1.82% (VSS)
     - 2.00% (VSS)
     - 2.00% (VSS)
   * - Standard cells (spares), hold buffers
     - 35,915 (844), 1,483
     - the same layout
     - 32,783 (826), 1,386
   * - Weight latency, beam latency
     - 343, 14 cycles
     - 343, 14 cycles
     - 361, 14 cycles

The continuous integration script passed from a fresh clone of 92415e7 with an empty HOME in
592 s (9.9 minutes). Besides what it ran for release 1.4, it runs the lock check of
``mvdr_engine_1081``, the early sign-off of the placed design in that configuration too, and the
flow of ``mvdr_engine`` through global placement at the faster grade.

Nothing is open, and neither ``signoff/pending`` nor ``tb/pending`` lists anything. The memories'
timing at SS and FF, the power and the drop rest on typical-only abstract views and are
estimates.

Release 1.6 (r37)
=================

Release 1.6 is commit 5bebdbf. It adds ``mvdr_engine_compact``, the design of ``mvdr_engine`` laid
out in the chip's 138.888 x 86.4 um slot (layout c2, recorded sign-off r36,
`compact <compact.rst>`_), and keeps release 1.5's layouts of ``mvdr_engine`` and
``mvdr_engine_l1``.

Run r37 was ``make release`` from a fresh clone of commit 5bebdbf with an empty build folder.
The three blocks went from synthesis to GDS two at a time at eight threads each, and then each
block got its views with the own checks, the model comparison across grades, the sign-off run of
every configuration with ``--release`` and the layout check. The whole run took 96 minutes, the
sign-offs at four jobs one after the other. From the four reports::

    signoff/mvdr_engine.toml, 983.04 MHz
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 465 s
    PASS  mutants      2 of 2 items passed, 1301 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_1081.toml, 1,081.344 MHz
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 1328 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_1081: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_l1.toml, 983.04 MHz
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 1158 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_compact.toml, 983.04 MHz, one bump row per rail
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults

Every recorded figure of the four reports equals the one in ``runs/signoff.csv`` (the record
check). The routed DEFs of ``mvdr_engine`` and ``mvdr_engine_l1`` are byte for byte those that
``make final`` builds from a fresh clone of release 1.5's commit 92415e7, whose release run r35
had found them equal to r32's and l1d's; the routed DEF of ``mvdr_engine_compact`` is byte for
byte the one that commit 577f74e builds, which r36 signed off. The earlier runs' build folders
were gone, so these two builds stood in for them. Their SHA-256 digests, for later comparisons:

.. list-table::
   :header-rows: 1

   * - Routed DEF (``build/LEVEL/flow/results/6_final.def``)
     - SHA-256
   * - ``mvdr_engine``, revision D (r32)
     - 1f3565b27ed4505f34d7dbcb5c582c6e823e26d1d1238616ba2c6c907c989223
   * - ``mvdr_engine_l1``, layout l1d
     - 966922db75a905612f834340029f1cbb054330a5bb90b9b98ba84440cdb5453f
   * - ``mvdr_engine_compact``, layout c2
     - fe00424b17100a18466a18c8519aad451c8e4a6a085f0fd9f77e09f510ab4cba

The views were renamed after each block, and the rename failed on each damaged view as it should.
The timing models written at each grade agreed with those of the layout's grade at every corner,
each comparison after its damaged model failed. The own checks passed on all three blocks, each
after its damaged copy failed: the spare check, the scan shift through all sixteen chains (1,024
shift cycles in ``mvdr_engine``, 982 in ``mvdr_engine_l1`` and 1,022 in
``mvdr_engine_compact``), the reset checks, the broadside weights, and the register-file report
(1,648 of 1,648 flops gated in the compact block) and the clock figures. The floorplan check
passed on the legalized and routed layouts of every block, with the pin check (127 of 127 pins at
the places of each block's table). For the compact block it read a starting utilization of
0.637, 0.662 placed and 0.683 routed, and a density east of the SRAM group of 0.756 planned
(at most 0.76; its self-test caught a plan at 0.770), 0.677 placed and 0.705 routed. All four
configurations give a beam latency of 14 cycles with no spread, and the check of that failed
first on its damaged report.

.. list-table::
   :header-rows: 1

   * - Figure
     - mvdr_engine at 983.04 MHz
     - mvdr_engine at 1,081.344 MHz
     - mvdr_engine_l1
     - mvdr_engine_compact
   * - Setup slack, func, SS
     - +104.8 ps
     - +28.4 ps
     - +30.3 ps
     - +26.2 ps
   * - Hold slack, FF
     - +9.7 ps
     - +9.7 ps
     - +9.0 ps
     - +8.2 ps
   * - Power in the workload run (estimate)
     - 24.16 mW
     - 26.48 mW
     - 21.85 mW
     - 24.11 mW
   * - Static IR drop, VDD and VSS (estimate)
     - 1.28%, 1.82%
     - 1.40%, 2.00%
     - 1.70%, 2.00%
     - 1.48%, 2.25% (one bump row per rail)
   * - Die area, standard-cell area
     - 14,141, 5,991.5 um\ :sup:`2`
     - the same layout
     - 13,404, 5,577.4 um\ :sup:`2`
     - 12,000, 5,963.0 um\ :sup:`2`
   * - Cells after synthesis, wire
     - 31,000, 266,364 um
     - the same layout
     - 28,293, 252,382 um
     - 30,674, 255,221 um
   * - Weight latency, beam latency
     - 343, 14 cycles
     - 343, 14 cycles
     - 361, 14 cycles
     - 343, 14 cycles

The continuous integration script passed from a fresh clone of 034ceac (release 1.6 with this
record) with an empty HOME in 510 s (8.5 minutes). Besides what it ran for release 1.5, it runs
the lock check of ``mvdr_engine_compact``, the flow of the compact block through global placement
with its floorplan check, the early sign-off of that placed design, and the latency check with the
compact block's entry read from the function run of ``mvdr_engine``, whose sources and bench it
shares.

Nothing is open, and neither ``signoff/pending`` nor ``tb/pending`` lists anything. The memories'
timing at SS and FF, the power and the drop rest on typical-only abstract views and are
estimates.

Release 1.7 (r38)
=================

Release 1.7 is commit 08c95ce. It adds the power-grid revisions D1 of ``mvdr_engine`` and l1g of
``mvdr_engine_l1``, each signed off by configurations of its own with one bump row per rail at the
worst offset measured, and makes them the hand-off (`grid revisions <grid_revision.rst>`_).
Revision D and l1d keep their configurations, and ``mvdr_engine_compact`` keeps layout c2 with a
new feed.

Run r38 was ``make release`` from a fresh clone of commit 08c95ce with an empty build folder. The
three blocks went from synthesis to GDS two at a time at eight threads each, the grid stage built
D1 and l1g on the routed databases, and then each layout got its views with the own checks, the
model comparison across grades, the sign-off run of every configuration with ``--release`` and the
layout check. The sign-offs ran at six jobs one after the other, beside the sweeps' analyses.
The whole run took 126 minutes. From the seven reports::

    signoff/mvdr_engine.toml, revision D, 983.04 MHz, two bump rows
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  drc          3 of 3 items passed, 857 s
    PASS  mutants      2 of 2 items passed, 975 s
    PASS  ir           2 of 2 items passed, 1003 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_1081.toml, revision D, 1,081.344 MHz, two bump rows
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 577 s
    PASS  drc          3 of 3 items passed, 920 s
    PASS  ir           2 of 2 items passed, 926 s
    PASS  mutants      2 of 2 items passed, 1010 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_1081: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_grid.toml, D1, 983.04 MHz, one bump row at 13.18 um
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 156 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  ir           2 of 2 items passed, 798 s
    PASS  drc          3 of 3 items passed, 927 s
    PASS  mutants      2 of 2 items passed, 994 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_grid: 31 passed; not applicable: antenna, levels, faults

    signoff/mvdr_engine_1081_grid.toml, D1, 1,081.344 MHz, one bump row at 13.18 um
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       20 of 20 items passed, 176 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  ir           2 of 2 items passed, 810 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  mutants      2 of 2 items passed, 966 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_1081_grid: 31 passed; not applicable: antenna, levels, faults

    signoff/mvdr_engine_l1.toml, l1d, 983.04 MHz, two bump rows
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 367 s
    PASS  drc          3 of 3 items passed, 794 s
    PASS  ir           2 of 2 items passed, 831 s
    PASS  mutants      2 of 2 items passed, 899 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_l1_grid.toml, l1g, 983.04 MHz, one bump row at 13.18 um
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       20 of 20 items passed, 170 s
    PASS  slack        36 of 36 items passed, 245 s
    PASS  ir           2 of 2 items passed, 717 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  mutants      2 of 2 items passed, 824 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1_grid: 31 passed; not applicable: antenna, levels, faults

    signoff/mvdr_engine_compact.toml, c2, 983.04 MHz, one bump row at 8 um
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  ir           2 of 2 items passed, 503 s
    PASS  drc          3 of 3 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 629 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults

All five routed DEFs have the digests recorded in ``runs/release.rst``
(revision D 1f3565b2..., l1d 966922db..., c2 fe00424b...) and in the grid record (D1
96cbdc7f..., l1g 9e85a7b4...), each grid stage after its digest check. Every figure of the seven
reports lies within the record check's bound of the recorded one. The frozen check held M1 to M6 and V1 to V6,
the netlist, placement, clock tree, base layers, pins and outline of D1 and l1g, with 0 cells
added, removed, resized or moved and 2 nets rerouted, ``VDD`` and ``VSS``. The views were
renamed after each block, and the rename failed on each damaged view as it should. The timing
models written at each grade agreed with those of the layout's grade at every corner. The own
checks passed on all five layouts, each after its damaged copy failed: the spare check, the scan
shift through all sixteen chains, the reset checks, the broadside weights, the register-file
report and the clock figures at each grade. The floorplan check passed on the legalized and
routed layouts of all five, with the pin check (127 of 127 pins each). All seven configurations
give a beam latency of 14 cycles, and the check of that failed first on its damaged report.

.. list-table:: Figures of r38 (the side-by-side table of every figure is ``runs/grid_signoffs.rst``)
   :header-rows: 1

   * - Figure
     - D1, 983.04 MHz
     - D1, 1,081.344 MHz
     - l1g
     - c2
   * - Setup slack, func, SS
     - +104.8 ps
     - +28.4 ps
     - +30.3 ps
     - +26.2 ps
   * - Hold slack, FF
     - +9.7 ps
     - +9.7 ps
     - +9.0 ps
     - +8.2 ps
   * - Power in the workload run (estimate)
     - 24.17 mW
     - 26.49 mW
     - 21.85 mW
     - 24.11 mW
   * - Static IR drop, VDD and VSS, one bump row (estimate)
     - 1.82%, 2.61%
     - 2.00%, 2.87%
     - 1.82%, 2.87%
     - 2.30%, 2.92%

Revision D and l1d gave the figures of release 1.6 (1.28% and 1.82%, 1.40% and 2.00%, 1.70% and
2.00% with two rows). The continuous integration script passed from a fresh clone of 0c5e450, the release with the
hand-off target's fix, with an empty HOME in 345 s (5.7 minutes), and from a fresh clone of
b8879b9, whose later commits change records only, in 351 s. On 628aeaf, beside the sweeps, it had
passed in 17 minutes.

Nothing is open, and neither ``signoff/pending`` nor ``tb/pending`` lists anything. The sweeps of
l1g and the compact block finished after the release run (``runs/grid_revision.rst``), and found
no feed worse than the signed ones. The memories' timing at
SS and FF, the power and the drop rest on typical-only abstract views and are estimates.


Release 1.8 (r43)
=================

Release 1.8 is commit 8fb006c. It mends the beamformer's upper partial products (sources
revision E, commit 93a7634) and lays out every block again from that RTL: revision E of
``mvdr_engine`` with its power-grid revision E1, layout l1f of ``mvdr_engine_l1`` with l1f1, and
layout c3 of ``mvdr_engine_compact``. E1, l1f1 and c3 are the hand-off (`revision E
<revision_e.rst>`_).

Run r43 was ``make release`` from a fresh clone of commit 8fb006c with an empty build folder. The
three blocks went from synthesis to GDS two at a time at eight threads each, the grid stage built
E1 and l1f1 on the routed databases, and then each layout got its views with the own checks, the
model comparison across grades, the sign-off run of every configuration with ``--release`` and the
layout check. The sign-offs ran at six jobs one after the other, beside the sweeps' analyses.
The whole run took 127 minutes. From the seven reports::

    signoff/mvdr_engine.toml, revision E, 983.04 MHz, two bump rows
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 237 s
    PASS  drc          3 of 3 items passed, 786 s
    PASS  ir           2 of 2 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_1081.toml, revision E, 1,081.344 MHz, two bump rows
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 171 s
    PASS  ir           2 of 2 items passed, 725 s
    PASS  drc          3 of 3 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 865 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_1081: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_grid.toml, E1, 983.04 MHz, one bump row at 13.28 um
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 158 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  ir           2 of 2 items passed, 876 s
    PASS  mutants      2 of 2 items passed, 894 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_grid: 31 passed; not applicable: antenna, levels, faults

    signoff/mvdr_engine_1081_grid.toml, E1, 1,081.344 MHz, one bump row at 13.28 um
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 193 s
    PASS  slack        36 of 36 items passed, 292 s
    PASS  ir           2 of 2 items passed, 901 s
    PASS  drc          3 of 3 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 1020 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_1081_grid: 31 passed; not applicable: antenna, levels, faults

    signoff/mvdr_engine_l1.toml, l1f, 983.04 MHz, two bump rows
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 371 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  drc          3 of 3 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff/mvdr_engine_l1_grid.toml, l1f1, 983.04 MHz, one bump row at 13.18 um
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       20 of 20 items passed, 174 s
    PASS  slack        36 of 36 items passed, 321 s
    PASS  ir           2 of 2 items passed, 780 s
    PASS  drc          3 of 3 items passed, 867 s
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1_grid: 31 passed; not applicable: antenna, levels, faults

    signoff/mvdr_engine_compact.toml, c3, 983.04 MHz, one bump row at 13.08 um
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  ir           2 of 2 items passed, 606 s
    PASS  drc          3 of 3 items passed, 742 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The routed DEFs have the SHA-256 of the builds in r39 and r42: revision E 8266e6cc..., E1
1dbc9d9e..., l1f 2eaa9dcf..., l1f1 8bdd5e19... and c3 3e8ea543..., each grid stage after its
digest check. Every figure of the seven reports lies within the record check's bound of the
recorded one (run r40, on E before its memory clock gates were resized). The frozen check held
M1 to M6 and V1 to V6, the netlist, placement, clock tree, base layers, pins and outline of E1 and
l1f1, with 0 cells added, removed, resized or moved and 2 nets rerouted, ``VDD`` and ``VSS``. The
views were renamed after each block, and the rename failed on each damaged view as it should. The
timing models written at each grade agreed with those of the layout's grade at every corner. The
own checks passed on all five layouts, each after its damaged copy failed: the spare check, the
scan shift through all sixteen chains, the reset checks, the broadside weights, the register-file
report and the clock figures at each grade. The floorplan check passed on the legalized and routed
layouts of all five, with the pin check (127 of 127 pins each). All seven configurations give a
beam latency of 14 cycles, and the check of that failed first on its damaged report.

.. list-table:: Figures of r43
   :header-rows: 1

   * - Figure
     - E1, 983.04 MHz
     - E1, 1,081.344 MHz
     - l1f1
     - c3
   * - Setup slack, func, SS
     - +112.2 ps
     - +22.9 ps
     - +27.8 ps
     - +28.2 ps
   * - Hold slack, FF
     - +8.6 ps
     - +8.6 ps
     - +8.8 ps
     - +9.5 ps
   * - Power in the workload run (estimate)
     - 24.47 mW
     - 26.82 mW
     - 21.80 mW
     - 24.14 mW
   * - Static IR drop, VDD and VSS, one bump row (estimate)
     - 1.98%, 2.65%
     - 2.17%, 2.91%
     - 1.86%, 2.68%
     - 1.87%, 2.94%

Revision E and l1f with two rows at 22 and 72 um (20.8 and 70.8 um for l1f) gave 1.28% and 1.93%
at 983.04 MHz and 1.41% and 2.12% at 1,081.344 MHz, and 1.74% and 1.81%. The setup slack of
revision E is +112.7 ps at 983.04 MHz and +23.6 ps at 1,081.344 MHz, and that of l1f +28.0 ps.
The continuous integration script passed from a fresh clone of 8fb006c with an empty HOME in
654 s (10.9 minutes), beside the sweeps' analyses, and from a fresh clone of 2c9d2b2, whose later
commits change documents and records only, in 348 s.

Nothing is open, and neither ``signoff/pending`` nor ``tb/pending`` lists anything. The memories'
timing at SS and FF, the power and the drop rest on typical-only abstract views and are
estimates. A release run on commit f91ddf7 (r41) was stopped after the own clock check failed on
revision E, before the ECO stage sized its memory clock gates.
