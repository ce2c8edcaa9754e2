The one-lane derivative mvdr_engine_l1 (s2, r21, r24, l1a to l1e)
=================================================================

The radio unit's lower-cost panel can take weights that refresh half as often, so it gets the
same engine at one covariance lane, which the specification allows. Both blocks come from the
sources of revision C under one top. ``designs/mvdr_engine_l1.json`` sets ``MVDR_LANES=1`` for the
design and the bench, and the top's ``LANES`` parameter takes its default from it, so every
instance name and every name-based script is the same in both blocks. The hand-off step renames
the block ``mvdr_engine_l1`` in its views.

Plan
----

Run s2 synthesized the frozen RTL (commit 32c97fb) at both lane counts with the same script and
settings. The sign-off counts 28,293 cells in the same netlist by its own rules. One lane removes 2,498 cells of the covariance unit (5,488 to 2,990 with its banks'
ports), so the block has 28,301 cells against 30,682. The specification's Section "The one-lane
derivative" gives the cells by unit. The planned size is the synthesized one.

``flow/floorplan.py --derive`` gives the outline by the specification's rule. The cells as scan
flops take 5,032.0 um\ :sup:`2` (6,839 scan flops), the macros 1,853.2 um\ :sup:`2` and the taps
77.2 um\ :sup:`2`, so a core of 144.288 x 89.37 um holds them at 54.0%, with a die of 146.448 x
91.53 um (1.600:1, 13,404 um\ :sup:`2`). The outline is fixed in ``flow/mvdr_engine_l1.mk``, and the
floorplan check fails on any other.

The floorplan keeps mvdr_engine's order from west to east and its scripts. The one lane reads and
writes both banks of a pair, so the bank columns face each other (west column MY, east column R0)
across a channel of 14.9 um that holds the lane's cells at 54% (``BANK_FACES = inward``). The pins
are placed by group from the netlist as before, on the smaller die. The bump grid keeps
mvdr_engine's columns, with its two rows 50 um apart about the middle of the die. Spares, scan
chains and the clock tree come from the same scripts.

Layout
------

r21 is the flow on commit d3ac379 to GDS. The first build, on 87edb1b, gave the same figures
before the pin step took its table branch. At global placement the worst setup slack was +8.8 ps
by the placement estimate, and the floorplan check passed with 54.0% starting and 55.3% placed
utilization. Global route left 13 tracks over after its first
pass and 1 after the incremental passes, detailed routing none. The one-lane picture with the
spares marked is ``runs/mvdr_engine_l1_spares.png``.

