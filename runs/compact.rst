mvdr_engine_compact in the chip's slot (c1 to r36)
==================================================

``mvdr_engine_compact`` is the released design of ``mvdr_engine`` (sources
revision C, L = 2, all eight macros) laid out in the chip's slot of
138.888 x 86.4 um and signed off at 983.04 MHz. Layout c1 was the first run
in the slot, trials t1 to t8 measured the drop with one bump row on c1's
routed layout with other M8 and M9 grids, layout c2 is c1's settings with
the grid that the trials chose, and r36 is the whole sign-off of c2 with
``--record``. Analyses q1 to q3 measure c2's drop at other bump offsets.

Floorplan in the slot
---------------------

Revision C's netlist at 983.04 MHz (30,682 cells, the same as r30) gives
5,416.0 um\ :sup:`2` of cells as scan flops. With the taps and the macros
they fill 63.7% of the slot's core, and 0.633 of the rows beside the macro
groups and their halos. The floorplan script sized the strip and the
covariance share from their own cells at that density. From its report on
layout c1::

    floorplan: die 138.888 x 86.400 um, core 136.728 x 84.24 um, start utilization 0.637, density beside the macros 0.633
    floorplan: strip 8.856 um, shares derived at density 0.633
    floorplan: region strip x 1.080 to 9.936 um, cells 471.8 um2 in 745.9 um2 of rows, density 0.632
    floorplan: region transform x 9.936 to 51.376 um, cells 71.4 um2 in 1370.0 um2 of rows, density 0.052
    floorplan: region covariance x 51.376 to 88.669 um, cells 913.4 um2 in 2302.2 um2 of rows, density 0.397
    floorplan: region solver x 88.669 to 137.808 um, cells 3959.3 um2 in 4139.5 um2 of rows, density 0.957
    floorplan: region east_of_sram x 51.376 to 137.808 um, cells 4872.8 um2 in 6441.7 um2 of rows, density 0.756

The same script with ``mvdr_engine``'s fixed 15 um strip on the slot gives
0.823 east of the SRAM group and 0.373 in the strip. The placer spreads the
solver into the covariance share and the rows beside the SRAM group, and on
c1's global placement the cells east of the SRAM group fill 0.668 of its
rows (floorplan check, ``note: density east of the SRAM group: 0.756
planned, 0.668 placed``).

Settings and the reports behind them
------------------------------------

Every setting of the block that differs from ``mvdr_engine`` stands in
``flow/mvdr_engine_compact.mk``. ``make settings`` prints a level's settings
as the flow sees them, and between the two levels it shows these
differences and no others (``mvdr_engine`` first)::

    CORE_AREA = 1.08 1.08 149.418 92.88          CORE_AREA = 1.08 1.08 137.808 85.32
    DIE_AREA = 0 0 150.498 93.96                 DIE_AREA = 0 0 138.888 86.4
                                                 FUNCTION_LEVEL = mvdr_engine
    PDN_TOP_PITCH = 21.6                         PDN_TOP_PITCH = 10.8
    PDN_TOP_SPACING = 1.6                        PDN_TOP_SPACING = 1.2
    PDN_TOP_WIDTH = 1.6                          PDN_TOP_WIDTH = 2.0
    PIN_TABLE = flow/mvdr_engine_pins.tsv        PIN_TABLE = flow/mvdr_engine_compact_pins.tsv
    PLACE_DENSITY = 0.62                         PLACE_DENSITY = 0.70
    SIGNOFF_CONFIGURATIONS = mvdr_engine:983 mvdr_engine_1081:1081
                                                 SIGNOFF_CONFIGURATIONS = mvdr_engine_compact:983
    SPEED_GRADE = 1081                           SPEED_GRADE = 983
                                                 UNIT_SHARES = derived

The settings of ``mvdr_engine`` and ``mvdr_engine_l1`` are the same before
and after the level's file was made to be read last, variable by variable.

- Placement density 0.70. The cells fill 0.633 of the rows, above the shared
  0.62. Global placement of c1 ended at an overflow of 0.0985 with 3.49% of
  area added by the routability pass.
- Closing grade 983.04 MHz. Synthesis at this grade gives 30,682 cells
  against revision D's 31,008, and c1 kept +20.1 ps at global route and
  +27.1 ps in sign-off's slack check (c1-slack, ``--only slack,electrical``)
  without the faster grade's margin.
