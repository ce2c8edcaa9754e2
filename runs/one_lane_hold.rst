Hold buffers of the one-lane block after the bank move (m1a)
============================================================

Release 1.5's layout of ``mvdr_engine_l1`` (l1d, sign-off l1e) has 1,386 hold buffers against
1,202 in release 1.4's (layout r21, sign-off r24). l1d differs from r21 in two ways. The floorplan
places the covariance bank group 5.5 um further west, and a table holds the pins at release 1.4's
places (``runs/one_lane.rst``). Run m1a counted both routed netlists by class and by unit with
``flow/hold_buffers.py``, using the make rule's command, and timed both at FF to find the cause
that the counts point at. No change to the block was made.

Layouts
-------

Release 1.4's layout was read from the build of that release. It has 1,202 hold buffers and
32,673 cells, its bank columns stand at x = 65.016 and 86.022 um, and its routed wire is 253,836
um, all as recorded for r21. Run l1c repeated r21 exactly, so the build holds r21's layout
whichever of the two runs wrote it. l1d was read from release 1.5's build (r35), whose routed DEF
the release record gives as equal to l1d's. It has 1,386 hold buffers, 32,783 cells, bank columns
at 59.508 and 80.568 um and 252,382 um of wire. Our counts equal the class reports that both
builds wrote and l1d's unit report.

Counts
------

.. list-table:: Hold buffers by class (buffers, strings in parentheses)
   :header-rows: 1

   * - Class
     - r21
     - l1d
     - Change
   * - Scan input
     - 51 (46)
     - 58 (46)
     - +7
   * - Memory input
     - 144 (85)
     - 276 (116)
     - +132
   * - Input port
     - 149 (56)
     - 138 (56)
     - -11
   * - Other functional
     - 858 (763)
     - 914 (723)
     - +56
   * - Total
     - 1,202 (950)
     - 1,386 (941)
     - +184
   * - Area
     - 94.07 um\ :sup:`2`
     - 114.83 um\ :sup:`2`
     - +20.76 um\ :sup:`2`

.. list-table:: Hold buffers by unit
   :header-rows: 1

   * - Class, unit
     - r21
     - l1d
     - Change
   * - Scan input, every unit
     - 51
     - 58
     - +7
   * - Memory input, ``u_covariance.g_bank``
     - 98
     - 169
     - +71
   * - Memory input, ``u_transform.g_sram``
     - 46
     - 107
     - +61
   * - Input port, ``u_input``
     - 121
     - 105
     - -16
   * - Input port, other
     - 28
     - 33
     - +5
   * - Other functional, ``u_config``
     - 326
     - 162
     - -164
   * - Other functional, ``u_beamformer``
     - 225
     - 311
     - +86
   * - Other functional, other
     - 202
     - 276
     - +74
   * - Other functional, ``u_solver.u_lane``
     - 74
     - 74
     - 0
   * - Other functional, ``u_solver``
     - 16
     - 27
     - +11
   * - Other functional, ``u_solver.u_recip``
     - 3
     - 23
     - +20
   * - Other functional, ``u_covariance.g_lane``
     - 2
     - 16
     - +14
   * - Other functional, ``u_transform``
     - 3
     - 16
     - +13
   * - Other functional, ``u_covariance``, ``u_covariance.g_max``, ``u_reset``
     - 7
     - 9
     - +2

The unit is that of a string's first endpoint. A string that ends at a gate of the flattened
netlist, which carries no unit's name, counts under other. We timed the worst hold path through
every such string end. In r21, 152 of the 157 lead to a memory's input pin, and in l1d 163 of 170,
so more buffers serve the memories than the memory class shows.

Grouped by the endpoints that each buffer's string reaches, the added buffers stand ahead of the
banks' write data (90 against 164), the transform SRAMs' write data (45 against 98) and the
beamformer's weight copy ``u_beamformer.active`` (208 against 252). Fewer stand ahead of the
configuration copies ``u_config.committed`` (268 against 139) and ``u_config.steer_copy`` (58
against 1), and of the port flops (117 against 99). The rest is spread over small groups in the
solver and the beamformer.

