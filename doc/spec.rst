.. Figures from the schedule generator (model/schedule.py), the RTL's
   pipeline depths and the model's loss study (model/study.py), set here once.

.. |lane_depth| replace:: 6
.. |recip_latency| replace:: 8
.. |cov_tail| replace:: 24
.. |cov_tail_l1| replace:: 42
.. |load| replace:: 22
.. |out| replace:: 2
.. |pin| replace:: 1
.. |s_end| replace:: 294
.. |s_end_p2| replace:: 344
.. |s_end_p2_r2| replace:: 352
.. |w_value| replace:: 343
.. |w_value_l1| replace:: 361
.. |w_p2_r2| replace:: 401
.. |w_p2_r2_l1| replace:: 419
.. |loss_10| replace:: 0.00
.. |loss_20| replace:: 0.00
.. |loss_30| replace:: -0.09
.. |loss_40| replace:: -0.03
.. |loss_40_loaded| replace:: -0.06
.. |loss_weak| replace:: 0.07
.. |loss_low| replace:: 0.00

=========================
mvdr_engine specification
=========================

The engine is an eight-element adaptive MVDR beamformer for one subarray of a
64-element mmWave receive panel. The panel uses eight copies, one per
subarray. Each copy takes the eight element streams (12-bit I/Q at
122.88 MS/s), applies the half-block transform, estimates the 8x8 covariance
of the transformed snapshots, solves for new weights once per window and
applies the weights in use to each transformed snapshot. It is one flat
block on ASAP7, clocked at 983.04 MHz (period 1.01725 ns, eight cycles per
element sample). One layout also serves a panel whose channelizer runs at
135.168 MS/s, at 1,081.344 MHz (Section "Speed grades").

The transform is the reduced mapped real transform at frequency index 1
(the reference thesis on computationally efficient antenna beamforming,
Chapter 2, Section 2.2, Eq. 2.8). The weights are
w = C\ :sup:`-1` a / (a\ :sup:`H` C\ :sup:`-1` a) (Chapter 3, Section 3.1,
Eq. 3.5), with C solved by Gaussian elimination and back substitution.

The Python model in ``model/`` defines the formats and cycle counts below
bit for bit. The RTL and the testbench vectors follow it. What the
engine shows at its pins, with the outcome wherever two requests can
meet, is given in the interface specification.

Operation
=========

Input arrives as 8-cycle frames, one frame per element sample. Slots 0 to 3
of a frame carry the four sample words of one snapshot (word k holds elements
2k and 2k+1). Slots 4 to 7 are idle and may each carry one configuration
word. A block is 256 frames and starts with the block-start word, which is
word 0 of frame 0.

Data flows west to east through these units:

* **Input and configuration.** Port flops beside the west pins, the framer
  (slot and frame counters), the configuration decoder and the pending
  configuration registers.
* **Transform.** During frames 0 to 127 word k of frame n is written to
  transform SRAM k at address n. During frames 128 to 255 word k of frame
  128+n is subtracted from the word read back from address n, which gives
  y\ :sub:`e`\ [n] = x\ :sub:`e`\ [n] - x\ :sub:`e`\ [n+128] for I and Q
  separately. Each SRAM sees at most one access per frame.
* **Covariance accumulator.** It accepts transformed snapshots with
  n mod (8/L) = 0 and adds y\ :sub:`i` conj(y\ :sub:`j`) into the 36
  upper-triangle entries with L complex MAC lanes. A window is 64 accepted
  snapshots, so it closes every 8,192/L cycles.
* **Solver.** At each window close it loads the closed sums and the committed
  steering vector into the register file, runs Hermitian elimination with
  real pivots, forms d = a\ :sup:`H` C\ :sup:`-1` a on the way, back
  substitutes and writes w = z / d into the beamformer's shadow weights.
* **Beamformer.** One complex MAC per cycle forms conj(w) · y for each
  transformed snapshot, shifts, rounds and saturates it to 18-bit I/Q. One
  beam sample leaves every 8 cycles during the second half of each block.

The covariance has L lanes, and the same sources build two blocks. The
``mvdr_engine`` block has L = 2 (one snapshot in four accepted, a window of
two blocks). The derivative ``mvdr_engine_l1`` has L = 1 (one snapshot in
eight, a window of four blocks) and is described in Section "The one-lane
derivative". Where a figure depends on L, both values are given, the one for
L = 1 in parentheses. The sections on size, floorplan and clocking describe
``mvdr_engine``.

From the first block start after reset, the first window closes 4,067 cycles
later (8,131 at L = 1). Its weights are swapped in before the next second
half, so the beam samples of the first two blocks (four at L = 1) use the
reset weights (broadside, Section "Beamformer") and those of the third block
(the fifth at L = 1) carry solved weights.

Formats
=======

All rounding is to nearest with ties away from zero, followed by saturation
where a width is given. The model defines them with these functions on integers:

.. code-block:: text

   bitlen(x)  = number of bits of |x|  (bitlen(0) = 0)
   rsr(x, s)  = (x + 2^(s-1) - (1 if x < 0 else 0)) >> s    for s > 0 (floor shift)
              = x << -s                                      for s <= 0
   sat(x, B)  = x clamped to [-2^(B-1), 2^(B-1) - 1]

   float value F = (mr, mi, e) stands for (mr + j mi) * 2^e, and zero is (0, 0, -128)
   normalize(sr, si, E, B):
       n  = max(bitlen(sr), bitlen(si))          n = 0 gives zero
       s  = n - (B - 1)
       mr = sat(rsr(sr, s), B)
       mi = sat(rsr(si, s), B)
       e  = E + s                                 e < -127 gives zero, e > 127 is clamped to 127

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Format
     - Range or rule
   * - Element sample x
     - 12-bit two's complement, I and Q
     - [-2048, 2047]
   * - Transformed sample y
     - 13-bit signed, I and Q
     - [-4095, 4095], no rounding
   * - Covariance product part
     - 26-bit signed, then rsr(·, 9) to 17-bit signed
     - largest 33,538,050, then 65,504
   * - Covariance sum R\ :sub:`q`
     - 23-bit signed per part, no rounding
     - largest 4,192,256
   * - Bank word
     - {re[22:0], im[22:0]}, re in bits 45:23
     - 46 bits
   * - Diagonal loading
     - 23-bit unsigned, covariance-sum units
     - added to the real diagonal before normalisation
   * - Matrix entry (file entries 0 to 35)
     - 18-bit signed I and Q, exponent 0 after the block shift
     - sat(·, 18)
   * - Right-hand side entry (file entries 36 to 43)
     - 18-bit signed I and Q with an 8-bit signed exponent per entry
     - loaded from steering with exponent -16
   * - Steering element a\ :sub:`e`
     - Q2.16, 18-bit signed I and Q (65,536 = 1.0)
     - [-2, 2)
   * - Multiplier register M[0..7]
     - 24-bit signed I and Q, 8-bit exponent
     - normalize(·, 24)
   * - Reciprocal register r[0..8]
     - 18-bit unsigned mantissa, 8-bit exponent, real
     - mantissa in [2\ :sup:`16`, 2\ :sup:`17`]
   * - D register (holds d)
     - 18-bit signed mantissa, 8-bit exponent, real
     - normalize(·, 18)
   * - Weight
     - 16-bit Q2.14, I and Q
     - [-2, 2)
   * - Output shift
     - 5-bit unsigned
     - 0 to 31
   * - Beam sample
     - 18-bit signed, I and Q
     - sat(rsr(·, shift), 18)

Covariance accumulator
======================

Entry q holds R\ :sub:`ij` for i <= j in row-major order of the upper
triangle, q(i, j) = sum over r < i of (8 - r), plus (j - i). So q(0,0) = 0,
q(0,7) = 7, q(1,1) = 8 and q(7,7) = 35. For each accepted snapshot and each q:

.. code-block:: text

   re = yi_I*yj_I + yi_Q*yj_Q          im = yi_Q*yj_I - yi_I*yj_Q      (26-bit, no rounding)
   R_q.re += rsr(re, 9)                R_q.im += rsr(im, 9)            (23-bit sums)

The diagonal imaginary part is always 0.