- Pins from ``mvdr_engine``'s table (below).
- M8 and M9 straps of 2.0 um every 10.8 um per net (trials below).

Global route and congestion
---------------------------

Global routing of c1 started at 9,190 tracks of overflow on 3,825 edges and
ended with 8 edges one track over. After the repair at global route three
edges stayed one track over the adjusted capacity, all with free tracks
(``GRT-9010 3 gcell edges exceed the adjusted capacity by 3 tracks; all
have free tracks``). Revision D's layout (r32) had two such edges and routed
clean. The edges stood at (95 to 99, 71 to 77) um in the solver's north
rows, among the register file's read multiplexers (127 OA332x1, 33 OA222x2
and 47 of its flops in that window), and at (5.1, 39 to 43) um in the strip
beside the input pins. We routed c1 on that state: 0 router violations,
+15.4 ps of setup at SS on the flow's extraction, 1,521 hold buffers.
Layout c2 ended global routing with one such edge.

The congestion map of c2's legalized placement east of the SRAM group
(``runs/compact_congestion.png``, the routing demand that the placement's
nets estimate) shows the warmest band along the solver's north rows, where
the router's edges were.

Placed timing at SS by unit (run u1): each global placement timed at
983.04 MHz with ideal clocks and the placement's wire estimates, worst
endpoint slack of each unit in ps and the endpoints under 20 ps. Revision D
was closed at 1,081.344 MHz, so it keeps the 92.5 ps between the periods.
``make unit-timing`` makes this table (run u2 of release 1.7 gave the r32 and
c2 columns again to the last digit). c1's placement is no longer built by
any commit, so its column was not run again.

.. list-table::
   :header-rows: 1

   * - Unit
     - Revision D (r32)
     - c1
     - c2
   * - ``u_covariance``
     - +127.7, 0
     - +4.2, 1
     - +4.4, 1
   * - ``u_solver.u_lane``
     - +139.8, 0
     - +9.0, 1
     - +9.0, 1
   * - ``u_solver.u_recip``
     - +126.9, 0
     - +26.2, 0
     - +26.2, 0
   * - ``u_beamformer``
     - +138.1, 0
     - +40.7, 0
     - +40.4, 0
   * - ``u_solver`` (control)
     - +141.3, 0
     - +48.8, 0
     - +48.8, 0
   * - ``u_transform``
     - +196.7, 0
     - +108.2, 0
     - +108.3, 0
   * - ``u_solver.u_regfile``
     - +205.4, 0
     - +131.2, 0
     - +131.3, 0
   * - strip units, output flops, ports
     - +242.0 or more, 0
     - +120.9 or more, 0
     - +121.0 or more, 0

The register file's read-mux trees, which we expected to fight at the higher
density, keep +131 ps at placement. The covariance lanes and the update
lane carry the least margin.

The register file's flops sit with their centroid 30.6 um (Manhattan) from
the update lane's, against 41.1 um in revision D. ``make regfile-distance``
takes each flop at its cell's centre and gives 30.65 and 41.12 um on the
routed DEFs (run u2). The 30.6 um came from the cells' placement corners
(30.647 um). The register file's worst
read after routing keeps +173.4 ps at 983.04 MHz (revision D: +167.0 ps).

Pins
----

A table written from c1's own placement by interface had 70 west and 57 east
pins, but three scan outputs (``scan_out[5]`` to ``scan_out[7]``) in another
order than in ``mvdr_engine``'s table, and the upper input half 1.92 um
nearer ``clk``. The committed table takes ``mvdr_engine``'s sides, order
and groups instead: ``clk`` at 43.212 um where c1 put it, every data and
control pin at its offset from ``clk``, and the scan pins beyond the groups
closed up to the shorter edge. Layouts c1 and c2 were built from it, and the
pin check compares 127 of 127 pins with it.

Power grid and bump rows
------------------------

An 86.4 um slot holds one full row of 16 um bumps where the row's centre
lies between 28.4 and 58 um from its south edge, and the VSS column at
134.68 um is off the block. The trials measured the drop with that one row
on c1's routed layout, with the M8 and M9 straps of each grid in place of
c1's (the grid above M7 changes no cell and no signal wire):

