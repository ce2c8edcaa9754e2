=============
Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
it and worked from the requirements and the plan alone. They read it for
ordinary operation, for limits, errors and mode changes, and for budgets, and
reported only faults they could show with a worked failing case. The plan was
then changed as each row states. Findings R10 and R11 came up later, when the
specification's formats were worked through the model's solver. Findings R12
and R13 came from a second reading of the plan and the requirements once the
design was built. Neither needed a design change, because the specification
had already settled both, but neither had a test at the slots where it bites.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Look direction 0 degrees, one interferer on the first sidelobe at
       30 dB INR, no loading. With the matrix normalised to its largest
       diagonal, z = C\ :sup:`-1` a reaches about 1,200 \|a\| and clips at 2 in
       the matrix's 18-bit format. All later back-substitution rows are
       polluted, and the interferer passes at -16 dB instead of about -90 dB
       (21 dB SINR loss, 3.8 dB already at 10 dB INR, as the review worked
       it). The model's study of that cut gives 14.7 dB at 10 dB INR and
       36.5 dB at 30 dB INR against double precision.
     - The right-hand side and z carry an exponent per entry, apart from the
       matrix's block exponent. w = z / d does not depend on the scale of z.
     - Bench run ``inr_sweep`` (10, 20, 30 and 40 dB INR, no loading, bit
       exact against the model) and the loss table in the specification,
       Section "Accuracy".
   * - R2
     - serious
     - One element 20 dB weaker than the others gives elimination multipliers
       with parts up to 9.9, which an 18-bit fraction cannot hold.
     - Each multiplier is formed once per row and kept in a 24-bit lane
       register with its own exponent, never in the file.
     - Bench run ``weak_element``.
   * - R3
     - serious
     - Freeze was copied only at a swap, and the swap was skipped while
       frozen. After freeze = 1, one swap and freeze = 0, no later window
       swaps and ``stat_weights`` stays low until reset.
     - Freeze is copied at each window close with the steering vector and
       the loading, and the swap reads that copy.
     - Bench run ``freeze`` (freeze, unfreeze, then a swap within 512 cycles
       of the next close).
   * - R4
     - serious
     - At lane depth P = 6 and reciprocal latency R = 12 the late pivot steps
       are bound by the recurrence (2P + R = 24 cycles a step, with only 15,
       8 and 3 operations to fill it), back substitution is a serial chain of
       about 2P a row, and d, 1/d and w follow. That gives about 472 cycles,
       and 543 with two closure stages added (P = 8, R = 14).
     - Hermitian elimination on the upper triangle, d formed in the forward
       pass, results usable P cycles after issue through the one-cycle file
       reads, and a fixed cycle-level schedule with P and R as parameters. It
       must give at most 448 at the implemented P and R and is stated at
       P + 2.
     - ``weight_latency_cycles``, printed by each bench run (limit 512),
       and the schedule generator's check of its table.
   * - R5
     - moderate
     - The closed pair is final only 18 + P cycles after the close, the block
       exponent needs all diagonals, and 72 entries through two write ports
       take 36 cycles. That is about 70 cycles against the 40 planned, and 28
       of the 72 entries were conjugate copies.
     - The file holds the upper triangle and the right-hand side (44
       entries), and the lane takes a conjugate flag per operand. The largest
       diagonal is tracked during the last snapshot's update.
     - ``weight_latency_cycles`` as for R4, and the register-file report
       (entry count, read-tree depth).
   * - R6
     - moderate
     - A product part reaches 33,538,050 (26 bits). Dropping 10 bits leaves
       16 bits (largest 32,752) and a 22-bit sum. With 6 LSB of noise two
       diagonals round to 0, the solve is rejected and a weak input gives no
       beam.
     - Drop 9 bits. The largest part is then 65,504, and 64 of them sum to
       4,192,256, which fits 23 bits.
     - Bench runs ``full_scale`` (a window of full-scale samples, largest
       sums exact) and ``low_noise`` (6 LSB noise, no zero diagonal).
   * - R7
     - moderate
     - The output shift was copied at the block-start word, about 9 cycles
       into the next block, while beam sample 127 of the previous block was
       still in the shift stage (its MACs run to slot 10). A change from
       shift 10 to 6 made that sample 16 times too large.
     - The shift is copied at slot 0 of frame 128 and travels with the data
       down the pipeline.
     - Bench run ``shift_change`` (new shifts written in frames 250 and 253,
       all samples of both blocks checked).
   * - R8
     - moderate
     - Eight steering words need at least two frames. A close after a0 to a3
       of a change from 0 to 30 degrees solves with a mixed vector (6 dB loss
       on the desired source) for a whole window, in all eight engines.
     - Steering words go to a staging set that a separate apply word commits
       as a whole.
     - Bench run ``steer_tear`` (close between steering words, old vector in
       full for that solve, new vector for the next).
   * - R9
     - minor
     - The plan said both macro models honour a write mask, but the 128x64
       SRAM has no mask pin.
     - Wording. Only the bank's ``wmask_in`` is modelled.
     - The macro models' write mask (the bank model honours ``wmask_in``).

