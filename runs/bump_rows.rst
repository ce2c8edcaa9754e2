One bump row per rail on revision D (m3a to m3v)
================================================

The sign-off of ``mvdr_engine`` feeds each rail from two rows of 16 um bumps, three columns a
rail, with the row centres at 22 and 72 um from the south edge. On the chip the bump rows are
50 um apart and the row offset differs from slot to slot. A bump is wholly on the 93.96 um block
when its centre lies between 8 and 85.96 um, so two rows fit only while the lower row centre
lies between 8 and 35.96 um. For a row centre between 35.96 and 58 um the block gets one full
row. We measured the static drop of revision D's released layout with one row per rail, at both
grades, and then with two rows across the two-row range, as analyses. The released
configurations are unchanged.

Method
------

The layout is release 1.5's, copied into our own folder. Its DEF, GDS and synthesized netlist
have the same SHA-256 as the inputs of r33 and r34::

    mkdir -p build/revd
    cp /var/cache/mvdr/rel15/mvdr_engine/flow/results/{6_final.def,6_final.gds,6_final.v,6_final.spef,1_synth.v} build/revd/

``flow/bump_rows.py`` reads the die and each rail's M9 and M8 straps from the DEF and lists the
full rows for every offset over one 50 um period::

    $ flow/bump_rows.py build/revd/6_final.def
    offset (um)        full rows  row centres (um)
    [0.00, 8.00)               1  [50.00, 58.00)
    [8.00, 35.96]              2  [8.00, 35.96], [58.00, 85.96]
    (35.96, 50.00)             1  (35.96, 50.00)

    one full row: centre in (35.96, 58.00)
    one-row candidates: low 36, middle 46.98, high 57.9, far-VDD 40.68, north-VDD 36.99, far-VSS 37.48, north-VSS 55.38
    M8 straps of VDD at y 8.28, 29.88, 51.48, 73.08
    M8 straps of VSS at y 5.08, 26.68, 48.28, 69.88, 91.48

    columns (sparsest, at least 43.2 um apart, bumps wholly on the die):
      VDD    29.88, 73.08, 116.28
      VSS    48.28, 91.48, 134.68

The columns it picks from the straps are those of the released configurations. For rows 22 and
72 it writes exactly their 18 points a rail (each bump as three points 5.4 um apart along its
strap), which was compared with both configurations' ``power.sources``. Each analysis in
``signoff/analysis/`` was written by the script from the released configuration of its grade.
It keeps that configuration's limits, design file, modes and macros, points ``[files]`` at
``build/revd`` and holds only the feed points of its own row set. Each was run on its own::

    signoff run signoff/analysis/mvdr_engine_m3c.toml --only ir -j 4 --out build/ir_runs/m3c

The run also extracts the parasitics and runs the workload and the power that the IR check
needs, in about 10 minutes. At most two ran at once.

The one-row positions are the ends of the one-row range (36.0 and 57.9 um, moved inward to
0.1 um) and its middle (46.98 um). After m3c we added, for each rail, the row whose three
points lie furthest from that rail's M8 straps (far), and after reading the check's current files
the row whose points lie furthest below the rail's next M8 strap north (north, see below). Once m3n had failed with two rows at
the high end of the two-row range, we sampled that range at 1,081.344 MHz, the grade with the
higher power, and ran its high end at 983.04 MHz too.

Results
-------

.. list-table:: Static drop of revision D, % of the 0.7 V supply (limit 3, failures in bold)
   :header-rows: 1

   * - Run
     - Grade (MHz)
     - Rows
     - Row centres (um)
     - VDD
     - VSS
   * - m3a
     - 983.04
     - 2, as signed off
     - 22, 72
     - 1.28
     - 1.82
   * - m3q
     - 983.04
     - 2, high end
     - 35.96, 85.96
     - 1.47
     - **3.19**
   * - m3c
     - 983.04
     - 1, low end
     - 36.00
     - 1.64
     - **5.59**
   * - m3i
     - 983.04
     - 1, far from VSS M8
     - 37.48
     - **5.01**
     - **4.93**
   * - m3j
     - 983.04
     - 1, far from VDD M8
     - 40.68
     - **3.63**
     - **3.41**
   * - m3s
     - 983.04
     - 1, north for VDD
     - 36.99
     - **4.93**
     - **4.84**
   * - m3d
     - 983.04
     - 1, middle
     - 46.98
     - 1.64
     - 2.40
   * - m3t
     - 983.04
     - 1, north for VSS
     - 55.38
     - 1.59
     - **6.48**
   * - m3e
     - 983.04
     - 1, high end
     - 57.90
     - 1.57
     - **5.41**
   * - m3m
     - 1,081.344
     - 2, low end
     - 8, 58
     - 1.12
     - 2.92
   * - m3o
     - 1,081.344
     - 2
     - 15, 65
     - 1.65
     - 2.41
   * - m3b
     - 1,081.344
     - 2, as signed off
     - 22, 72
     - 1.40
     - 2.00
   * - m3p
     - 1,081.344
     - 2
     - 29, 79
     - 1.16
     - 2.85
   * - m3r
     - 1,081.344
     - 2
     - 32.5, 82.5
     - 1.95
     - 2.11
   * - m3n
     - 1,081.344
     - 2, high end
     - 35.96, 85.96
     - 1.61
     - **3.50**
   * - m3f
     - 1,081.344
     - 1, low end
     - 36.00
     - 1.80
     - **6.13**
   * - m3k
     - 1,081.344
     - 1, far from VSS M8
     - 37.48
     - **5.50**
     - **5.40**
   * - m3l
     - 1,081.344
     - 1, far from VDD M8
     - 40.68
     - **3.98**
     - **3.73**
   * - m3u
     - 1,081.344
     - 1, north for VDD
     - 36.99
     - **5.41**
     - **5.31**
   * - m3g
     - 1,081.344
     - 1, middle
     - 46.98
     - 1.79
     - 2.63
   * - m3v
     - 1,081.344
     - 1, north for VSS
     - 55.38
     - 1.74
     - **7.11**
   * - m3h
     - 1,081.344
     - 1, high end
     - 57.90
     - 1.73
     - **5.93**