.. list-table:: Static drop on c1's layout with one row per rail at 983.04 MHz, % of 0.7 V
   :header-rows: 1

   * - Run
     - M8 and M9 straps
     - Row centre (um)
     - VDD
     - VSS
   * - t1
     - 1.6 um every 21.6 um (c1's)
     - 37.48, far from the VSS straps
     - **5.45**
     - **5.91**
   * - t2
     - 1.6 um every 21.6 um
     - 40.68, far from the VDD straps
     - **4.05**
     - **3.85**
   * - t3
     - 1.6 um every 10.8 um
     - 28.5, low end
     - 1.81
     - 2.95
   * - t4
     - 1.6 um every 10.8 um
     - 57.9, high end
     - 1.34
     - 2.50
   * - t5
     - 2.0 um every 10.8 um
     - 28.5, low end
     - 1.57
     - 2.14
   * - t6
     - 2.0 um every 10.8 um
     - 29.38, far from the VSS straps
     - 1.53
     - 2.31
   * - t7
     - 2.0 um every 10.8 um
     - 32.58, far from the VDD straps
     - 1.59
     - 1.83
   * - t8
     - 2.0 um every 10.8 um
     - 57.9, high end
     - 1.16
     - 2.09

Straps of 4.0 and 8.0 um stopped at the floorplan with PDN-0107. The
worst node of VSS is in every trial a cell of the strip at x = 9.5 to 9.7 um,
39 um west of the nearest VSS column.

With ``mvdr_engine``'s straps the three feed points of a bump can all fall
between the rail's M8 straps, which stand 21.6 um apart, and the drop follows
the row's place against them (t1, t2). Wider straps alone cannot mend it:
the layers' widest strap is 2.0 um (``PDN-0107 Width (4.0000 um) specified
for layer M8 is greater than maximum width (2.0000 um)``). Straps every
10.8 um, twice the spacing of the feed points, keep every bump near a strap
of its rail (t3, t4), and at 2.0 um wide with 1.2 um between the rails they
keep the straps' centres, and so the bump columns, where ``mvdr_engine``
has them (t5 to t8). Of the offsets measured, the row at 29.38 um, where the
VSS points lie furthest from that rail's straps near the low end of the
range, gave the largest drop (t6), so the sign-off feed takes it.

On c2:

.. list-table:: Static drop on c2 at 983.04 MHz, % of 0.7 V
   :header-rows: 1

   * - Run
     - Rows, centres (um)
     - VDD
     - VSS
   * - r36
     - one, 29.38, far from the VSS straps (signed off)
     - 1.48
     - 2.25
   * - q5
     - one, 31.78, the VDD points furthest below the next strap
     - 1.44
     - 1.77
   * - q1
     - one, 32.58, far from the VDD straps
     - 1.52
     - 1.77
   * - q4
     - one, 39.38, the VSS points furthest below the next strap
     - 1.22
     - 1.83
   * - q2
     - one, 57.9, high end
     - 1.28
     - 2.05
   * - q3
     - two, 18.2 and 68.2
     - 0.83
     - 1.49

The candidates are those that ``flow/bump_rows.py`` lists for c2's straps.
Offsets between them were not run.

Sign-off
--------

r36 is the whole sign-off of c2 with ``--record`` on commit 577f74e::

    PASS  slack        36 of 36 items passed, 1129 s
    PASS  ir           2 of 2 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 1870 s
    figures: ... die_area_um2=12000 core_area_um2=11518 cell_area_um2=5963 wire_length_um=2.5522e+05 power_mw=24.111 period_ns=1.0172 setup_slack_ns=0.026232 hold_slack_ns=0.008226 ...
    SIGNOFF PASS mvdr_engine_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

    setup/func/SS : 0.026232 ns (at least 0), u_solver.u_lane.z_im[1]$_DFF_P_/QN to u_solver.u_lane.product_im_im[24]$_DFF_P_/D
    hold/func/FF : 0.008226 ns (at least 0), u_transform.word_data[43]$_DFF_P_/QN to u_transform.g_sram[2].u_sram.u_macro/wd_in[43]
    drop/VDD : 1.4757 % (at most 3), 10.3 mV at clkbuf_leaf_23_clk (59.184, 61.83)
    drop/VSS : 2.2539 % (at most 3), 15.8 mV at _33739_ (9.666, 60.48)

