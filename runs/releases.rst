Releases
========

Each release is one commit of the project. ``make release`` from a fresh clone of that commit
builds every block from empty build folders to GDS, writes the views, signs off every
configuration with the release bars, and runs the own checks and the layout checks. The record of
each release run, with the lines of its reports, is in `the release records <release.rst>`_.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Hand-off
     - Sign-off of the layouts
     - Release run
   * - 1.8
     - 8fb006c
     - ``mvdr_engine`` revision E1, ``mvdr_engine_l1`` layout l1f1 and ``mvdr_engine_compact``
       layout c3, laid out again from sources revision E (the beamformer mended)
     - r40 (recorded figures), r42 (own checks) and the sweeps e1s, l1f1s and c3s; revision E and
       l1f with two bump rows
     - r43, PASS for all seven configurations (31 passed for each grid configuration, 30 for the
       others), 127 minutes
   * - 1.7
     - 08c95ce
     - ``mvdr_engine`` revision D1 and ``mvdr_engine_l1`` layout l1g, their release 1.6 layouts with
       denser M8 and M9 supply straps, and layout c2 of ``mvdr_engine_compact``
     - g2 to g5 and the sweeps d1s, l1gs and c2s; revision D and l1d as in release 1.5
     - r38, PASS for all seven configurations (31 passed for each grid configuration, 30 for the
       others), 126 minutes
   * - 1.6
     - 5bebdbf
     - ``mvdr_engine_compact`` layout c2 in the chip's slot, and release 1.5's hand-off
     - r36 (c2), PASS with 29 passed; r33, r34 and l1e as in release 1.5
     - r37, PASS for all four configurations with 30 passed each, 96 minutes
   * - 1.5
     - 92415e7
     - ``mvdr_engine`` revision D (r32), signed off at 983.04 and 1,081.344 MHz, and
       ``mvdr_engine_l1`` layout l1d
     - r33, r34 and l1e, PASS with 29 passed each
     - r35, PASS for all three configurations with 30 passed each, 86 minutes
   * - 1.4
     - af3acd8
     - ``mvdr_engine`` revision C (r22) and ``mvdr_engine_l1`` (r21)
     - r23 and r24, PASS with 29 passed each
     - r29, PASS for both blocks with 30 passed each, 70 minutes (r28 on 314976b before it)
   * - 1.3
     - 41cc8c1
     - ECO 2's layout on base revision B
     - r17 (base B) and r19 (ECO 2), PASS
     - r20, PASS for base B and ECO 2, 61 minutes
   * - 1.2
     - 3d669e3
     - ECO 1's layout on release 1.1's base
     - r11 (ECO 1), PASS
     - r12, PASS for release 1.1's layout and ECO 1's, 72 minutes
   * - 1.1
     - d5d2cde
     - the layout with the scan chains ordered on the clock tree
     - r9, PASS
     - r10, PASS, 39 minutes
   * - 1.0
     - 0eb2550
     - the first layout at the frozen outline
     - r5, PASS
     - r6, PASS, 34 minutes

Release 1.8
-----------

Release 1.8 mends the beamformer, whose upper partial products were 21 bits where a weight part
of -2.0 against a sample part of -3,969 or below needs 22 (sources revision E, commit 93a7634).
Every layout of release 1.7 carried the fault, so every block is laid out again from the mended
RTL with release 1.7's scripts and settings: revision E of ``mvdr_engine`` with its power-grid
revision E1, layout l1f of ``mvdr_engine_l1`` with l1f1, and layout c3 of ``mvdr_engine_compact``.
The ECO stage now sizes a memory's own clock gate where the routed tree leaves the memory less
than 3 ps ahead of the latest flop, which six gates of E needed. The hand-off is E1, l1f1 and c3,
each signed off with one bump row per rail at the largest drop within the limit found before the
release run. Revision E and l1f take the configurations of revision D and l1d. The record is
`revision E <revision_e.rst>`_.

Release 1.7
-----------

Release 1.7 gives ``mvdr_engine`` and ``mvdr_engine_l1`` a metal-only revision of their power grid
above M7 (D1 and l1g), built by a scripted stage on the routed database of release 1.6's layouts,
so that one bump row per rail meets the 3% drop at any offset of the chip's rows. Each revision
has configurations of its own (``mvdr_engine_grid``, ``mvdr_engine_1081_grid``,
``mvdr_engine_l1_grid``) with a [frozen] table, and becomes the hand-off. Revision D and l1d stay
signed off by their own configurations. The compact block keeps layout c2 and takes a new feed,
one row at 8 um, the worst that its sweep found within the limit. The views of the hand-off are in
``views/``, those of revision D and l1d in ``views/D/`` and ``views/l1d/``. The record is
`grid revisions <grid_revision.rst>`_.

Release 1.6
-----------