The controls give r33's and r34's figures to the last digit (m3a 1.2779% and 1.8214%, m3b
1.4021% and 1.9989%). The worst VSS node is the same cell in every run, on the west edge and
32.6 um from the nearest VSS column (x 48.28). Where VDD fails, its worst node is a cell beside it,
14.2 um from the nearest VDD column (x 29.88)::

    m3t  drop/VSS fail 6.4816 % (at most 3), 45.4 mV at _38654_ (15.714, 43.74)
    m3v  drop/VSS fail 7.1066 % (at most 3), 49.7 mV at _38654_ (15.714, 43.74)
    m3k  drop/VDD fail 5.4969 % (at most 3), 38.5 mV at _38626_ (15.714, 35.37)

With one row per rail revision D fails the 3% limit. The worst offset found is a row centre of
55.38 um from the south edge (offset 5.38 um), where VSS drops 6.48% at 983.04 MHz (m3t) and
7.11% at 1,081.344 MHz (m3v). VDD is worst at 37.48 um (5.01% and 5.50%, m3i and m3k). Of the
eight one-row positions only the middle one passes, 2.40% and 2.63% on VSS.

Two rows do not pass everywhere in their range either. With the lower row centre at 35.96 um, the
high end, VSS drops 3.19% at 983.04 MHz (m3q) and 3.50% at 1,081.344 MHz (m3n). At
1,081.344 MHz two rows pass with the lower row centre at 8, 15, 22, 29 and 32.5 um (at most
2.92% on VSS, m3m), so the block needs two full rows with the lower row centre between 8 and
32.5 um from its south edge. Nothing was measured between 32.5 and 35.96 um.

Cause
-----

The drop follows the row's place between the M8 straps of each rail, which are 21.6 um apart,
far more than its place between the block's edges. Where an M8 strap of the rail lies under one
of a bump's points, the current enters the mesh at once (m3d, 46.98 um: VSS strap at 48.28, VDD
strap at 51.48). Otherwise it first runs along the 1.6 um M9 strap, about 0.25 ohm/um by the
kit's 0.401 ohm a square, and the west VSS column carries about 15 mA at 983.04 MHz.

The current files of the IR check (``ir/NET.current.csv``) show that each feed point passes
current only to the strap north of it, never south, even where the M8 strap below is nearer. In
m3i, on the VDD strap at x 29.88, all 13.0 mA runs 8.6 um north from the point at 42.88 to the
M8 strap at 51.48, while the M8 strap at 29.88, 2.2 um below the point at 32.08, takes nothing.
The M9 segment between 31.07 and 31.87 um, at the south edge of that point's feed square, is
missing from the file. In m3c the VSS strap at 26.68, 3.9 um below the lowest point, carries no
current, and all 15 mA of the column at 48.28 runs 6.9 um north. This explains the order of the
table (m3i's VDD, 8.6 um north, is worse than m3j's, 5.4 um north) and makes the one-row
figures pessimistic wherever the rail's nearer M8 strap is to the south.

The north candidates follow from this. At 55.38 um the lowest VSS feed square clears the strap
at 48.28 by 0.1 um, so all of the column's current runs about 8.4 um north to the strap at 69.88
(m3t), the longest run in the one-row range. For VDD the north candidate (36.99 um, 9.1 um to the
strap at 51.48) gave 4.93%, a little under the far candidate's 5.01% at 37.48 um, so the rule is
a guide to the worst place and not an exact one.