r24 is the whole sign-off with ``--record`` on commit 1c21847::

    PASS  slack        36 of 36 items passed, 380 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  bench        15 of 15 items passed, 849 s
    PASS  gatesim      24 of 24 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1269 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Figures of r21 and r24
   :header-rows: 1

   * - Figure
     - mvdr_engine_l1
   * - Cells after synthesis (sign-off's count), after routing, of them spares
     - 28,293, 32,673, 862
   * - Standard-cell area, utilization of the core after routing
     - 5,568.3 um\ :sup:`2`, 58.1%
   * - Setup slack, func, SS / TT / FF
     - +31.0 / +179.8 / +218.7 ps
   * - Hold slack, FF / TT / SS
     - +9.4 / +15.2 / +25.1 ps
   * - Hold buffers (scan, memory, ports, other)
     - 1,202 (51, 144, 149, 858)
   * - Power in the workload run (estimate)
     - 21.94 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.86% / 1.83%
   * - SLVT share
     - 3.9%
   * - Beam latency, interval, weight latency
     - 14 cycles with spread 0, 8 cycles, 361 cycles
   * - Register file
     - one cycle, worst read +115.0 ps, 1,648 of 1,648 flops gated
   * - Clock at SS: flops' arrival, skew, worst clock-pin slew
     - 186 to 226 ps, 40.4 ps, 51.0 ps
   * - Clock at FF: flops' arrival, skew
     - 108 to 134 ps, 26.8 ps
   * - Spare cells, area, largest distance to a grid cluster
     - 862 (43 grid clusters, 16 port groups), 107.79 um\ :sup:`2` (1.97%), 16.42 um
   * - Scan chains
     - 16, of 434 or 435 flops
   * - Wire length
     - 253,836 um

Every own check of mvdr_engine ran on the derivative and passed, each after its damaged copy
failed: spares, scan shift through every chain, the reset checks on the RTL and the netlist, the
broadside weights, the register-file report and the clock figures. The reset check first failed
on the derivative, because its traffic of two blocks ended before the first close of a four-block
window. It now runs one window of the level's lane count. The check that both engines give the
same beam latency passed on r23's and r24's reports (14 cycles in both).

Bench
-----

The bench of the derivative has twelve runs with its own cases in ``tests/cases/l1``. Each run
reaches a solve, and every finding that a run covers at L = 2 is covered at L = 1. The twelve runs
simulate 5.1 s at L = 1 against 3.4 s at L = 2. Coverage reaches 100% of lines and 97.8% of
branches, and the mutants 29 of 30 and 19 of 20 in control logic.

The control survivor is mutant 91, ``a_entry == LAST_ENTRY`` stuck at 0 in the covariance unit
(line 174). At one lane the row and column counters wrap from (7, 7) to (0, 0) on their own at the
same tick, and the term would matter only if a snapshot started while another one still updated,
which at one lane comes 64 cycles apart at the least. A copy with the mutant passed all twelve
one-lane runs and failed eleven of the twelve two-lane runs. We found no input that shows it at
one lane and did not prove that none exists. The survivor of all modules is mutant 23, the
register-file bit that stays mutant 24 at two lanes (``runs/mutant_proof.rst``).

Covariance share at L = 1 (finding K1; l1a, l1b, l1c)
-----------------------------------------------------

The floorplan script sized the covariance unit's share of the core width as for two lanes. The
share was the unit's cells at 54% over the core height (528.2 um\ :sup:`2`, 10.95 um) plus the
bank group, with the group in its middle. At L = 1 the group's width already holds the channel
with those cells, so the share counted the lane twice, and the group stood half of it, 5.47 um,
east of the SRAM group's halo. In r21 the rows there took the lane's accumulators (``sum``, median
x = 61.1 um), which belong between the banks' pins.

``flow/floorplan.py`` now takes L from the netlist, as the number of covariance lanes
(``u_covariance.g_lane[N]``) among its cells. It stops on a netlist with no lane or with more
than two, and on ``BANK_FACES`` other than the count's (outward at L = 2, inward at L = 1). At
L = 1 nothing is added beside the bank group, so its west halo meets the SRAM group's. The west
bank column moves from x = 65.016 to 59.508 um and the east column from 86.022 to 80.568 um. Each
is snapped to the site grid by itself, so the channel between them is 14.98 um (14.926 um before).

At L = 2 the arithmetic is the same as before. We ran the script of 7eadbff and the fixed one for
``LEVEL=mvdr_engine`` on one synthesized netlist (built on ce45fd0) and again on release 1.4's
netlist. Both pairs of files were identical byte for byte::

    4e6b76fe3db5e0fb9721e6fadc69ac69d7e3df4023446f98505f2d961c3bac66  before/mvdr_engine.floorplan.json
    77487402b2b8d3b812d0777b2dc8a55a08a866cc532af4460fe05ab53e3e681e  before/mvdr_engine.floorplan.tcl
    4e6b76fe3db5e0fb9721e6fadc69ac69d7e3df4023446f98505f2d961c3bac66  after/mvdr_engine.floorplan.json
    77487402b2b8d3b812d0777b2dc8a55a08a866cc532af4460fe05ab53e3e681e  after/mvdr_engine.floorplan.tcl

A one-lane netlist with the lanes renamed, the one-lane netlist with mvdr_engine's settings and
the one-lane settings without ``BANK_FACES`` each stopped the script::

    floorplan: the netlist holds no cell of a covariance lane (u_covariance.g_lane[N])
    floorplan: BANK_FACES is 'outward', but a netlist with L = 1 needs 'inward'
    floorplan: BANK_FACES is '', but a netlist with L = 1 needs 'inward'

Run l1c is the flow of 7eadbff, before the fix. It repeats r21 exactly (32,673 cells, 1,202 hold
buffers, +22.6 ps in the flow), so every change below comes from the floorplan. l1a is the flow
of ce45fd0 to GDS (3 minutes at eight threads), and l1b the whole sign-off with ``--record`` on
f0c9f9a, which holds l1a's views::

    PASS  slack        36 of 36 items passed, 763 s
    PASS  ir           2 of 2 items passed, 1796 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 29 passed; not applicable: frozen, antenna, levels, faults, record

The floorplan check passed on the legalized placement and the routed DEF, with the outline goal
of the locked limits met (13,404 um\ :sup:`2`). Every other own check passed on l1a but the
clock check (below), and the check that both engines give the same beam latency passed on r23's
and l1b's reports (14 cycles in both), each after its damaged copy failed. The lane's accumulate stage (``read_word``,
``sum``, ``g_max``) now stands between the bank columns, with ``sum`` at a median x of 68.5 um in
a channel from 67.6 to 78.6 um. Its multiplier stage stays in the west strip beside the snapshot
buffers, at x = 2 to 22 um, in both layouts. The picture is ``runs/mvdr_engine_l1_routed.png``.

.. list-table:: mvdr_engine_l1 before and after the fix
   :header-rows: 1

   * - Figure
     - r21, r24
     - l1a, l1b
   * - Bank columns (x of the lower-left corner)
     - 65.016, 86.022 um
     - 59.508, 80.568 um
   * - Rows between the SRAM group's halo and the bank group's
     - 5.47 um
     - none
   * - Setup slack at global placement (estimate), half-perimeter wire length there
     - +8.8 ps, 190,433 um
     - +19.4 ps, 183,769 um
   * - Global route overflow after the first pass, after the incremental passes
     - 13, 1 tracks
     - 0, 0 tracks
   * - Cells after routing, of them spares
     - 32,673, 862
     - 32,891, 826
   * - Standard-cell area, utilization of the core after routing
     - 5,568.3 um\ :sup:`2`, 58.1%
     - 5,567.1 um\ :sup:`2`, 58.0%
   * - Setup slack, func, SS / TT / FF
     - +31.0 / +179.8 / +218.7 ps
     - +28.9 / +166.8 / +208.3 ps
   * - Hold slack, FF / TT / SS
     - +9.4 / +15.2 / +25.1 ps
     - +9.6 / +15.2 / +25.7 ps
   * - Hold buffers (scan, memory, ports, other)
     - 1,202 (51, 144, 149, 858)
     - 1,498 (68, 183, 219, 1,028)
   * - Power in the workload run (estimate)
     - 21.94 mW
     - 21.81 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.86% / 1.83%
     - 1.61% / 1.79%
   * - SLVT share
     - 3.9%
     - 3.5%
   * - Beam latency, interval, weight latency
     - 14 cycles with spread 0, 8 cycles, 361 cycles
     - the same
   * - Register file
     - one cycle, worst read +115.0 ps, 1,648 of 1,648 flops gated
     - one cycle, worst read +110.0 ps, 1,648 of 1,648 flops gated
   * - Clock at SS: flops' arrival, skew, worst clock-pin slew
     - 186 to 226 ps, 40.4 ps, 51.0 ps
     - 192 to 232 ps, 40.0 ps, 57.1 ps
   * - Clock at FF: flops' arrival, skew
     - 108 to 134 ps, 26.8 ps
     - 112 to 135 ps, 23.8 ps
   * - Spare cells, area, largest distance to a grid cluster
     - 862 (43 grid clusters, 16 port groups), 107.79 um\ :sup:`2` (1.97%), 16.42 um
     - 826 (41 grid clusters, 16 port groups), 103.50 um\ :sup:`2` (1.89%), 16.55 um
   * - Scan chains
     - 16, of 434 or 435 flops
     - the same
   * - Wire length after routing
     - 253,836 um
     - 246,811 um

Every target of release 1.4 holds except the hold buffers. The tree of l1a came out with 452
leaf buffers against 521 in l1c, later (216.5 to 242.9 ps against 210.2 to 234.1 ps in the tree
builder's estimate) and with a larger worst register slew in that estimate (51.4 ps against 38.6 ps;
run m1a in ``runs/one_lane_hold.rst`` found the leaf delays equal at FF). After the tree, repair found
515 hold-failing endpoints against 368. The added buffers stand where revision C's did, ahead of
the weight copy ``u_beamformer.active`` (312 against 209), the port flops ``u_input.port_data``
(184 against 117) and the banks' inputs (137 against 98). The earliest plain flop, the class
of the port flops, is clocked 8.7 ps later at SS (194.6 ps against 185.9 ps), while the input
ports keep their budget. We did not tune the tree for it.

Other changes that the record should keep:

- The own check ``clock`` fails on l1a, so ``make own-checks`` fails. Its figures pass (table
  above, run by hand with the make rule's commands), but its damaged copy, which multiplies the
  capacitance of transform SRAM 0's clock net by 100, passes too: that SRAM's clock-pin slew
  rises to 55.5 ps and its arrival stays 8.4 ps ahead of the latest flop. On r21's layout the
  same damage just failed (62.0 ps, 4.4 ps behind). With a factor of 1,000, run by hand, the
  check fails as it must (171.0 ps at FF). The makefile's damage has since become that factor
  of 1,000, and the check passes on l1d (below).
- The worst clock-pin slew at SS is 57.1 ps, at the clock gate of ``u_config.g_staging[0]``,
  against a bound of 60 ps.
- The pin script places the derivative's pins within their bands from the placement, so 32 pins
  (27 west, 5 east) moved, by 3.26 um at most. The bands and their order are unchanged. Layout
  l1d puts them back at release 1.4's places (below).

Pins at release 1.4's places (l1d, l1e)
---------------------------------------

The chip routes to eight copies of the block, so its pins must stay where release 1.4 put them.
Layout l1a placed them by group within their bands from the netlist and the placement, as r21
had, and 32 of them (27 west, 5 east) moved by up to 3.26 um. The derivative now keeps its pins
as ``mvdr_engine`` keeps base B's. ``flow/mvdr_engine_l1_pins.tsv`` was written once by
``flow/pin_table.py`` from the abstract of release 1.4 (commit af3acd8), and the level's settings
name it as ``PIN_TABLE``. The pin step places every port from it, and the floorplan check holds
every placed and routed pin to it. The check needed no change for the second level. On l1a's
routed DEF it fails the 32 moved pins::

    FAIL pin scan_in[15] at (0.042, 87.852) um, the pin table has (0.042, 86.028)
    FAIL pin scan_out[12] at (146.406, 72.492) um, the pin table has (146.406, 69.228)

Its damaged copies (``in_data[0]`` two tracks along the edge, ``beam_valid`` on M6) fail at this
level too.

The first build with the table (on 6f290fb, 32,800 cells, 1,370 hold buffers, +21.1 ps in the
flow) put every pin in place but failed the layout check::

    scan: a chain of 434 flops still runs east to west
    FAIL chain 12 runs east to west

The tree builder had made a tree in which chain 12's upper levels, ordered by the x of their
drivers, gave no order that started west of its end, because a trunk buffer near the west edge
clocks flops far to the east. Where that happens, ``flow/scan_chains.tcl`` now orders the chain
again with the branches taken by the mean x of the chain's flops below them. That turned chain
12 at depth 2. A Python model of the ordering, run first on the routed DEF of that build, had
shown the same order at every depth by the drivers' x and the turn at depth 2. A chain that the
drivers' x turns keeps its order, so the chains of ``mvdr_engine`` do not change.

l1d is the flow of 909c159 to GDS (2.6 minutes at eight threads from global placement on). Seven chains were turned and
none runs east to west. The layout check passed on the legalized placement and the routed DEF,
with 127 of 127 pins at the table's places, and the abstract that ``make update-views`` wrote
equals release 1.4's byte for byte. l1e is the whole sign-off with ``--record`` on 1f1678e, which
holds l1d's views::

    PASS  slack        36 of 36 items passed, 551 s
    PASS  ir           2 of 2 items passed, 1258 s
    PASS  gatesim      24 of 24 items passed, 1348 s
    PASS  mutants      2 of 2 items passed, 1492 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mvdr_engine_l1: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed on l1d with ``make own-checks``, each after its damaged copy failed, the
clock check included, whose damage now multiplies the SRAM clock net's capacitance by 1,000
(slew 327.0 ps at SS). The layout check passed after the sign-off, and the check that both
engines give the same beam latency passed on r23's and l1e's reports (14 cycles in both).

.. list-table:: mvdr_engine_l1 with the pins from the table
   :header-rows: 1

   * - Figure
     - l1a, l1b
     - l1d, l1e
   * - Pins at release 1.4's places
     - 95 of 127 (32 moved, by up to 3.26 um)
     - 127 of 127
   * - Setup slack at global placement (estimate), half-perimeter wire length there
     - +19.4 ps, 183,769 um
     - +20.4 ps, 189,389 um
   * - Global route overflow after the first pass, after the incremental passes
     - 0, 0 tracks
     - 3, 1 tracks
   * - Cells after routing, of them spares
     - 32,891, 826
     - 32,783, 826
   * - Standard-cell area, utilization of the core after routing
     - 5,567.1 um\ :sup:`2`, 58.0%
     - 5,577.4 um\ :sup:`2`, 58.1%
   * - Setup slack, func, SS / TT / FF
     - +28.9 / +166.8 / +208.3 ps
     - +30.3 / +197.9 / +229.0 ps
   * - Hold slack, FF / TT / SS
     - +9.6 / +15.2 / +25.7 ps
     - +9.0 / +14.4 / +17.6 ps
   * - Hold buffers (scan, memory, ports, other)
     - 1,498 (68, 183, 219, 1,028)
     - 1,386 (58, 276, 138, 914)
   * - Power in the workload run (estimate)
     - 21.81 mW
     - 21.85 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.61% / 1.79%
     - 1.70% / 2.00%
   * - SLVT share
     - 3.5%
     - 3.9%
   * - Beam latency, interval, weight latency
     - 14 cycles with spread 0, 8 cycles, 361 cycles
     - the same
   * - Register file
     - one cycle, worst read +110.0 ps, 1,648 of 1,648 flops gated
     - one cycle, worst read +88.3 ps, 1,648 of 1,648 flops gated
   * - Clock at SS: flops' arrival, skew, worst clock-pin slew
     - 192 to 232 ps, 40.0 ps, 57.1 ps
     - 196 to 237 ps, 41.5 ps, 49.3 ps
   * - Clock at FF: flops' arrival, skew
     - 112 to 135 ps, 23.8 ps
     - 114 to 140 ps, 26.0 ps
   * - Spare cells, area, largest distance to a grid cluster
     - 826, 103.50 um\ :sup:`2` (1.89%), 16.55 um
     - 826, 103.50 um\ :sup:`2` (1.89%), 16.77 um
   * - Scan chains, turned west to east on the tree
     - 16 of 434 or 435 flops, 8 turned
     - 16 of 434 or 435 flops, 7 turned
   * - Wire length after routing
     - 246,811 um
     - 252,382 um (+2.3%)

With the pins fixed, the wire grows by 2.3%, and global routing ends with a few tracks over, all
with free tracks beside them. Detailed routing leaves no violation. The hold buffers fall to 1,386 but stay above release 1.4's 1,202. Fewer stand at
the port flops (138 against 219 in l1a and 149 in r21, whose pin places these are), and more at
the memories' inputs (276 against 183 in l1a and 144 in r21). We did not look further into the hold
buffers, and the clock tree was not tuned.

Not checked
-----------

- The sign-off's RTL check rested 493 of 21,313 compare points (l1b) and 492 of 21,316 (l1e) on
  20,000 random cycles rather than a proof. The equivalence check of the routed netlist passed.
- The power, IR drop and memory timing rest on the memories' abstract and typical-only views, so
  they are estimates. One SPEF serves every corner.
- The bench time of the gate simulations at L = 1 was not measured by itself.
- The second ordering of the scan chains was not run on ``mvdr_engine``. It applies only where the
  first leaves a chain running east to west, which the layout check of r22 rules out there.
