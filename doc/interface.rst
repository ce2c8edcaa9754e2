=====================
mvdr_engine interface
=====================

The engine is seen through one clock, a synchronous reset, a 48-bit input
stream with valid and type bits, an 18-bit I/Q beam output and three status
pulses. This document gives what a testbench needs to check it from the pins.
The arithmetic behind the numbers is in the specification, and the Python
model in ``model/`` gives all outputs bit for bit.

The same sources build two blocks, ``mvdr_engine`` with two covariance lanes
(L = 2) and the derivative ``mvdr_engine_l1`` with one (L = 1). They have the
same ports, words and outcomes. Where a figure below depends on L, it is
given for both.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 7 12 50

   * - Port
     - Dir
     - Width
     - Edge
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     - west
     -
     - the only clock, 983.04 MHz, or 1,081.344 MHz at the faster grade of
       ``mvdr_engine``
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - synchronous reset, active low
   * - ``in_valid``
     - in
     - 1
     - west
     -
     - the slot carries a word
   * - ``in_type``
     - in
     - 2
     - west
     -
     - 0 sample, 1 block start (a sample word), 2 configuration, 3 reserved
   * - ``in_data``
     - in
     - 48
     - west
     -
     - sample or configuration word
   * - ``beam_valid``
     - out
     - 1
     - east
     - 0
     - a beam sample is on ``beam_i`` and ``beam_q`` in this cycle
   * - ``beam_first``
     - out
     - 1
     - east
     - 0
     - with ``beam_valid``, the first beam sample (n = 0) of a block, 0
       whenever ``beam_valid`` is 0
   * - ``beam_i``, ``beam_q``
     - out
     - 18, 18
     - east
     - 0, 0
     - beam sample, two's complement, held until the next sample
   * - ``stat_weights``
     - out
     - 1
     - east
     - 0
     - one-cycle pulse, new weights in use
   * - ``stat_solve_fail``
     - out
     - 1
     - east
     - 0
     - one-cycle pulse, solve rejected
   * - ``stat_frame_err``
     - out
     - 1
     - east
     - 0
     - one-cycle pulse, framing error
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift enable and clock-gate test enable, 0 in functional use
   * - ``scan_in``
     - in
     - 16
     - west
     -
     - scan chain inputs (stitched in layout)
   * - ``scan_out``
     - out
     - 16
     - east
     - 0
     - scan chain outputs (0 in the RTL, stitched in layout)

Inputs go straight into flops beside their pins, and outputs leave from
flops beside their pins.

Pin cycles
==========

Timing is counted in pin cycles. Cycle t is the clock period in which a value
is on a pin. An input word at cycle t is set up before the rising edge that
ends cycle t. An output at cycle t was launched by the rising edge that starts
cycle t.

Input words
===========

A sample word (``in_type`` 0 or 1) carries two elements as 12-bit two's
complement parts:

.. list-table::
   :header-rows: 1

   * - Bits of ``in_data``
     - Content
   * - [47:36]
     - element 2k+1, I
   * - [35:24]
     - element 2k+1, Q
   * - [23:12]
     - element 2k, I
   * - [11:0]
     - element 2k, Q

Here k is the word's slot in its frame (0 to 3). A configuration word
(``in_type`` 2) carries an address in [47:40], a tag in [39:36] and a value in
[35:0]. With ``in_valid`` = 0 the other input bits are not looked at.

Tagged configuration words
--------------------------

