ECO 2: tagged configuration words are ignored, in metal only (r19)
==================================================================

The channelizer's next revision broadcasts, in the same idle slots, configuration words meant for
other receivers, tagged with a nonzero code in bits [39:36]. An engine must ignore them: a
configuration word with any of those bits set writes no register and applies nothing, wherever
it arrives. Framing is unchanged, and sample words keep all 48 bits. ECO 2 makes that change on
base revision B's routed database with its spare cells and metal alone, so that the base layers
ordered for base B stand.

The patch
---------

Base B's sources and scripts stay as they are. ``make eco2-src`` applies the patch set in
``eco/eco2/`` to a copy under ``build/eco2/src``, whose model writes its own cases. Bits [39:36]
are also sample bits, so their port flops already exist and feed the transform. The change is made
at the one register that every configuration write passes through, the framer's
``config_valid``, so that the RTL patch and the netlist change sit at the same register and the
proofs compare register by register::

    -      config_valid <= accept_config;
    +      config_valid <= accept_config & (port_tag == 4'd0);

The tests were written from the patched interface specification by an engineer who did not write
the patch. The sign-off tool takes at most twelve bench runs and the design has twelve, so the new
cases ride in two existing runs, whose cases the copy's model writes again:

- ``shift_change`` gets five trials after a reset, one for each of bits 36 to 39 alone and one with
  all four set. Each sends tagged words to every kind of address (staging, apply, loading, output
  shift, freeze) while unsynchronised, then in idle slots while synchronised, among them a tagged
  apply between a staging write and a window close. Every tagged word is followed in the next idle
  slot by an untagged word whose effect shows at the pins.
- ``frame_err`` gets a tagged word in each of the sample slots 0 to 3, each framing error (a) as
  before, and a tagged word in place of a block start, error (d).
- Three model tests of the tagged words, among them one that checks, for all 50, that the outputs change
  if that word were taken as untagged or the word after it were lost.

On the base RTL ``shift_change`` fails (``MISMATCH cycle 9713 port beam_i expected 2130 got
68160``, a tagged shift taken as untagged) and on the patched RTL every run passes. Seven
hand-made faulty copies of the patch (one tag bit ignored, a parity check, the check only while
synchronised or only while unsynchronised) all fail ``shift_change``.

The plan
--------

``make eco2-plan`` (``flow/eco_spares.py``) first compares the two synthesized netlists endpoint
by endpoint, as ECO 1's planner did, and finds ``u_framer.config_valid/D`` the only endpoint
changed, 15,574 proved unchanged. The change at that register is written by hand in
``eco/eco2/netlist_change.txt``: the port flops hold the tag bits on QN, so two NAND2 tell whether
a bit of each pair is set, a NOR2 gives a zero tag, and an AND2 gates the old next state. The
planner checks by random simulation that this gives the patched synthesis's next state, then maps
each gate onto a spare of its kind. For every placement among the 12 nearest spares of each kind
it estimates each touched net's slew from the driver's Liberty table at SS, with the wire as the
net's bounding box, and rejects any placement over base B's worst slew at SS (238.9 ps, at a hold
buffer). Of the rest it takes the one that adds the least wire. All four gates fit in cluster
g15, which holds two NAND2, two NOR2 and one AND2:

.. list-table::
   :header-rows: 1

   * - Spare
     - Gate
     - Distance from the cone (um)
     - Output net, estimated slew
   * - ``spare_g15_nand2_1``
     - NAND of tag bits 36 and 37
     - 14.1
     - ``eco2_tag_low``, 29 ps
   * - ``spare_g15_nand2_0``
     - NAND of tag bits 38 and 39
     - 13.9
     - ``eco2_tag_high``, 30 ps
   * - ``spare_g15_nor2_1``
     - zero tag
     - 14.4
     - ``eco2_tag_zero``, 23 ps
   * - ``spare_g15_and2_0``
     - old next state and zero tag
     - 13.5
     - ``eco2_next_state``, 18 ps

The plan touches 10 nets: the four new ones, the four tag bits' QN nets and the old next-state net,
which gain or lose a pin, and g15's tie net, which loses eight. Its commands clear dont_touch on
the four spares and the tie net, cut the tie connections, and join the pins. The planner must fail
first on a patched netlist equal to the base, and on a spare table without AND2 cells, and did::

    eco_spares: no endpoint differs between the two syntheses
    eco_spares: the change needs 1 spare cells of kind and2 and the table build/eco2/plan/missing/spares.tsv has 0

The routed netlist with the plan applied is then proved equal to the patched synthesis by the
equivalence checker, register by register with ``scan_en`` at 0, after a copy with two connections
exchanged came out different::

    proof: different (exit 1) after 4 s
    Verdict: EQUIVALENT (exit 0): ... register by register, assuming inputs held at constants: scan_en=0
    proof: equal (exit 0) after 4 s

The spare flops have no partner in the synthesis, and with them in the mapped netlist the first
proof ended undecided (exit 2). The planner takes them out of the mapped netlist's chains once it
has seen that their outputs reach only scan inputs, through the buffers that repair put on a shift
link where there are any.

The goals went into ``signoff/mvdr_engine_eco2.toml`` with the plan, in commit 7e8ad47, before
the stage ran for the first time: no cell added, removed, resized or moved, at most 12 nets
routed again (the plan's 10 and 2), and setup at SS of at least +20 ps.

The stage
---------

``flow/eco_spares.tcl`` runs on base B's final database with its SPEF, keeps every cell and the
fill where they are, applies the plan between ``global_route -start_incremental`` and
``-end_incremental`` with the touched nets' wires destroyed, and routes them. It stops if any net
outside the plan gets new wires, if a design rule or an antenna rule breaks, or if setup or hold
fails, since repair may use spares only. In its first and only run it took 15 seconds::

    eco: 10 nets to route again: _00824_ _00825_ _00826_ _00827_ _33461_ eco2_next_state eco2_tag_high eco2_tag_low eco2_tag_zero spare_g15_tie_net_0
    eco: 0 violations of the design rules in 5_4_eco_drc.rpt
    eco: 10 nets with new wires, 0 of them outside the plan
    eco: changed, slow setup 20.9 ps (tns 0.0), hold 21.8 ps (tns 0.0)
    eco: changed, fast setup 215.5 ps (tns 0.0), hold 9.1 ps (tns 0.0)
    eco: slew of _00827_ 75.2 ps at spare_g15_nand2_0/B

Nothing needed repair. The worst slew of a touched net at SS is 75.2 ps, under base B's worst of
238.9 ps. The final stages, GDS and views then ran as in the base flow.

Wire of the 10 touched nets, from ``flow/wire_layers.py`` on the two routed DEFs (um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Base B
     - ECO 2
   * - M2
     - 9.8
     - 12.6
   * - M3
     - 4.5
     - 20.9
   * - M4
     - 0.8
     - 36.5
   * - M5
     - 0.0
     - 12.4
   * - M6
     - 0.0
     - 8.8
   * - all
     - 15.1
     - 91.3

The plan estimated 78.6 um of wire added, and the router added 76.2 um.

Sign-off
--------

r19 is the whole sign-off of ECO 2's configuration with ``--record``. The frozen check compares the
routed DEF with base B's::

    PASS  frozen       6 of 6 items passed, 184 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1771 s
    SIGNOFF PASS mvdr_engine_eco2: 30 passed; not applicable: antenna, levels, faults, record

Its items read ports, pins, pin order, outline, clock tree and base layers with 0 changes each, and
the figures cells added, removed, resized and moved 0, nets routed again 10. The committed abstract
equals ECO 2's, and no entry of the three timing models lies outside the tolerance, so no ECO
models are committed. The gate-level simulation ran every bench run on ECO 2's routed netlist.

The mutation run caught 29 of 30 mutants over all modules, the survivor being mutant 24 as on every
configuration, and 19 of 20 in control logic. The control survivor, mutant 103, makes every valid
word count as a configuration word in the framer (``port_type == TYPE_CONFIG`` stuck at 1). On the
base design random sample words carry a live address often enough to catch it, but ECO 2 drops
every word with a nonzero tag, which most random sample words have, so the mutant lived. The bench
got a better test for it, in the next section. The release run r20 signed the configuration off
with it, and its mutation run caught 20 of 20 control mutants.

Base B against ECO 2
--------------------

Slack and power are the sign-off's (r17, r19). Wire by layer is the sign-off's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base B (r17)
     - ECO 2 (r19)
   * - Spares used, by kind and cluster
     - none
     - g15: two NAND2x1, one NOR2x1, one AND2x2
   * - Nets routed again
     -
     - 10
   * - Wire, M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 38,202 / 70,344 / 55,277 / 43,680 / 35,907 / 20,637
     - 38,205 / 70,360 / 55,313 / 43,693 / 35,916 / 20,637
   * - Wire length
     - 264,048 um
     - 264,124 um
   * - Setup slack, func, SS / TT / FF
     - +28.0 / +183.6 / +218.7 ps
     - +27.9 / +183.6 / +218.6 ps
   * - Hold slack, FF / TT / SS
     - +8.7 / +15.1 / +25.4 ps
     - +8.7 / +15.1 / +25.4 ps
   * - Power in the workload run (estimate), clock, leakage
     - 24.27 mW, 1.37 mW, 1.11 mW
     - 24.27 mW, 1.37 mW, 1.11 mW
   * - Static IR drop, VDD / VSS
     - 1.31% / 1.85%
     - 1.31% / 1.85%
   * - Cells after synthesis
     - 30,743
     - 30,674 (the patched RTL's own synthesis, which equiv compares)

Every base B target still holds on ECO 2's layout. ECO 2's own checks passed: the spare check read
the mapping and found exactly the four mapped spares used, each input on its planned net, and the
other 840 unused; the scan shift through base B's chains, the reset checks with the patched
sources, the register-file report and the clock figures passed, as did the floorplan check.

The tests of mutant 103
-----------------------

The bench had no word of another type that carries a live configuration address with a zero tag
where configuration words are accepted. The model patch adds 25 such words, each of which would
change the pins if it were taken as a configuration word:

- in each of ``shift_change``'s five tagged trials, while unsynchronised, a reserved word (type 3)
  that carries an apply after three staging writes and a sample word that carries an output shift;
  while synchronised, a reserved word in an idle slot carrying an output shift, and another before
  the second close carrying freeze;
- in ``frame_err``, a sample word and a block-start word in idle slots (errors (b) and (c)), and a
  reserved, a sample and a block-start word while unsynchronised, each carrying an output shift
  that the next block's beams would show.

``test_payload_words_ignored`` checks that each word has the framing outcome that the
specification gives and no other effect, and ``test_payload_words_observable`` that each would
change the outputs under a framer that takes every valid word as configuration. On a copy of the
patched RTL with ``is_config = port_valid`` the bench fails (``frame_err``: ``MISMATCH cycle 19468
port beam_i expected -476 got -3804``; ``shift_change``: ``MISMATCH cycle 9715 port beam_i expected
2130 got 266``), and a mutation run of the ECO's configuration with the new cases caught 29 of 30
mutants and 20 of 20 in control logic, mutant 103 by ``shift_change``. ``frame_err`` grew from
60,502 to 63,851 cycles.

Not checked
-----------

- The planner's slew and wire figures are estimates from bounding boxes; only the stage measures
  the routed nets. Its search combines only the 12 nearest spares of each kind.
- The stage's repair with spares and its fallback for nets that the router disturbs outside the
  plan did not come up, since neither was needed. The splice of wiring from a scratch session,
  which the kit's notes give for such nets, is not written.
- The proof drops the spare flops, runs with the checker's rule on control signals off (the routed
  side alone has the reset's buffer tree), and so does not look for glitches on clocks and resets.
- The new cases do not cover tag values other than single bits and all four, a tagged freeze
  clearing a set freeze, tagged words to unused addresses (which do nothing at the pins anyway),
  the unsynchronised state reached through errors (b), (c) or (d), or L = 1.
