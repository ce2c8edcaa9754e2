=================
Integration notes
=================

``mvdr_engine`` is a flat ASAP7 block, one per eight-element subarray. The
receiver's 64-element panel uses eight identical copies between the
channelizer and the subarray combiner. These notes give the chip team what it
needs to place, power, clock and time the eight copies. Ports, words and
timing at the pins are in the interface specification, and the design
behind them in the specification.

Outline and pins
================

The outline is a rectangle of 150.498 x 93.96 um (1.60:1) with the long side
west to east, and a core of 148.338 x 91.8 um. It was fixed at RTL freeze from
the synthesised area at 54% utilisation (the specification, Section "Sizes",
gives the rule).

* **West edge.** ``clk`` (at the centre), ``rst_n``, ``in_valid``,
  ``in_type[1:0]``, ``in_data[47:0]``, ``scan_en`` and ``scan_in[15:0]``.
* **East edge.** ``beam_valid``, ``beam_first``, ``beam_i[17:0]``,
  ``beam_q[17:0]``, the three ``stat_*`` pulses and ``scan_out[15:0]``.
* **North and south edges.** No signal pins.
* **Supplies.** VDD and VSS pins on M9, over the whole block.

Signals route inside the block on M1 to M7. M8 and M9 carry power only.

Stacking
========

The eight engines stack north to south with their west edges aligned, so
each input pin sits at the same height in all copies and the channelizer's
broadcast reaches all eight along one vertical trunk. Nothing crosses a north
or south edge, so the copies can abut. All eight are placed in the same
orientation.

The channelizer sits across the die and drives all eight engines with no
retiming stage. Each functional input pin (``in_*``, ``rst_n``) drives one
port flop beside the pin. Each
output leaves from a flop beside its pin toward the adjacent combiner.

Clock and reset
===============

* ``clk`` is the only clock, 983.04 MHz, entering at the west edge centre.
  The chip's tree should deliver it to the eight copies with matched
  arrival, because the input and output budgets below are taken at each
  copy's ``clk`` pin. Each copy's Liberty models carry its insertion
  delay.
* ``rst_n`` is synchronous and active low. It is timed like the ``in_``
  pins. All eight copies should see the same reset cycles, so that they
  synchronise on the same block-start word and close their windows in the
  same cycle.
* ``scan_en``, ``scan_in`` and ``scan_out`` form sixteen chains per copy,
  shifted at 100 MHz in the ``shift`` mode. ``scan_en`` is 0 in functional
  use.

Timing at the boundary
======================

.. list-table::
   :header-rows: 1

   * - Interface
     - Mode
     - Budget outside the block
   * - ``in_*``, ``rst_n``
     - ``func``
     - 661 ps input delay (65% of the period)
   * - ``beam_*``, ``stat_*``
     - ``func``
     - 407 ps output delay (40% of the period)
   * - all ports
     - ``shift``
     - 4 ns input and output delay at 10 ns

Setup uncertainty is 30 ps and hold 8 ps, with 5% OCV. Setup and hold are
timed at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C). Setup binds at SS and
hold at FF.

Latency is identical in all eight engines. A beam sample leaves 14 cycles
after the last input word of its second-half snapshot, and new weights are
reported W cycles after a window closes, both from fixed schedules that depend
neither on data nor on placement. Eight copies fed the same stream from the
same reset therefore emit their beam samples and status pulses in the same
cycles.

Power and IR drop
=================

Static IR drop is limited to 3% per rail. The block's supply pins are its M9
straps, 1.6 um wide on a 21.6 um pitch, and in a flip-chip die the bumps land
on them directly, so no grid of the chip lies between the bumps and the
block. At sign-off the block is fed through a model of that bump array: 16 um
bumps on a grid of about 45 x 50 um, three columns a rail with the two rails'
columns interleaved, each bump taken as three points along the M9 strap under
it. A chip that feeds the block more sparsely must add its own drop to the
block's figure within the same 3%.

The grid has M1/M2 rails, M5/M6 straps, M7 straps joined to the M8/M9 mesh,
and a macro grid of M5 straps 0.54 um apart down to the memories' M4 bars.
The memory power used for the drop is 2.0 mW per 128x64 macro and 1.5 mW per
32x46 macro (14 mW a copy), added by sign-off to what their Liberty views
give.

Hand-off views
==============

``make handoff`` builds all views from a clean checkout into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed block, standard cells merged
   * - LEF abstract
     - outline, pins and obstructions
   * - Netlist
     - the routed Verilog netlist, scan chains stitched
   * - Constraints
     - one SDC per mode, ``func`` and ``shift``
   * - Liberty
     - one timing model per corner, SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - Parasitics
     - one SPEF per corner, SS and FF. The kit has one set of extraction
       rules, so the two files are the same.
   * - Register-file report
     - read paths, gated-flop share, instance count and area after synthesis
       and after routing (``mvdr_engine_regfile_report.txt``)

The kit's SRAM macros are abstracts, with LEF and typical-only Liberty and no
layout, so the GDS holds them as empty cells. Figures that rest on their
views are estimates.

Status
======

The whole sign-off run on the routed layout passes (run r3 in ``runs/``, on
the RTL frozen at commit 53b189d), with setup slack of +28.1 ps at SS, hold
slack of +12.1 ps at FF and a static drop of 1.73% at most. The memories'
timing and power rest on their typical-only abstract views, so those figures
are estimates.
