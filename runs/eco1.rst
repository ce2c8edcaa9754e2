ECO 1: broadside weights from reset (r11, r12)
==============================================

Until release 1.1 the weights in use reset to zero, so an engine gave zero beam samples from reset
until its first accepted solve (more than 4,000 cycles at L = 2) and for as long as its solves were
rejected or frozen. The subarray combiner must never see a silent subarray. ECO 1 resets the
weights in use to broadside weights, I = 2,048 and Q = 0 (1/8 in Q2.14) on every element. With the
reset output shift of 14, each beam sample before the first accepted solve is then the rounded sum
of the eight transformed samples divided by 8. Nothing else changes at the ports.

We made it as a functional ECO on release 1.1's routed database. The RTL, testbench and scripts of
release 1.1 stay as they are, so ``make`` still rebuilds its layout, and the ECO's sign-off
configuration (``signoff/mvdr_engine_eco1.toml``) starts from it.

The patch
---------

The patch set in ``eco/eco1/`` is applied by ``make eco1-src`` to a copy of the sources under
``build/eco1/src``, whose model then writes its own test vectors. The RTL part is one line of the
beamformer::

    -        active[e] <= 32'd0;
    +        active[e] <= {16'sd2048, 16'sd0};

The shadow set keeps its reset to zero. Every swap follows a solve that has written all eight
shadow words, so the shadow's reset value never reaches the weights in use, and the change stays in
the eight registers whose reset bit differs (bit 27, the bit of 2,048 in the I half).

The other patches change the model's reset weights, let the testbench read the copy's vectors
(``+cases``), and add the tests of the change:

- All twelve bench runs check the broadside beams from reset bit for bit against the patched model.
  ``test_broadside_until_first_swap`` recomputes each of them from the input words alone, with
  rounding ties of both signs and a saturated beam.
- The ``freeze`` run now starts with its own reset and a frozen first window, and the ``singular``
  run ends with a reset and an all-zero steering vector, so that the first solve is rejected. Both
  are followed by 32 broadside beams. None of the twelve runs had a frozen or rejected first solve
  before.
- The ``reset_mid`` run already resets in mid-traffic after a swap and has its block start accepted
  at pin cycle k+2. ``test_reset_restores_broadside`` asserts that every beam after that reset is
  broadside and that more than 64 beams before it were not.
- ``make eco1-reset-x`` runs the four-state reset simulation with a check that holds the 256 bits of
  the weights in use at ``08000000`` until the first swap. It reads them from the RTL, or from the
  flops that it finds by name in a netlist (through QN, since the scan flops have no Q). The frozen
  RTL and release 1.1's routed netlist must fail it first, and did ("weights in use off their reset
  value in 4162 cycles").

Before the testbench patch, all twelve runs failed against the patched RTL (``MISMATCH cycle 1053
port beam_i expected 0 got 42`` in ``workload``).

The plan
--------

``make eco1-plan`` (``flow/eco_cones.py``) compares the two synthesized netlists endpoint by
endpoint: random simulation with registers matched by name, then a proof with ABC of every endpoint
that looked equal. It first runs with the base netlist in place of the patched one, where it must
find nothing, and it fails as it should. On the patched netlist::

    eco_cones: 8 endpoints changed, 15567 proved unchanged; 8 cells to add, 8 to remove, 18 nets to route again
    proof Networks are equivalent.  Time =    13.78 sec

Each changed register's D input was a NOR2 of the shadow bit's QN and the active-high reset, and is
now a NAND2 of that QN and the active-low reset. The new gate keeps the old gate's output net, so
the hold buffer in front of each register stays, and reads the reset from ``_08293_``, the nearest
copy of that polarity that the old logic already read. The plan is written as plain commands, for
example::

    # u_beamformer.active[0][27]/D: NAND2x1 in place of _37904_, reading
    #   u_beamformer.g_shadow[0].weight[27]/QN on _00863_ and u_reset.rst/QN on _08293_
    delete_instance {_37904_}
    make_instance {eco1_38151} NAND2x1_ASAP7_75t_L
    connect_pin {_00863_} {eco1_38151/A}
    connect_pin {_08293_} {eco1_38151/B}
    connect_pin {_12347_} {eco1_38151/Y}

.. list-table:: Cones copied, one per element e = 0 .. 7
   :header-rows: 1

   * - Register
     - Removed
     - Added
     - Nets routed again
   * - ``u_beamformer.active[e][27]``
     - NOR2x1 ``_37904_`` + 32e
     - NAND2x1 ``eco1_38151`` + 32e
     - its D net and its shadow bit's QN net

The reset copies ``_08293_`` (which gains the eight loads) and ``net2248`` (which loses them) make
the 18 nets. From the plan, before the recorded runs, the configuration holds the ECO's own goals:
at most 10 cells added, 10 removed and 2 resized, 22 nets routed again, no cell moved, and setup
at SS of at least +20 ps. Its ``[frozen]`` table keeps the ports, pins, pin order, outline, clock
tree and placement of release 1.1's routed DEF, with the eight removed gates as the only exception.

The layout stage
----------------