Every own check of ``mvdr_engine`` ran on c2 with its damaged copy failing
first (``make level-handoff``): spares, scan shift through the sixteen
chains, unknown outputs after reset on the RTL and the netlist, the weights
after reset, the register-file report and the clock figures at 983.04 MHz,
the rename of every view and the models' comparison. The floorplan and
layout checks passed on the global, legalized and routed placements
(placed utilization 0.654, 0.662 and 0.683).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D (``mvdr_engine``)
     - ``mvdr_engine_compact``
   * - Die
     - 150.498 x 93.96 um, 14,140.8 um\ :sup:`2`
     - 138.888 x 86.4 um, 11,999.9 um\ :sup:`2`
   * - Starting utilization, density beside the macros
     - 54.3%, 0.512 (r32)
     - 63.7%, 0.633 (c2)
   * - Planned density: strip, SRAM column, covariance share, solver, all east of the SRAM group
     - 0.342, 0.043, 0.340, 0.819, 0.647 (r32's netlist)
     - 0.632, 0.052, 0.397, 0.957, 0.756 (c2)
   * - Closing grade
     - 1,081.344 MHz
     - 983.04 MHz
   * - Worst setup at SS, 983.04 MHz
     - +104.8 ps (r33)
     - +26.2 ps (r36)
   * - Worst hold at FF
     - +9.7 ps (r33)
     - +8.2 ps (r36)
   * - Cells after synthesis (sign-off's count)
     - 31,000 (r33)
     - 30,674 (r36)
   * - Standard cells after routing, of them spares
     - 35,915, 844 (r32)
     - 35,229, 736 (c2)
   * - Standard-cell area
     - 5,991.5 um\ :sup:`2`
     - 5,963.0 um\ :sup:`2`
   * - Hold buffers: scan, memory, ports, other, total
     - 109, 140, 216, 1,018, 1,483 (r32)
     - 69, 240, 209, 913, 1,431 (c2)
   * - SLVT share
     - 7.8%
     - 5.0%
   * - Wire length
     - 266,364 um (r33)
     - 255,221 um (r36)
   * - Global route: first routes, edges over the adjusted capacity at the end
     - 10,031 tracks on 3,639 edges, 2 (r32)
     - first run c1: 9,190 on 3,825, 3; last run c2: 9,253 on 3,665, 1
   * - Workload power, leakage at TT (estimates)
     - 24.16 mW, 1.123 mW (r33)
     - 24.11 mW, 1.108 mW (r36)
   * - Static IR drop, VDD / VSS, one bump row per rail (worst measured)
     - 5.01% / 5.59% (m3i, m3c)
     - 1.48% / 2.25% (r36)
   * - Static IR drop, VDD / VSS, two bump rows per rail
     - 1.28% / 1.82% (r33, as signed off)
     - 0.83% / 1.49% (q3)
   * - Clock at SS: flops' arrival, skew, worst clock-pin slew
     - 199 to 235 ps, 35.6 ps, 56.0 ps (r32)
     - 205 to 245 ps, 40.0 ps, 56.3 ps (c2)
   * - Clock at FF: flops' arrival, skew
     - 115 to 140 ps, 24.7 ps (r32)
     - 116 to 143 ps, 26.5 ps (c2)
   * - Register-file worst read at 983.04 MHz, gated flops
     - +167.0 ps, 100% (r32)
     - +173.4 ps, 100% (c2)
   * - Register file to update lane, flops' centroids
     - 41.1 um (r32)
     - 30.6 um (c2)
   * - Spare reach
     - 16.52 um (r32)
     - 16.71 um (c2)

The pictures are ``runs/compact_routed.png`` (routed layout of c2),
``runs/compact_spares.png`` (its spare cells) and
``runs/compact_congestion.png`` (the congestion map east of the SRAM group).

What went unchecked
-------------------

- The IR drop is an estimate on the memories' abstract views, as for every
  block. Of the one-row offsets only those in the table of the integration
  notes were run, on c2, and the trials ran on c1's cells with the other
  grids spliced in, not on layouts built with those grids.
- c1 and c2 were routed with one to three gcell edges over the global
  router's adjusted capacity (all with free tracks); detailed routing left
  no violation on either.
- The region densities are the plan's; the placer does not hold a unit to
  its region, and only the density east of the SRAM group is measured on
  the placement.
- The register file's distance to the update lane is between the centroids
  of their flops, not a measure of the wires between them.
- c1 had no whole sign-off. Its slack check passed (+27.1 ps setup,
  +9.3 ps hold) and its drop with one row failed with the shared grid (t1,
  t2), so c2 changed the grid alone. No second outline or floorplan attempt
  was needed.
