=================
Integration notes
=================

``mvdr_engine`` is a flat ASAP7 block, one per eight-element subarray. The
receiver's 64-element panel uses eight identical copies between the
channelizer and the subarray combiner. These notes give the chip team what it
needs to place, power, clock and time the eight copies. Ports, words and
timing at the pins are in the interface specification, and the design
behind them in the specification.

From release 1.4 the same sources also give ``mvdr_engine_l1``, with one
covariance lane in place of two, for the lower-cost panel whose weights
refresh every 8,192 cycles instead of 4,096. It has the same ports, clocks,
modes, budgets and pin edges, and a panel uses eight copies of one of the two
blocks. Section "The one-lane derivative" gives where it differs.

From release 1.5 one layout of ``mvdr_engine`` serves two speed grades,
983.04 MHz and 1,081.344 MHz, for a panel whose channelizer runs at
135.168 MS/s. The frame stays eight cycles per element sample, so every
figure in cycles is the same at both grades. ``mvdr_engine_l1`` has only the
983.04 MHz grade.

From release 1.6 ``mvdr_engine_compact`` is the design of ``mvdr_engine`` in
the chip's 138.888 x 86.4 um slot for each engine, at 983.04 MHz only, with
the same ports, clocks, modes, budgets and pin edges. Section "The compact
block" gives where it differs, the pins and the feed that its sign-off
assumes.

From release 1.7 the hand-off layouts of ``mvdr_engine`` and
``mvdr_engine_l1`` carry denser M8 and M9 supply straps, built by a grid
stage on the routed layout, so that one bump row per rail can feed them
(Section "Power and IR drop").

From release 1.8 every block is laid out again from sources revision E, in
which the beamformer's upper partial products are one bit wider and a
weight part of -2.0 is exact. The hand-off is revision E1 of
``mvdr_engine``, layout l1f1 of ``mvdr_engine_l1`` and layout c3 of
``mvdr_engine_compact``. E1 and l1f1 are revision E and layout l1f with the
straps of release 1.7. Their figures come from their layouts (run r42) and
the release run r43. Revision E and l1f stay signed off with the two-row
feed of release 1.6.

Outline and pins
================

The outline of ``mvdr_engine`` is a rectangle of 150.498 x 93.96 um (1.60:1)
with the long side west to east, and a core of 148.338 x 91.8 um inset by
1.08 um. It was fixed at RTL freeze and stands in the block's settings file.
Every signal pin is on M4, with its centre at the y given below (um from the
south edge).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - y (um)
   * - west
     - ``clk``
     - M4
     - 47.05, at the middle of the edge
   * - west
     - ``in_data[23]`` down to ``in_data[0]``, ``in_type[0]``,
       ``in_type[1]``, ``in_valid``, ``scan_en``, ``rst_n`` (from south to
       north)
     - M4
     - 43.79 to 46.48
   * - west
     - ``in_data[24]`` up to ``in_data[47]`` (from south to north)
     - M4
     - 53.00 to 55.21
   * - west
     - ``scan_in[15:0]``, in sixteen bands from the south, chain c in the
       c-th
     - M4
     - 5.58 to 88.72
   * - east
     - ``beam_valid``, ``beam_first``, ``stat_frame_err``,
       ``stat_solve_fail``, ``stat_weights``, ``beam_i[0]`` up to
       ``beam_i[17]``, ``beam_q[0]`` up to ``beam_q[17]`` (from south to
       north)
     - M4
     - 34.76 to 38.60
   * - east
     - ``scan_out[15:0]``, beside the band of their chain
     - M4
     - 3.37 to 88.33
   * - north, south
     - none
     -
     -
   * - over the block
     - ``VDD``, ``VSS``
     - M9
     - straps 2.0 um wide over the full height, 10.8 um apart per net