Cause
-----

The counts follow the clock skew from the launching flops to the capturing pins. We timed both
layouts with the FF libraries, their SPEF and the functional constraints at grade 983, and took the
worst hold path of every endpoint. In the table, the skew is the capture clock's arrival minus the
launch clock's, as a mean over every pin of the group. A positive skew is what hold must cover.
The hold buffers are those whose strings end in the group alone.

.. list-table:: Skew and hold buffers, r21 against l1d (FF, routed)
   :header-rows: 1

   * - Launch to capture
     - Pins
     - Skew without derates
     - Skew with derates and CRPR
     - Hold buffers
   * - Lane's ``sum`` flops to the banks' ``wdata_in``
     - 184
     - -4.0, 0.0 ps
     - 4.1, 10.7 ps
     - 90, 164
   * - ``u_transform.word_data`` to the SRAMs' ``wd_in``
     - 192
     - -2.1, +0.9 ps
     - 10.5, 13.7 ps
     - 45, 98
   * - ``u_beamformer.g_shadow`` to ``u_beamformer.active``
     - 256
     - +0.3, +0.4 ps
     - 13.1, 15.2 ps
     - 208, 252
   * - ``u_config.g_staging`` to ``u_config.committed``
     - 288
     - +1.9, -1.9 ps
     - 15.6, 13.3 ps
     - 268, 139
   * - ``u_config.committed`` to ``u_config.steer_copy``
     - 288
     - +0.4, +0.3 ps
     - 10.8, 8.5 ps
     - 58, 1

Each memory is clocked through a clock gate of its own and a buffer behind it, and the gate is a
sink of the register tree. In l1d the tree buffers that feed those twelve gates arrive at 83.0 to
89.3 ps, against 76.6 to 80.3 ps in r21. The memories' clock pins therefore arrive at 118.3 to
127.8 ps against 113.8 to 120.3 ps. The flops that write them moved less: the lane's ``sum`` flops
from 120.1 to 123.6 ps and the transform's word flops from 119.0 to 123.4 ps (means without
derates). Bank 2's write clock shows it, in r21 and then in l1d (arrival in ps, place in um)::

    u_covariance.g_bank[2].u_bank.u_macro/wclk 113.8 <- clkbuf_0__07396_ 111.1
      <- u_covariance.g_bank[2].u_bank.u_write_gate.u_icg 91.1 <- clkbuf_leaf_7_clk 76.6 @58.0,64.3
      <- clkbuf_2_1__f_clk 55.4 @60.5,40.5 <- clkbuf_0_clk 31.6 @59.6,50.0
    u_covariance.g_bank[2].u_bank.u_macro/wclk 126.8 <- clkbuf_0__07396_ 124.0
      <- u_covariance.g_bank[2].u_bank.u_write_gate.u_icg 104.0 <- clkbuf_leaf_17_clk 89.3 @70.4,72.9
      <- clkbuf_leaf_1_clk 60.5 @93.2,63.5 <- clkbuf_0_clk 33.0 @73.3,45.6

At the banks the move adds to this. The lane's ``sum`` flops now stand between the bank columns,
20.3 um on average from the write-data pins that they drive against 25.7 um in r21 (median x of
70.2 against 61.9 um). Their data path ahead of the buffers is 3.9 ps shorter at FF (57.8 against
61.7 ps), while the hold requirement grew by 6.6 ps. The hold buffers' delay per bank pin rose
from 38.1 to 46.4 ps. The four SRAMs take their write data from shared flops, and their clock pins
spread over 9.4 ps in l1d against 5.9 ps in r21. Repair split more strings by SRAM there (56
strings against 31, of which 36 against 8 end at a single SRAM pin).

