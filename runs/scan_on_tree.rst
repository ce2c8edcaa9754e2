Scan chains on the clock tree (r8, r9)
======================================

Release 1.0 carried 4,606 hold buffers, and 3,139 of them sat at scan inputs. Run r8 rebuilt
release 1.0 on this machine (``make final`` on commit 8f13fa0, the same routed DEF as r5) and ran
the sign-off's power check on it. We also stopped a copy of its tree stage before repair and timed
every shift link at FF on the placement estimate, with the launching and capturing clock paths
of each link.

Cause
-----

The chains were ordered by location before the tree, so only 2,246 of the 7,155 shift links
joined two flops of one leaf. Before repair, 2,497 links lay under the 10 ps hold margin, all of
them between leaves. Every link within a leaf met the margin (least 10.6 ps, median 20.9 ps),
because launch and capture share the whole clock path there.

Between leaves, a least-squares fit over the 4,909 such links gives the hold slack at FF as

    slack = 21.0 + (eA - eB) - 0.19 (eB - eC)   ps,  rms error 4.7 ps

where eA and eB are the early clock arrivals at the launching and the capturing flop and eC that
at the output of their last common driver. The first term is the margin of a link within one
leaf. The second is the skew, and its coefficient came out at 1.0. The third is the OCV on the
clock path that the two do not share, larger than the 10% of the derates alone because the late
slews are slower too. A link whose capture comes 5 ps after its launch, with the common driver
60 ps ahead of the capturing flop, lands near 4.6 ps and needs a buffer.

Fix
---

The tree stage now orders the chains on the built tree, before hold repair (``flow/clock_tree.tcl``
and ``flow/scan_chains.tcl``). The rule follows the fit:

- The flops of one leaf follow each other, each next one the nearest left.
- Leaves are taken in depth-first order of the tree, so that neighbours share a deep driver.
- The branches of each driver go latest first, by the mean early arrival of their flops, so that
  a link between leaves is captured no later than it is launched wherever the tree allows.
- The sequence is cut into sixteen chains within one flop of each other. A chain whose first flop
  would lie east of its last has the upper levels of its part of the tree taken west to east,
  from the top down to the first depth that turns it round (five chains).
- The chains are numbered from south to north by the mean y of their flops, as their pins are.

Applied to r8's tree, the fit predicted 166 links under 15 ps for this order, and 175 with the
chains turned. On the new tree, timed, 6,667 links lie within a leaf and 488 between leaves, and 16
links and 9 of the 16 links from ``scan_in`` lie under the margin before repair, where there were
2,497 and 16. The shift links are longer (29,400 um against 14,500 um), since a leaf spans more
than a band of the location order. The routed wire grew from 248,234 to 263,370 um.

Hold buffers by class
---------------------

``flow/hold_buffers.py`` now counts the strings from input ports apart.

.. list-table::
   :header-rows: 1

   * - Class (strings)
     - r5 (release 1.0)
     - r9
   * - Scan inputs
     - 3,139 (2,786)
     - 63 (50)
   * - Memory inputs
     - 221 (102)
     - 275 (119)
   * - Input ports
     - 157 (52)
     - 159 (54)
   * - Other functional endpoints
     - 1,089 (972)
     - 1,281 (1,152)
   * - All, their area
     - 4,606, 358 um\ :sup:`2`
     - 1,778, 142 um\ :sup:`2`

The largest class left is the other functional endpoints. Of its 1,281 buffers, 745 sit at three
copy banks: ``u_config.steer_copy`` (275), ``u_beamformer.active`` (247) and ``u_config.committed``
(223). Each bit of such a bank is copied from another bank over one gate, the NOR of its
synchronous reset. The copy's clock gate drives 256 or 288 flops through a further buffer level,
so the copy is clocked later than its source. Before repair the 123 short paths into
``committed`` met hold at FF by 7.7 ps on average, with the capture clocked at 160.1 ps and only
6.1 ps of common path credited. Another 258 buffers sit at gate inputs inside logic cones, and the
rest at pipeline registers of the lanes.

We tried two fixes at the cause and kept neither:

- A tighter skew bound for the tree builder (``-max_skew`` 15 and 10 ps in place of 30) built
  the same tree for both, with 14.5 ps of skew against 25.7 ps. At the tree stage the hold
  endpoints rose from 386 to 498 and the hold buffers from 879 to 1,011, since the balanced tree
  shares less of its path.
