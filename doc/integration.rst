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

The outline is a rectangle of about 1.6:1 with the long side west to east. It
is fixed at RTL freeze from the synthesised area at 54% utilisation (the
specification, Section "Sizes", gives the estimate of about 153 x 96 um and
the rule).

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
retiming stage. Each input pin drives one port flop beside the pin. Each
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

Setup uncertainty is 30 ps and hold 8 ps, with 5% OCV. Setup is timed at SS
(0.63 V, 100 C), hold at SS and FF (0.77 V, 0 C).

Latency is identical in all eight engines. A beam sample leaves 14 cycles
after the last input word of its second-half snapshot, and new weights are
reported W cycles after a window closes, both from fixed schedules that depend
neither on data nor on placement. Eight copies fed the same stream from the
same reset therefore emit their beam samples and status pulses in the same
cycles.

Power and IR drop
=================

Static IR drop is limited to 3% per rail from the bumps to the cells. The
drops of the chip's grid and of the block's grid add, so we share the limit
between the two levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Part of the path
     - Share
   * - Chip
     - bumps to the block's M9 supply pins
     - 2.0%
   * - Block
     - M9 supply pins to the cells
     - 1.0%

The block's drop is measured at sign-off with its M9 pins as the sources,
and it must stay within the block's share. Its grid has M1/M2 rails, M5/M6
straps, a macro grid down to the SRAMs' M4 pins and an M8/M9 mesh. The SRAM
power used for the drop is 2.0 mW per 128x64 macro and 1.5 mW per 32x46
macro (14 mW a copy).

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
     - one SPEF per corner
   * - Register-file report
     - read paths, gated-flop share, instance count and area after synthesis
       and after routing

The kit's SRAM macros are abstracts, with LEF and typical-only Liberty and no
layout, so the GDS holds them as empty cells. Figures that rest on their
views are estimates.

Status
======

The block is not signed off. No synthesis, layout or sign-off run has been
recorded yet. The outline, the area, the timing, the IR drop and the hand-off
views are therefore still to come, and the figures in these notes are the
plan's.
