First placement (p1, p2)
========================

The first placement of the full design on the designed floorplan met the period at the slow
corner with an ideal clock, 5% OCV, 30 ps setup uncertainty and a 10% derate on the memories'
typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1
   * - WNS / TNS
     - +24.7 ps / 0
   * - Cells / SLVT share
     - 32,874 / 17.2%
   * - Utilization (floorplan, placed)
     - 53.9%, 55.3%
   * - Input ports to port flops
     - +232 ps
   * - Outputs
     - +404 ps
   * - Into the memories, SRAM read to subtractor
     - +224 ps, +132 ps

The worst paths are the reciprocal's divider stages (+24.7 to +31.6 ps, about 25 cells each,
starting at a scan flop that drives eleven loads) and the covariance lane's accumulate, which
synthesis built as a ripple of 16 full adders (+27.0 ps). These are the first to watch once the
clock tree and routing take their share. Placement repair raised SLVT from 10.5% to 17.2%.

In p2 synthesis was given 5% more derate as margin. Placed WNS fell to +7.9 ps for 0.2% more
area, so the setting was reverted.

Not checked in these runs: hold (no clock tree), routing, IR drop, and the shift mode's timing.
About 40 to 50 cells per macro group still sit inside the 2 um halos at global placement, which
the floorplan check notes but does not fail.
