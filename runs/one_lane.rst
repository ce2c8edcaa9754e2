The one-lane derivative mvdr_engine_l1 (s2, r21, r24)
=====================================================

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

Not checked
-----------

- The sign-off's RTL check rested 493 of 21,313 compare points on 20,000 random cycles rather than
  a proof. The equivalence check of the routed netlist passed.
- The power, IR drop and memory timing rest on the memories' abstract and typical-only views, so
  they are estimates. One SPEF serves every corner.
- The bench time of the gate simulations at L = 1 was not measured by itself.