Each pin is 0.084 x 0.024 um, on a pitch of 0.096 um within a group. From
revision C every pin stands at base B's place. The pin step reads a pin
table generated once from base B's abstract (``flow/mvdr_engine_pins.tsv``),
and a layout check fails on any pin that moved, so routing made for release
1.3 stays valid. Revision C's abstract equals base B's byte for byte.

Signals route inside the block on M2 to M7 and never above. M8 and M9 carry
the block's own supply mesh, so the chip routes nothing over the block on M8
or M9 other than its supplies.

Stacking
========

The eight engines stack north to south with their west edges aligned, so
each input pin sits at the same height in all copies and the channelizer's
broadcast reaches all eight along one vertical trunk. The eight copies of a
panel are all ``mvdr_engine``, all ``mvdr_engine_l1`` or all
``mvdr_engine_compact``. No signal pin is on the north or south edge, so the
copies could abut as far as the signals go. Copies of E1, l1f1 or the
compact block may abut where the chip's rows meet the drop at every offset
over them, which the sweeps of one-row feeds found for all three (Sections
"Bump offset", "The one-lane derivative" and "The compact block"). Revision E
and l1f are signed off only with two rows at one alignment, so their copies
would have to stand at a pitch that is a multiple of 50 um. All eight are
placed in the same orientation.

Each functional input pin (``in_*``, ``rst_n``) drives one port flop beside
the pin, and each output leaves from a flop beside its pin toward the
adjacent combiner.

Clock
=====

``clk`` is the only clock, 983.04 MHz or 1,081.344 MHz in functional use and
100 MHz in scan shift. It enters at the middle of the west edge and feeds one
tree of BUFx12 buffers, routed on M4 and above. The memories' clock pins hang
on that tree next to their registers, each behind a clock gate of its own.
Where the routed tree leaves a memory less than 3 ps ahead of the latest flop
at SS, the ECO stage gives that gate the size that clocks the memory earliest
(the specification, Section "Clock tree"). On revision E it resized six gates
to ICGx2, and on l1f and c3 none (run r42).

The chip's tree balances against the block's insertion delay, the arrival at
the block's sinks from its ``clk`` pin, measured on revision E1's routed
layout with extracted wires (without derates, run r42). The tree is the same
at both grades. The denser M8 straps over the clock wires on M7 make the
earliest and latest arrivals of every group at SS 1.1 to 1.7 ps later than in
revision E, and the worst slew at a clock pin rose from 55.1 to 55.3 ps.

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - plain flops (408, the 116 spare flops among them)
     - 207.2 to 239.2
     - 119.8 to 138.8
   * - gated flops (5,235)
     - 206.1 to 239.8
     - 117.0 to 141.6
   * - register-file flops (1,648)
     - 215.1 to 238.5
     - 122.3 to 138.1
   * - transform SRAM clock pins (4)
     - 224.5 to 237.1
     - 128.3 to 135.8
   * - bank clock pins (8)
     - 225.0 to 239.0
     - 127.9 to 137.8
   * - skew over all flops
     - 33.7
     - 24.6
   * - worst slew at a clock pin
     - 55.3
     - 41.4

The Liberty models carry this delay in their arcs. The input and output
budgets below are taken at each copy's ``clk`` pin and count from the mean
arrival at the block's flops, so the chip must deliver ``clk`` to the eight
copies with matched arrival. The specification, Section "Clock tree", gives
the bounds that the block's tree is held to.

Reset
=====

``rst_n`` is synchronous and active low, timed like the ``in_`` pins. It
passes the pin flop and one registered stage, so the internal reset acts two
cycles after the pin, on every register with a reset value, and the outputs
show their reset values from the third cycle. The first word accepted is the
one two cycles after ``rst_n`` rises. The interface specification, Section
"Reset", gives the cycles. All eight copies should see the same reset
cycles, so that they synchronise on the same block-start word and close their
windows in the same cycle.

Scan
====