``flow/eco_change.tcl`` makes the change on release 1.1's final database, legalizes the new cells
with every other cell locked, routes the touched nets incrementally, fills, and repairs only where
timing fails. Each new gate is as wide as the one it replaces and took its place, so the fill stayed
as it was. From ``reports/5_4_eco.txt`` and the stage's log::

    eco: change added 8 cells, resized 0 and removed 8; 18 nets to route again
    eco: 0 violations of the design rules after the change, routed
    eco: changed, slow setup 21.4 ps (tns 0.0), hold 26.5 ps (tns 0.0)
    eco: changed, fast setup 209.7 ps (tns 0.0), hold 9.9 ps (tns 0.0)
    eco: nothing fails, so nothing is repaired

The final report, GDS and hand-off views follow as in the base flow, in ``build/eco1/``.

Sign-off (r11)
--------------

Run r11 is the whole sign-off of the ECO's configuration with ``--record``, on commit fe76dde,
after ``make final views eco1-final eco1-views`` had rebuilt both layouts from synthesis. Release
1.1's routed DEF came out identical to r10's. The run took 29 minutes at four jobs::

    PASS  frozen       7 of 7 items passed, 182 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  slack        36 of 36 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 1061 s
    PASS  bench        15 of 15 items passed, 1249 s
    PASS  gatesim      24 of 24 items passed, 1589 s
    PASS  mutants      2 of 2 items passed, 1744 s
    PASS  goals        12 of 12 items passed, 0 s
    SIGNOFF PASS mvdr_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record

``equiv`` proves the routed netlist equal to the patched synthesis, and ``rtl`` matches it to the
patched RTL. The mutants drawn from the patched RTL are caught as release 1.1's are: 29 of 30 and
20 of 20 in control logic, the survivor being mutant 24 of the register file again. The draw did not
land on the changed line. We tried mutated copies of it by hand, which are not part of the project.
One Q bit set at reset, 1,024 for 2,048 and element 7 reset to zero were each caught by every run
but ``full_scale``, whose beams saturate, and a clock gate that ignores the reset by all twelve.

The rebuilt views: the ECO's LEF equals ``views/mvdr_engine.lef`` byte for byte, and no entry of
the three committed timing models differs from the ECO's by more than the 1% or 0.5 ps allowed. The
largest difference is 0.32 ps at SS, on clock-to-output arcs of the beam outputs, so no model of
the ECO's own is committed. The own checks passed on the ECO's layout: the sixteen chains flush
(1,010 shift cycles), the reset simulation passes on the patched RTL and the routed netlist with
the weight check above, the register-file report and the clock figures pass, and the floorplan
check passes on the routed DEF.

.. list-table:: Release 1.1 (r10) against ECO 1 (r11)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Cells added, removed, resized
     - 
     - 8, 8, 0
   * - Start cells moved
     - 
     - 0
   * - Nets routed again
     - 
     - 18
   * - Setup slack, func, SS / TT / FF
     - +27.7 / +171.0 / +211.4 ps
     - +27.7 / +171.0 / +211.3 ps
   * - Hold slack, FF / TT / SS
     - +9.7 / +14.6 / +25.9 ps
     - +9.7 / +14.6 / +25.9 ps
   * - Power in the workload run (estimate)
     - 24.29 mW
     - 24.34 mW
   * - Wire length
     - 263,370 um
     - 263,383 um
   * - Standard cells, area
     - 34,928, 5,925.7 um\ :sup:`2`
     - 34,928, 5,925.7 um\ :sup:`2`
   * - Cells after synthesis
     - 30,726
     - 30,743 (the patched RTL's own synthesis; the ECO copies only the eight changed cones)
   * - IR drop, worst rail (estimate)
     - 1.74%
     - 1.74%
   * - SLVT share, clock skew SS / FF (own checks)
     - 4.7%, 40.8 / 26.2 ps
     - 4.7%, 40.8 / 26.2 ps

The workload's power rose by 0.05 mW because its beams before the first solve are no longer zero.

Run r12 is ``make release`` from a fresh clone of commit 3d669e3 (release 1.2), which made ECO 1
again on a release 1.1 layout rebuilt from synthesis and signed both off with the release bars.
Its ECO layout is identical to r11's, and every figure of its report equals r11's
(``runs/release.rst``).

Weaknesses and what went unchecked
----------------------------------

- The reset copy ``_08293_``, an INVx1 of the reset tree, went from 4 to 12 loads. Its slew at SS
  rose from 133 to 249 ps at the new gates (release 1.1's worst was 225 ps, at a hold buffer), under
  the 320 ps limit but now the worst in the block. We read both with the extracted SPEF at SS, in a
  timing session of our own outside the flow. The plan
  picks the nearest copy of the right polarity that the old logic read, and looks at neither drive
  nor distance. Timing is not affected, and the stage repairs only what fails.
- The stage's repair branch and a cone of more than one gate were exercised only in trials on edited
  inputs, which are not committed. A changed register whose old gate has other loads, and dead
  gates beyond the first, never came up.
- The plan reads Liberty functions line by line and assumes the kit's formatting.
- The frozen and rejected first-solve trials each look at 32 beams after the solve.
- The bench checks the broadside beams through the model; the independent computation is in the
  model's test.
