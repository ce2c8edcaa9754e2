Power-grid revisions D1 and l1g (release 1.7)
=============================================

Revision D of ``mvdr_engine`` meets the 3% static drop only where the chip's
bump rows put two full rows per rail on it with the lower row's centre 8 to
32.5 um from the south edge (``runs/bump_rows.rst``). Revision D1 and layout
l1g are the routed layouts of revision D (r32) and l1d with the M8 and M9
straps of ``mvdr_engine_compact``, 2.0 um wide every 10.8 um per net, and
nothing else changed. Each is signed off with one bump row per rail at the
worst offset that a sweep of one-row feeds found. Revision D and l1d keep
their configurations and their two-row feed.

Runs: g1 is the grid stage on both layouts with their views, own checks,
layout checks and the early frozen check. g2 is a sign-off of D1 at
1,081.344 MHz without the function group, and g3 to g5 are the recorded runs
of the three grid configurations (only the groups that give the recorded
figures). d1s is the sweep of D1 at 1,081.344 MHz, l1gs the sweep of l1g and
c2s the sweep of the compact block at 983.04 MHz. u2 is the placed timing and
register-file distance of the compact record, and r38 the release run.

The grid stage
--------------

``make grid`` (with ``REVISION=grid`` for the views, checks and sign-off)
runs ``flow/grid.tcl`` on the routed database of the level. It first checks
that the routed DEF has the SHA-256 that ``runs/release.rst`` records for
r32 or l1d, and stops otherwise. The script takes off the supply wires on M8
and M9, the via arrays with V7 or V8 cuts and the M9 supply pins, reads the
grid below as it stands, and builds the new M8 and M9 straps with the
floorplan's grid commands and offset, at the widths, spacings and pitch of
the level's ``GRID_*`` settings. Its results go to ``build/LEVEL/grid/``,
and the flow's results stay as they were, so the frozen check compares the
two. The shared grid settings are unchanged, and the compact block's routed
DEF is still c2's (fe00424b...).

From run g1::

    mvdr_engine     removed: M8 9 M9 14 V7 248 V8 63
    mvdr_engine_l1  removed: M8 8 M9 14 V7 216 V8 56

The starts had the digests of r32 (1f3565b2...) and l1d (966922db...). The
DEFs of D1 and l1g have the SHA-256 96cbdc7f... and 9e85a7b4..., and the
signal nets, components and signal pins of each are byte for byte those of
its start.

``flow/grid_report.py`` lists the supply straps above M6 of both layouts
(``build/LEVEL/grid/grid_report.txt``, with a damaged DEF without M9 that
must fail):

.. list-table:: Supply straps above M6 (per net, VDD and VSS alike unless given)
   :header-rows: 1

   * - Layer
     - Revision D and l1d
     - D1 and l1g
   * - M7 (vertical, held)
     - 0.544 um every 5.4 um, 19.1% of the die
     - the same
   * - M8 (horizontal)
     - 1.6 um every 21.6 um, VSS from 5.08 um and VDD from 8.28 um; 14.7% of the die (l1d 13.5%)
     - 2.0 um every 10.8 um, at the same places; 35.1% (l1g 33.6%)
   * - M9 (vertical, the pins)
     - 1.6 um every 21.6 um, VSS from x 5.08 um and VDD from 8.28 um; 14.5% (l1d 14.9%)
     - 2.0 um every 10.8 um, at the same places; 36.4% (l1g 34.7%)
   * - V7 cuts, VDD and VSS
     - 15,876 and 20,580 (l1d 15,876 each)
     - 39,312 and 45,276 (l1g 39,312 each)
   * - V8 cuts, VDD and VSS
     - 5,488 and 6,860 (l1d 5,488 each)
     - 34,272 and 38,556 (l1g 31,824 each)

.. figure:: d1_grid.png
   :width: 100%

   Supply straps of D1 on M7 to M9 over the cells' outlines: M9 (vertical, the
   pins) and M8 (horizontal) 2.0 um wide every 10.8 um per net, M7 between
   them. Drawn by ``make REVISION=grid grid`` (``flow/grid_picture.tcl``).

