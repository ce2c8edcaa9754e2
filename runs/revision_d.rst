Revision D of mvdr_engine: one layout at 983.04 and 1,081.344 MHz (r30 to r34)
================================================================================

A second panel's channelizer runs at 135.168 MS/s per element, so ``mvdr_engine`` must also run
at 1,081.344 MHz (924.77 ps). Revision D is one layout of the block that is closed at that grade
and signed off at both, by ``signoff/mvdr_engine.toml`` at 983.04 MHz and
``signoff/mvdr_engine_1081.toml`` at 1,081.344 MHz. The RTL stays at revision C's freeze
(32c97fb), so the bench, the cases and every cycle count are those of release 1.4.

Gap at the grade
----------------

r30 rebuilt revision C from dda082f, the commit of release 1.4's record, to GDS. It gave the
same figures as r22 (35,635 cells, 2,159 SLVT, 1,780 hold buffers). r31 timed that layout with
the sign-off's timer and the functional constraints at the grade (``--only slack`` of
``mvdr_engine_1081``)::

    FAIL  slack        35 of 36 items passed, 480 s
            fail setup/func/SS: -0.062943 ns (at least 0), u_beamformer.operand_yi[1]$_DFF_P_/QN to
            u_beamformer.ii_low[22]$_DFF_P_/D; 2194 of 15063 endpoints miss, by 55.28 ns in all
    figures: period_ns=0.92477 setup_slack_ns=-0.062943 hold_slack_ns=0.009484

The gap report (``make gap-report``, ``flow/gap_report.tcl`` and ``flow/gap_report.py``) timed the
same layout on r31's extracted parasitics and sorted every failing endpoint by unit and by one
cause, the first of these rules that holds: port, memory macro, clock (capture more than 25 ps
before launch after the reconvergence credit), wire (over 10% of the path delay), fanout (a net of
more than 20 pins), Vt (LVT cells carry over half the cell delay), else logic depth. Its slacks
agree with the sign-off's within 1.21 ps per endpoint, and it fails the same 2,194 endpoints. It
times a gate's inputs one at a time, as the sign-off's timer does; with the router's default of
joint inputs it was up to 13.8 ps off on a failing endpoint.

.. list-table:: Failing endpoints of revision C at 1,081.344 MHz, count and worst slack (ps)
   :header-rows: 1

   * - Unit
     - Clock
     - Fanout
     - Vt
     - Depth
     - All
   * - top (clock-gate enables)
     - 3 / -57.4
     -
     -
     -
     - 3 / -57.4
   * - beamformer
     - 28 / -62.9
     -
     - 14 / -57.5
     - 2 / -54.3
     - 44 / -62.9
   * - covariance
     - 19 / -53.8
     - 54 / -60.6
     - 23 / -61.6
     - 6 / -55.7
     - 102 / -61.6
   * - solver, update lane
     - 99 / -62.9
     - 132 / -61.1
     - 2 / -61.0
     - 2 / -59.6
     - 235 / -62.9
   * - solver, reciprocal unit
     - 12 / -58.2
     - 31 / -60.5
     - 44 / -53.8
     - 159 / -54.8
     - 246 / -60.5
   * - solver, register file
     - 50 / -45.9
     - 1,506 / -45.3
     -
     -
     - 1,556 / -45.9
   * - solver, other
     -
     - 2 / -53.4
     -
     - 4 / -54.5
     - 6 / -54.5
   * - transform
     -
     - 2 / -0.6
     -
     -
     - 2 / -0.6
   * - all
     - 211 / -62.9
     - 1,727 / -61.1
     - 83 / -61.6
     - 173 / -59.6
     - 2,194 / -62.9

No failing path starts or ends at a port or a memory, and wires carry at most 2.8% of any failing
path's delay. The worst path of each class, from the report::

    unit                   cause  slack  stages  cell  wire  fanout  lvt  lvt delay  launch  capture
    u_beamformer           clock  -62.9      25   902  0.8%      37    9        39%   237.6    199.0
    u_covariance              vt  -61.6      24   904  1.0%      17   13        61%   226.9    199.3
    u_solver.u_lane        clock  -62.9      22   891  0.5%      25    8        48%   247.4    203.8
    u_solver.u_lane       fanout  -61.1      23   912  0.4%      29   15        67%   237.5    200.2
    u_solver.u_recip       depth  -54.8      32   914  0.6%      17   12        43%   229.9    198.7
    u_solver.u_regfile    fanout  -45.3      24   862  2.0%      33   18        78%   233.0    201.9