Release 1.6 adds ``mvdr_engine_compact``: the sources, defines and bench of ``mvdr_engine`` (two
lanes, eight macros), laid out in the chip's 138.888 x 86.4 um slot for each engine and signed off
at 983.04 MHz with one bump row per rail (layout c2, run r36, setup +26.2 ps, IR drop 1.48% and
2.25%). The 1,081.344 MHz grade is not offered for it. The shared settings now yield to a level's
own, the floorplan derives the input strip and each unit's share from the unit areas at the
level's density, and the floorplan check takes each level's outline and utilization bands. The
layouts of ``mvdr_engine`` and ``mvdr_engine_l1`` did not move: r37 built their routed DEFs byte
for byte equal to release 1.5's. The records are `compact <compact.rst>`_ (floorplan, region
densities, settings, before-and-after table against revision D), `bump rows <bump_rows.rst>`_
(revision D with one bump row) and `one lane's hold buffers <one_lane_hold.rst>`_.

Release 1.5
-----------

Release 1.5 adds the 1,081.344 MHz grade. Its hand-off is revision D of ``mvdr_engine``, one
layout closed at 1,081.344 MHz and signed off at both grades, by ``signoff/mvdr_engine.toml`` at
983.04 MHz (run r33, setup +104.8 ps) and by ``signoff/mvdr_engine_1081.toml`` at 1,081.344 MHz
(run r34, setup +28.4 ps). ``mvdr_engine_l1`` is laid out again.

Revision D is the sources of revision C (RTL frozen at 32c97fb) with the constraints of the faster
grade from synthesis on. Revision C timed at that grade missed by 62.9 ps at 2,194 endpoints (run
r31), all from logic that synthesis had built for the longer period, and revision D meets it with
7.8% SLVT. The constraints hold both grades' period and port budgets once, and each level's
settings name the grade at which it is closed. The record is `revision D <revision_d.rst>`_.

In ``mvdr_engine_l1`` the floorplan now sizes the covariance share from the lane count (design
review, finding K1), so its bank group meets the SRAM group's halo, 5.5 um further west than in
release 1.4. Its pins are held to release 1.4's places by the table
``flow/mvdr_engine_l1_pins.tsv``, so its abstract equals release 1.4's. Layout l1d gave SIGNOFF
PASS in its recorded sign-off l1e (29 passed). Its hold buffers are 1,386 against release 1.4's
1,202, and its routed wire is 0.6% shorter (252,382 against 253,836 um). The floorplan and routed
layout of ``mvdr_engine`` are unchanged by this fix. The record is `one lane <one_lane.rst>`_.

The README's targets table leaves out these figures of the hand-off, which the other records do
not give in full. They come from the recorded sign-offs, and r35 repeated them:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mvdr_engine`` (r33)
     - ``mvdr_engine_1081`` (r34)
     - ``mvdr_engine_l1`` (l1e)
   * - Hold slack, func, FF / TT / SS
     - +9.7 / +15.0 / +23.7 ps
     - +9.7 / +15.0 / +23.7 ps
     - +9.0 / +14.4 / +17.6 ps
   * - Setup slack, shift, SS
     - +5.64 ns
     - +5.64 ns
     - +5.69 ns (r35)
   * - Workload power, of it in the memories (estimate)
     - 24.16 mW, 19.28 mW
     - 26.48 mW, 21.11 mW
     - 21.85 mW, 17.82 mW
   * - Leakage at TT
     - 1.123 mW
     - 1.123 mW
     - 1.105 mW (r35)

Release 1.4
-----------

Release 1.4 builds and signs off both blocks from one set of sources. Its hand-off is revision C's
layout of ``mvdr_engine`` and the layout of ``mvdr_engine_l1``, each with its views under
``build/LEVEL/handoff/``. Revision C takes ECO 2 into the sources, and the RTL froze again at
commit 32c97fb, whose only other change is the lane-count macro that each block's design file
sets (``design.json``, ``designs/mvdr_engine_l1.json``). Revision C keeps every pin at base B's
place, from the table ``flow/mvdr_engine_pins.tsv``. Runs r23 and r24 are the recorded sign-offs
of the two layouts.

Revision C missed one target of that release, its hold buffers (1,780 against base B's 1,483
within 5%). The records are `revision C <revision_c.rst>`_, `one lane <one_lane.rst>`_ and
`release 1.4 <release.rst>`_.

Releases 1.0 to 1.3
-------------------

Release 1.3 hands off ECO 2's layout on base revision B (runs r17, r19 and r20). Release 1.2 hands
off ECO 1's layout on release 1.1's base (run r12). Release 1.1 orders the scan chains on the
clock tree (run r10). Release 1.0 (run r6) is the first layout signed off at the frozen outline.

ECO 1 and ECO 2 are part of the sources from revisions B and C on, so main holds neither's make
targets. ``make release`` on the commit of release 1.2 or 1.3 builds its ECO with the targets of
that commit.

Hand-off layouts compared
-------------------------

Every figure is the release run's, which repeated the layout's recorded sign-off. Where the
release record gives none, the run is named.