The script first read the routed DEF. Its result had the same DEF, byte for
byte, but the parasitics extracted from a DEF that is read back carry other
resistances than those extracted in the routed database: on revision D's own
grid, the clock leaf of the beamformer's shadow gates read 59.35 ps of slew
in place of the flow's 56.02 ps, with the same wire capacitance. The stage
now reads the routed database, and revision D's grid rebuilt by it extracts
to the flow's figures.

The same reading showed that our clock check rounded the slew to 0.1 ps
before it compared it with the 60 ps bound, so 60.01 ps would have passed as
60.0. The check now compares unrounded values, and the skew bound is no
longer rounded up (50.86 ps in place of 50.9 ps at 983.04 MHz).

Frozen check
------------

The frozen check holds ports, netlist, placement, clock tree, base layers,
pins, pin order and outline, and the layers M1 to M6 and V1 to V6. It was run
on D1 as soon as the stage had built it (run g1, 105 s), then on l1g (127 s),
and it runs in every sign-off of the grid configurations::

    PASS  frozen       20 of 20 items passed
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 2

The goals hold the four cell figures to 0 and ``nets_rerouted`` to 2. The two
rerouted nets are ``VDD`` and ``VSS``: the NETS section of D1's DEF, which
holds every signal and clock net with its wiring, is byte for byte that of
revision D (SHA-256 of the section ed76664a... in both, 2e302afb... in l1d
and l1g), and so are its COMPONENTS. The frozen check's pin items compare the signal pins. The supply
pins are M9 straps and changed with the grid.

The bump-row script
-------------------

``flow/bump_rows.py`` now lists each rail's far and north rows in every
10.8 um period of its M8 straps, each the first maximum of its period, and
takes the feed square from the width of the M9 strap in the DEF (2.0 um on
the grid revisions and the compact block, 1.6 um on revision D). For each
north row it prints the gap between the feed square and the strap south of
it, and it stops if a square overlaps that strap. On D1 (and the same on
l1g and c2, whose straps stand at the same places)::

    candidate       row (um)  reach (um)  clearance (um)
    far-VDD-1          10.98        2.70
    north-VDD-1        10.38        3.30           0.100
    far-VDD-2          21.78        2.70
    north-VDD-2        21.18        3.30           0.100
    far-VDD-3          32.58        2.70
    north-VDD-3        31.98        3.30           0.100
    far-VDD-4          43.38        2.70
    north-VDD-4        42.78        3.30           0.100
    far-VDD-5          54.18        2.70
    north-VDD-5        53.58        3.30           0.100
    far-VSS-1          13.18        2.70
    north-VSS-1        12.58        3.30           0.100
    far-VSS-2          23.98        2.70
    north-VSS-2        23.38        3.30           0.100
    far-VSS-3          34.78        2.70
    north-VSS-3        34.18        3.30           0.100
    far-VSS-4          45.58        2.70
    north-VSS-4        44.98        3.30           0.100
    far-VSS-5          56.38        2.70
    north-VSS-5        55.78        3.30           0.100


``make check-bump-rows`` fires each of the 28 stops of the bump-row script
and the sweep runner on a damaged input (a DEF without a rail's M9 straps,
crowded rails, a die too low, an empty feed, a sample list or report that
cannot be read, and so on), after one good run of each, and fails if a stop
has no case.

Sweeps
------