At the configuration copies the skew went the other way. The clock of ``u_config.g_staging``
moved from 122.2 to 130.8 ps, and that of ``u_config.committed`` only from 124.1 to 128.9 ps, so
186 fewer buffers stand there. The net 184 is what remains of these shifts in both directions.
The weight copy has the same skew without derates in both layouts but 2.1 ps more with them. We
take this to be the 5% derates acting on a clock that arrives about 8 ps later there, and did not
split the figure further.

The flow's logs place the change at the repair after the tree. There, repair inserted 600
buffers on r21 and 810 on l1d, for 368 and 454 endpoints under hold. After global routing it added
602 and 576. The added buffers therefore came with the tree.

Leaf buffers
------------

The README gives "fewer, slower leaf buffers" as the cause. The tree does have fewer leaf buffers,
but at FF they are not slower.

.. list-table:: Clock trees of r21 and l1d (FF, routed, without derates)
   :header-rows: 1

   * - Figure
     - r21
     - l1d
   * - Clock buffers
     - 542
     - 469
   * - Leaf buffers (driving flops' clock pins), by the tree builder
     - 472, 521
     - 405, 447
   * - Tree depth, by the tree builder
     - 4 to 5
     - 5 to 6
   * - Leaf delay, mean (largest)
     - 19.8 (23.9) ps
     - 19.8 (24.4) ps
   * - Leaf output slew, mean (largest)
     - 13.2 (18.4) ps
     - 14.5 (22.8) ps
   * - Loads per leaf, mean (largest)
     - 14.6 (33)
     - 16.9 (42)
   * - Arrival at the leaves' inputs, mean
     - 103.8 ps
     - 106.8 ps
   * - Flops' clock arrival, median (range)
     - 124.4 (111.7 to 134.3) ps
     - 128.1 (118.0 to 139.4) ps
   * - Memories' clock pins
     - 113.8 to 120.3 ps
     - 118.3 to 127.8 ps
   * - Root buffer ``clkbuf_0_clk``
     - x = 59.6, y = 50.0 um
     - x = 73.3, y = 45.6 um

The slower leaves in the record of l1a (51.4 against 38.6 ps) are the tree builder's estimate of
the largest slew at one register, not a leaf delay, and for l1d that estimate is 50.9 ps. A leaf's delay is common to every flop that it
clocks, and the buffers rose at some launch and capture pairs and fell at others. Fewer, slower
leaf buffers therefore do not explain the 184 added buffers, and the README's cause does not hold
as written. The counts show a rebuilt tree that clocks the memories' gates later than the flops
that write them. The memory pins moved by 7.1 ps on average at the banks and 7.4 ps at the SRAMs
(-2.0 to +13.0 ps), their writers by 3.5 and 4.4 ps. In addition, the bank move brings the banks'
writers 5.4 um closer to their pins.

Not checked
-----------

- The timing used the flow's timer with the present functional constraints at grade 983, on the
  routed SPEF at FF alone. r21 was built with release 1.4's constraints, which set the same period
  and budgets at this grade. The worst hold slack (9.8 ps on r21, 6.8 ps on l1d) is close to
  the flow's own routed figures (9.8 and 6.3 ps), not to the sign-off's (+9.4 and +9.0 ps). The skews
  compare the two layouts and are not sign-off figures. SS and TT were not timed.
- Skews and delays were measured on the finished layouts, with the buffers in place. Repair ran on
  placement estimates after the tree and then on global routes. Neither step was repeated, so the
  tables do not give the slack that each buffer was inserted for.
- We did not find why the tree builder made a deeper tree with its root 13.7 um further east, nor
  which of the floorplan's two changes (the bank move or the pin table) led it there. l1a, which has
  the move without the table, was not analysed.
- Each string that ends at an unnamed gate was followed by its worst hold path alone.
- l1d's build was taken to be l1d on the strength of r35's record. Its DEF was not compared again.
- The sessions that timed the paths, clock pins, clock buffers and memory clock paths were run for
  this record only and are not kept in the repository. They are analyses, not checks, and have no
  damaged input.