Found while writing the specification
=====================================

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R10
     - moderate
     - Look direction 0 degrees, one interferer on the first sidelobe at
       40 dB INR, 8 LSB noise per part, no loading, 30 windows of 64
       snapshots through the model's solver. After the first pivot the 7x7
       remainder holds entries of a few LSB in the 18-bit matrix format, so
       rounding in each update moves the late pivots (in one window the last
       pivot is 1 where double precision gives 5.3). Against double-precision
       weights from the same sums, the model's study over 100 windows gives
       0.49 dB in the median and 6.83 dB at worst (3.68 dB at worst with
       12 LSB noise). At 30 dB INR
       the worst is 0.30 dB.
     - No format change, because the requirements fix 18-bit entries with
       one block exponent. The specification asks for loading of at least
       twice the diagonal's noise floor wherever the INR can pass 30 dB. With
       it the same windows lose at most 0.17 dB (0.22 dB with 12 LSB noise).
     - ``model/study.py`` (100-window rows with and without loading) and the
       fifth, loaded 40 dB window of the ``inr_sweep`` bench run.
   * - R11
     - moderate
     - Look direction 0 degrees, one interferer 1.5 degrees off at 30 dB INR,
       12 LSB noise, unit steering, no loading, 20 windows, worked with the
       model's solver under a Q1.15 weight format (not a row of the
       committed study). The double-precision weights reach 1.31 per part,
       the Q1.15 format saturates them, and the model loses 5.3 dB in the
       median and 13 dB at worst (24 dB at 40 dB INR). Weights pass 1.0 for interferers within
       about 2 degrees of the look direction.
     - The weights are held in Q2.14 (range up to 2.0) and the output
       shift's reset value is 14.
     - ``model/study.py`` (1.5 and 1.0 degrees off, 100 windows each) and
       the ``near_look`` bench run, whose weights reach 1.41. At 1.0 degree
       and no loading the weights still saturate in some windows, which the
       loading rule of R10 avoids.

       The second window of the ``full_scale`` run gives weight parts of
       exactly -2.0, the most negative in Q2.14, in the I part of element 0
       and the Q part of element 1. In the block after it the sample parts
       that meet them take -4,095, -3,969, -3,968 and 4,095 one at a time.
       The first two have -32 in their upper six bits, where the
       beamformer's split multiplier forms its largest upper product. Each
       of the four products of these weights shows in a beam sample that is
       not saturated at shift 14.

Second reading of the plan
==========================

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R12
     - moderate
     - L = 2, a window's second block. Word 3 of frame 252 closes the
       window, the beam sample of frame 255 leaves 38 cycles later, and the
       covariance tail and solver load run to 46 cycles later. If the next
       block's start word is missing (29 cycles after the close), the plan's
       rule to drop the block, stop beam samples and discard the window,
       applied across the whole pipeline at once, loses the last beam samples
       of a good block and a complete window. Errors placed mid-block, as in
       the first tests, do not show this.
     - None needed. The specification already carries an error in order
       with the data: samples and closes before the offending slot proceed,
       and only a window whose closing word never arrived is discarded. The
       framer stops accepting words, and nothing downstream is cleared.
     - Bench run ``frame_err`` of ``mvdr_engine``, ten windows each ended
       by one error: slots 2 and 7 of frame 251, slots 2, 3 (reserved word
       and block start) and 4 of frame 252, slot 5 of frame 253, slot 3 of
       frame 255, and the next block's slot 0 (sample word, empty). The
       model test ``test_errors_around_close`` checks each trial's solve and
       last beam sample. These positions are for L = 2, and the derivative's
       cases place them around its own close (R21).
   * - R13
     - moderate
     - The plan gives the window close three meanings (the arrival of the
       64th snapshot, the end of its update, the end of the block). A freeze
       or apply word in slot 5 of frame 253 then reaches the current window
       under one and the next under the others, 8,192/L cycles apart, and the
       weight latency differs by about 29 cycles (61 at L = 1). Under the
       second meaning the cut-off would also move with the lane depth P.
     - None needed. The specification defines the close C as the pin cycle
       of word 3 of the window's last accepted snapshot, copies steering,
       loading and freeze at C, and counts W from C.
     - Bench runs ``freeze`` (freeze and loading written in the first idle
       slot after a close and in the last one before it) and ``steer_tear``
       (apply word in the same two slots), and the model test
       ``test_configuration_around_close``.

Plan of base revision B and ECO 2
=================================

