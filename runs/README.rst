Runs
====

Each row is one run of the flow on the commit named. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty. Before the clock tree the clock is ideal and hold
is not judged. Area is standard cells without taps, from the placed DEF. The releases, their
commits and hand-off layouts, and how each is rebuilt beside the present lock are in
`releases <releases.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um\ :sup:`2`)
     - Record
   * - s1
     - bc2d7b0
     - synthesis
     - +4 (synthesis estimate)
     - 0
     - not judged
     - n/a
     - n/a
     - 6,616 (30,835 cells)
     - `trial synthesis <trial_synthesis.rst>`_
   * - p1
     - bc2d7b0
     - global placement
     - +24.7
     - 0
     - not judged
     - n/a
     - n/a
     - 5,635 (32,874 cells)
     - `first placement <first_placement.rst>`_
   * - p2
     - bc2d7b0, 5% extra synthesis derate
     - global placement
     - +7.9
     - 0
     - not judged
     - n/a
     - n/a
     - +0.2% over p1
     - `first placement <first_placement.rst>`_

   * - r1
     - bc2d7b0 and the first back-end scripts
     - sign-off (fail: clock slew, IR drop, record)
     - +23.8
     - 0
     - +11.3
     - 0
     - 0
     - 6,362 (39,899 cells)
     - `first sign-off <first_signoff.rst>`_
   * - r2
     - 5a2746b
     - sign-off (open: record)
     - +31.8
     - 0
     - +12.6
     - 0
     - 0
     - 6,377 (39,805 cells)
     - `first sign-off <first_signoff.rst>`_
   * - r3
     - 53b189d, feed points of 2c2d17b
     - sign-off, PASS
     - +28.1
     - 0
     - +12.1
     - 0
     - 0
     - 6,307 (39,596 cells)
     - `memory clock gates <memory_clock_gates.rst>`_
   * - r4
     - d3159ba
     - sign-off, PASS
     - +28.1
     - 0
     - +12.1
     - 0
     - 0
     - 6,307 (39,596 cells)
     - below
   * - r5
     - 8984f3e
     - sign-off, PASS
     - +30.6
     - 0
     - +8.5
     - 0
     - 0
     - 6,148 (37,571 cells)
     - `closure at the frozen outline <closure.rst>`_
   * - r6
     - 0eb2550 (release 1.0)
     - release, PASS
     - +30.6
     - 0
     - +8.5
     - 0
     - 0
     - 6,148 (37,571 cells)
     - `release 1.0 <release.rst>`_
   * - r7
     - d1d5a3c
     - sign-off, PASS
     - +30.6
     - 0
     - +8.5
     - 0
     - 0
     - 6,148 (37,571 cells)
     - below
   * - r8
     - 8f13fa0
     - routed, power check only (the layout of r5)
     - +30.6 (r5)
     - 0
     - +8.5 (r5)
     - 0
     - 0
     - 6,148 (37,571 cells)
     - `scan chains on the clock tree <scan_on_tree.rst>`_
   * - r9
     - f1b2d54
     - sign-off, PASS
     - +27.7
     - 0
     - +9.7
     - 1 track on one edge
     - 0
     - 5,926 (34,928 cells)
     - `scan chains on the clock tree <scan_on_tree.rst>`_
   * - r10
     - d5d2cde (release 1.1)
     - release, PASS
     - +27.7
     - 0
     - +9.7
     - 1 track on one edge
     - 0
     - 5,926 (34,928 cells)
     - `release 1.1 <release.rst>`_
   * - r11
     - fe76dde (ECO 1)
     - sign-off of ECO 1, PASS
     - +27.7
     - 0
     - +9.7
     - n/a (incremental route of 18 nets)
     - 0
     - 5,926 (34,928 cells)
     - `ECO 1 <eco1.rst>`_
   * - r12
     - 3d669e3 (release 1.2)
     - release, PASS for release 1.1's layout and ECO 1's
     - +27.7
     - 0
     - +9.7
     - n/a (as r10 and r11)
     - 0
     - 5,926 (34,928 cells)
     - `release 1.2 <release.rst>`_, `ECO 1 <eco1.rst>`_
   * - r13
     - 05366a8
     - ``make signoff``, PASS for both layouts
     - +27.7
     - 0
     - +9.7
     - n/a (as r12)
     - 0
     - 5,926 (34,928 cells)
     - this table
   * - r14
     - d9e8c70 (ECO 1 rolled in, no spares)
     - routed, ``--only slack,electrical`` PASS
     - +27.0
     - 0
     - +10.0
     - not kept
     - not judged
     - 5,931 (34,520 cells)
     - `base B <base_b.rst>`_
   * - r15
     - working tree of ba39edf, DC clock gates allowed
     - routed, own check of the clock figures FAIL (clock-pin slew 63.1 ps)
     - +17.9 (flow estimate)
     - 0
     - +9.9 (flow estimate)
     - 1 track on one edge
     - not judged
     - 6,051 (35,711 cells, 844 spares)
     - `base B <base_b.rst>`_
   * - r16
     - ba39edf (base B)
     - routed, every own check PASS
     - +20.9 (flow estimate)
     - 0
     - +9.1 (flow estimate)
     - 2 edges over by 2 tracks
     - 0
     - 5,975 (35,499 cells, 844 spares)
     - `base B <base_b.rst>`_
   * - r17
     - r16's layout
     - sign-off of base B, PASS, recorded
     - +28.0
     - 0
     - +8.7
     - as r16
     - 0
     - 5,975 (35,499 cells, 844 spares)
     - `base B <base_b.rst>`_
   * - r18
     - ba39edf with the spare stage off
     - routed, a measurement only
     - +20.1 (flow estimate)
     - 0
     - +8.4 (flow estimate)
     - 2 edges over by 2 tracks
     - not judged
     - 5,901 (34,894 cells)
     - `base B <base_b.rst>`_
   * - r19
     - 7e8ad47 (ECO 2)
     - sign-off of ECO 2, PASS, recorded
     - +27.9
     - 0
     - +8.7
     - n/a (incremental route of 10 nets)
     - 0
     - 5,975 (35,499 cells, 844 spares)
     - `ECO 2 <eco2.rst>`_
   * - r20
     - 41cc8c1 (release 1.3)
     - release, PASS for base B and ECO 2
     - +27.9
     - 0
     - +8.7
     - as r16 and r19
     - 0
     - 5,975 (35,499 cells, 844 spares)
     - `release 1.3 <release.rst>`_, `ECO 2 <eco2.rst>`_
   * - s2
     - 32c97fb, one lane
     - synthesis
     - n/a
     - n/a
     - not judged
     - n/a
     - n/a
     - 28,301 cells (30,682 at two lanes)
     - `one lane <one_lane.rst>`_
   * - r21
     - d3ac379, mvdr_engine_l1
     - GDS
     - +22.6 (flow)
     - 0
     - +9.8 (flow)
     - 13 tracks, 1 after incremental passes
     - 0
     - 5,568 (32,673 cells, 862 spares)
     - `one lane <one_lane.rst>`_
   * - r22
     - d3ac379, mvdr_engine revision C
     - GDS
     - +21.6 (flow)
     - 0
     - +9.7 (flow)
     - 18 tracks, 6 after incremental passes
     - 0
     - 5,981 (35,635 cells, 844 spares)
     - `revision C <revision_c.rst>`_
   * - r23
     - 1c21847, r22's layout
     - sign-off, PASS, recorded
     - +29.5
     - 0
     - +9.5
     - as r22
     - 0
     - as r22
     - `revision C <revision_c.rst>`_
   * - r24
     - 1c21847, r21's layout
     - sign-off, PASS, recorded
     - +31.0
     - 0
     - +9.4
     - as r21
     - 0
     - as r21
     - `one lane <one_lane.rst>`_
   * - r25
     - r22 from legalization, hold margin 4 ps after the tree
     - GDS (trial, not kept)
     - +19.6 (flow)
     - 0
     - +9.1 (flow)
     - not read
     - not read
     - 35,541 cells, 1,686 hold buffers
     - `revision C <revision_c.rst>`_
   * - r26
     - r22 from legalization, copy gates one tree buffer earlier
     - GDS (trial, not kept)
     - +18.3 (flow)
     - 0
     - +8.6 (flow)
     - not read
     - not read
     - 35,676 cells, 1,730 hold buffers
     - `revision C <revision_c.rst>`_
   * - r27
     - r25 and r26 together
     - GDS (trial, not kept)
     - +19.1 (flow)
     - 0
     - +9.6 (flow)
     - not read
     - not read
     - 35,672 cells, 1,726 hold buffers
     - `revision C <revision_c.rst>`_
   * - r28
     - 314976b
     - release, PASS for both blocks
     - +29.5 and +31.0
     - 0
     - +9.5 and +9.4
     - as r22 and r21
     - 0
     - as r22 and r21
     - `release 1.4 <release.rst>`_
   * - r29
     - af3acd8 (release 1.4)
     - release, PASS for both blocks
     - +29.5 and +31.0
     - 0
     - +9.5 and +9.4
     - as r22 and r21
     - 0
     - as r22 and r21
     - `release 1.4 <release.rst>`_
   * - r30
     - dda082f, mvdr_engine revision C rebuilt
     - GDS
     - +21.6 (flow)
     - 0
     - +9.7 (flow)
     - as r22
     - 0
     - 5,981 (35,635 cells, 844 spares)
     - `revision D <revision_d.rst>`_
   * - r31
     - 7eadbff, r30's layout at 1,081.344 MHz
     - sign-off, slack only
     - -62.9
     - -55,280 (2,194 endpoints)
     - +9.5
     - as r22
     - 0
     - as r30
     - `revision D <revision_d.rst>`_
   * - r32
     - 7eadbff, mvdr_engine revision D, closed at 1,081.344 MHz
     - GDS
     - +19.9 (flow, at 924.77 ps)
     - 0
     - +9.8 (flow)
     - 2 tracks after the passes
     - 0
     - 5,991 (35,915 cells, 844 spares)
     - `revision D <revision_d.rst>`_
   * - r33
     - 158a55c, r32's layout at 983.04 MHz
     - sign-off, PASS, recorded
     - +104.8
     - 0
     - +9.7
     - as r32
     - 0
     - as r32
     - `revision D <revision_d.rst>`_
   * - r34
     - 16ad619, r32's layout at 1,081.344 MHz
     - sign-off, PASS, recorded
     - +28.4
     - 0
     - +9.7
     - as r32
     - 0
     - as r32
     - `revision D <revision_d.rst>`_
   * - r35
     - 92415e7 (release 1.5)
     - release, PASS for all three configurations
     - +104.8, +28.4 and +30.3
     - 0
     - +9.7, +9.7 and +9.0
     - as r32 and l1d
     - 0
     - as r32 and l1d
     - `release 1.5 <release.rst>`_
   * - l1a
     - ce45fd0, mvdr_engine_l1 with the covariance share sized from L
     - GDS
     - +21.7 (flow)
     - 0
     - +10.1 (flow)
     - 0 tracks
     - 0
     - 5,567 (32,891 cells, 826 spares)
     - `one lane <one_lane.rst>`_
   * - l1b
     - f0c9f9a, l1a's layout
     - sign-off, PASS, recorded
     - +28.9
     - 0
     - +9.6
     - as l1a
     - 0
     - as l1a
     - `one lane <one_lane.rst>`_
   * - l1c
     - 7eadbff, mvdr_engine_l1 before that fix
     - GDS (control, not kept)
     - +22.6 (flow)
     - 0
     - +9.8 (flow)
     - 13 tracks, 1 after incremental passes
     - 0
     - 5,568 (32,673 cells, 862 spares), as r21
     - `one lane <one_lane.rst>`_
   * - l1d
     - 909c159, mvdr_engine_l1 with every pin at release 1.4's place
     - GDS
     - +19.6 (flow)
     - 0
     - +6.3 (flow)
     - 3 tracks, 1 after incremental passes
     - 0
     - 5,577 (32,783 cells, 826 spares)
     - `one lane <one_lane.rst>`_
   * - l1e
     - 1f1678e, l1d's layout
     - sign-off, PASS, recorded
     - +30.3
     - 0
     - +9.0
     - as l1d
     - 0
     - as l1d
     - `one lane <one_lane.rst>`_
   * - m1a
     - b473c65, layouts r21 and l1d
     - hold-buffer analysis
     - not judged
     - not judged
     - +9.8 and +6.8 (flow's timer, FF)
     - as r21 and l1d
     - as r21 and l1d
     - as r21 and l1d
     - `one-lane hold buffers <one_lane_hold.rst>`_
   * - m3a to m3v
     - b473c65, r32's layout
     - IR analyses, one and two bump rows
     - as r33 and r34
     - as r33 and r34
     - as r33 and r34
     - as r32
     - as r33
     - as r32
     - `bump rows <bump_rows.rst>`_
   * - c1
     - 9996791's settings with the shared M8 and M9 grid
     - routed layout, mvdr_engine_compact
     - +27.1 (sign-off's slack check)
     - 0
     - +9.3
     - 3 edges over the adjusted capacity, free tracks
     - 0
     - 5,967.7
     - `compact <compact.rst>`_
   * - t1 to t8
     - c1's layout with other M8 and M9 grids
     - IR trials, one bump row
     - as c1
     - as c1
     - as c1
     - as c1
     - as c1
     - as c1
     - `compact <compact.rst>`_
   * - c2
     - 9996791
     - routed layout, mvdr_engine_compact
     - +26.2 (r36)
     - 0
     - +8.2 (r36)
     - 1 edge over the adjusted capacity, free tracks
     - 0
     - 5,963.0
     - `compact <compact.rst>`_
   * - r36
     - 577f74e, c2's layout
     - sign-off, PASS, recorded
     - +26.2
     - 0
     - +8.2
     - as c2
     - 0
     - as c2
     - `compact <compact.rst>`_
   * - q1 to q5
     - 577f74e, c2's layout
     - IR analyses, other bump offsets
     - as r36
     - as r36
     - as r36
     - as c2
     - as r36
     - as c2
     - `compact <compact.rst>`_
   * - r37
     - 5bebdbf (release 1.6)
     - release, PASS for all four configurations
     - +104.8, +28.4, +30.3 and +26.2
     - 0
     - +9.7, +9.7, +9.0 and +8.2
     - as r32, l1d and c2
     - 0
     - as r32, l1d and c2
     - `release 1.6 <release.rst>`_
   * - g1
     - cc239ca to 628aeaf
     - grid stage on r32 and l1d (D1, l1g), views, own checks, layout checks, early frozen check
     - as r32 and l1d
     - 0
     - as r32 and l1d
     - as r32 and l1d
     - 0
     - as r32 and l1d
     - `grid revisions <grid_revision.rst>`_
   * - g2
     - cc239ca, D1
     - sign-off of ``mvdr_engine_1081_grid`` without the function group, feed at 13.18 um
     - +28.4
     - 0
     - +9.7
     - as r32
     - 0
     - as r32
     - `grid revisions <grid_revision.rst>`_
   * - g3 to g5
     - 628aeaf, D1 and l1g
     - recorded sign-offs of the three grid configurations, the groups that give the recorded figures
     - +104.8, +28.4 and +30.3
     - 0
     - +9.7, +9.7 and +9.0
     - as r32 and l1d
     - 0
     - as r32 and l1d
     - `grid revisions <grid_revision.rst>`_
   * - d1s, l1gs, c2s
     - D1, l1g and c2
     - IR analyses, one bump row per rail from 8 to 58 um, and two rows at 13.18 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `grid revisions <grid_revision.rst>`_
   * - u2
     - 4679784, r32 and c2
     - placed timing by unit and register-file distance
     - as in the compact record
     - n/a
     - n/a
     - n/a
     - n/a
     - as r32 and c2
     - `compact <compact.rst>`_
   * - r38
     - 08c95ce (release 1.7)
     - release, PASS for all seven configurations
     - +104.8 and +28.4 on revision D and on D1, +30.3 on l1d and l1g, +26.2 on c2
     - 0
     - +9.7 (D and D1), +9.0 (l1d and l1g) and +8.2 (c2)
     - as r32, D1, l1d, l1g and c2
     - 0
     - as r32, l1d and c2
     - `release 1.7 <release.rst>`_
   * - r39
     - 93a7634 to fddbd91
     - routed layouts E, l1f and c3 from the mended RTL, grid stage (E1, l1f1), sign-off's slack and electrical groups
     - +23.6 (E at 1,081.344 MHz), +28.0 (l1f), +28.2 (c3)
     - 0
     - +8.6, +8.8 and +9.5
     - 0 edges short of tracks in each
     - 0
     - 6,079.9, 5,557.3 and 6,011.6
     - `revision E <revision_e.rst>`_
   * - r40
     - f91ddf7, r39's layouts
     - recorded sign-offs of all seven configurations, the groups that give the recorded figures
     - +113.4 and +23.6 (E), +22.9 (E1 at 1,081.344 MHz), +28.0 and +28.2
     - 0
     - +8.6, +8.8 and +9.5
     - as r39
     - 0
     - as r39
     - `revision E <revision_e.rst>`_
   * - r41
     - f91ddf7 (a release candidate)
     - release, stopped after the own clock check failed on E
     - as r40
     - 0
     - as r40
     - as r39
     - 0
     - as r39
     - `revision E <revision_e.rst>`_
   * - r42
     - aae3eb0 and 8fb006c
     - E with the ECO stage's memory clock gates, grid stage (E1), views, own checks and layout checks of all five layouts
     - +18.3 at the ECO stage, as r39
     - 0
     - +9.0 at the ECO stage
     - as r39
     - 0
     - 6,080.0 (E), as r39
     - `revision E <revision_e.rst>`_
   * - r43
     - 8fb006c (release 1.8)
     - release, PASS for all seven configurations
     - +112.7 and +23.6 on revision E, +112.2 and +22.9 on E1, +28.0 on l1f, +27.8 on l1f1, +28.2 on c3
     - 0
     - +8.6 (E and E1), +8.8 (l1f and l1f1) and +9.5 (c3)
     - as r39 and r42
     - 0
     - as r42
     - `release 1.8 <release.rst>`_
   * - e1s, l1f1s, c3s
     - E1 (r42), l1f1 and c3
     - IR analyses, one bump row per rail from 8 to 58 um, and two rows where one misses
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `revision E <revision_e.rst>`_

Run r4 rebuilt the layout from the floorplan on the same RTL and settings, and signed it off with
the longer ``frame_err``, ``freeze`` and ``steer_tear`` bench runs (errors and configuration words
at the slots around a window's close). Every recorded figure equals r3's, so the flow repeats
exactly at eight threads. From its report::

    PASS  bench        15 of 15 items passed, 895 s
    PASS  gatesim      24 of 24 items passed, 1754 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run r7 was ``make signoff`` from a fresh clone of d1d5a3c, which corrects a comment in the
functional constraints after the release, so synthesis and every stage after it ran again. It
took 34 minutes and gave a routed DEF identical to r5's, and the same figures, the recorded ones
included::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks and the floorplan check of the legalized placement and the routed DEF passed.

Run r13 was ``make signoff`` on 05366a8 with the layouts of r11 already built. It signed off
release 1.1's layout and then ECO 1's, each with its own checks and the floorplan check, in 64
minutes::

    SIGNOFF PASS mvdr_engine: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mvdr_engine_eco1: 31 passed; not applicable: antenna, levels, faults

Slack after routing is the sign-off's, with extracted parasitics: setup in func at SS, hold at FF.
Overflow is global routing's, DRC the router's violations and the deck's markers outside the stock
rules.

The synthesis area counts cells by their Liberty area before the scan swap. The placement area
counts the LEF outlines after the scan swap and placement repair.