The four 32x46 banks form two pairs. Window w accumulates in pair
p = w mod 2. Entries 0 to 17 live in bank 2p at address q, entries 18 to 35
in bank 2p+1 at address q - 18. At L = 2 lane 0 owns bank 2p and updates entry
c in update cycle c (c = 0 to 17), and lane 1 owns bank 2p+1 and updates entry
18+c. At L = 1 the single lane updates entry c in cycle c (c = 0 to 35) in
both banks of the pair. The first accepted snapshot of a window writes its
product without reading, so no clearing pass is needed.

Each entry is read, added to and written back once per accepted snapshot, so
there is no read-after-write hazard inside a snapshot. Between snapshots the
next read of entry c comes 32 cycles after the last one (64 at L = 1). A lane
that writes an entry back at least one and fewer than 32 cycles after reading
it (64 at L = 1) therefore always writes before the next read of that entry,
and a read and a write in one cycle always address different words. The lane
pipeline must stay inside that bound.

The largest real diagonal of the window (Dmax) is tracked while the last
snapshot is being added, so the block exponent is ready when the sums are.

The window closes at cycle C, the pin cycle of word 3 of the last accepted
snapshot (frame 252 of the window's second block at L = 2, frame 248 of its
fourth block at L = 1). All entries of the closed pair are final COV_TAIL
cycles later, when the covariance unit signals the close to the solver. The
unit signals it 36/L - 1 update cycles after the last snapshot's update
starts, so COV_TAIL is |cov_tail| cycles at L = 2 and |cov_tail_l1| at L = 1.

Solver
======

Load and normalisation
----------------------

From the close the solver takes the 36 sums R\ :sub:`q`, Dmax, the loading
λ and the committed steering vector a, all copied at C.

.. code-block:: text

   Dl = Dmax + λ  (24-bit unsigned)        sh = bitlen(Dl) - 17    (range -17 to 7)
   for each q:  v = R_q, plus λ on the real part of diagonal entries
                entry q = (sat(rsr(v.re, sh), 18), sat(rsr(v.im, sh), 18))   exponent 0
   entry 36+e = (a_e.I, a_e.Q, -16)        steering as loaded, not normalised

The block exponent sh cancels in w = z / d, so it is not kept. A load
sequencer writes two entries a cycle, q and 18+q from one read of both banks
(18 cycles), then the eight right-hand side entries (4 cycles). LOAD counts
the cycles from the close signal to program word 0.

The right-hand side carries an exponent per entry because z = C\ :sup:`-1` a
grows about 1 + INR times above a (near 15 bits at 40 dB INR), far past the
matrix's range. The elimination multipliers live in the 24-bit M registers
each with an exponent, because one weak element makes them about 10.

Lane operation
--------------

The update lane is a pipelined complex multiply and add. It issues at most
one operation a cycle.

.. code-block:: text

   result = X + s * (Y' * Z')     Y' = conj(Y) if y_conj,  Z' = conj(Z) if z_conj,  s = -1 if neg else +1
   X from: file entry (matrix exponent 0, right-hand side its exponent), D register, zero
   Y from: file entry, M[i], r[k] as (mantissa, 0, exponent)
   Z from: file entry

   T  = Y' * Z'  (parts fit 43 bits signed),  et = ey + ez
   E  = max(ex + 17, et + 42) - 47
   S  = rsr(X, E - ex) + s * rsr(T, E - et)   per part, no rounding in the sum

   FIX18       (sat(rsr(S.re, -E), 18), sat(rsr(S.im, -E), 18))        matrix entry
   FIX18_REAL  as FIX18 with im = 0                                     diagonal entry
   FLT18       normalize(S.re, S.im, E, 18)                             right-hand side entry
   FLT18_REAL  normalize(S.re, 0, E, 18)                                D register
   FLT24       normalize(S.re, S.im, E, 24)                             M register
   W16         (sat(rsr(S.re, -14 - E), 16), sat(rsr(S.im, -14 - E), 16))   shadow weight

Reciprocal unit
---------------

The reciprocal unit takes a real 18-bit value v with exponent ev (a pivot,
ev = 0, or the D register) and is fully pipelined with latency R.