The plan for a base with spare cells and a first metal-only ECO was read for
faults before the work started. Its four findings were folded into the plan,
and each has a run or a test that covers it. Findings R18 and R19 came from
the review of release 1.2's ECO 1.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R14
     - serious
     - The flow removes every buffer whose output drives nothing, before
       and after the clock tree, to drop the buffers that repair left on old
       scan links. A spare buffer drives nothing, so it would be removed, or,
       once it is dont_touch, the removal stops with an error on it.
     - The removal skips dont_touch cells. Spare gates, buffers and ties are
       dont_touch from placement on; spare flops from the end of the tree.
     - Every routed layout of base B holds all 844 planned spares with their
       masters (own check ``spares``, runs r16 and r17). On a placed
       database with the spares, the old removal stopped with ODB-0362 on a
       spare buffer.
   * - R15
     - moderate
     - ECO 2 gates configuration words on bits [39:36]. Those are also
       sample bits, so their port flops exist, and a plan that adds input
       paths, flops and hold buffers for them would spend spares and
       routing for nothing.
     - The change reads the QN outputs of the existing port flops of bits 36
       to 39. No new input path, so no hold repair at the pins.
     - The plan of ECO 2 (four gates, 10 nets) and its proof against the
       patched synthesis.
   * - R16
     - serious
     - An RTL patch at the configuration decoder's write enables and a gate
       at ``config_valid``'s input give the same behaviour only under an
       invariant (a write needs ``config_valid``) that register-by-register
       equivalence does not use. The proof of the mapped netlist, and the
       sign-off's equivalence, would then fail.
     - The RTL patch and the netlist change are at the same register, the
       framer's ``config_valid``.
     - The planner finds ``u_framer.config_valid/D`` the only changed
       endpoint of 15,575, and the equivalence checker proves the mapped
       netlist equal to the patched synthesis register by register.
   * - R17
     - moderate
     - The own check that every spare is unused fails on any ECO layout,
       because the ECO uses some.
     - The check reads the ECO's mapping: exactly the mapped spares are
       used, and every other spare is still unused.
     - Own check ``spares`` on ECO 2's layout with ``mapping.tsv``.
   * - R18
     - moderate
     - ECO 1's plan drove eight new gates from one INVx1 reset copy, whose
       slew at SS went from 133 to 249 ps and became the block's worst.
     - ECO 2's planner estimates each touched net's slew from the driver's
       Liberty table, wire and loads, and rejects any mapping over base B's
       worst slew at SS. The stage measures the touched nets again after
       routing.
     - ECO 2's plan (worst estimate 79 ps against 238.9 ps) and stage report.
   * - R19
     - minor
     - ECO 1's goals were committed about 15 minutes after the stage's first
       trial layout run, so the commit order did not show that they came
       from the plan alone.
     - ECO 2's goals were committed with the plan, before the stage ran.
     - The commit history of ECO 2.

Plan of release 1.4
===================