A channelizer may broadcast configuration words for other receivers in the
same idle slots, marked with a nonzero tag. A configuration word with any of
bits [39:36] set has no effect wherever it arrives, synchronised or not. It
writes no register, applies no steering set and moves no copy point. Only
words with tag 0 are configuration words for this engine. The tag does not
change framing, so a tagged word in a sample slot is still framing error (a).
Sample words keep all 48 bits, and [39:36] of a sample word is data (the low
bits of element 2k+1's I).

Releases 1.0 to 1.2 take a tagged word as the same word with tag 0, so
senders to them must write 0 there. Release 1.3 drops tagged words through
ECO 2, made in metal on base revision B, and from sources revision C the rule
is part of the design.

Framing
=======

The stream is a sequence of 8-cycle frames, one per element sample. Slot s
(0 to 7) counts cycles within a frame and frame f (0 to 255) counts frames
within a block.

* Slots 0 to 3 are sample slots. Slot k carries sample word k of the frame
  (``in_valid`` = 1, ``in_type`` = 0), except slot 0 of frame 0, which carries
  the block-start word (``in_type`` = 1).
* Slots 4 to 7 are idle slots. A configuration word there is applied, unless
  it is tagged (Section "Tagged configuration words"). An empty slot
  (``in_valid`` = 0) or a reserved word (``in_type`` = 3) does nothing.
* Frame 255 slot 7 is followed by frame 0 slot 0 of the next block.

After reset the engine is unsynchronised. While unsynchronised it ignores
sample words (``in_type`` 0), applies untagged configuration words in any
cycle, treats empty slots and reserved words as nothing, and takes a
block-start word as slot 0 of frame 0 of a new block, after which it is
synchronised.

Framing errors
--------------

While synchronised, each of these is a framing error at the cycle t of the
offending slot:

a. a sample slot without a valid type 0 word (``in_valid`` = 0, type 2 or
   type 3)
b. a type 0 word in an idle slot
c. a type 1 word anywhere but slot 0 of frame 0
d. slot 0 of frame 0 without a type 1 word

A framing error has these effects:

* ``stat_frame_err`` is high at cycle t + 4, once for the offending cycle.
* No beam sample is emitted whose word 3 is at cycle t or later in the block
  in progress. Beam samples whose word 3 came before t still leave on time.
* The covariance window in progress is discarded and the engine becomes
  unsynchronised.
* In case (c) the offending block-start word starts a new block at once, as
  slot 0 of frame 0.
* A configuration word in a sample slot (case a) or in slot 0 of frame 0
  (case d) is not applied.
* Untagged configuration words after the offending slot are applied, as in
  any unsynchronised cycle.

While unsynchronised nothing is a framing error, so a run of bad slots gives
one pulse. The engine resynchronises on the next block-start word.

Configuration
=============

.. list-table::
   :header-rows: 1
   :widths: 13 22 40 25

   * - Address
     - Register
     - Value
     - Reset
   * - 0x00 to 0x07
     - steering staging, element e = address
     - I = value[35:18], Q = value[17:0], Q2.16 two's complement (65,536 = 1.0)
     - I = 65,536, Q = 0
   * - 0x08
     - steering apply
     - value ignored. Copies the whole staging set to the committed set.
     -
   * - 0x09
     - diagonal loading
     - value[22:0], unsigned, in covariance-sum units (the LSB of the 23-bit
       sums)
     - 0
   * - 0x0A
     - output shift
     - value[4:0], 0 to 31
     - 14
   * - 0x0B
     - weight freeze
     - value[0]
     - 0
   * - others
     - none
     - ignored, no effect
     -

The committed steering set also resets to I = 65,536 and Q = 0 for all
elements (broadside). Value bits above the field are ignored.

Copy points
-----------

* The window close C is the pin cycle of word 3 of the window's last accepted
  snapshot. At L = 2 that is frame 252 of the window's second block, at L = 1
  frame 248 of its fourth block. At C the committed steering set, the loading
  and the freeze bit are copied for that window's solve.
* The output shift is copied at the pin cycle of slot 0 of frame 128 of each
  block and applies to that block's 128 beam samples.

A window is 4/L consecutive blocks. The first block after the engine becomes
synchronised starts a window, and windows follow block after block while it
stays synchronised.

Outputs
=======

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Output
     - Pin cycle
     - Condition
   * - ``beam_valid``, ``beam_i``, ``beam_q``
     - t3 + 14
     - t3 is the pin cycle of word 3 of frame 128+n (n = 0 to 127), and the
       block has had no framing error at or before t3
   * - ``beam_first``
     - t3 + 14
     - with the beam sample of n = 0
   * - ``stat_frame_err``
     - t + 4
     - t is the offending cycle of a framing error
   * - ``stat_weights``
     - C + W
     - the solve was not rejected and the freeze copy is clear
   * - ``stat_solve_fail``
     - C + W
     - the solve was rejected (a pivot or d at or below 0), freeze or not
   * - all outputs at reset value
     - j+3 to k+2
     - see Reset

W is the weight latency, a constant for each block. The two differ only in
the covariance tail from C to the solver's load, which is longer by the single
lane's 18 extra update cycles:

.. list-table::
   :header-rows: 1

   * - Block
     - Covariance tail
     - W
   * - ``mvdr_engine`` (L = 2)
     - 24 cycles
     - 343 cycles
   * - ``mvdr_engine_l1`` (L = 1)
     - 42 cycles
     - 361 cycles

The specification derives both in Section "Weight latency". Both are within
the limit of 512 cycles. With the freeze copy set and no rejection, nothing
pulses at C + W and the weights in use stay.

The beam sample is sat(rsr(acc, shift), 18) per part, where acc = sum over e
of conj(w\ :sub:`e`) y\ :sub:`e`, with 16-bit Q2.14 weights, 13-bit
transformed samples y = x[n] - x[n+128], and rounding to nearest with ties
away from zero. During the second half of each block one beam sample leaves
every 8 cycles. ``beam_i`` and ``beam_q`` change only with ``beam_valid``
and hold their value otherwise, across framing errors too. The weights in use
reset to broadside weights, I = 2,048 and Q = 0 on every element, so each beam
sample before the first swap is sat(rsr(acc, 14), 18) of the plain sum of the
eight transformed samples, that is their sum divided by 8 and rounded.
Releases 1.0 and 1.1 reset them to zero instead. Beam samples leave at full
rate from reset, and the weights in use stay after a rejected or frozen
solve. New weights apply from the first beam sample after ``stat_weights``,
which is in the next second half.

Reset
=====

Let j be the first cycle with ``rst_n`` = 0 at the pin and k the first cycle
with ``rst_n`` = 1 after it (k >= j + 1).

* The internal reset is active in cycles j+2 to k+1, and all state takes its
  reset value.
* Outputs show their reset values in cycles j+3 to k+2. In cycles j to j+2
  they continue as they would without the reset, and a testbench may mask
  them.
* The first word accepted is the one at cycle k+2. Words at cycles up to k+1
  have no lasting effect, whatever their type.
* After reset the engine is unsynchronised, configuration is at its reset
  values, the weights in use are broadside, the shadow weights are zero, and
  no window, solve, beam sample or status pulse is pending.

No port accepts a transfer while the logic behind it is in reset.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
window or output. One word arrives per cycle, so two configuration words never
tie.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Configuration word at t and window close at C
     - The close uses the word if t < C and not otherwise. t = C cannot
       happen, because C is a sample slot.
   * - Configuration word during a solve (C < t)
     - Not seen by that solve. The value waits for the next close.
   * - Steering staging write and apply
     - Apply commits the staging set as left by all earlier words. A staging
       write after the apply waits for the next apply. Until then the
       committed set is unchanged.
   * - Apply and window close
     - An apply at t < C is used by that close. Staging writes alone are never
       used by a close.
   * - Output shift write at t and the copy at slot 0 of frame 128 (cycle S)
     - Used from that second half if t < S. t = S cannot happen. A write
       during a second half applies from the next block's second half.
   * - Loading or freeze write at t and window close
     - The close copies the value if t < C. The solve uses that loading, and
       the swap at C + W follows that freeze bit. Clearing freeze lets the
       next window's solve swap.
   * - Block start against a frame in progress
     - Framing error (c) at once, and the block-start word starts a new block.
   * - Missing block start at frame 0 slot 0
     - Framing error (d). The engine waits for the next block-start word.
   * - Configuration word in a sample slot
     - Framing error (a). The word is not applied, tagged or not.
   * - Tagged configuration word and any other request
     - None. The tagged word is as an empty idle slot: it writes no
       staging, loading, shift or freeze register, an apply that it carries
       commits nothing, and a close after it uses what the untagged words
       before it left.
   * - Framing error before the window closes (t <= C)
     - The window is discarded and no solve follows. The weights in use stay.
   * - Framing error after the close (t > C), during the covariance tail or
       the solve
     - No effect on that solve. Its pulse comes at C + W.
   * - Framing error and beam samples in flight
     - Samples whose word 3 is before t leave on time. The rest of the block
       is dropped.
   * - Several offending slots in a row
     - One pulse for the first, after which the engine is unsynchronised. A
       misplaced block-start word among them (case c) synchronises it again,
       and the next offending slot gives another pulse.
   * - ``stat_frame_err`` and ``stat_weights`` or ``stat_solve_fail`` in one
       cycle
     - Both are shown. The pins are independent.
   * - Weight swap and beam samples
     - Cannot meet. The swap falls after the last beam sample of the closing
       block and before the next second half.
   * - Reset against any request
     - Reset wins. Nothing that was in flight reaches the outputs after
       cycle j+2.

Test
====

In functional use ``scan_en`` is held at 0. In the layout netlist, with
``scan_en`` at 1, each flop shifts along one of sixteen chains from
``scan_in`` to ``scan_out``, timed at 100 MHz (the ``shift`` mode). Scan
leaves the engine's state undefined, so a reset must follow before functional
use.
