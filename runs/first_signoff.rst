First routed layout and whole sign-off (r1, r2)
===============================================

The placed design (p1) was taken through the clock tree, repair, routing and the GDS merge, and
the whole sign-off ran on it. Every check passed except the clock slew and the IR drop, and
the record, which no run had written yet:

::

    clocks  fail slew/func/TT: 84.728 ps (at most 60), u_covariance.load_rdata1[13]$_DFF_P_/CLK; 17 of 7171 pins over
    ir      fail drop/VDD: 5.8494 % (at most 3), 40.9 mV at u_covariance.g_bank[0].u_bank.u_macro (71.782, 36.624)
    ir      fail drop/VSS: 4.545 % (at most 3), 31.8 mV at u_covariance.g_bank[0].u_bank.u_macro (71.782, 35.856)

The memories' clock pins had been hung straight onto the nearest leaf nets of the register tree
after the tree was built, which overloaded five leaves. Each memory now gets a clock buffer of its
own beside its pins, fed from the net that feeds the nearest leaf.

The drop sat at the covariance banks, where the memories draw most of the block's 52.0 mW in
the workload run, and the grid over them had M5 straps 2.7 um apart. The macro grid's M5 straps now
stand 0.54 um apart, the core's M6 straps 2.7 um and the M7 straps 5.4 um. In r2 the sources
were a point every 5.4 um along every M9 pin, which stands for a top-level M9 lying over the
whole pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Setup slack (func, SS)
     - +23.8 ps
     - +31.8 ps
   * - Hold slack (FF)
     - +11.3 ps
     - +12.6 ps
   * - Clock-pin slew (TT)
     - 84.7 ps
     - 25.9 ps
   * - IR drop (VDD, VSS)
     - 5.85%, 4.55%
     - 1.52%, 1.93%
   * - Cells, area
     - 39,899, 6,362 um\ :sup:`2`
     - 39,805, 6,377 um\ :sup:`2`
   * - Router violations, DRC
     - 0, 0
     - 0, 0

The second whole run was open only on the missing record. Its power report gave the memories
46.8 of the block's 52.1 mW. Hold repair added 6,544 buffers,
3,826 of them on strings that end at scan inputs, which is most of the 12% area growth since
placement.

Two points were left for the next run. The memories' own clock pins cost power on every edge
whether they are accessed or not, and the feed points of r2 are far denser than any bump array.
Both are taken up in r3.