Release 1.4 takes ECO 2's patch set into the sources (revision C) and adds
the one-lane derivative ``mvdr_engine_l1``. Its plan was read for faults
before the work started, against the requirements, the locked limits and the
project as released in 1.3, and the findings that asked for a change were
folded into the plan (R20 to R25). Findings R26 to R30 are faults in the
documents, checks and tests of release 1.3 that came up while this release
was prepared. Findings R31 to R33 from the same reading asked for no change
to the design, and the table gives the reason for each.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R20
     - serious
     - L = 1, any window that reaches a solve. The covariance unit closes
       the window 36/L - 1 update cycles after the last snapshot's update
       starts, so the tail before the solver's load is 42 cycles. The model
       fixed it at 24 without using the lane count, and so expected
       ``stat_weights`` at C + 343 where the RTL gives C + 361. Every bench
       run of the derivative with a window close would fail on the status
       pulse.
     - The model gives the tail for each L (24 at L = 2, 42 at L = 1), and
       so do the specification's weight-latency derivation and the
       interface. 361 cycles is within the 512-cycle limit.
     - The model test ``test_weight_latency`` at L = 1 and L = 2, and
       ``weight_latency_cycles`` in the derivative's bench runs that reach
       a solve (361 cycles in run r24).
   * - R21
     - serious
     - At L = 1 the window is four blocks and the first close comes 8,131
       cycles after the first block start. The full-scale, low-noise and
       near-look runs end before it (about 5,200 to 5,400 cycles) and reach
       no solve. Steering and tag words placed in frames 249 to 255 of the
       second block, meant for the last slots before a close, fall after the
       close at L = 1. Configuration keys for blocks past the scene's last
       are dropped without a word, and one window holds two INR levels.
       Model and RTL still agree, so every run passes and the loss is
       silent.
     - Cases are built around windows of 4/L blocks, with positions counted
       from the close. The generator stops on a configuration key that it
       never reaches. Each block has its own case set, and every finding
       covered at L = 2 is covered at L = 1 by a run that reaches a solve.
       The bench time is measured against the sign-off's bound.
     - The derivative's bench runs in run r24, and the model test
       ``test_generator_stops_on_unreached_word``, in which the case
       generator stops on a stream with a key past its last block.
   * - R22
     - serious
     - The testbench and the own-check benches instantiate the top by name,
       and the register-file timing, the clock report, the reset-weight
       probe, the floorplan's unit map and the damaged copies find objects
       by hierarchical name (``u_solver``, ``u_transform``). A wrapper for
       the derivative adds a level, so they match nothing, and a copied top
       gives every later patch two sources.
     - One top. The lane count is the define ``MVDR_LANES`` in each block's
       design file, read as the default of the top's ``LANES`` parameter.
       The top and all instance names stay, and only the hand-off views are
       renamed ``mvdr_engine_l1``.
     - Every own check and its damaged copy, run on the derivative's
       layout of run r21 (``runs/one_lane.rst``).
   * - R23
     - moderate
     - The plan read base B's pins from the committed abstract, which is
       also revision C's rebuilt-view reference and is overwritten by
       ``make update-views``. After one update, a layout with a moved pin
       passes both the pin check and the rebuilt comparison.
     - Base B's pin places are committed once as a table of their own,
       generated from base B's abstract by a committed script. The pin step
       and the pin check read that table.
     - The pin check on revision C's layout of run r22, which passed, and
       on its two damaged copies (``in_data[0]`` two tracks along its edge,
       ``beam_valid`` on M6), which both failed.
   * - R24
     - moderate
     - The plan ran lock, design and bench for both blocks in CI. CI already
       ran coverage and mutants on ``mvdr_engine``, so the derivative's
       would go unchecked on landing.
     - CI runs lock, design, bench, coverage and mutants on both blocks,
       side by side where the cores allow, with its time measured from a
       fresh clone.
     - CI's run time from a fresh clone, in ``runs/release.rst``.
   * - R25
     - moderate
     - The floorplan faces banks 0 and 2 to one lane and banks 1 and 3 to
       the other. At L = 1 the single lane reads and writes both banks of a
       pair for every snapshot, so half of its 46-bit read and write traffic
       crosses the bank group and its halos.
     - At L = 1 the bank columns face each other across a channel that
       holds the lane, set in the block's settings file (specification,
       Section "Floorplan at L = 1").
     - The floorplan check on the placement of run r21, bank orientation
       included, and r21's placed timing and global route (1 track over
       after the incremental passes).
   * - R26
     - minor
     - Row R16 of this table named the equivalence tool by its own name
       outside ``tools/``, so a change of tool would leave the document
       wrong.
     - The row speaks of the equivalence checker.
     - A search of the files outside ``tools/`` for the tools' names, which
       finds none.
   * - R27
     - minor
     - The README's spare-cell table named a source other than the
       specification in the heading of its target column, although every
       target there is the specification's.
     - The heading reads "Target (specification)".
     - The spare-cell table, now in the integration notes (Section "Spare
       cells"), whose heading still reads "Target (specification)".
   * - R28
     - moderate
     - The spare check's damaged copy always moves an input of
       ``spare_g00_nand2_0`` onto a functional net. On the layout of an ECO
       whose mapping uses that cell, the damage no longer turns an unused
       spare into a used one, so the must-fail run passes and the check is
       not seen to fail.
     - The damaged copy moves an input of a spare that the mapping leaves
       unused (``flow/check_spares.py``).
     - Own check ``spares``, run by hand on the routed DEF of run r21 with
       a mapping that names ``spare_g00_nand2_0``. The damaged copy then
       moves an input of ``spare_g00_nand2_1``, and the check fails on it.
       Because r21 uses no spare, the check also reports the mapped spare as
       unused, on the damaged copy and on the layout itself.
   * - R29
     - moderate
     - Release 1.3's tests of the tag rule covered single tag bits and all
       four. A decoder that misses some two-bit tags, a tagged freeze that
       clears a set freeze, and a tagged word that upsets the entry into the
       unsynchronised state through framing errors (b), (c) or (d) would all
       pass.
     - Bench cases for tag values 0x3, 0x5, 0xA and 0xC, a tagged freeze
       while freeze is set (freeze stays set), and entry into each of
       framing errors (b), (c) and (d) with tagged words around it.
     - The tag cases in the bench of both blocks, in the ``frame_err`` and
       ``freeze`` runs of runs r23 and r24.
   * - R30
     - moderate
     - Base B's pin placer put 64 pins (57 west, 7 east) up to 4.7 um
       further along the edge than release 1.2, because the synthesized netlist changed with
       ECO 1 taken in. Pins were placed from the netlist in every run, so a
       later change of the sources could move them again under the chip's
       routing.
     - From revision C the pins stand at base B's places, read from the pin
       table of R23, and a layout check compares the routed pins with it.
     - The pin check of R23 on run r22, with its damaged copies.
   * - R31
     - moderate
     - The lock check needs every locked limits file in the checkout. Once
       the derivative's limits are locked, ``make release`` on the commit of
       release 1.0, 1.1, 1.2 or 1.3 beside the present lock fails at the
       lock check, although nothing in that release changed.
     - None in the design. A rebuild of an earlier release beside the
       present lock first copies the later blocks' locked limits files into
       its checkout. A rebuild without the lock is not affected.
     - None. Recorded so that the failure is not taken for a fault of the
       earlier release.
   * - R32
     - not taken
     - The requirements ask for one design and no comparison study, so a
       second block in the repository and a table comparing the two blocks
       would break them.
     - The derivative is the same design, one RTL and one specification, at
       the other lane count that the specification allows, and is signed
       off as a product of its own. It has its own column of the targets
       table. Only its
       plan sets its cells by unit beside those at L = 2, because the
       trial synthesis sizes its outline.
     - The derivative's sign-off (run r24) and its column of the README's
       targets table.
   * - R33
     - not taken
     - The derivative's locked planned size of 60,000 cells is not its
       synthesized size.
     - The locked figure is a ceiling at twice the derivative's own
       estimate, as for ``mvdr_engine``, because synthesis settings alone
       move the count by half. The specification's planned size is the
       synthesized one, 28,301 cells.
     - The sign-off's size check against the ceiling. In run r24 it
       counted 28,275 cells, buffers and ties aside, against the 60,000
       planned.

Release 1.4 and the plan of release 1.5
=======================================

Release 1.5 adds the 1,081.344 MHz speed grade of ``mvdr_engine`` on one
layout (revision D). Findings K1 to K4 are faults and open points of release
1.4, fixed or settled in this release. Findings R34 to R39 came from reading
the plan of release 1.5 against the requirements and the locked limits, and
were folded into it before the work started.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - K1
     - moderate
     - At L = 1 the floorplan script sized the covariance unit's share of
       the core width as for two lanes. The lane's width counted twice,
       beside the bank group and in the channel between its columns, so
       the group stood 5.47 um east of the SRAM group's halo. In run r21
       the lane's accumulators sat in the rows west of the bank columns,
       not between their pins.
     - The script takes L from the covariance lanes in the netlist and stops
       without one or on bank faces that do not suit L. At L = 1 nothing is
       added beside the bank group, which meets the SRAM group's halo
       (specification, Section "Floorplan at L = 1"). The layout with the
       pins at release 1.4's places then ordered one scan chain east to
       west, so the chain script orders a chain again by the mean place of
       its own flops under each branch where the first pass cannot turn it.
     - Layout l1a and its sign-off l1b (SIGNOFF PASS, 2.8% less wire than
       r21), layout l1d with every pin at release 1.4's place and its
       sign-off l1e (SIGNOFF PASS, 0.6% less wire than r21), and the
       floorplan of ``mvdr_engine``, identical with the script before and
       after the fix on the same netlist.
   * - K2
     - minor
     - Mutant 91 at one lane. Mutant 91 of ``mvdr_engine_l1`` holds the
       covariance unit's last-entry term at 0 (line 174), so the row and
       column pair steps on from (7, 7) where the RTL restarts it. It
       passes all twelve one-lane bench runs, and no test or proof showed
       whether any input can tell it apart.
     - None in the design, and the bench and cases are unchanged. At L = 1
       the step from (7, 7) also gives (0, 0), and the two differ only if
       an update starts while another runs, which snapshots 64 cycles apart
       rule out. The equivalence checker's reset-mode proof ends without an
       answer. The open tools prove the mutant equivalent from the end of
       the reset, with the lane stages that the pair feeds free at that
       point. The reset cycles are argued, not proved, so the mutant stays
       listed as unproved.
     - Runs k2a (no answer after 1,312 s of search) and k2b (proved in
       44.8 s, self-test failing in frame 5), ``runs/mutant_proof.rst``.
   * - K3
     - minor
     - The makefile read the pin table's place in the floorplan stamp from
       the level's settings with a sed that knew one form of the line. A
       setting written another way would have left the table out of the
       stamp, so a changed table would not have laid the block out again.
     - The makefile asks make for the setting, with the flow's settings
       loaded, as it now does for the speed grade and the sign-off
       configurations.
     - Runs r32 and r33, whose floorplan stamps hold the table
       (``flow/mvdr_engine_pins.tsv`` for ``mvdr_engine``) and whose pin
       check compares 127 of 127 pins with it.
   * - K4
     - minor
     - Revision C's hold buffers missed their target (1,780 against base
       B's 1,483 within 5%).
     - Counted by class for revision D against revision C, with the
       causes, in the run record. Revision D has 1,483: fewer at the
       memories and in other logic, as many at the ports, more at the scan
       inputs.
     - Runs r30 and r32, ``runs/revision_d.rst``.
   * - R34
     - serious
     - The grade's sign-off with the base's design file (period
       1.01725 ns) fails the power check, which runs the workload at the
       SDC's period within 1%, and its IR drop would rest on 983.04 MHz
       activity.
     - ``signoff/mvdr_engine_1081.toml`` has its own design file
       (``designs/mvdr_engine_1081.json``) with the same sources, defines
       and bench and the clock at 0.92477 ns, and the grade's memory power
       (2.2 and 1.65 mW).
     - Run r34: power at 1,081.344 MHz and IR drop with the grade's memory
       power.
   * - R35
     - serious
     - Grade settings in what both blocks share (the common settings, the
       constraints selection or the scripts) would move or close
       ``mvdr_engine_l1`` at the wrong clock.
     - The grade at which a layout is closed and its sign-off
       configurations stand in each level's own settings file. The
       constraints select the grade by name and stop on a missing one.
       A grade given on make's command line is refused.
     - The one-lane sign-off at 983.04 MHz with its layout closed at that
       grade (its record), and the makefile's refusal, tried by hand.
   * - R36
     - moderate
     - A fallback that gave up any target missed at the grade would let a
       weak layout through.
     - Only a sign-off bar or a target of the specification at the grade
       that three attempts have missed may stand in the pending list, and
       revision D stays the hand-off only if it meets every target of
       release 1.4 at 983.04 MHz.
     - Not used: revision D passes at both grades (runs r33 and r34).
   * - R37
     - moderate
     - Port budgets computed from the period in the constraints fail the
       limits by rounding (40% of 924.77 ps is 369.9 ps, under 370.0 ps).
     - The constraints hold each grade's period and budgets once, with the
       values of the limits: 924.77, 601.1 and 370.0 ps, and 1,017.25, 661
       and 407 ps.
     - The sign-off's port and SDC checks in runs r33 and r34.
   * - R38
     - moderate
     - The register-file report and the clock figures read the clock, and
       the clock check held skew to 5% of a fixed 1,017.25 ps, so at
       1,081.344 MHz it would pass 4.7 ps too much skew.
     - Both run once per grade, each with its damaged copy, and the clock
       check takes the period from the constraints (46.2 ps at
       1,081.344 MHz).
     - The own checks of run r33 at grades 983 and 1081.
   * - R39
     - minor
     - Beside the present lock, which holds release 1.4's testbench and
       cases, releases 1.0 to 1.3 fail the lock check however the limits
       files are copied, and release 1.4 fails it until the grade's limits
       and the derivative's new outline goal are copied in.
     - None in the design. The release history (``runs/releases.rst``) says
       how each release is rebuilt:
       1.0 to 1.3 without the lock, 1.4 with
       ``signoff/mvdr_engine_1081.limits.toml`` and the present
       ``signoff/mvdr_engine_l1.limits.toml`` copied into its checkout.
     - The lock check tried by hand beside the present lock: release 1.4's
       checkout with the three limits files copied passes it, and release
       1.3's fails with 60 of 101 locked files missing or changed (the bench
       and the cases). Without a lock the check does not apply.