The block has full scan in sixteen chains, in revision E (run r42) of 455
or 456 flops, the 116 spare flops among them. Chain c runs
from ``scan_in[c]`` on the west edge to ``scan_out[c]`` on the east edge,
and every chain has the same length within one flop. The chains follow the
clock tree, leaf by leaf, and are numbered from south to north by the mean
position of their flops. ``scan_en`` at 1 shifts
every chain and opens every clock gate, and the ``shift`` mode times that at
100 MHz. ``scan_en`` must be 0 in functional use.

The kit's scan flops have only an inverted output, so a bit is inverted once
at each flop that it passes. ``make handoff`` writes the order of every chain
(``mvdr_engine_scan_chains.tsv``), which the chip's patterns need. The chains
were stitched on the built clock tree, before hold repair. Scan leaves
the engine's state undefined, so a reset must follow before functional use.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Budget at 983.04 MHz
     - Budget at 1,081.344 MHz
   * - ``in_*``, ``rst_n``
     - ``func``
     - 661 ps input delay
     - 601.1 ps input delay
   * - ``beam_*``, ``stat_*``
     - ``func``
     - 407 ps output delay
     - 370.0 ps output delay
   * - all ports
     - ``shift``
     - 4 ns input and output delay at 10 ns
     - the same

The functional budgets are 65% and 40% of the period. A copy of the block is
timed at one grade, with that grade's SDC from the hand-off.

Setup uncertainty is 30 ps and hold 8 ps, with 5% OCV. Setup and hold are
timed at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C). Setup binds at SS and
hold at FF.

Latency is identical in all eight engines. A beam sample leaves 14 cycles
after the last input word of its second-half snapshot in both blocks. New
weights are reported 343 cycles after a window closes in ``mvdr_engine`` and
361 cycles after it in ``mvdr_engine_l1``, whose single lane ends the window's
last update 18 cycles later. The testbench measured these in every
configuration of the release run r43. Both come from fixed schedules that
depend neither on data nor on placement. Eight copies fed the same stream from
the same reset therefore emit their beam samples and status pulses in the same
cycles.

Power and IR drop
=================

Static IR drop is limited to 3% per rail, and that limit is shared with the
chip, since the drops of the levels add. The block's supply pins are its M9
straps, and in a flip-chip die the bumps land on them directly, so no grid of
the chip lies between the bumps and the block.

The hand-off of ``mvdr_engine`` is revision E1 and that of ``mvdr_engine_l1``
is layout l1f1. Each is its routed layout (revision E, l1f) with the supply
straps above M7 built again by the grid stage, the cells and every signal and
clock wire unchanged. The grid has M1/M2 rails, M5/M6 straps, M7 straps 0.544
um wide every 5.4 um per net, and M8 and M9 straps 2.0 um wide every 10.8 um
per net, with a macro grid of M5 straps 0.54 um apart down to the memories' M4
bars. The M8 straps run west to east with ``VSS`` centred at 5.08 + 10.8k um
and ``VDD`` at 8.28 + 10.8k um from the south edge. The M9 straps, the pins,
run south to north at the same values of x.

The chip's 16 um bumps stand in rows 50 um apart, three columns a rail with
the two rails' columns interleaved, and every copy takes its own offset
against the rows. The sign-off feeds each rail from one full row centred at
13.28 um, the worst row within the limit that the sweep had found when the
feed was fixed (Section "Bump offset"). The bumps stand on these columns,
each taken as three points 5.4 um apart along the M9 strap under it:

.. list-table::
   :header-rows: 1

   * - Rail
     - Column x (um)
     - y (um)
   * - ``VDD``
     - 29.88, 73.08, 116.28
     - 7.88 to 18.68 (one row centred at 13.28)
   * - ``VSS``
     - 48.28, 91.48, 134.68
     - 7.88 to 18.68 (one row centred at 13.28)

With that feed the drop is 1.98% on ``VDD`` and 2.65% on ``VSS`` at 983.04
MHz, and 2.17% and 2.91% at 1,081.344 MHz (run r43, an estimate). A chip that
feeds the block more sparsely, or through a grid of its own, must add its drop
to the block's figure within the same 3%.