Every failing path is 17 to 34 cells deep with 830 to 920 ps of cell delay. At 35 to 40 ps a
stage, the 92.5 ps taken from the period is two to three stages, and revision C had no room for
them. The clock class is mostly the 5% derates on the tree's own branches: launch at about 230 ps
late and capture at about 200 ps early, with 7 to 24 ps credited back. The register file's 1,506
fanout endpoints are all launched from the update lane's shift amount (``output_amount_4``), whose
nets of 27 to 33 pins reach across 68 to 75 um into the 44 entries.

The classes share one cause. Synthesis and every repair stage of revision C worked to 1,017.25 ps,
and synthesis traded the time that the period left for area. Its log for r30 said so, with
some 234 ps that a build for speed would have had to spare by its own guess (the line is quoted
in ``tools/README.rst``).

Revision D
----------

The one setting that changes is the grade at which ``mvdr_engine`` is closed: ``SPEED_GRADE =
1081`` in ``flow/mvdr_engine.mk``, so that synthesis, placement, the tree and every repair see
the 924.77 ps period and the grade's port budgets (commits 7eadbff and d4513f5). The reason is the
synthesis note above and the gap report, whose classes all come from logic built for the longer
period. ``mvdr_engine_l1`` stays at 983.04 MHz in its own settings file. r32 is the flow to GDS
with that setting. Synthesis met 925 ps by its own estimate with 2 ps to spare, with 31,008 cells
and 6,640.1 um\ :sup:`2` against 30,682 cells and 6,598.8 um\ :sup:`2` for 1,017 ps in r30, so the
faster build costs 326 cells and 0.6% of the synthesized area. After routing the flow gave +19.9 ps of setup at SS and
+9.8 ps of hold at FF at the grade, with 7.8% SLVT.

The gap report of r32 at the grade finds no failing endpoint; its worst is +21.9 ps in the
reciprocal unit. Each of revision C's 2,194 failing endpoints exists in revision D under the same
name and gained between 32 and 304 ps (median 82 ps). The worst of each unit in revision D:

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing in revision C
     - Worst in revision C (ps)
     - Worst of the same endpoints in revision D (ps)
   * - top
     - 3
     - -57.4
     - +29.1
   * - beamformer
     - 44
     - -62.9
     - +27.8
   * - covariance
     - 102
     - -61.6
     - +29.4
   * - solver, update lane
     - 235
     - -62.9
     - +25.3
   * - solver, reciprocal unit
     - 246
     - -60.5
     - +21.9
   * - solver, register file
     - 1,556
     - -45.9
     - +39.2
   * - solver, other
     - 6
     - -54.5
     - +26.8
   * - transform
     - 2
     - -0.6
     - +41.2

No class then needed a fix of its own. The SLVT share rose from 6.1 to 7.8%, far under the 25%
cap, and the floorplan, the pins, the spare cells, the chains and the RTL are those of revision C.
No RTL change was made, so no unit needed a new equivalence proof. The equivalence check of the
placed netlist against the RTL runs in ``make test`` as before.

Sign-off at both grades
-----------------------

r33 and r34 are the whole sign-offs of r32's layout with ``--record``, on commits 158a55c and
16ad619, whose changes between them touch no input of the sign-off. The grade's configuration has
its own design file with the clock at 0.92477 ns, so that the power check runs the workload at
the grade's period and the IR drop rests on its activity and the grade's memory power::

    r33, signoff/mvdr_engine.toml, 983.04 MHz
    PASS  slack        36 of 36 items passed, 557 s
    PASS  power        3 of 3 items passed, 1364 s
    PASS  ir           2 of 2 items passed, 1458 s
    PASS  gatesim      24 of 24 items passed, 1548 s
    PASS  mutants      2 of 2 items passed, 1690 s
    SIGNOFF PASS mvdr_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

::

    r34, signoff/mvdr_engine_1081.toml, 1,081.344 MHz
    PASS  slack        36 of 36 items passed, 700 s
    PASS  ir           2 of 2 items passed, 1110 s
            drop/VDD 1.4021 % (at most 3), drop/VSS 1.9989 % (at most 3)
    PASS  gatesim      24 of 24 items passed, 1374 s
    PASS  mutants      2 of 2 items passed, 1519 s
    figures: power_mw=26.481 period_ns=0.92477 setup_slack_ns=0.028416 hold_slack_ns=0.009673
    SIGNOFF PASS mvdr_engine_1081: 29 passed; not applicable: frozen, antenna, levels, faults, record

Record is not applicable because each run wrote its rows of ``runs/signoff.csv``. The own checks
ran on r32's layout after each one's damaged copy failed: spares (844 unused, reach 16.52 um),
scan shift through sixteen chains of 455 or 456 flops, the reset checks, the broadside weights,
and at each grade the register-file report and the clock figures. The floorplan check of the
legalized and routed layouts passed, with 127 of 127 pins at base B's places. The timing models
written at both grades agree within 0.0001 ps at every corner (``make check-models``).