Release 1.5 and the plan of release 1.6
=======================================

Release 1.6 adds ``mvdr_engine_compact``, the released design in the chip's
138.888 x 86.4 um slot at 983.04 MHz. Findings M1 to M3 are open points of
release 1.5, settled in this release. Findings R40 to R47 came from reading
the plan of release 1.6 against the requirements and the locked limits, and
were folded into it before the layout work started.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - minor
     - ``mvdr_engine_l1``'s hold buffers rose from 1,202 to 1,386 when K1
       moved its bank group, and the README gave a cause (fewer, slower
       leaf buffers) that no report showed.
     - None in the design. Counted by class and by unit, the rise is at the
       memory inputs (144 to 276), because the rebuilt tree clocks the
       memories' gates later against the flops that write them. The leaf
       buffers are fewer (472 to 405), but their mean delay at FF is 19.8 ps
       in both layouts. The README and the one-lane record now say so.
     - Run m1a, ``runs/one_lane_hold.rst``.
   * - M2
     - minor
     - The README had grown to about 21,000 characters, with release
       paragraphs, a revision table and spare-cell tables ahead of its use
       section.
     - The README holds the design, one picture, the present release, one
       targets table with a column per configuration, the open points and
       the use. The history moved to ``runs/releases.rst``, the spare tables
       to the integration notes and the revision table to the revision D
       record.
     - The README of release 1.6 (about 9,000 characters).
   * - M3
     - serious
     - ``mvdr_engine``'s sign-off feeds each rail from two bump rows, but on
       rows 50 um apart its 93.96 um slot gets one full row where a row's
       centre lies between about 36 and 58 um from its south edge.
     - None in the released layout and configurations. With one row per rail
       revision D fails 3%: 6.48% on VSS at 983.04 MHz and 7.11% at
       1,081.344 MHz with the row at 55.38 um, 5.01% and 5.50% on VDD at
       37.48 um. Two rows pass only with the lower row's centre between 8
       and 32.5 um (3.19% and 3.50% at 35.96 um). The integration notes
       state that alignment and a copy pitch of a multiple of 50 um. The
       IR check's current files show each feed point passing current only
       northward along its strap, so the one-row figures may be pessimistic;
       we did not look further.
     - Analyses m3a to m3v, ``runs/bump_rows.rst``.
   * - R40
     - serious
     - The shared settings were set after the level's file was read
       (``PLACE_DENSITY`` and the halos in the settings up to placement, the
       margins, tree and spare settings in the back-end settings), so a
       level's own value was silently overwritten. The compact block needs a
       placement density above the shared 0.62.
     - The level's file is read last. The flow's scripts read the settings
       that make resolves (``make settings``) in place of parsing the files
       as text, where the last line read won.
     - The settings of ``mvdr_engine`` and ``mvdr_engine_l1``, compared
       variable by variable before and after the change, are equal, and
       their routed DEFs in the release run equal those of r32 and l1d.
   * - R41
     - serious
     - Keeping ``mvdr_engine``'s 15 um strip and SRAM place in the slot takes
       the whole 11.6 um of lost width out of the region east of the SRAM
       group, where the cells would fill 0.823 of the rows while the strip
       and the rows beside the SRAM group held 0.21.
     - The floorplan script sizes the strip and the covariance share from
       their cells at the slot's density (strip 8.856 um) and reports the
       density of each region. The floorplan check holds the planned density
       east of the SRAM group to the 0.76 that the first placement routed.
     - Layouts c1 and c2 (0.756 planned, 0.668 placed), the floorplan
       check with its damaged plan, ``runs/compact.rst``.
   * - R42
     - serious
     - With the chip's rows 50 um apart, an 86.4 um slot gets two full bump
       rows at some offsets and one at others, and the eight slots take
       different offsets. A sign-off with two rows would not cover every
       slot.
     - The compact block is signed off with one full row per rail at the
       worst offset measured, bumps wholly on the block (the VSS column at
       134.68 um is off it). Its M8 and M9 straps stand every 10.8 um at
       2.0 um, because with ``mvdr_engine``'s straps the drop with one row
       reached 5.9%.
     - Sign-off r36 with the row at 29.38 um, analyses q1 to q3 and trials
       t1 to t8, ``runs/compact.rst``.
   * - R43
     - moderate
     - The floorplan check held every level to ``mvdr_engine``'s
       utilization bands (0.535 to 0.545 at the start, at most 0.62
       placed), which the compact block's 0.637 cannot meet.
     - Each level's outline and bands stand in the check, taken from that
       level; the specification gives the compact block's.
     - The floorplan and layout checks on all three levels, and a damaged
       plan above the level's starting band, which fails.
   * - R44
     - moderate
     - If the compact block missed a bar in the slot after three attempts,
       ``make release`` as written would fail on it and so leave the other
       three configurations without a release run.
     - The plan's fallback, a release run with the compact block judged
       without the release bars, was not needed: the compact block passed
       every bar (run r36) and is judged with them.
     - The release run of release 1.6. The fallback itself was not built
       or run.
   * - R45
     - minor
     - A fourth configuration would add a fourth targets table and picture
       to the README.
     - One targets table with a column per configuration, and the picture
       of ``mvdr_engine`` only. The compact block's pictures are in its
       record.
     - The README of release 1.6.
   * - R46
     - minor
     - A pin table written from the compact block's own first placement
       had three scan outputs in another order than ``mvdr_engine``'s.
     - The table keeps ``mvdr_engine``'s sides, order and groups: the data
       and control pins at their offsets from ``clk``, the scan pins closed
       up to the shorter edge in their order.
     - The pin check on layout c2, 127 of 127 pins, and its damaged copies.
   * - R47
     - minor
     - CI ran no flow of the compact block, and the latency check across
       engines would have needed a second bench run of the same sources.
     - CI places the compact block with its floorplan check, the
       equivalence proof and the early sign-off, checks its lock, and gives
       the latency check ``mvdr_engine``'s function report for it, since the
       two share their design file.
     - The CI run of release 1.6.
   * - R48
     - minor
     - Beside the new lock, which adds the compact block's limits, release
       1.5 fails the lock check.
     - None in the design. The release history says which limits files each
       older release needs copied in.
     - The lock check tried by hand: release 1.5's checkout fails it with
       one locked file missing and passes it with
       ``signoff/mvdr_engine_compact.limits.toml`` copied in.