The memory power used for the drop is 2.0 mW per 128x64 macro and 1.5 mW per
32x46 macro (14 mW a copy) at 983.04 MHz, and 2.2 and 1.65 mW (15.4 mW) at
1,081.344 MHz, added by sign-off to what their Liberty views give. The block
draws 24.47 mW in the sustained workload at 983.04 MHz (run r43, an
estimate, of which the memories drew 19.28 mW) and 26.82 mW at
1,081.344 MHz (run r43).

Bump offset
-----------

A 16 um bump is wholly on the 93.96 um block when its centre lies between 8
and 85.96 um from the south edge. Two full rows fit when the lower row's
centre lies between 8 and 35.96 um, and one row when a row's centre lies
between 35.96 and 58 um. A static drop only falls as bumps are added, so one
row at each centre from 8 to 58 um bounds every offset, two rows included. The
sweep runs one row per rail at every 2 um of that range at 1,081.344 MHz, with
each rail's rows furthest from its M8 straps and furthest below the next one
north in every 10.8 um period, each also 0.1 um either side (run e1s). Of the
86 rows run, the row misses 3% when centred at 8.00, 13.08 and 13.18 um
(3.02%, 3.07% and 3.12% on ``VSS``). These all lie below the one-row range,
where the chip gives two rows, and the real two rows there drop at most 0.92%
on ``VDD`` and 1.48% on ``VSS``. The largest drop within the limit is
2.91% on ``VSS`` at 13.28 um, and within the one-row range 2.70% on ``VSS`` at
56.38 um.

The chip may therefore place its bump rows at any offset over copies of
E1, and copies may abut (93.96 um apart, each taking its own offset). At
983.04 MHz only the signed row was run. The drop there is taken to lie below
that at 1,081.344 MHz at every offset, because a static drop follows the load
currents, which are lower at the slower grade. Offsets between the samples
were not run.

The figures are those of the sign-off's IR check, in which each feed point
passes the current along its M9 strap only northward. Where a rail's nearer
M8 strap lies just south of a bump they are pessimistic, as the run record
"Power-grid revisions D1 and l1g" describes.

Revision E, which stays signed off, has release 1.6's straps (M8 and M9 1.6 um
wide every 21.6 um per net) and is signed off with two full rows per rail at
22 and 72 um. Its drop is 1.28% on ``VDD`` and 1.93% on ``VSS`` at 983.04 MHz
and 1.41% and 2.12% at 1,081.344 MHz (run r43). No other feed was run on E. On
revision D, with the same straps, two rows met the limit only with the lower
row's centre 8 to 32.5 um from the south edge (runs m3m to m3r,
``runs/bump_rows.rst``).

Spare cells
===========