.. list-table:: Register file and clock tree of r32 at each grade (own checks)
   :header-rows: 1

   * - Figure
     - 983.04 MHz
     - 1,081.344 MHz
   * - Worst register-file read (y address to operand registers)
     - +167.0 ps
     - +74.5 ps
   * - Register-file flops behind clock gates
     - 1,648 of 1,648
     - 1,648 of 1,648
   * - Skew over all flops at SS, bound
     - 35.6 ps, 50.9 ps
     - 35.6 ps, 46.2 ps
   * - Worst clock-pin slew at SS, bound
     - 56.0 ps, 60 ps
     - 56.0 ps, 60 ps

Hold buffers
------------

Revision D has 1,483 hold buffers against revision C's 1,780 (``make hold-buffers`` on r30 and
r32, which also writes each string by the unit of its first endpoint,
``reports/hold_buffers_units.tsv``):

.. list-table::
   :header-rows: 1

   * - Class
     - Revision C (r30)
     - Revision D (r32)
     - Units that moved most (revision C, revision D)
   * - Memory inputs
     - 357
     - 140
     - covariance banks 246, 69; transform SRAMs 108, 68
   * - Scan inputs
     - 62
     - 109
     - covariance lanes 4, 37; beamformer 2, 13
   * - Input ports
     - 216
     - 216
     - port flops of ``u_input`` 196, 181
   * - Other functional
     - 1,145
     - 1,018
     - reciprocal unit 45, 14; configuration 291, 251; beamformer 313, 293; covariance
       maximum 19, 0
   * - All
     - 1,780
     - 1,483
     -

The memory inputs moved most. Hold there is measured against the memory's clock pin, and in
revision D the memories are clocked earlier against the flops that drive them: at FF the latest
bank clock pin arrives at 128.0 ps against 132.2 ps, and the latest SRAM clock pin at 128.3 ps
against 133.4 ps, while the latest flop stays at 140.1 ps. Each bit into a memory then needs less
delay. The scan inputs of the covariance lanes went the other way, 33 more, where the lanes'
chains link flops of leaves that came out further apart. The tree is built with the same settings
in both, so these shifts come from the new netlist's placement.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision C
     - Revision D
   * - Worst setup slack at SS, 1,081.344 MHz, failing endpoints
     - -62.9 ps, 2,194 (r31)
     - +28.4 ps, 0 (r34)
   * - Worst setup slack at SS, 983.04 MHz
     - +29.5 ps (r23)
     - +104.8 ps (r33)
   * - Worst hold slack at FF
     - +9.5 ps (r23)
     - +9.7 ps (r33, r34)
   * - SLVT share
     - 6.1%
     - 7.8%
   * - Cells after synthesis (sign-off's count)
     - 30,674
     - 31,000
   * - Standard cells after routing, of them spares
     - 35,635, 844
     - 35,915, 844
   * - Standard-cell area
     - 5,981.1 um\ :sup:`2`
     - 5,991.5 um\ :sup:`2`
   * - Hold buffers
     - 1,780
     - 1,483
   * - Leakage at TT
     - 1.115 mW (r23)
     - 1.123 mW (r33)
   * - Workload power, 983.04 MHz (estimate)
     - 24.18 mW (r23)
     - 24.16 mW (r33)
   * - Workload power, 1,081.344 MHz (estimate)
     - not run
     - 26.48 (r34)
   * - Static IR drop, VDD / VSS, 983.04 MHz
     - 1.25% / 1.83% (r23)
     - 1.28% / 1.82% (r33)
   * - Static IR drop, VDD / VSS, 1,081.344 MHz
     - not run
     - 1.40% / 2.00% (r34)
   * - Wire length
     - 264,742 um
     - 266,364 um
   * - Clock at SS: flops' arrival, skew, worst clock-pin slew
     - 196 to 238 ps, 41.5 ps, 54.5 ps
     - 199 to 235 ps, 35.6 ps, 56.0 ps
   * - Clock at FF: flops' arrival, skew
     - 112 to 140 ps, 28.0 ps
     - 115 to 140 ps, 24.7 ps

What went unchecked
-------------------

- The gap report of revision D at the grade rests on the flow's own extraction; on revision C
  that extraction read a mean 4 ps worse than the sign-off's. The sign-off's own figure for
  revision D at the grade is r34's.
- The gap report's causes follow a fixed order of rules with thresholds of our choosing, so a
  path in the clock class may also have fanout or Vt to spare.
- The memory timing, the power and the IR drop rest on the memories' typical-only abstract views
  and are estimates, as before.
- One commit message (6b8dbd2) said that models written at 983.04 MHz differ in their tables'
  breakpoints. That model came from a layout closed at 983.04 MHz that a command-line grade had
  built by mistake; on revision D's layout the models of the two grades agree, and make now
  refuses a grade on its command line.