Plan of release 1.7
===================

Release 1.7 gives ``mvdr_engine`` and ``mvdr_engine_l1`` a metal-only
revision of their power grid above M7 (D1 and l1g), so that one bump row per
rail meets the 3% drop at any offset of the chip's rows. The plan was read
for faults before the work started, against the requirements, the bump-row
and compact run records, the sign-off configurations, the grid script and
settings, the bump-row script and the kit's rules for M7 to M9. Findings R49
to R56 were folded into the plan. R57 and R58 came up while the work was
done. Each has a run or a test that covers it.

.. list-table::
   :header-rows: 1

   * - Finding
     - Severity
     - Fault
     - Change
     - Covered by
   * - R49
     - serious
     - The frozen check counts a via on both layers it touches, so holding
       M7 fails as soon as the V7 arrays under the new M8 straps change, and
       an exception names nets, not layers.
     - The layers held are M1 to M6 and V1 to V6. M7's signal wiring is
       held by goals: no cell added, removed, resized or moved, and no net
       rerouted but the two supplies.
     - The frozen check on D1 as soon as the stage had built it (run g1),
       and in every sign-off of the grid configurations: 20 of 20 items, 0
       cells added, removed, resized or moved, 2 nets rerouted (``VDD`` and
       ``VSS``), ``runs/grid_revision.rst``.
   * - R50
     - serious
     - The grid repeats every 10.8 um but the load does not, and the drop
       jumps where a feed point's square clears a strap. The bump-row script
       returned the far and north rows of the lowest strap period only, and
       sized the feed square at the old 1.6 um strap width, so its north rows
       on 2.0 um straps still overlapped the strap.
     - The script lists each rail's far and north rows in every period of
       its M8 straps, takes the square from the M9 strap width in the DEF,
       and prints each north row's clearance. The sweep runs one row per rail
       from 8 to 58 um (2 um apart for ``mvdr_engine`` at 1,081.344 MHz,
       4 um for the others) with every candidate 0.1 um either side, and the
       compact block's feed is chosen again the same way.
     - Sweeps d1s, l1gs and c2s, the clearance of every north row, and
       ``make check-bump-rows``. The compact block's feed moved from one row
       at 29.38 um to one row at 8 um.
   * - R51
     - serious
     - With the released configurations judging the new layouts, one drop
       above 3% would fail ``make release`` and leave revision D's two-row
       sign-off judged by nothing. The plan also took 2.0 um as the widest
       strap of M9, which the technology LEF gives for M8 only.
     - Revision D and l1d keep their configurations and stay signed off. A
       grid revision becomes the hand-off only if its passing window is
       wider than revision D's and its timing and DRC pass, and further grids
       (M9 wider under a setting of its own, then both pitches down to about
       6.4 um) follow a miss. M8 and M9 widths are separate settings.
     - D1 passed at all 86 offsets sampled at 1,081.344 MHz and D1 and l1g
       passed their sign-offs, so they became the hand-off, and revision D and
       l1d were judged by their own configurations in the release run r38. No
       further grid was needed, so that path was not run.
   * - R52
     - serious
     - An ECO has its own configurations with the same limits, a [frozen]
       table and its own goals. Reusing the three configurations would have
       rewritten their recorded rows and dropped revision D's sign-off.
     - ``mvdr_engine_grid``, ``mvdr_engine_1081_grid`` and
       ``mvdr_engine_l1_grid``, each with its level's locked limits, the
       sweep's worst feed, [frozen] and goals. CI checks their lock.
     - ``signoff validate`` on each, the release run r38.
   * - R53
     - serious
     - On 10.8 um M9 straps the script's column choice moved both rails'
       columns 10.8 um west of revision D's, which puts the west strip's worst
       cell 21.8 um from its VSS column instead of 32.6 um, a kinder feed
       than the chip's.
     - Every analysis and sign-off feed takes its columns from the released
       configuration (VDD 29.88, 73.08 and 116.28 um, VSS 48.28, 91.48 and
       134.68 um where they fit), and the integration notes state them.
     - The feed points of every analysis (``--columns-from``), the sweep
       tables.
   * - R54
     - minor
     - Written over the flow's results, the revision would lose its start
       and digest; written elsewhere, views and own checks would still read
       revision D.
     - The stage checks the start DEF's SHA-256 against the digest recorded
       for r32 or l1d and writes ``build/LEVEL/grid/``. Views, GDS, own
       checks, layout checks and sign-off read it with ``REVISION=grid``, and
       only the two levels' own settings turn it on.
     - The stage's digest check on r32's and l1d's DEFs (runs g1 and r38),
       the compact DEF equal to c2's in r38, ``[rebuilt]`` passing on the
       grid revisions' views.
   * - R55
     - minor
     - Two rows were sampled at the ends and the middle of their range only,
       and revision D went from 2.85% to 3.50% within it.
     - One row from 8 to 58 um bounds every two-row feed, because added bumps
       only lower a static drop. Where a row below the one-row range misses,
       the real two-row feed there is run.
     - The sweep tables. The compact block's one row at 13.08 and 13.18 um
       missed (3.14%), and its two rows there gave 1.37% (run c2s).
   * - R56
     - minor
     - The integration notes' clock insertion table and grid description
       are revision D's, and the denser M8 loads M7's clock wires.
     - The clock figures are measured again on D1 and l1g and the notes give
       the grid revisions' straps, columns and offsets.
     - The clock figures of the own checks on D1 and l1g (run g1), now in
       the integration notes with the grid and the feed.
   * - R57
     - moderate
     - Found while the plan was carried out: our clock check rounded each
       slew and skew to 0.1 ps before it compared it with its bound, and
       rounded the skew bound too (50.86 ps became 50.9 ps), so a slew of
       60.01 ps passed as 60.0.
     - The check compares unrounded values and prints two decimals.
     - The clock figures of D1, l1g and the release run r38; the damaged
       SPEF still fails.
   * - R58
     - moderate
     - Found while the plan was carried out: a grid stage that reads the
       routed DEF gives the same DEF, but the parasitics extracted from a DEF
       read back carry other resistances than the flow's, so the clock
       figures of D1 seemed 4 ps worse (60.01 ps of slew) than the grid
       explains (56.65 ps).
     - The stage reads the routed database. Rebuilding revision D's own
       grid with it gives the flow's figures (56.02 ps).
     - Run g1, ``runs/grid_revision.rst``.