- One clock buffer ahead of each clock gate whose registers launch at least four hold paths short
  of the margin, where the slack into those registers, into the gate's enable and out of them
  covered the buffer (19.9 ps of hold at FF, 37.5 ps of setup at SS). Eight gates qualified,
  the staging and shadow banks and one accumulator among them, and the routed netlist had 1,422
  hold buffers in place of 1,780. But the gated flops' skew at SS rose to 63.7 ps against the
  bound of 50.9 ps in the specification, Section "Clock tree", so the step is not in the flow.

The input-port class is the hold at ``in_*`` with 0 ps of input delay, counted from the mean clock
arrival, against the late-derated clock of the port flop; each bit needs about 30 ps at FF. The
memory class is the 50 ps of hold that the macros' views ask at every input. Neither can change
without a change to the port budgets or the macros' views.

Threshold voltage
-----------------

With the chains on the tree, the repair at global route started at +10.8 ps, under the slack
that it keeps in hand, and resized 3,682 cells, 2,415 of them to another threshold, on paths
that mostly met already. The SLVT share rose from 11.0% after the tree to 14.6%. In r8's sign-off
power an SLVT cell leaked 12.1 nW and an LVT cell 1.5 nW. The global-route hook now returns every
SLVT cell whose paths keep 20 ps of setup slack to its LVT twin (``flow/routed.tcl``). Of 3,905
SLVT cells off the clock tree it returned 2,807 in five rounds, after putting 179 trial swaps
back. The routed block has 1,640 SLVT cells (4.7%), clock cells included. The 20 ps follow from
release 1.0, whose global-route estimate lay 13 ps under the extracted slack at sign-off.

Timing models
-------------

The hand-off timing models are now written without the block's derates and clock uncertainty.
On release 1.0's layout the input setup arcs at SS fell by about 14 ps (``in_data[0]``, 120.5 to
106.4 ps at the smallest slew), and clock to output stayed at 318.7 ps. Run r9 rebuilt the three
models and the abstract, and ``views/`` holds them.

Sign-off
--------

Run r9 is the whole sign-off of the new layout with ``--record``, 30 minutes at four jobs. It ran
on the scripts of commit f1b2d54 less one change to the sort key of a driver's own flops in a
turned chain, and the flow of f1b2d54 gives a routed DEF identical to r9's. From its report::

    PASS  slack        36 of 36 items passed, 810 s
    PASS  clocks       10 of 10 items passed, 1468 s
    PASS  power        3 of 3 items passed, 1381 s
    PASS  mutants      2 of 2 items passed, 1808 s
            note: survivor 24 (all): rtl/mvdr_regfile.sv:57: u_solver.u_regfile.g_entry[26].stored_value[17] stuck at 0
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mvdr_engine: 29 passed; not applicable: frozen, antenna, levels, faults, record

The own checks passed on it: all sixteen chains flush (1,010 shift cycles), the reset simulation
passes on the RTL and the routed netlist, the register-file report passes (worst read path
+117.8 ps, 1,648 of 1,648 flops gated) and the clock figures lie within their bounds. The floorplan
check passes on the legalized placement and on the routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7 (release 1.0)
     - r9
   * - Hold buffers at scan inputs
     - 3,139
     - 63
   * - Hold buffers in all
     - 4,606
     - 1,778
   * - Standard cells
     - 37,571
     - 34,928
   * - Standard-cell area
     - 6,148.4 um\ :sup:`2`
     - 5,925.7 um\ :sup:`2`
   * - Leakage, all and standard cells (TT, estimate)
     - 1.136 mW, 0.105 mW
     - 1.110 mW, 0.079 mW
   * - Power in the workload run (estimate)
     - 24.35 mW
     - 24.29 mW
   * - Setup slack, func, SS
     - +30.6 ps
     - +27.7 ps
   * - Hold slack, FF
     - +8.5 ps
     - +9.7 ps
   * - SLVT share
     - 11.9%
     - 4.7%
   * - IR drop, worst rail (estimate)
     - 1.74%
     - 1.74%
   * - Clock skew over all flops, SS and FF (own check)
     - 42.2 ps, 26.6 ps
     - 40.8 ps, 26.2 ps
   * - Routed wire
     - 248,234 um
     - 263,370 um

Release 1.0's leakage is r8's, on the same layout. Leakage is at TT, the sign-off's power corner,
and 93% of it is the memories' Liberty leakage.

Not checked
-----------

- The fit and the link counts rest on the placement estimate at FF, not on extracted wires.
  They come from sessions outside the flow, which stopped the tree stage before repair.
- The two rejected trials ran to routing, or to the tree stage only, and were not signed off.
- The scan check still shifts at zero delay. Shift hold is timed by the sign-off in both modes.
- Leakage at SS, about seven times that at TT, was not reported.
