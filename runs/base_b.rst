Base revision B: ECO 1 rolled in, spare cells in the layout (r14 to r18)
=========================================================================

Release 1.2 holds no spare cells, so any change to it needs every mask again. The chip team wants
every later fix possible in metal alone, so that the base layers can be ordered before the last fix
is known. Base revision B takes ECO 1's patch set into the sources (the weights in use reset to
broadside weights) and carries spare cells designed into the layout. The RTL froze again at
commit d9e8c70, where the model wrote the test cases again.

The spare plan
--------------

The plan stands in the specification's Section "Spare cells", with its reasons. In short:

- Grid clusters on a staggered lattice, rows 16 um apart and points 32 um apart, every other row
  shifted by 16 um. Such a lattice leaves no point more than 16 um (Manhattan) from a cluster.
  ``flow/spares.py`` moves a point that falls in a macro's halo to the nearest free row area and
  adds a cluster wherever a row site is still more than 16 um from every grid cluster. On the
  global placement that gives 30 lattice clusters (5 moved) and 12 added ones, five of them along
  the north edge, where the lattice's last row stops 11 um short of the core's edge.
- A grid cluster holds two SDFHx1, two INVx1, an INVx3, a BUFx2, a BUFx4f, two NAND2x1, two
  NOR2x1, an AND2x2, an OR2x2, an XOR2x2, an AOI22x1 and an OAI22x1, all LVT, with two TIELOx1.
- Eight port groups on each side within 0.5 um of the core's edge. West: two SDFHx1, three BUFx2
  and a TIELOx1. East: two SDFHx1, a BUFx4f, a BUFx2 and a TIELOx1.
- The spares go in at the start of the stage after global placement (``flow/insert_spares.tcl``),
  so legalization places them and the flow up to global placement is the same as before.

The congestion map of r14, the same sources without spares, shows one hot spot, 107 to 109% of
what detailed routing can fill round (97, 54) um and 0.2% of the die over 100%, in every run with
and without spares. Its nearest cluster is 12.6 um away, so no cluster is thinned.

Runs
----

r14 is the flow on the sources with ECO 1 rolled in and no spares, on release 1.2's scripts. Its
sign-off slack (``--only slack,electrical``) was +27.0 ps at SS and +10.0 ps hold at FF, and it
counted 1,370 hold buffers.

The spares went through three trial builds in a scratch folder before r15, each of which changed
the flow:

- Repair after the tree resized three spare flops to SDFHx2. The flops now become dont_touch once
  the chains are stitched on the tree, which the tree builder no longer sees.