.. code-block:: text

   v <= 0   rejects the solve (sticky flag), the result is (0, -128) and the program runs on
   n = bitlen(v)
   pm = v << (17 - n)                                  pm in [2^16, 2^17)
   mantissa = (2^34 // pm + 1) >> 1                    in [2^16, 2^17]
   exponent = -16 - n - ev                             r = mantissa * 2^exponent, about 1 / (v * 2^ev)

The pivot floor and the d floor are both 0. A pivot or a d at or below 0
rejects the solve.

Program
-------

E(i, j) is file entry q(i, j) and B(i) is entry 36+i.

.. code-block:: text

   forward, k = 0 .. 7
     RECIP k      r[k] = recip(Re E(k,k)), pivot check
     for i = k+1 .. 7
       MULT k,i     M[i]   = 0 + r[k] * conj(E(k,i))                 FLT24
       UPD k,i,j    E(i,j) = E(i,j) - M[i] * E(k,j),  j = i .. 7      FIX18 (FIX18_REAL for j = i)
       RHS k,i      B(i)   = B(i) - M[i] * B(k)                       FLT18
     C k          M[k]   = 0 + r[k] * B(k)                           FLT24
     DACC k       D      = (0 if k = 0 else D) + M[k] * conj(B(k))   FLT18_REAL
   RECIP d        r[8]   = recip(D), d check
   back substitution, j = 7 .. 0
     Z j          B(j)   = 0 + r[j] * B(j)                           FLT18
     BS j,k       B(k)   = B(k) - E(k,j) * B(j),  k = j-1 .. 0        FLT18
   weights, e = 0 .. 7
     W e          weight[e] = 0 + r[8] * B(e)                        W16

The program holds 200 lane operations and 9 reciprocals. d is the sum of
r\ :sub:`k` \|b'\ :sub:`k`\|\ :sup:`2` over the eliminated right-hand side,
which equals a\ :sup:`H` C\ :sup:`-1` a. The beam uses conj(w).

At the end of the program the solver swaps the shadow set in and reports
``stat_weights``, unless the solve was rejected (it reports
``stat_solve_fail`` and keeps the weights in use) or the freeze copied at the
close is set (it reports nothing and keeps the weights in use). A rejected or
frozen solve still writes the shadow set, which the next solve overwrites in
full before any swap.

Schedule
--------

The schedule is fixed and does not depend on data. ``model/schedule.py``
builds it by list scheduling under these rules and writes it as the ROM
``rtl/mvdr_solver_program.sv``, one microword per cycle from 0 to S_END, with
a comment on each line naming the operations issued in that cycle. The same
generator writes the cycle table of every operation into the solver schedule
document next to this one.

* An operation issued in cycle t reads all its sources in cycle t. Its result
  is written at the end of cycle t + P - 1 (t + R - 1 for a reciprocal) and
  can be read by an operation issued in cycle t + P (t + R) or later. Each
  file read reaches its operand register in one cycle, so the file is the
  forwarding path.
* An operation issues only after all earlier operations (in program order)
  that read its destination have issued.
* Writes to one location land in program order.
* At most one lane operation and one reciprocal issue per cycle.
* Among the ready operations the reciprocal goes first, then the lane
  operations on the pivot chain (MULT k,k+1 and UPD k,k+1,k+1), then the rest
  in program order.
* S_END is the cycle in which the last result is written.

The generator checks its result before writing the ROM: one issue per unit
and cycle, writes in program order, and each read seeing the value of its
program-order writer. It stops with an error otherwise.

Each pivot step is bound by the recurrence RECIP k, MULT k,k+1,
UPD k,k+1,k+1, RECIP k+1, which takes 2P + R cycles. Each back-substitution
column is bound by Z j, BS j,j-1, Z j-1, which takes 2P. So the chain alone
sets S_END >= 7(2P + R) + R + 14P + 2P - 1 = 30P + 8R - 1 (243 at P = 6 and
R = 8). The count from the generator, with W from Section "Weight latency":

.. list-table::
   :header-rows: 1

   * - Lane depth
     - Reciprocal latency
     - S_END
     - W at L = 2
     - W at L = 1
   * - P = |lane_depth|
     - R = |recip_latency|
     - |s_end|
     - |w_value|
     - |w_value_l1|
   * - P + 2
     - R
     - |s_end_p2|
     -
     -
   * - P + 2
     - R + 2
     - |s_end_p2_r2|
     - |w_p2_r2|
     - |w_p2_r2_l1|

Beamformer
==========

The beamformer holds two weight sets, active and shadow, each 8 x (16-bit I,
16-bit Q). The solver writes the shadow set and the swap makes it active.
The active set, the weights in use, resets to broadside weights, I = 2,048 and
Q = 0 (1/8 in Q2.14) on every element. The shadow set resets to zero.

With broadside weights and the reset output shift of 14, each beam sample
before the first accepted solve is the sum of the eight transformed samples
divided by 8 and rounded, so the subarray combiner never sees a silent
subarray while solves are pending, rejected or frozen. They leave at full
rate. Releases 1.0 and 1.1 reset the active set to zero, and ECO 1 (release
1.2) brought in the broadside reset.

The shadow set keeps its reset at zero. Every swap follows a solve that has
written all eight shadow words, so the shadow set's reset value never
reaches the weights in use.

For transformed snapshot n the beam sample is

.. code-block:: text

   re = sum over e of (w_I*y_I + w_Q*y_Q)       im = sum over e of (w_I*y_Q - w_Q*y_I)    (no rounding)
   beam_i = sat(rsr(re, shift), 18)              beam_q = sat(rsr(im, shift), 18)

Element e is multiplied at slot 3 + e of the frame's fixed schedule, so the
eight products take eight consecutive cycles and all samples have the same
latency.
The shift is copied from the pending output shift at slot 0 of frame 128 and
travels with the data down the pipeline, so it applies to the 128 samples of
that second half and to nothing else.

Latencies
=========

All latencies are counted in pin cycles, from the cycle in which a word is on
the input pins to the cycle in which the result is on the output pins.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Latency
     - Value
     - Notes
   * - Beam sample
     - 14 cycles
     - from word 3 of frame 128+n, against the limit of 20. The six spare
       stages are kept for pipelining wires across the die.
   * - Framing error
     - 4 cycles
     - from the offending slot to ``stat_frame_err``
   * - Weights
     - W cycles
     - from the close C to ``stat_weights`` or ``stat_solve_fail``

Weight latency
--------------

W is a constant for each L, the same for all windows and all engines of one
block:

.. code-block:: text

   W = COV_TAIL + LOAD + S_END + OUT + PIN

* COV_TAIL = |cov_tail| at L = 2 and |cov_tail_l1| at L = 1, from C to the
  close signal (all entries final in their banks). The single lane takes 18
  more update cycles over the last snapshot.
* LOAD = |load|, from the close signal to program word 0.
* S_END from the schedule table above.
* OUT = |out|, from the last program word to the solver's done pulse.
* PIN = |pin|, from the done pulse to the status pin.

W is |w_value| cycles at L = 2 and |w_value_l1| at L = 1. It must stay at or
below 448 at the implemented P and R, which leaves 64 cycles below the
specification's 512. The schedule table gives W at P + 2 and R + 2 as well,
so that two added stages in the lane and in the reciprocal unit, should
timing closure need them, can be judged against 512.

The swap happens PIN cycles before the status pulse. At L = 2 the last beam
sample of the closing block leaves at C + 38 (C + 70 at L = 1), and the next
second half starts at least 1,024 cycles after C, even after an immediate
resynchronisation. With W - PIN above 38 (70 at L = 1) and W at most 448,
the swap falls between two second halves, so no beam sample mixes two weight
sets.

Configuration
=============

Configuration words write pending registers. Each value is copied where the
data path needs it, so a change never reaches a computation that has already
started.

.. list-table::
   :header-rows: 1
   :widths: 22 33 45

   * - Setting
     - Written to
     - Copied
   * - Steering a\ :sub:`e`
     - staging set
     - to the committed set by the apply word, then the committed set at C
   * - Diagonal loading
     - pending register
     - at C, for that window's solve
   * - Weight freeze
     - pending register
     - at C, for that window's swap
   * - Output shift
     - pending register
     - at slot 0 of frame 128, for that second half

Because steering words go to a staging set that only the apply word commits,
a window close between two steering words solves with the old vector in full.
Because freeze is copied at each close, clearing it lets the next window's
solve swap again.

The close C is a pin cycle, so the cut-off for a window's configuration does
not move with the depth of the covariance or solver pipelines. A word in the
last idle slot before C (slot 7 of the frame before the closing snapshot)
reaches that window's solve, and a word in the first idle slot after it
(slot 4 of the closing frame) waits for the next close, 8,192/L cycles later.
A freeze written there does not stop the swap that follows C. The weight
latency W is counted from the same cycle.

A configuration word whose tag, bits [39:36], is not 0 is meant for another
receiver and has no effect (interface specification, Section "Tagged
configuration words"). The tag is looked at in the framer's ``config_valid``
register, whose next state is set only by an accepted configuration word with
a zero tag. The decoder and the pending registers never see a tagged word, so
it acts as an empty idle slot. Framing looks at ``in_type`` alone, so a tagged
word in a sample slot is still a framing error.

Releases 1.0 to 1.2 take a tagged word as if its tag were 0. Release 1.3
drops it through ECO 2, made in metal on base revision B, and from sources
revision C the RTL carries the rule.

Accuracy
========

The table gives the SINR loss of the model's weights against double-precision
weights solved from the same covariance sums, from ``model/study.py``, for
one window each, and the spread figures below take 100 windows. Each element
sees a wanted signal from broadside, complex Gaussian at 0 dB SNR (none in the
noise-alone row), an interferer of constant modulus and random phase, and
complex Gaussian noise of σ LSB per part. SNR and INR compare a source's
power with an element's noise power 2σ\ :sup:`2`, and the samples are
rounded and clipped to 12 bits. The interferer sits on the first sidelobe
(sin θ = 0.375) with the look direction at broadside, σ is 12 LSB and there
is no loading unless stated. The weak-element row has the interferer at
20 dB INR, σ = 100 LSB and the wanted signal at -10 dB SNR. A negative loss
means the fixed-point weights happened to do better on that window.

.. list-table::
   :header-rows: 1

   * - Case
     - Loss (dB)
   * - Interferer at 10 dB INR
     - |loss_10|
   * - Interferer at 20 dB INR
     - |loss_20|
   * - Interferer at 30 dB INR
     - |loss_30|
   * - Interferer at 40 dB INR
     - |loss_40|
   * - Interferer at 40 dB INR, loading twice the noise floor
     - |loss_40_loaded|
   * - One element 20 dB weaker
     - |loss_weak|
   * - Noise alone, 6 LSB per part
     - |loss_low|

Two limits of the formats matter in use:

* **Loading at high INR.** Above about 30 dB INR the elimination's 18-bit
  matrix entries hold the noise subspace in a few LSB, and with no loading a
  single window can lose many dB or be rejected (design review, finding R10).
  Over 100 windows at 40 dB INR and 8 LSB noise the study gives 0.49 dB in
  the median and 6.83 dB at worst. The noise floor of a diagonal is σ\ :sup:`2`/2 in covariance-sum
  units for element noise of σ LSB per part. Loading of at least twice that
  floor should be configured wherever the INR can pass 30 dB. With it the
  worst of the same 100 windows is 0.17 dB. Without loading, windows with
  less than about 7 LSB of noise per part can be rejected (most at 4 LSB),
  so loading of at least twice the noise floor should be configured there as
  well. Of 200 windows of noise alone the study rejects 187 at 4 LSB, 18 at
  5 LSB, 1 at 6 LSB and none at 7 LSB, and of 297 with a wanted signal of up
  to 10 dB SNR and an interferer of up to 20 dB INR it rejects 11 at 6 LSB
  and none at 7 LSB. With that loading it rejects none of them.
* **Weight range.** The distortionless weights scale as 1/\|a\|. With unit
  steering they pass 1.0 when an interferer comes within about 2 degrees of
  the look direction (design review, finding R11), so the weights are held in
  Q2.14, which reaches 2.0. At 1 degree off and no loading they still
  saturate in 4 of 100 windows at 30 dB INR and 10 of 100 at 40 dB. At
  1.5 degrees and 40 dB INR, loading at twice the noise floor keeps the
  largest part at 1.16.

Special cases
=============

Framing errors
--------------

After reset the framer is unsynchronised. It ignores sample words, accepts
configuration words in any cycle and synchronises on a block-start word,
which becomes slot 0 of frame 0. Once synchronised it expects a sample word
in each sample slot, a block-start word in slot 0 of frame 0 and nothing but
configuration or empty slots in slots 4 to 7.

Any departure is a framing error. It pulses ``stat_frame_err``, drops the rest
of the block's samples, discards the window in progress and returns the framer to the
unsynchronised state. A misplaced block-start word starts a new block at once.
The cases and their outcomes at the pins are listed in the interface
specification, Section "Framing".

The error acts only on words at or after the offending slot. Everything the
framer accepted before it moves on down the pipeline in order, so a beam
sample whose word 3 came earlier still leaves on time, and a window whose
close C came earlier is solved and swapped as usual. This matters at a
window's end. At L = 2 the close is word 3 of frame 252, the next block's
first slot comes at C + 29, the beam sample of frame 255 leaves at C + 38 and
the load into the solver ends at C + 46. At L = 1 the close is word 3 of
frame 248, and the same three come at C + 61, C + 70 and C + 64. An error
anywhere from the close to the end of the block (frames 252 to 255, or 248
to 255 at L = 1) or in the next block's first slot therefore meets all three
in flight. Only a window whose closing word never arrived is discarded.

Rejected solves
---------------

A solve is rejected when a pivot or d is at or below 0. The weights in use are
kept and ``stat_solve_fail`` pulses at C + W. This happens for an all-zero
steering vector (d = 0), for an all-zero window (Dl = 0), and for very weak
inputs without loading, where the 17-bit products leave an indefinite matrix.

Reset
-----

``rst_n`` is captured by a flop beside its pin and passes one more registered
stage before it fans out as the internal reset. With j the first cycle with
``rst_n`` low at the pin and k the first cycle with it high again, the
internal reset is active in cycles j+2 to k+1. All state takes its reset value
then, including all pipeline valid bits, the output flops, the configuration,
both weight sets, the window in progress and the solver. The outputs show
their reset values in cycles j+3 to k+2.

The input port's valid flop has no reset, to keep the pin-to-flop path bare.
Its output is masked by the internal reset delayed by one cycle, so the first
word accepted is the one at pin cycle k+2. Words at k+1 or earlier have no
lasting effect. After reset the framer is unsynchronised, steering (staging
and committed) is broadside (I = 65,536, Q = 0), loading is 0, the output
shift is 14, freeze is clear and the weight sets hold the reset values of
Section "Beamformer" (broadside weights in use, zero shadow weights).

Sizes
=====

Covariance widths follow from the transform. The parts of y lie in
[-4095, 4095], so a product part is at most 2 x 4095\ :sup:`2` = 33,538,050,
which needs 26 bits signed. Dropping 9 bits leaves at most 65,504 (17 bits
signed), and 64 of those sum to at most 4,192,256, which fits 23 bits signed.
Two parts make the 46-bit bank word. Dropping 10 bits would lose small inputs
to rounding (design review, finding R6).

Each lane updates 18 entries per accepted snapshot at L = 2 (36 at L = 1),
inside the 32-cycle acceptance interval (64 at L = 1). A bank holds 18 of its
32 words.

The register file holds 36 matrix entries of 36 bits and 8 right-hand side
entries of 44 bits, 1,648 flops.

Area estimate
-------------

This is the plan's estimate for ``mvdr_engine``, before any synthesis:

* about 5,500 scan flops at 0.36 um\ :sup:`2` (SDFHx1, 1.35 x 0.27 um), of which
  about 1,650 sit in the register file, so about 2,000 um\ :sup:`2`
* about 45,000 other cells at 0.09 um\ :sup:`2`, about 4,050 um\ :sup:`2`
* macros, 4 x 16.72 x 21.6 plus 4 x 6.08 x 16.8, which is 1,853 um\ :sup:`2`

At the starting utilisation of 54% this asks for about 14,600 um\ :sup:`2` of
core, roughly 153 x 96 um at 1.6:1. The first synthesis decides L. If its
count lands far from 50,000 cells, the estimate is corrected, never padded.

The outline is fixed at RTL freeze from the synthesised area. The core area
is the standard-cell area after the scan swap, plus taps and macros, divided
by 0.54. The first synthesis gave 30,835 cells at L = 2 (run s1). At RTL
freeze (run r3) the outline is a die of 150.498 x 93.96 um
(14,141 um\ :sup:`2`) with a core of 148.338 x 91.8 um (13,617 um\ :sup:`2`),
at 54.0% utilisation after the floorplan and 60.3% after routing.
Since then the die and core stand fixed in the block's own settings file.
The floorplan script places the macro groups in them and measures the
utilisation that the netlist gives, and the floorplan check fails on any other
outline. Revision C's netlist gives 5,416.0 um\ :sup:`2` of cells as scan
flops (7,171 scan flops), which fills 54.0% of the locked core. This figure
comes from the one-lane trial synthesis (run s2), which synthesized both
blocks.

The RTL was frozen at the commit that adds the memories' clock gates (run r3).
A later change to the RTL needs a reason from a report, a review or a failing
test. Sources revision C froze it again at commit 32c97fb, with the tag rule
of Section "Configuration" and the lane count taken from the block's design
file. Sources revision E froze it at commit 93a7634, whose beamformer holds
each upper partial product in 22 bits, which a weight part of -2.0 against a
sample part of -3,969 or below needs (the full-scale bench run).
The aspect is 1.6:1 with the long side west to east, rounded up to whole rows
(0.27 um) and sites (0.054 um).

Memories
========

.. list-table::
   :header-rows: 1

   * - Role
     - Count
     - Macro
     - Size (um)
     - Wrapper
     - Power for IR drop
   * - Transform first-half store
     - 4
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - ``sram_128x64``
     - 2.0 mW each (2.2 mW at 1,081.344 MHz)
   * - Covariance banks
     - 4
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - ``bank_32x46``
     - 1.5 mW each (1.65 mW at 1,081.344 MHz)

The kit ships no usable simulation model for either macro, so ``macros/``
holds our behavioural models with the LEF's pins. Writes replace the word
(they do not OR into it), read data is registered at the clock edge and valid
in the next cycle, and the bank honours ``wmask_in``. The 128x64 SRAM has no
mask pin. Each macro clock pin sits behind a clock gate of its own in the
wrapper, enabled in the cycles that access that port (the SRAM's ``ce_in``,
the bank's ``ren_in`` and ``wen_in``), because the macros draw power on every
clock edge. In the second routed layout they drew 46.8 of the block's
52.1 mW with free-running clocks (run r2). The Liberty views
are typical only, so their arcs carry a 10% derate at sign-off, and figures
that rest on them are estimates. Both macros have their pins on the west face
on M4, and M1 to M4 are blocked over them.

Register file
=============

The file is built from standard cells beside the update lane and the
reciprocal unit. It holds the 36 upper-triangle entries and the 8 right-hand
side entries. The lane takes a conjugate flag per operand in place of stored
lower-triangle entries.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - Read X
     - lane addend (matrix or right-hand side entry)
   * - Read Y
     - lane multiplier (matrix entry)
   * - Read Z
     - lane multiplicand (matrix or right-hand side entry)
   * - Read pivot
     - reciprocal input (diagonal entry)
   * - Write 0
     - load and lane results, entries 0 to 17 and the even right-hand side
       entries
   * - Write 1
     - load and lane results, entries 18 to 35 and the odd right-hand side
       entries

Each read port is a 44:1 mux tree straight into its operand register in one
cycle, with no multicycle or false-path exception. The X and Z ports also
carry an 8:1 exponent tree over the right-hand side entries. Each entry has a
separate clock gate, enabled by a write to that entry, so all 1,648 file flops
are gated against the 90% required. The register-file report gives the read
paths, the gated share, and the instance count and area after synthesis and
after routing.

Floorplan
=========

The floorplan follows the data flow west to east. This is the plan's first
proposal. The flow scripts place each object by query and may move it with
reasons from placement and routing reports.

* **West strip.** About 15 um wide over the full height, with the ``in_``,
  ``rst_n``, ``clk``, ``scan_en`` and ``scan_in`` pins, the port flops, the
  framer and the configuration decoder.
* **Transform SRAMs.** A 2x2 cluster just east of the strip, backs together.
  The west pair faces west (R0) toward the strip, the east pair faces east
  (MY) toward the subtractors for words 2 and 3. The cluster is about
  35 x 45 um, centred vertically, with a halo of about 2 um.
* **Covariance.** The two lanes sit centre-west, one on each side of the
  four banks, whose two columns stand back to back. Lane 0 owns banks 0 and
  2 in the west column, which faces west (R0), and lane 1 owns banks 1 and 3
  in the east column, which faces east (MY).
* **Solver.** Centre-east, with the register file, the update lane and the
  reciprocal unit together and the read-mux trees between file and lane.
* **Beamformer.** Along the east edge with the output flops. Transformed
  snapshots cross about 100 um from the transform to the beamformer through a
  registered stage, with no long combinational wire.

Pins sit on the west and east edges only, so engines can be stacked north to
south. The west edge carries 70 signal pins (``clk``, ``rst_n``, ``in_valid``,
``in_type``, ``in_data``, ``scan_en``, ``scan_in``) with ``clk`` at the
centre. The east edge carries 57 (``beam_*``, ``stat_*``, ``scan_out``).
Over the 93.96 um edge that is about 1.34 um per pin. From revision C every
pin stands at base revision B's place. The pin step reads the places from a
committed pin table, generated once from base B's abstract, and a layout
check compares the routed pins with the same table, so the chip's routing
to the block stays valid.

The power grid has M1/M2 rails, M5/M6 straps, M7 straps joined to an M8/M9
mesh with the block's supply pins on M9, and a macro grid down to the macros'
M4 pins. Signals route on M1 to M7 only. The static drop of 3% per rail is measured from the
bumps that land on the block's M9 supply pins (the integration notes, Section
"Power and IR drop").

Spare cells
-----------

From base revision B the layout carries spare cells, so that a later fix can
be made in metal alone after the base layers are ordered. They are placed
after global placement and before legalization, out of the macro halos, with
every input tied low through tie cells and every output free. Spare gates,
buffers, inverters and tie cells, and the tie nets, are dont_touch. Spare
flops stay free of it while the tree is built, because the tree builder
refuses a dont_touch sink, and become dont_touch once their chains are
stitched on the tree, so that timing repair leaves their size alone. They are
sinks of the clock tree and sit on the scan chains like every other flop, so
that an ECO that uses one touches no clock net and no chain. Their D is tied
low and SE is on ``scan_en``. An ECO clears dont_touch on the spares that it
maps before it rewires them. The flow's removal of idle buffers, before and
after the tree, skips dont_touch cells and so leaves the spare buffers in
place.

Grid clusters stand at the points of a staggered lattice over the core, with
rows 16 um apart and points 32 um apart within a row, every other row shifted
by 16 um. Under the Manhattan distance that a router's wire follows, such a
lattice leaves no point more than 16 um from a cluster. A point within a macro
or its halo moves to the nearest free row area, and a cluster is added
wherever a row site is still more than 16 um from every grid cluster, at the
edges of the core and beside the macros. Port groups hold no gates, so they
don't count for this reach. The 4 um left below the 20 um bound cover
legalization. On this floorplan the plan has 30 lattice clusters, 5 of them
moved out of a halo, and 12 added ones. A grid cluster holds:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Cell (LVT)
     - Count
     - Reason
   * - SDFHx1
     - 2
     - the design's flop (7,001 of its 7,171 scan flops), for a new or split
       register
   * - INVx1, INVx3
     - 2, 1
     - INVx1 is the design's most used gate; INVx3 drives a net across the
       cluster's 20 um reach with several loads
   * - BUFx2, BUFx4f
     - 1, 1
     - BUFx2 is the hold repair's delay element; BUFx4f drives the longest
       net that a cluster can reach, to several loads
   * - NAND2x1, NOR2x1
     - 2, 2
     - two levels of a small decode
   * - AND2x2, OR2x2
     - 1, 1
     - the design's own AND2 and OR2 (743 and 948 cells), for a gated enable
   * - XOR2x2
     - 1
     - a parity or a comparison bit (XOR2xp5 is barred by the flow)
   * - AOI22x1, OAI22x1
     - 1, 1
     - a 2:1 select or a two-term condition in one cell
   * - TIELOx1
     - 2
     - one ties the gates' inputs, one the flops' D

Every spare is LVT, the threshold that the design uses first, because the
threshold is a base layer and an ECO can't change it.

Port groups stand along the west and east port columns, eight on each side,
about 12 um apart over the pins' span and within 5 um of the core's edge.
A west group holds two SDFHx1, three BUFx2 and a TIELOx1. A fix at an input
needs a flop beside its pin, and a new input path needs hold repair like its
neighbours, whose strings average three buffers (159 input-port hold buffers
in release 1.1). An east group holds two SDFHx1, a BUFx4f for the port load,
a BUFx2 and a TIELOx1. The port budgets leave 356 ps to a port flop, and a
flop at most 6 um from its pin spends a few picoseconds of it.

In total there are 42 grid clusters and 16 port groups, 844 cells of
105.65 um\ :sup:`2`, about 1.8% of the design's own standard-cell area. The
README and the run records count them apart from the design's own cells, so
that the size figures stay the function's.

A grid cluster in the register-file and lane region is thinned only where the
global-route congestion map calls for it. On the layout of base B without
spares (run r14) 0.2% of the die was above the tracks that detailed routing
can fill, all of it round (97, 54) um, 12.6 um from the nearest cluster, so no
cluster is thinned.

The own check lists the spares by kind and cluster, confirms that each is
unused (inputs on ties, outputs free, D of a flop on a tie apart from the
scan path) and measures the largest distance from a row site to the nearest
grid cluster's centre on the routed layout, which must be at most 20 um. On an ECO's
layout it reads the ECO's mapping: exactly the mapped spares are used.

Clocking
========

* **Clock.** One clock, ``clk``, at 983.04 MHz or 1,081.344 MHz in the
  ``func`` mode (Section "Speed grades"). Setup
  uncertainty is 30 ps and hold 8 ps, with 5% OCV. Setup and hold are timed
  at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C). Setup binds at SS and hold
  at FF. There are no clock-domain
  crossings.
* **Ports.** Inputs carry 65% of the period as external delay (661 ps at
  983.04 MHz), which leaves 356 ps to the port flops beside the west pins
  (323.67 ps at 1,081.344 MHz). Nothing else is in that cycle. Outputs carry
  40% (407 ps) and leave from flops beside the east pins.
* **Clock gating.** Register groups with an enable sit behind the
  ``clock_gate`` wrapper around the kit's ICG cell, with its test enable on
  ``scan_en``. Where the gated registers have a reset value, the gate's enable
  includes the internal reset, or the synchronous reset would not reach them.
  The layout uses ICGx1 to ICGx5 only. The kit's DC gates load the tree's
  leaves with 5.75 fF of clock pin against 2.13 fF, which took a leaf's slew
  to 63 ps at SS on the first layout with spares.
* **Scan.** Full scan with the kit's scan flops, swapped in by script after
  the floorplan, in sixteen chains of equal length within one flop. The
  chains are ordered on the built clock tree, before hold repair. A shift
  link between two flops of one leaf shares the whole clock path. The flops
  are therefore taken leaf by leaf in depth-first order of the tree, with
  the branches of each driver latest first, so that a link between leaves
  is captured no later than it is launched. Each chain starts west of where
  it ends, and the chains are numbered from south to north like their
  pins. ``scan_en`` is buffered as a tree. The ``shift`` mode holds
  ``scan_en`` at 1 and times shift at 100 MHz.
* **Reset.** Synchronous, through the pin flop and one registered stage, then
  a buffer tree to the flops with a reset. The kit's scan flops have no
  asynchronous reset.
* **Vt.** LVT first, SLVT only by repair on failing paths, at most 25% of
  placed standard cells (fill, tap and decap excluded). After repair at
  global route, every SLVT cell whose paths keep 20 ps of setup slack at
  that stage goes back to LVT, since SLVT leaks about eight times as much.
* **Hold repair.** The constraints carry the 8 ps hold uncertainty and the
  OCV derates, so the flow's hold margin covers only the gap between the
  wires that repair estimates and those that sign-off extracts. Its value is
  derived beside the setting in the flow, from the largest gap measured on a
  routed layout. A violation left after routing is repaired by the ECO stage
  on the extracted wires.

Clock tree
----------

The tree is built from the ``clk`` pin at the west edge centre. Each memory
clock pin sits behind the clock gate in its wrapper, and that gate is a sink
of the register tree, so the memories are clocked with the registers around
them. Synthesis maps each gate at the smallest size. Where the routed tree
leaves a memory less than 3 ps ahead of the latest flop at SS, the ECO stage
gives its gate the size that clocks it earliest. We hold the routed tree to
the bounds below at SS and at FF, with
extracted parasitics. An arrival is taken at the rising edge of a clock pin
from the ``clk`` port, without the 5% derates, as sign-off takes it midway
between early and late. Skew is the latest less the earliest arrival in a
group of sinks. The groups are plain flops (no clock gate in front), gated
flops (outside the register file), the register file's flops, the four
transform SRAM clock pins and the eight covariance bank clock pins (``rclk``
and ``wclk``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - Slew at any clock pin, clock gates included
     - 60 ps
     - Sign-off's limit for ASAP7, which it states at TT. SS is slower than
       TT, so the bound is held at SS and FF.
   * - Latest arrival in every group
     - 300 ps
     - The early and late derates cost a path up to 10% of the insertion
       delay that its launch and capture clocks do not share. Up to 300 ps
       that cost stays within the 30 ps setup uncertainty. FF is faster, so
       the bound holds there too.
   * - Skew in every group, and over all flops together
     - 5% of the period, 50.9 ps at 983.04 MHz and 46.2 ps at 1,081.344 MHz
     - The port budgets count from the mean flop arrival, and sign-off holds
       every register on a port path within 5% of the period of that mean,
       at every corner. With all flops inside one window of that width,
       every port register meets it wherever it sits.
   * - Memory clock pins against the flops
     - between the earliest and the latest flop
     - A memory clocked after every flop adds its lag to the 50 ps hold and
       the 8 ps hold uncertainty that its inputs must cover at FF. A memory
       clocked before every flop loses its lead from the setup of its
       address and data.

Speed grades
============

A second panel's channelizer runs 10% faster, at 135.168 MS/s per element.
The frame stays eight cycles per element sample, so ``mvdr_engine`` runs at
1,081.344 MHz there and every figure in cycles holds unchanged. One layout
of ``mvdr_engine`` serves both grades. It is closed at 1,081.344 MHz and
signed off at each grade with a configuration of its own
(``mvdr_engine`` and ``mvdr_engine_1081``). ``mvdr_engine_l1`` and
``mvdr_engine_compact`` have only the 983.04 MHz grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - 983.04 MHz
     - 1,081.344 MHz
     - Derivation
   * - Period
     - 1,017.25 ps
     - 924.77 ps
     - Eight cycles per element sample, rounded down to 10 fs.
   * - Input delay on ``in_*``
     - 661 ps
     - 601.1 ps
     - 65% of the period, as the limits state it.
   * - Output delay on ``beam_*``, ``stat_*``
     - 407 ps
     - 370.0 ps
     - 40% of the period, as the limits state it.
   * - Memory power for the IR drop
     - 2.0 and 1.5 mW
     - 2.2 and 1.65 mW
     - Each 128x64 SRAM and 32x46 bank, scaled with the clock.
   * - Clock skew bound
     - 50.9 ps
     - 46.2 ps
     - 5% of the period (Section "Clock tree").
   * - Workload power
     - at most 10% above revision C
     - given
     - The sign-off runs the workload at the period of each configuration.

The constraints of both grades come from one file. It holds each grade's
period and port budgets once, with the values above, and the name of the
grade selects them. The budgets are not computed from the period in the
constraints, because a share of the rounded period falls under the limit
(40% of 924.77 ps is 369.9 ps). The shift mode keeps 100 MHz at both grades.
The level's settings name the grade at which the layout is closed, and each
sign-off configuration names the grade that it times. The own checks that
depend on the clock, the register-file report and the clock figures, run
once for each grade.

Every other target of ``mvdr_engine`` holds at both grades: setup at SS at
or above 0 after the 30 ps uncertainty and 5% OCV, and at least +20 ps at
983.04 MHz, hold at SS, TT and FF, the port budgets, IR drop of at most 3%
with the grade's memory power, at most 25% SLVT, register-file reads in one
cycle with at least 90% of its flops gated, and the clock tree's bounds.

The layout is closed at the faster grade from synthesis on, so the 983.04 MHz
grade keeps the difference of the periods, 92.5 ps, as margin. The RTL and
every cycle count are those of revision C. Timed at 924.77 ps, revision C's
layout missed setup by 62.9 ps at 2,194 endpoints, spread over every unit,
because synthesis had built its logic for the longer period and traded the
time left over for area. Built for 924.77 ps the same RTL closes with 326
more cells and 7.8% SLVT (revision D, run r32).

The one-lane derivative
=======================

The radio unit's lower-cost panel can live with weights that refresh half as
often. For that panel we build ``mvdr_engine_l1``, the same design at L = 1,
which the specification's range of 1 to 2 lanes allows. It keeps the ports,
clocks, modes, function and targets of ``mvdr_engine``. One covariance MAC
lane takes one transformed snapshot in eight into the matrix, so the window
closes and the weights refresh every 8,192 cycles (four blocks). Every macro
stays (four 128x64 SRAMs and four 32x46 banks), because neither the transform
nor the bank pairs depend on L.

What L = 1 changes at the pins is given with L in the sections above and in
the interface specification. These are the window of four blocks, its close
at frame 248 of the fourth block, the first close after 8,131 cycles, and the
longer covariance tail, which makes W |w_value_l1| cycles against |w_value|.

Build
-----

Both blocks come from one set of sources with one top module,
``mvdr_engine``, and the same instance names. The top's ``LANES`` parameter
takes its default from the macro ``MVDR_LANES``, which each block's design
file sets (2 in ``design.json``, 1 in ``designs/mvdr_engine_l1.json``). The
testbench, the own checks, the floorplan's unit map and their damaged copies
find objects by hierarchical name, and a wrapper or a second top would leave
them matching nothing (design review, finding R22). With one top every
name-based script serves both blocks. Only the hand-off views carry the name
``mvdr_engine_l1``. The derivative has its own sign-off configuration and
limits, with the targets of ``mvdr_engine``.

Trial synthesis
---------------

We synthesized the frozen RTL (commit 32c97fb) at both lane counts with the
same script and settings (the one-lane trial synthesis, run s2). A cell is
counted in the unit of the register that it feeds, the cells are counted
before the scan swap, and the areas include the unit's macros.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at L = 2
     - Cells at L = 1
     - Area at L = 2 (um\ :sup:`2`)
     - Area at L = 1 (um\ :sup:`2`)
   * - top level
     - 263
     - 168
     - 25.1
     - 12.2
   * - ``u_input``
     - 53
     - 53
     - 15.3
     - 15.2
   * - ``u_reset``
     - 4
     - 4
     - 0.7
     - 0.7
   * - ``u_framer``
     - 112
     - 118
     - 16.0
     - 16.9
   * - ``u_config``
     - 1,628
     - 1,630
     - 332.1
     - 332.4
   * - ``u_transform``, with the four SRAMs (361.2 um\ :sup:`2` each)
     - 411
     - 412
     - 1,507.9
     - 1,507.9
   * - ``u_covariance``, with the four banks (102.1 um\ :sup:`2` each)
     - 5,488
     - 2,990
     - 1,257.0
     - 891.8
   * - ``u_solver``
     - 18,004
     - 18,012
     - 2,825.6
     - 2,822.9
   * - ``u_beamformer``
     - 4,546
     - 4,743
     - 741.0
     - 761.0
   * - ``u_output``
     - 173
     - 171
     - 25.7
     - 25.6
   * - all
     - 30,682
     - 28,301
     - 6,746.4
     - 6,386.6

The covariance unit loses one lane, 2,498 cells and 365.2 um\ :sup:`2`. Every
other unit stays within 200 cells of its count at L = 2, and the solver is
most of either block.

The planned size of ``mvdr_engine_l1`` is the synthesized count, 28,301
cells, and it is not padded. Its limits give a ceiling of 60,000 cells, twice
the derivative's own estimate of about 30,000, as the ceiling of
``mvdr_engine`` is twice its estimate, because synthesis settings alone move
the count by half.

Outline at L = 1
----------------

The outline follows the rule of Section "Area estimate". The synthesized
cells as scan flops, the taps and the macros fill 54% of the core, the die is
1.6:1 with the long side west to east, and the core is inset by four rows
(1.08 um) at the north and south and by twenty sites (1.08 um) at the west
and east. The floorplan script derives it
from the block's synthesized netlist, and it is then fixed in the block's
settings file, as the outline of ``mvdr_engine`` is.

.. list-table::
   :header-rows: 1

   * - Area
     - ``mvdr_engine_l1``, planned
   * - Cells as scan flops (6,839 scan flops)
     - 5,032.0 um\ :sup:`2`
   * - Macros
     - 1,853.2 um\ :sup:`2`
   * - Taps
     - 77.2 um\ :sup:`2`
   * - Core, 54.0% filled
     - 144.288 x 89.37 um (12,895.0 um\ :sup:`2`)
   * - Die
     - 146.448 x 91.53 um (13,404.4 um\ :sup:`2`, 1.600:1)

Beside the macros and their halos the cells fill 50.7% of the core. The die
is 736.6 um\ :sup:`2` (5.2%) smaller than that of ``mvdr_engine``. The
layouts of runs r21, l1a and l1d were built at this outline, and the
floorplan check passed on each.

Floorplan at L = 1
------------------

The derivative keeps the west-to-east order of ``mvdr_engine``. The west
strip is followed by the transform SRAMs as a 2x2 cluster, the covariance
unit, the solver, and the beamformer with the output flops along the east
edge. The floorplan script places every macro by query in the smaller core.
The planned sites are these (lower-left corner, um from the die's origin).
The layouts of runs l1a and l1d hold every macro at its planned site and
orientation.

.. list-table::
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
   * - transform SRAM, word 0
     - 18.09
     - 21.6
     - R0
   * - transform SRAM, word 1
     - 18.09
     - 47.52
     - R0
   * - transform SRAM, word 2
     - 38.826
     - 21.6
     - MY
   * - transform SRAM, word 3
     - 38.826
     - 47.52
     - MY
   * - bank 0
     - 59.508
     - 25.92
     - MY
   * - bank 1
     - 80.568
     - 25.92
     - R0
   * - bank 2
     - 59.508
     - 47.52
     - MY
   * - bank 3
     - 80.568
     - 47.52
     - R0

In ``mvdr_engine`` the bank columns stand back to back and each faces its
own lane. At L = 1 the one lane reads and writes both banks of a pair for
every snapshot (entries 0 to 17 in one, 18 to 35 in the other). With the
columns facing outward, half of its 46-bit read and write traffic would cross
the bank group and its halos (design review, finding R25). The columns
therefore face each other, the west column mirrored (MY) and the east column
in R0, across a channel of 14.98 um that holds the lane. The channel is the
covariance unit's 528 um\ :sup:`2` of cells at the target utilization over
the core height, about 10.9 um of rows, plus the two halos.

The floorplan script (``flow/floorplan.py``) takes L from the number of
covariance lanes in the synthesized netlist, and it stops on a netlist
without a lane or on bank faces that do not suit the count. The covariance
unit's share of the core width starts at the SRAM group's halo and holds the
bank group with its halos. At L = 2 it also holds the unit's cells at the
target utilization, half beside each bank column. At L = 1 the group's width
already contains the channel with those cells, so nothing is added beside
it, and the bank group's halo meets the SRAM group's with no rows between
them. Release 1.4 (runs r21 and r24) sized the share at L = 1 as for two
lanes. It counted the lane's width twice, once beside the group and once in
the channel, so the bank group stood 5.47 um further east, with open rows
west of it (design review, finding K1). The floorplan of ``mvdr_engine`` is
the same with either script.

Every macro keeps the 2 um halo of ``mvdr_engine`` with no rows in it, and
the SRAM cluster keeps its macros backs together. Unlike in ``mvdr_engine``,
the bank group has rows between its columns, in the channel.

The pin groups and edges are those of ``mvdr_engine``. ``clk`` stands at the
middle of the west edge, the low half of ``in_data`` with the controls below
it and the high half above it, the beam and status group at the middle of
the east edge, and the scan ports in sixteen bands. Their heights follow
the derivative's own 91.53 um edge, about 1.31 um per west pin. Every pin
stands at its place of release 1.4, as every pin of ``mvdr_engine`` stands
at base revision B's. The pin step reads the places from a committed pin
table, generated once from release 1.4's abstract of the derivative, and the
layout check compares the routed pins with the same table. Without the
table the pin script places each group within its band from the netlist and
the placement, and the layout after finding K1 (run l1a) moved 32 pins by
up to 3.26 um that way. The north and south edges carry no signal pin, and
the copies stack like those of ``mvdr_engine``.

The power grid is built by the same script, with the same layers and
pitches, on the derivative's outline. For the IR drop, the bumps sit on its
M9 pin straps in the same way as those of ``mvdr_engine`` (integration notes,
Section "Power and IR drop").

The clock tree is built as in ``mvdr_engine``, from the ``clk`` pin at the
middle of the west edge, with each memory's clock gate a sink of the register
tree, and it is held to the bounds of Section "Clock tree". Scan has sixteen
chains of equal length within one flop, ordered leaf by leaf on the built
tree and numbered from south to north.

Spare cells follow Section "Spare cells", with the same lattice, cluster
contents and port groups, placed by the same script on the derivative's core.
The number of clusters added beside the macros and at the edges follows from
its own floorplan. On the routed layout no row site may be farther than
20 um from a grid cluster's centre.

Each block has its own settings file, and both use the same query-based
scripts:

.. list-table::
   :header-rows: 1

   * - Setting
     - ``mvdr_engine``
     - ``mvdr_engine_l1``
   * - Settings file
     - ``flow/mvdr_engine.mk``
     - ``flow/mvdr_engine_l1.mk``
   * - Outline
     - locked at the RTL freeze of release 1.0
     - derived by the rule above
   * - Bank faces (``BANK_FACES``)
     - outward
     - inward
   * - Pins
     - base B's places, from the pin table
     - release 1.4's places, from the pin table

Layout results
--------------

The derivative was laid out at this plan (run l1a) and passed the whole
sign-off (run l1b). It was laid out again with its pins from the table (run
l1d) and passed the whole sign-off again (run l1e). Release 1.4's layout
(runs r21 and r24) stood at the earlier bank sites. The plan's figures held
in l1d and l1e:

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Measured
   * - Cells after synthesis
     - 28,301 (run s2)
     - 28,293 by sign-off's count (run l1e), 28,275 with buffers and ties
       aside in its size check
   * - Outline, starting utilization
     - 146.448 x 91.53 um, 54.0%
     - the same, 56.0% after legalization and 58.1% after routing
       (run l1d)
   * - Macro sites and orientations
     - the table above
     - the same (run l1d)
   * - Pins
     - release 1.4's places
     - 127 of 127 (run l1d)
   * - Clock tree at SS
     - within the bounds of Section "Clock tree"
     - 195.9 to 237.4 ps with 41.5 ps of skew, worst clock-pin slew 49.3 ps
       (run l1d)
   * - Clock tree at FF
     - within the same bounds
     - 113.5 to 139.5 ps with 26.0 ps of skew (run l1d)
   * - Scan chains
     - sixteen, equal within one flop
     - sixteen of 434 or 435 flops (run l1d)
   * - Spare cells, reach to a grid cluster
     - at most 20 um
     - 826 spares in 41 grid clusters and 16 port groups, 16.77 um (run l1d)
   * - Weight latency
     - 361 cycles
     - 361 cycles (run l1e)
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 1.70% and 2.00% (run l1e, an estimate)

The clock figures are taken without derates, as in ``mvdr_engine``. The
pin heights and the feed points of the derivative are given in the
integration notes, Section "The one-lane derivative".

The compact block
=================

The chip's floorplan for the next panel gives each of its eight engines a
slot of 138.888 x 86.4 um, 2,572 sites by 320 rows (11,999.9 um\ :sup:`2`,
1.61:1 with the long side west to east). ``mvdr_engine_compact`` is the
released design in that slot. It takes the design file, sources and defines
of ``mvdr_engine`` (L = 2, all eight macros, every unit at its size), keeps
its ports, clocks, modes, port budgets (661 and 407 ps), SLVT cap, layers,
spare cells and IR limit with the same memory power, and is signed off at
983.04 MHz only. The 1,081.344 MHz grade is not offered for it. Its
hand-off views carry the name ``mvdr_engine_compact``.

The slot is 15.1% smaller than the die of ``mvdr_engine`` (14,140.8
um\ :sup:`2`). The core keeps the margin of four rows and twenty sites, so it
is 136.728 x 84.24 um (11,518.0 um\ :sup:`2`). Revision C's netlist gives
5,416.0 um\ :sup:`2` of cells as scan flops, 72.8 um\ :sup:`2` of taps and
1,853.2 um\ :sup:`2` of macros, which fill 63.7% of the core. Beside the
macro groups and their halos (2,960.4 um\ :sup:`2`) the cells fill 0.633 of
the rows, against 0.512 in ``mvdr_engine``.

Floorplan in the slot
---------------------

The order west to east is that of ``mvdr_engine``: the input strip with the
port flops, framer and configuration decoder, the transform SRAM group, the
covariance lanes with their bank group, the solver with the register file
beside the update lane and the reciprocal unit, and the beamformer with the
output flops on the east edge. Keeping the 15 um strip and the SRAM group's
place of ``mvdr_engine`` would take the whole 11.6 um of lost width out of the
region east of the SRAM group. By the floorplan script's count for that plan,
the covariance, solver and beamformer cells would fill 0.823 of the rows
there, while the strip and the rows beside the SRAM group held 0.21.

The floorplan script therefore sizes the strip and the covariance share from
their own cells at the density that the slot gives over the rows (0.633). The
strip is 8.856 um wide in place of 15. The covariance share holds the bank
group with its halos and the unit's cells beside it, as in
``mvdr_engine``. The script reads the outline from the block's settings and
the unit areas from the netlist, and places the macros by query. No
coordinate is written for this block. It reports each region's cells over its
rows outside the macro groups and halos:

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - Cells (um\ :sup:`2`)
     - Rows (um\ :sup:`2`)
     - Density, planned
   * - Strip
     - 1.08 to 9.936
     - 471.8
     - 745.9
     - 0.632
   * - SRAM group's column
     - 9.936 to 51.376
     - 71.4
     - 1,370.0
     - 0.052
   * - Covariance share
     - 51.376 to 88.669
     - 913.4
     - 2,302.2
     - 0.397
   * - Solver and beamformer
     - 88.669 to 137.808
     - 3,959.3
     - 4,139.5
     - 0.957
   * - All east of the SRAM group
     - 51.376 to 137.808
     - 4,872.8
     - 6,441.7
     - 0.756

The placer does not hold a unit to its region, so the solver spreads into the
covariance share and the rows beside the SRAM group. On the first global
placement (run c1) the cells east of the SRAM group fill 0.668 of its rows.
The floorplan check holds the planned density east of the SRAM group to at
most 0.762, the largest value at which a layout of the slot placed and routed
globally with no edge short of tracks (0.756 in run c1, 0.762 in layout c3). ``mvdr_engine`` and ``mvdr_engine_l1`` are held to at most
0.70 there (0.647 planned in ``mvdr_engine``).

The macro sites, lower-left corner in um from the die's origin:

.. list-table::
   :header-rows: 1

   * - Macro
     - x
     - y
     - Orientation
   * - transform SRAM, words 0 and 1
     - 11.934
     - 19.44 and 45.36
     - R0
   * - transform SRAM, words 2 and 3
     - 32.67
     - 19.44 and 45.36
     - MY
   * - banks 0 and 2
     - 61.938
     - 23.76 and 45.36
     - R0
   * - banks 1 and 3
     - 72.036
     - 23.76 and 45.36
     - MY

The floorplan check takes each level's outline and bands from that level.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Starting utilization
     - Placed utilization
     - Planned density east of the SRAM group
   * - ``mvdr_engine``
     - 150.498 x 93.96
     - 0.535 to 0.545
     - at most 0.62
     - at most 0.70
   * - ``mvdr_engine_l1``
     - 146.448 x 91.53
     - 0.535 to 0.545
     - at most 0.62
     - at most 0.70
   * - ``mvdr_engine_compact``
     - 138.888 x 86.4
     - 0.632 to 0.642
     - 0.60 to 0.72
     - at most 0.762

The placement density is 0.70, above the 0.633 that the cells fill over the
rows. The shared setting of 0.62 lies below it.

Pins
----

The pins take the sides, order and groups of ``mvdr_engine``'s table, 70 on
the west edge and 57 on the east, on M4. ``clk`` stands at the middle of the
west edge (43.212 um), where the first layout put it. The data and control
pins keep their offsets from ``clk``, so their groups about it are those of
``mvdr_engine``. The scan pins, which are spread along the edges, keep their
order and close up toward the groups by the ratio of the shorter edge. The
table (``flow/mvdr_engine_compact_pins.tsv``) was written once from the
first layout and the pin check holds every layout to it.

Power grid and feed
-------------------

The grid keeps the layers of ``mvdr_engine``. M8 and M9 carry only the
supplies, and in this block their straps are 2.0 um wide (the layers'
widest) every 10.8 um per net, 1.2 um apart between the rails, with their
centres at the x and y of ``mvdr_engine``'s straps. With the chip's bump grid
(16 um bumps, the rails' columns interleaved, rows 50 um apart) the slot
holds one full row where the row's centre lies between 28.4 and 58 um from
its south edge, and two full rows where the lower row's centre lies between
8 and 28.4 um. The eight slots take different offsets. The block is signed
off with the sparsest feed: one full row per rail, bumps wholly on the block
(VDD columns at 29.88, 73.08 and 116.28 um, VSS at 48.28 and 91.48 um), at
the offset that gave the largest drop of those measured, a row centred at
29.38 um. The integration notes list that feed and the drop with two rows.

Targets
-------

The targets are those of ``mvdr_engine`` at 983.04 MHz, with the slot as the
outline goal. Figures are from the whole sign-off r36 of layout c2 and from
our own checks on c2.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``mvdr_engine_compact``
   * - Setup at SS after 30 ps uncertainty and 5% OCV
     - at least +20 ps
     - +26.2 ps (r36)
   * - Hold at SS, TT and FF
     - at least 0
     - +25.3, +14.8 and +8.2 ps (r36)
   * - Input and output delay
     - 661 and 407 ps
     - met (r36)
   * - Die
     - 11,999 to 12,000 um\ :sup:`2`
     - 138.888 x 86.4 um (r36)
   * - Starting and placed utilization
     - 0.632 to 0.642, 0.60 to 0.72
     - 0.637 (c2), 0.683 routed (c2)
   * - Static IR drop, VDD and VSS, one bump row per rail
     - at most 3%
     - 1.48% and 2.25% (r36, an estimate)
   * - Router violations, DRC
     - 0, no class beyond a stock block's
     - 0, passed (r36)
   * - SLVT share
     - at most 25%
     - 5.0% (c2)
   * - Register-file reads, gated flops
     - one cycle with no exception, at least 90%
     - +173.4 ps, 100% (c2)
   * - Clock at SS: skew, clock-pin slew
     - 50.9 ps, 60 ps
     - 40.0 ps, 56.3 ps (c2)
   * - Spare cells, reach
     - at most 20 um
     - 736 in 36 grid clusters and 16 port groups, 16.71 um (c2)
   * - Scan chains on the built tree
     - sixteen, equal within one flop
     - sixteen (c2)
   * - Beam latency and spread, interval, weight latency
     - 14 and 0, 8, 343 cycles
     - 14 and 0, 8, 343 (r36)