Each sample is an analysis written by ``flow/bump_rows.py`` from the
configuration that it analyses, with ``--only ir`` and a folder of its own
(``make REVISION=grid bump-sweep``; the compact block's without
``REVISION``). Each feeds one full row of 16 um bumps per rail on the columns
of the released configuration (VDD 29.88, 73.08 and 116.28 um, VSS 48.28,
91.48 and 134.68 um where the bump fits the die), three points 5.4 um apart a
bump. A static drop only falls as bumps are added, so one row at each centre
from 8 to 58 um bounds every offset of the chip's rows, two rows included.
Where one row below a block's one-row range misses 3%, the real two rows at
that offset were run as well. The analyses ran eleven at a time at one job
each, about 12 minutes apiece, beside the other runs. The full tables are in
``runs/sweeps/`` (written by ``flow/bump_sweep.py`` from the runs' reports).

.. list-table:: Largest static drop of each sweep, % of 0.7 V (limit 3)
   :header-rows: 1

   * - Run
     - Layout, grade
     - Samples
     - One row, anywhere from 8 to 58 um
     - One row within the one-row range
     - Two rows at 13.18 and 63.18 um
   * - d1s
     - D1, 1,081.344 MHz
     - 86 of 86, all within 3%
     - VDD 2.40 (8.00 um), VSS 2.87 (13.18 um)
     - VDD 1.60 (38.00 um), VSS 2.56 (56.38 um), range 35.96 to 58 um
     - VDD 0.86, VSS 1.33
   * - l1gs
     - l1g, 983.04 MHz
     - 74 of 74, all within 3%
     - VDD 2.18 (8.00 um), VSS 2.87 (13.18 um)
     - VDD 1.31 (42.68 um), VSS 2.49 (56.38 um), range 33.53 to 58 um
     - VDD 0.86, VSS 1.44
   * - c2s
     - c2, 983.04 MHz
     - 74 of 74, 71 within 3%
     - VDD 2.32 (10.48 um), VSS 3.14 (13.08 um); within 3%, VSS 2.92 (8.00 um)
     - VDD 1.67 (53.68 um), VSS 2.78 (56.28 um), range 28.4 to 58 um
     - VDD 0.85, VSS 1.37 (at 13.08 and 63.08 um: 0.85 and 1.37)

D1 stays within 3% at every sampled offset at the faster grade. At
983.04 MHz only the signed row was run (r38). Every other offset is taken to
lie below its figure at 1,081.344 MHz there, because a static drop is linear
in the load currents and these are lower at the slower grade; that is
reasoning, not a run. Revision D had met the limit only with two rows and
the lower row's centre from 8 to 32.5 um, and reached 7.11% with one row
(runs m3a to m3v). The worst place is the low end of the range, with the row
centred 13.18 um from the south edge, where each VSS feed point lies 2.7 um
from the nearest M8 straps of its rail. The worst node is the same cell as in
revision D, on the west edge (15.714, 43.74).

l1g behaves like D1: all 74 rows stay within 3%, and the worst is again the
one centred at 13.18 um (2.87% on VSS at 983.04 MHz), so l1g too takes any
offset of the chip's rows. Layout l1d had never been measured with one row.

The compact block is the tighter case. Its low rows reach the limit: one row
at 12.68, 13.08 and 13.18 um misses (3.05%, 3.14% and 3.12% on VSS), all
below its one-row range of 28.4 to 58 um, where the chip gives two rows. The
real two rows at those offsets drop 1.37% on VSS. The largest drop within
the limit is one row at 8 um (2.30% on VDD and 2.92% on VSS), and within the
one-row range 2.78% on VSS at 56.28 um. The highest VDD figure, 2.32% at
10.48 um, lies 0.02 points above that of the signed feed, whose VSS figure
is the larger of the two.

Each configuration is signed off with the worst feed measured that meets
the limit: one row at 13.18 um for D1 at both grades and for l1g, and one row
at 8 um for the compact block (its one row at 12.68 to 13.18 um misses, and
the real two rows there give 1.37% on VSS, run c2s). The compact block's
signed feed moves from one row at 29.38 um (2.25%, r36) to one row at 8 um
(2.92% on VSS, c2s). The feeds were fixed before the release run r38, when
all of D1's samples but the nine highest rows, 15 of l1g's and fewer than 15 of the
compact block's had run (the ends and the lowest period first). The rest ran
beside and after r38 and found no feed within the limit worse than the
signed ones.

Before and after
----------------

.. list-table:: The grid and the feed, revision D against D1 and l1d against l1g
   :header-rows: 1

   * - Figure
     - Revision D
     - D1
     - l1d
     - l1g
   * - M8 and M9 straps per net
     - 1.6 um every 21.6 um
     - 2.0 um every 10.8 um
     - 1.6 um every 21.6 um
     - 2.0 um every 10.8 um
   * - M8 and M9 coverage of the die
     - 14.7%, 14.5%
     - 35.1%, 36.4%
     - 13.5%, 14.9%
     - 33.6%, 34.7%
   * - Worst one-row feed sampled, VSS at 1,081.344 MHz (D, D1) or 983.04 MHz (l1)
     - 7.11% at 55.38 um, 8 rows (m3v)
     - 2.87% at 13.18 um, 86 rows (d1s)
     - not measured
     - 2.87% at 13.18 um, 74 rows (l1gs)
   * - Worst two-row feed sampled, VSS, same grades
     - 3.50% at 35.96 um (m3n)
     - 1.33% at 13.18 um, and every two-row feed within the one-row bound of 2.87%
     - 2.00% at 20.8 um, the signed feed (l1e)
     - 1.44% at 13.18 um, and within the one-row bound
   * - Offsets that meet 3% with the chip's rows
     - two rows, lower centre 8 to 32.5 um
     - all sampled (8 to 58 um)
     - not measured beyond the signed feed
     - all sampled (8 to 58 um)
   * - Clock-pin slew and skew at SS, our check (ps)
     - 56.0, 35.6 (r32)
     - 56.65, 35.79 (g1)
     - 49.3, 41.5 (l1d)
     - 49.42, 41.44 (g1)

The sign-off figures of both revisions side by side, from the reports of the
release run r38, are in ``runs/grid_signoffs.rst`` (written by
``flow/compare_signoffs.py``). All seven passed. Setup at SS and hold at
FF are those of revision D and l1d to the tenth of a picosecond, and no
corner lost more than 0.9 ps of setup (l1g at TT). The denser M8 adds
0.08 pF (0.2%) of signal wire capacitance and 0.01 mW of workload power. The
clock arrives 0.2 to 0.3 ps later at SS by the sign-off's figures, and by our
own check the clock-pin slew at SS rose from 56.0 to 56.65 ps in D1. DRC and
the router's checker found nothing beyond the stock markers, as before.

The per-sample drops are in ``runs/sweeps/d1s.rst``, ``runs/sweeps/l1gs.rst``
and ``runs/sweeps/c2s.rst``.

The northward feed
------------------

In the worst run of each grid revision the IR check's current file shows the
same as in release 1.6 (``flow/feed_currents.py``, the largest current in the
strap's centre line within 2 um of each feed square's edges)::

    d1s_13.18   VSS (48.28, 13.18)  north 11.850 mA  south 0.000 mA
                VSS (48.28, 18.58)  north  6.786 mA  south 0.000 mA
    l1gs_13.18  VSS (48.28, 13.18)  north 10.540 mA  south 0.000 mA
                VSS (48.28, 18.58)  north  5.964 mA  south 0.000 mA

The VSS point at 18.58 um lies 0.7 um above its rail's M8 strap at 15.88 um
and 6.1 um below the one at 26.68 um, yet all of its current in the centre
line runs north. The northward-only feed persists, so the figures remain
pessimistic where the nearer strap lies south. With straps every 10.8 um the
longest northward run is about 6 um, against 8.6 um in revision D. The script
stopped on a current file cut short and on a feed point with no segment.

What went unchecked
-------------------

- D1 was swept at 1,081.344 MHz only. At 983.04 MHz only the signed row was
  run (r38). A static drop is linear in the load currents, which are lower at
  the slower grade, so each offset's drop there lies below its figure at
  1,081.344 MHz; that is reasoning, not a run.
- Two rows were run only at 13.18 um (and at 13.08 um on the compact block),
  where one row was worst. Elsewhere the one-row figure bounds them.
- The IR check's northward-only feed was read from its current files and not
  looked into, and ``flow/feed_currents.py`` reads only the centre line of
  each strap. No run measured a feed that carries current both ways.
- A bump is three points 5.4 um apart, as in every sign-off of the project,
  and current density at the bumps and straps was not judged.
- Further grids (M9 wider, both pitches down to about 6.4 um) were not
  tried, because the first passed.
- The recorded runs g4 and g5 ran beside the sweeps, and the router check's
  rules item of each was killed when the machine ran out of memory. Their
  recorded figures do not come from that item, and the item passed on the
  same DEFs in g2 and in r38.
- The drop figures rest on the memories' typical-only abstract views and are
  estimates, as in every release.