It does not rescue the one-row feed. At the VSS-far position (m3i) the nearest M8 strap is 5.4
um from the points on both sides. If both sides carried current equally, a linear scaling of the
excess over the middle position (4.93 - 2.40 = 2.53 points for 5.4 um, halved to 2.7 um of
equivalent run) still gives about 3.7% at 983.04 MHz. This is our own estimate, not a run.

Two rows fail at the high end of their range for the same reason. The lower row's points then
lie between 30.56 and 41.36 um, above the VSS strap at 26.68 and 6.9 um short of the one at 48.28,
as at the low end of the one-row range.

The two-row runs show the same pattern (in m3a the VSS point at 72.0 um gives nothing to the M8
strap 2.1 um below it), so the signed-off figures carry it too. They pass because each signed-off
row has an M8 strap of each rail under one of its points or at most 3.3 um north of one.

The compact block
-----------------

``mvdr_engine_compact`` is 138.888 x 86.4 um on the same bump grid. A bump is wholly on it for a
centre between 8 and 78.4 um, so two rows fit for a lower row centre between 8 and 28.4 um and
one row for a centre between 28.4 and 58 um::

    $ flow/bump_rows.py build/revd/6_final.def --die 138.888 86.4
    [0.00, 8.00)               1  [50.00, 58.00)
    [8.00, 28.40]              2  [8.00, 28.40], [58.00, 78.40]
    (28.40, 50.00)             1  (28.40, 50.00)

    one full row: centre in (28.40, 58.00)
    one-row candidates: low 28.5, middle 43.2, high 57.9, far-VDD 40.68, north-VDD 36.99, far-VSS 37.48, north-VSS 33.78

On revision D's straps cut to that die, the VSS column at 134.68 is dropped, because its bump
would reach 142.68 um, and the sparsest columns are VDD at 29.88, 73.08 and 116.28 and VSS at
48.28 and 91.48. On a made-up DEF of the compact die (``build/compact_fake/6_final.def``, M9
straps 3.2 um wide and 21.6 um apart, VDD from x 10.0 and VSS from x 6.8) the script picks VDD at
31.6, 74.8 and 118 and VSS at 50 and 93.2, five bumps instead of the six of the other phase.

When the compact block's routed DEF exists, the feed is chosen like this:

- ``flow/bump_rows.py DEF`` gives its one-row range and candidates (low, middle, high, and a far
  and a north position for each rail) from its own straps.
- ``flow/bump_rows.py DEF --rows CANDIDATE --base signoff/mvdr_engine_compact.toml --files
  DIR --write signoff/analysis/mvdr_engine_compact_CANDIDATE.toml`` writes one analysis for
  each candidate, and each runs with ``--only ir``.
- The worst candidate's ``[power]`` table (``flow/bump_rows.py DEF --rows ROW``) is the one
  row per rail of the sparsest feed.

The columns are chosen without a run. For each rail the script takes the M9 straps whose 16 um
bump lies wholly on the die, puts a column on every strap at least 43.2 um (``mvdr_engine``'s
pitch) from the last one, starts only where no such strap lies a pitch further west, and keeps
the two rails' bumps more than 16 um apart. Of the arrangements left it takes the one with the
fewest bumps.

Checks of the script
--------------------

Each stop was seen once on a bad input::

    no_vss.def (no M9 strap on VSS)    bump_rows: build/compact_fake/no_vss.def has no vertical M9 strap on VSS
    --die 138.888 15                   bump_rows: no bump fits on a die 15 um high
    --die 150.498 120 --rows low       bump_rows: no offset leaves a single full row on a die 120 um high
    crowded.def (rails 12.6 um apart)  bump_rows: no interleaving of the rails' columns keeps their bumps apart
    --rows 58                          bump_rows: the grid through 58 um has full rows at 8, 58 um, not only those asked for
    --rows low middle                  bump_rows: rows at 28.5 and 43.2 um are not on one 50 um grid

What went unchecked
-------------------

- The one-row positions were sampled at eight places of the range, not swept. Between them the
  drop could peak above the figures in the table.
- The northward-only current is read from the check's output files. Its cause inside the IR
  tool was not looked into, and no run measured a feed that carries current both ways. It
  bears on the signed-off figures of r33 and r34 as well, which it can only make worse.
- A bump is three points 5.4 um apart, as in the sign-off. A real 16 um bump touches the strap
  over its whole length, which would bring it nearer the M8 straps.
- Two rows were sampled at 1,081.344 MHz only, 3.5 to 7 um apart, and at 983.04 MHz only at 22
  and 35.96 um. The passing window of 8 to 32.5 um rests on that sampling.
- The compact block's columns are chosen by the fewest bumps, not by a run, and the script was
  tried on revision D's DEF with ``--die`` and on a made-up DEF, never on a routed compact layout.
- Current density at the bumps (about 15 mA in the west VSS bump with one row) was not judged.
- The power and the drop rest on the memories' typical-only abstract views and are estimates,
  as in r33 and r34.