Both blocks carry spare cells, so that a later fix can be made in metal
alone once the base layers are ordered (the specification, Section "Spare
cells"). Grid clusters stand on a staggered lattice over the core, so that
every row site lies within 20 um of one, and eight port groups stand along
each of the west and east port columns. Every spare input is tied low
through a tie cell and every output is free. The spare flops are sinks of
the clock tree with their D tied low and SE on ``scan_en``, and they sit on
the scan chains, so an ECO that uses one touches no clock net and no chain.

Spare gates, buffers, inverters and tie cells, and the tie nets, are
dont_touch. The spare flops stay free of it while the tree is built and
become dont_touch once their chains are stitched on the tree, so that repair
leaves them at SDFHx1. An ECO clears dont_touch on the spares
that it maps before it rewires them. The scripts for such a change in metal,
``flow/eco_spares.py`` and ``flow/eco_spares.tcl``, stay for the next one.
Their slew and wire figures are estimates, and a repair with spares or a
splice for nets that the router disturbs outside the plan was never needed
and is not written.

The own check counts the spares apart from the design's own cells, on
revision E and on layout l1f1, whose cells are those of l1f (run r42):

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Limit
     - ``mvdr_engine`` (E)
     - ``mvdr_engine_l1`` (l1f)
   * - Largest distance from a row site to a grid cluster
     - at most 20 um (Manhattan)
     - 16.74 um
     - 16.50 um
   * - Spare area, share of the design's own standard-cell area
     - about 1 to 2%
     - 105.65 um\ :sup:`2`, 1.77% of 5,974.3 um\ :sup:`2`
     - 103.50 um\ :sup:`2`, 1.90% of 5,453.8 um\ :sup:`2`
   * - Spares unused (inputs on ties, outputs free, flops' D on a tie)
     - all
     - 844 of 844
     - 826 of 826
   * - Spare flops on the scan chains and the clock tree
     - all
     - 116 of 116
     - 114 of 114

Every spare is LVT. ``mvdr_engine`` has 42 grid clusters and
``mvdr_engine_l1`` 41, and each has 16 port groups. A grid cluster, a west
port group and an east port group hold these cells, which give each block's
totals:

.. list-table::
   :header-rows: 1

   * - Spare kind
     - Grid cluster
     - West group
     - East group
     - ``mvdr_engine``
     - ``mvdr_engine_l1``
   * - SDFHx1
     - 2
     - 2
     - 2
     - 116
     - 114
   * - INVx1, INVx3
     - 2, 1
     -
     -
     - 84, 42
     - 82, 41
   * - BUFx2, BUFx4f
     - 1, 1
     - 3, 0
     - 1, 1
     - 74, 50
     - 73, 49
   * - NAND2x1, NOR2x1
     - 2, 2
     -
     -
     - 84, 84
     - 82, 82
   * - AND2x2, OR2x2, XOR2x2, AOI22x1, OAI22x1
     - 1 each
     -
     -
     - 42 each
     - 41 each
   * - TIELOx1
     - 2
     - 1
     - 1
     - 100
     - 98
   * - all
     - 18
     - 6
     - 5
     - 844
     - 826

The one-lane derivative
=======================

``mvdr_engine_l1`` is built from the same sources as ``mvdr_engine`` with one
covariance lane, and the chip sees the same ports, words and budgets. It
differs in these points:

* The window is four blocks and closes every 8,192 cycles, and new weights
  are reported 361 cycles after a close (the interface specification,
  Section "Copy points").
* The outline is 146.448 x 91.53 um (1.60:1), with a core of 144.288 x
  89.37 um inset by 1.08 um. It was derived from the trial synthesis of
  28,301 cells (run s2) and is fixed in the block's settings file.
* The pins keep the edges, layer, groups and order of ``mvdr_engine`` on the
  smaller die, so their heights differ (table below). Every pin stands at its
  place of release 1.4. The table gives these places again, after layout l1a
  had moved 32 pins by up to 3.3 um. The pin step reads the places from a table generated
  once from release 1.4's abstract (``flow/mvdr_engine_l1_pins.tsv``), and
  the layout check fails on any pin that moved, so routing made for release
  1.4 stays valid.
* Its hand-off is layout l1f1, layout l1f with the M8 and M9 straps of E1
  (2.0 um every 10.8 um per net). Its bumps sit on the same columns as those
  of ``mvdr_engine``. At its height of 91.53 um it gets two full rows only
  where the lower row's centre lies at most 33.53 um above its south edge,
  and one row elsewhere. The sign-off feeds one row per rail centred at
  13.18 um (y = 7.78, 13.18 and 18.58 um), the largest drop among the rows
  that the sweep had run when the feed was fixed (run l1f1s).
* It carries all eight macros, so the memory power for the drop is the same
  14 mW a copy.

.. list-table:: Pins of ``mvdr_engine_l1``, all on M4
   :header-rows: 1

   * - Edge
     - Pins
     - y (um)
   * - west
     - ``clk``
     - 45.80, at the middle of the edge
   * - west
     - ``in_data[23]`` down to ``in_data[0]``, ``in_type[0]``,
       ``in_type[1]``, ``in_valid``, ``scan_en``, ``rst_n``
     - 42.54 to 45.23
   * - west
     - ``in_data[24]`` up to ``in_data[47]``
     - 54.73 to 56.94
   * - west
     - ``scan_in[15:0]``
     - 5.48 to 86.03
   * - east
     - ``beam_*``, ``stat_*``, in the order of ``mvdr_engine``
     - 33.52 to 37.36
   * - east
     - ``scan_out[15:0]``
     - 5.48 to 86.03

The M9 supply straps stand at the same x as those of ``mvdr_engine`` and run
over the shorter core.

Its clock tree was measured on its routed layout in the same way (without
derates, run r42 on l1f1):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - plain flops (406, the 114 spare flops among them)
     - 204.5 to 231.2
     - 116.9 to 136.7
   * - gated flops (4,903)
     - 200.7 to 235.2
     - 115.4 to 139.0
   * - register-file flops (1,648)
     - 207.5 to 232.4
     - 120.5 to 135.6
   * - transform SRAM clock pins (4)
     - 206.1 to 225.1
     - 117.7 to 129.1
   * - bank clock pins (8)
     - 205.9 to 226.9
     - 116.9 to 129.5
   * - skew over all flops
     - 34.6
     - 23.5
   * - worst slew at a clock pin
     - 52.1
     - 37.0

Scan has sixteen chains of 434 or 435 flops, the 114 spare flops among them,
ordered and numbered as in ``mvdr_engine`` (run r42 on l1f). ``make handoff``
writes their order to ``mvdr_engine_l1_scan_chains.tsv``.

With that feed the static drop is 1.86% on VDD and 2.68% on VSS (run r43, an
estimate). Of 74 one-row offsets sampled from 8 to 58 um (run l1f1s), none
exceeds 3%, and the largest drop is 2.68% on VSS at 13.18 um.
Layout l1f, which stays signed off with two rows at 20.8 and 70.8 um, drops
1.74% and 1.81% (run r43). The block draws 21.80 mW in the sustained workload
(run r43, an estimate, of which the memories drew 17.82 mW).

The compact block
=================

``mvdr_engine_compact`` is ``mvdr_engine`` laid out in the chip's slot for
each engine, from the same design file and sources, at 983.04 MHz only. The
chip sees the same ports, words, budgets and latencies. It differs in these
points:

* The outline is the slot, 138.888 x 86.4 um (1.61:1, 11,999.9
  um\ :sup:`2`), with a core of 136.728 x 84.24 um inset by 1.08 um.
* The 1,081.344 MHz grade is not offered for it.
* The pins keep the edges, layer, groups and order of ``mvdr_engine`` on the
  shorter edges (table below). The data and control pins keep their offsets
  from ``clk``; the scan pins keep their order and close up toward the
  groups. The pin step reads the places from
  ``flow/mvdr_engine_compact_pins.tsv``, written once from the block's first
  layout, and the layout check fails on any pin that moved.
* Its hand-off is layout c3.
* The M8 and M9 supply straps are 2.0 um wide every 10.8 um per net, as in
  revision E1 and l1f1, with their centres, and so the bump columns, at the x
  of ``mvdr_engine``.
* It carries all eight macros, so the memory power for the drop is the same
  14 mW a copy.

.. list-table:: Pins of ``mvdr_engine_compact``, all on M4
   :header-rows: 1

   * - Edge
     - Pins
     - y (um)
   * - west
     - ``clk``
     - 43.21, at the middle of the edge
   * - west
     - ``in_data[23]`` down to ``in_data[0]``, ``in_type[0]``,
       ``in_type[1]``, ``in_valid``, ``scan_en``, ``rst_n``
     - 39.95 to 42.64
   * - west
     - ``in_data[24]`` up to ``in_data[47]``
     - 49.16 to 51.37
   * - west
     - ``scan_in[15:0]``
     - 5.10 to 81.61
   * - east
     - ``beam_*``, ``stat_*``, in the order of ``mvdr_engine``
     - 30.92 to 34.76
   * - east
     - ``scan_out[15:0]``
     - 2.99 to 81.13

Feed
----

With the chip's 16 um bumps in rows 50 um apart, the 86.4 um slot holds two
full rows (bumps wholly on the block) where the lower row's centre lies
between 8 and 28.4 um from its south edge, and one full row where a row's
centre lies between 28.4 and 58 um. The columns are those of
``mvdr_engine``, without the VSS column at 134.68 um, whose bump would stand
off the 138.888 um width. The sign-off assumes this feed:

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap x (um)
     - y (um)
   * - ``VDD``
     - 29.88, 73.08, 116.28
     - 7.68 to 18.48 (one row centred at 13.08)
   * - ``VSS``
     - 48.28, 91.48
     - 7.68 to 18.48 (one row centred at 13.08)

Each bump is taken as three points 5.4 um apart along the M9 strap under it.
One row at each centre from 8 to 58 um bounds every offset, two rows included.
The row at 13.08 um gave the largest drop within the limit among the rows that
the sweep had run when the feed was fixed (run c3s). With it the drop is 1.87%
on ``VDD`` and 2.94% on ``VSS`` (run r43, an estimate). Of 74 offsets
sampled, none misses the limit, and the largest drop is that of the signed
row. The block draws 24.14 mW in the sustained workload (run r43, an
estimate, of which 19.28 mW in the memories).

Hand-off views
==============

Release 1.8 hands off three blocks, each laid out from sources revision E:
revision E1 of ``mvdr_engine``, layout l1f1 of ``mvdr_engine_l1`` and layout
c3 of ``mvdr_engine_compact``. ``make handoff`` builds the views of E1 and l1f1
into ``build/LEVEL/grid/handoff/`` and those of c3 into
``build/mvdr_engine_compact/handoff/``, and the views of revision E and l1f,
which stay signed off, into ``build/LEVEL/handoff/``. E1's views differ from
revision E's in the supply pins of the abstract, which follow the M9 straps,
and slightly in the timing models, since the denser M8 adds capacitance to
the wires under it (the models' first load index moves from 5.201 to
5.232 fF). The views of the other two blocks carry their own names in
place of ``mvdr_engine`` in the files below, and the constraints and
register-file reports of E1 and l1f1 the names of their configurations
(``mvdr_engine_grid``, ``mvdr_engine_1081_grid``, ``mvdr_engine_l1_grid``).
The abstract and the three timing models of each hand-off are also committed
in ``views/``, those of revision E and l1f in ``views/E/`` and
``views/l1f/``, and every sign-off run checks that they equal the ones just
built.

Base B's pins kept release 1.2's edges and order, but the pin placer moved
64 of them (57 west, 7 east) up to 4.7 um along their edges. From revision C
the pins of ``mvdr_engine`` stand at base B's places (Section "Outline and
pins").

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
   * - GDS
     - ``mvdr_engine.gds``
     - the routed block, standard cells merged
   * - LEF abstract
     - ``mvdr_engine.lef``
     - outline, pins and obstructions
   * - Netlist
     - ``mvdr_engine.v``
     - the routed netlist, scan chains stitched
   * - Constraints
     - ``mvdr_engine_func.sdc`` (983.04 MHz), ``mvdr_engine_1081_func.sdc``
       (1,081.344 MHz), ``mvdr_engine_shift.sdc``
     - one per mode, the functional mode once per grade
   * - Liberty
     - ``mvdr_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), both modes
   * - Parasitics
     - ``mvdr_engine_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one per corner, the same file
   * - Scan chains
     - ``mvdr_engine_scan_chains.tsv``
     - order of the flops in each chain
   * - Register-file report
     - ``mvdr_engine_regfile_report.txt``, ``mvdr_engine_1081_regfile_report.txt``
     - read paths at each grade, gated-flop share, instance count and area

A copy of ``mvdr_engine`` is timed at one grade, with the SDC of that grade.
Every other view serves both grades. The timing models hold the block's
delays, setup and hold arcs, which do not depend on the period: written from
each grade's constraints, the models of every corner agree within 0.0001 ps
(``make check-models``, run r42 on E and E1). The one-lane block has one
grade, so its views carry one functional SDC.

Each timing model is written in a session that has loaded its corner alone,
so the FF model carries the fast delays. The models are written without
input drivers, which the chip supplies, and without the case analysis on
``scan_en``. One model per corner therefore serves both modes: it has the
functional arcs, the arcs of ``scan_in`` and ``scan_out``, and setup and
hold on ``scan_en``. The chip holds ``scan_en`` at 0 in the ``func`` mode
and at 1 in the ``shift`` mode, as the two SDC files do.

The models carry the corner's delays on the extracted wires and nothing
else. They hold none of the block's 5% derates and none of its clock
uncertainty, so the chip applies its own OCV and uncertainty to them once.
The arcs include the block's clock insertion delay to its port flops.

The kit has one set of extraction rules, so the three SPEF files are the
same, and the TT and FF timing rests on the same wires as SS. The kit's SRAM
macros are abstracts, with LEF and typical-only Liberty and no layout. The GDS
holds them as empty cells, and every figure that rests on their views
(memory timing at SS and FF, memory power, the IR drop) is an estimate.

Status
======

Release 1.8 brings sources revision E (commit 93a7634). In the layouts of
release 1.7 a weight part of -2.0 against a sample part of -3,969 or below
gave a wrong beam sample, which the full-scale bench run now catches at both
lane counts (``runs/revision_e.rst``). Every block is laid out again from
revision E with the scripts and settings of release 1.7, and the ECO stage
now sizes the memories' clock gates (Section "Clock"). Revision E and E1
have 1,765 hold buffers, and l1f and l1f1 have 1,513 (run r43). In the
release run r43 the sign-off gave SIGNOFF PASS with the release bars in all
seven configurations.

Release 1.5 adds the 1,081.344 MHz grade of ``mvdr_engine``. Revision D is
the sources of revision C laid out again with the constraints of the faster
grade from synthesis on, at the locked outline, with its spare cells and
every pin at base B's place (run r32). Its whole sign-off passed at both
grades and is recorded (runs r33 and r34). Revision D's hold buffers are
1,483 against revision C's 1,780. ``mvdr_engine_l1`` is laid out again with
its bank group beside the SRAM group (the specification, Section "Floorplan
at L = 1"), with every pin at its release 1.4 place.

The derivative's covariance share is sized from its lane
count (design review, finding K1), so its bank group stands 5.5 um further
west. Its layout after the fix (run l1a) moved 32 of its pins within their
bands by up to 3.3 um. The derivative therefore reads its pins from a table
of release 1.4's places, as ``mvdr_engine`` reads base B's, so the pin table
above is release 1.4's again and routing made for release 1.4 stays valid.
The layout with the table (run l1d) passed the recorded sign-off (run l1e)
and every own check. Its hold buffers are 1,386 against release 1.4's 1,202.

Release 1.4 (commit af3acd8) brought sources revision C, in which the
engine ignores configuration words tagged for other receivers (the
interface specification, Section "Tagged configuration words"), and the
one-lane block. Base B rolls ECO 1 into the sources, so the weights in use
reset to broadside weights, and carries the spare cells, so that a later fix
can be made in metal alone (the specification, Section "Spare cells"):
844 in ``mvdr_engine`` and 826 in ``mvdr_engine_l1``.

Releases 1.0 (commit 0eb2550), 1.1 (commit d5d2cde), 1.2 (commit 3d669e3),
1.3 (commit 41cc8c1) and 1.4 (commit af3acd8) are rebuilt by
``make release`` on their commits, with the files that each needs copied in
beside the present lock (``runs/releases.rst``). The memories'
timing and power rest on their typical-only abstract views, so those figures
are estimates.