- Each tie net had the name of its tie cell, which stopped the sign-off's structure check::

      ERROR: Cannot add cell `\spare_e0_tie_0' because a signal with the same name was already created

  The nets are now ``spare_<cluster>_tie_net_<n>``, and the stage refuses such a clash.
- The first plan counted the port groups in the reach, which left the west and east edge strips up
  to 23.0 um from a grid cluster. Port groups hold no gates, so the reach now counts grid clusters
  alone, which added five clusters.

r15, the first layout with the spares in this tree, failed one own check, the clock figures::

    FAIL: SS: slew at any clock pin 63.1 ps, at most 60.0 ps u_solver.u_lane.g_multiplier[5].u_multiplier_gate.u_icg/CLK

Repair before the tree sizes each clock gate for the flops it drives, and had made 75 of the 152
gates DC gates (ICGx4DC to ICGx8DC). Their clock pins load the tree's leaves with 5.75 fF against
2.13 fF for ICGx1 to ICGx5, and three of them shared the failing leaf. The flow now bars the DC
gates (``PNR_DONT_USE``), and r16's worst clock-pin slew is 57.4 ps. The same check had failed
by 0.9 to 1.0 ps on a covariance bank clocked after the latest flop in the trial builds and in
r14; on r16 that bank is 0.7 ps ahead of it.

r16 is the layout of commit ba39edf. Every own check passes on it, and the floorplan check of the
legalized and routed layouts::

    spare cells: 844 of 844 planned, 58 clusters (42 grid, 16 port groups)
    spare area: 105.65 um2, 1.80% of the design's own standard-cell area of 5869.7 um2
    largest distance from a row site to a grid cluster centre: 17.09 um at (103.38, 23.62), cluster g13 (limit 20)
    spares used: 0

The spare check first failed, as it must, on a copy of the DEF with one spare NAND2 input moved to
a functional net. All 116 spare flops are in the chains (7,287 flops in 16 chains of 455 or 456),
and their clock pins trace back to ``clk``. The idle-buffer removal removed nothing, before and
after the tree, and all 124 spare buffers are in the routed layout.

r17 is the whole sign-off of r16's layout with ``--record``::

    PASS  slack        36 of 36 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1740 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvdr_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

r18 builds r16's commit with the spare stage switched off (``PRE_RESIZE_TCL`` empty and an empty
spare plan), to give what the spares cost on the same flow. It is a measurement, not a layout of
the project.

What the spares cost
--------------------

Power is from ``flow/power_report.tcl`` at TT with the tool's default activity, the same for both
layouts, so it compares layouts and is no estimate of the workload. The workload figure of r17 is
the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18, no spares
     - r16/r17, base B
   * - Standard cells, of them spares
     - 34,894
     - 35,499, 844
   * - Standard-cell area, of it spares
     - 5,901.4 um2
     - 5,975.4 um2, 105.65 um2 (1.8% of the design's own 5,869.7 um2)
   * - Hold buffers (scan, memory, ports, other)
     - 1,736 (55, 305, 206, 1,170)
     - 1,483 (60, 311, 112, 1,000)
   * - Wire length
     - 263,329 um
     - 264,048 um
   * - Global-route tightest area
     - 107%, 0.2% of the die over 100%
     - 106%, 0.2% of the die over 100%
   * - Power at default activity, all, clock, leakage
     - 70.7 mW, 2.50 mW, 1.10 mW
     - 71.2 mW, 2.78 mW, 1.11 mW
   * - Power of the spares themselves
     -
     - 0.168 mW (0.159 mW in the flops' clock pins), leakage 1.0 uW

The spares cost 844 cells, 105.65 um2, 0.28 mW of clock power at default activity and about 1 uW
of leakage. The hold-buffer count moved the other way, by 253, which is the spread of the repair
from one placement to the next and not a gain from the spares. The design's own cells differ by
239 for the same reason.

Release 1.2 against base B
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r12, release 1.1's base)
     - Base B (r17)
   * - Cells after synthesis
     - 30,726 (30,743 for ECO 1's patched copy)
     - 30,743
   * - Standard cells after routing, of them spares
     - 34,928, none
     - 35,499, 844
   * - Spares by kind
     - none
     - 116 SDFHx1, 84 INVx1, 42 INVx3, 74 BUFx2, 50 BUFx4f, 84 NAND2x1, 84 NOR2x1, 42 each of
       AND2x2, OR2x2, XOR2x2, AOI22x1 and OAI22x1, 100 TIELOx1
   * - Standard-cell area, of it spares
     - 5,925.7 um2
     - 5,975.4 um2, 105.65 um2
   * - Hold buffers (scan, memory, ports, other)
     - 1,778 (63, 275, 159, 1,281)
     - 1,483 (60, 311, 112, 1,000)
   * - Setup slack, func, SS / TT / FF
     - +27.7 / +171.0 / +211.3 ps
     - +28.0 / +183.6 / +218.7 ps
   * - Hold slack, FF / TT / SS
     - +9.7 / +14.6 / +25.9 ps
     - +8.7 / +15.1 / +25.4 ps
   * - Power in the workload run (estimate), of it clock, leakage
     - 24.34 mW
     - 24.27 mW, 1.37 mW, 1.11 mW
   * - Wire length
     - 263,383 um
     - 264,048 um
   * - Static IR drop
     - 1.74%
     - 1.85%

Hold buffers and workload power stay within 5% of release 1.1's (1,778 and 24.29 mW): 1,483 is
17% fewer, and 24.27 mW is 0.1% less. The clock figures of r16 are in the own check's report:
flops from 194.6 to 230.2 ps at SS with 35.6 ps of skew, and the worst clock-pin slew 57.4 ps.

Not checked
-----------

- The spare flops' own chain order is checked by the floorplan check's chain rules, not by the
  spare check, which confirms only that each flop's output reaches scan inputs or ``scan_out``.
- The spare check's damaged copy moves one kind of connection. It was also seen to catch the
  resized flops, the tie-net name clash and both ways of a wrong mapping, in the trial builds.
- The covariance bank's lead over the latest flop at SS, 0.7 ps on r16, is the smallest margin of
  the clock figures.
- 64 pins of base B (57 west, 7 east) stand up to 4.7 um further along the edge than release
  1.2's, in the same order. The pin placer places each group within its span from the netlist, which ECO 1 changed.