.. list-table::
   :header-rows: 1

   * - Release, layout
     - Setup, func, SS
     - Hold, FF
     - Standard cells (spares), area
     - Workload power (estimate)
     - IR drop, worst rail (estimate)
   * - 1.0, first layout (r6)
     - +30.6 ps
     - +8.5 ps
     - 37,571, 6,148 um\ :sup:`2`
     - 24.35 mW
     - 1.74%
   * - 1.1, scan chains on the tree (r10)
     - +27.7 ps
     - +9.7 ps
     - 34,928, 5,926 um\ :sup:`2`
     - 24.29 mW (r12)
     - 1.74% (r12)
   * - 1.2, ECO 1 (r12)
     - +27.7 ps
     - +9.7 ps
     - 34,928, 5,926 um\ :sup:`2`
     - 24.34 mW
     - 1.74%
   * - 1.3, ECO 2 on base B (r20)
     - +27.9 ps
     - +8.7 ps
     - 35,499 (844), 5,975 um\ :sup:`2`
     - 24.27 mW
     - 1.85%
   * - 1.4, ``mvdr_engine`` revision C (r28)
     - +29.5 ps
     - +9.5 ps
     - 35,635 (844), 5,981 um\ :sup:`2`
     - 24.18 mW
     - 1.83% (r23)
   * - 1.4, ``mvdr_engine_l1`` (r28)
     - +31.0 ps
     - +9.4 ps
     - 32,673 (862), 5,568 um\ :sup:`2`
     - 21.94 mW
     - 1.86% (r24)
   * - 1.5, ``mvdr_engine`` revision D at 983.04 MHz (r35)
     - +104.8 ps
     - +9.7 ps
     - 35,915 (844), 5,991 um\ :sup:`2`
     - 24.16 mW
     - 1.82%
   * - 1.5, the same layout at 1,081.344 MHz (r35)
     - +28.4 ps
     - +9.7 ps
     - the same
     - 26.48 mW
     - 2.00%
   * - 1.5, ``mvdr_engine_l1`` layout l1d (r35)
     - +30.3 ps
     - +9.0 ps
     - 32,783 (826), 5,577 um\ :sup:`2`
     - 21.85 mW
     - 2.00%
   * - 1.6, ``mvdr_engine_compact`` layout c2 (r37)
     - +26.2 ps
     - +8.2 ps
     - 35,229 (736), 5,963 um\ :sup:`2`
     - 24.11 mW
     - 2.25% with one bump row

Each step between revisions has its own before-and-after table:

- Release 1.2 against base B, and what the spares cost: `base B <base_b.rst>`_.
- Base B against revision C, and the hold-buffer trials: `revision C <revision_c.rst>`_.
- Revision C against revision D, with the hold buffers by class: `revision D <revision_d.rst>`_,
  Section "Before and after".
- ``mvdr_engine_l1`` in release 1.4 (r21, r24), after finding K1 (l1a, l1b) and with its pins at
  release 1.4's places (l1d, l1e): `one lane <one_lane.rst>`_.
- ``mvdr_engine_compact`` (c1, c2) against revision D: `compact <compact.rst>`_, Section
  "Before and after".

Older releases beside the present lock
--------------------------------------

Each release is rebuilt by ``make release`` on its own commit. The lock beside the present
project holds the testbench of release 1.4 and its cases but those of the full-scale run, which
release 1.8 extends. Releases 1.5 to 1.8 kept them. It also holds the
limits of every configuration locked so far: ``mvdr_engine``, ``mvdr_engine_l1`` (with the
one-lane outline goal), ``mvdr_engine_1081`` and ``mvdr_engine_compact``. The lock check needs every locked file in
the checkout, equal to the lock, so a release that predates a locked file fails that check,
although nothing in the release changed (design review, findings R31 and R39). Each release then
needs these files copied into its checkout:

.. list-table::
   :header-rows: 1

   * - Release
     - Beside the present lock
   * - 1.8, 1.7, 1.6
     - nothing
   * - 1.5
     - ``signoff/mvdr_engine_compact.limits.toml``
   * - 1.4
     - ``signoff/mvdr_engine_1081.limits.toml``, the present ``signoff/mvdr_engine_l1.limits.toml``
       and ``signoff/mvdr_engine_compact.limits.toml``
   * - 1.0 to 1.3
     - none will do. Their testbench and cases differ from release 1.4's, so they fail the lock
       check however the limits files are copied, and they are rebuilt without the lock.

The lock check was tried by hand beside the lock of release 1.5. Release 1.4's checkout with the
grade's limits and the present one-lane limits copied in passed it, and release 1.3's failed with
60 of 101 locked files missing or changed (the bench and the cases). Beside the present lock
(``signoff run signoff/mvdr_engine.toml --only lock``), release 1.5's checkout failed with 1 of
102 locked files missing (the compact block's limits) and passed once that file was copied in,
and release 1.4's checkout passed with the three files of its row copied in. Release 1.6 needs
nothing copied: its checkout passed ``signoff lock`` beside the lock of release 1.7, which adds no
file. Release 1.7's checkout passed ``signoff lock`` beside the present lock (0 of 94 locked files
missing or changed), whose cases no longer hold the full-scale run. A rebuild without the lock is
not affected.
