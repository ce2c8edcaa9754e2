Surviving mutants 24 and 91 (m1, m2, k2a to k2c)
================================================

The sign-off's mutation test leaves one survivor, mutant 24: register-file entry 26
(``g_entry[26].stored_value``), bit 17 stuck at 0. Entry 26 is the diagonal q(4,4), and bit 17 is
the sign of its imaginary part. We tried to prove from reset that no output can show it, with the
design and the testbench unchanged. The mutated copy of ``rtl/mvdr_regfile.sv`` is made at run
time, and forces the register's output as the sign-off's mutant does.

The RTL gives a stronger reason than the one release 1.0 stated. The lane reads entry 26 through
its x port only in the four real-valued diagonal updates of the program (``UPD k,4,4``), whose
imaginary result is forced to 0. The pivot port reads only the real half, and no program word
reads a diagonal through y or z. So the imaginary part of entry 26 is never used, whatever the
banks hold.

Run m1 (``make prove-mutant``) asks the equivalence checker in reset mode, ``rst_n`` low for one
cycle, ``scan_en`` held at 0, with the reference of the RTL against the netlist of the mutant. Its
self-test mutant, the framing-error flop held at 0, came out not equivalent in 2 minutes
(``stat_frame_err`` in frame 16). The real one ended without an answer after 40.5 minutes. It
found no run in which the designs part, 5,317 registers of the reference stayed unknown, and its
search for a relation between the registers ran out of time. The log lines stand in the notes of
``tools/``. A second try with coupled unset registers, and one on the solver alone, ended the same
way. The checker looks for equalities between registers, and this proof needs conditions on them.

Run m2 (``make prove-mutant-miter``) compares the same two references with the open tools, on
commit 9fae2ca. Every register pair must stay equal, except the imaginary parts of the lane's x
operand and of the stages after it while their mode is real or their stage is empty, and the
issued program word must never read entry 26 in any other way. Those conditions
(``tests/mutant_proof/mutant_invariants.txt``) are proved together with every output, and with
every macro input whenever its macro is clocked::

    Verification of invariant with 326 clauses was successful.  Time =     0.57 sec
    Property proved.  Time =    17.06 sec

Its self-test mutant fails a bounded search in frame 5. The proof rests on these assumptions:

- Both designs leave the reset in one state. Until the internal reset has acted, in the fourth
  cycle, the mutant's registers read the golden values, those that no reset sets included.
- The memories are cut at their pins, and their outputs are inputs that both designs share.
- Clock gates act as enables, which is exact for a gate whose enable is latched while the clock
  is low. ``scan_en`` is 0.
- Unknown bits left where shifts and selects become gates are 0 in both designs.

The first assumption is not proved. Differences that power-up could leave behind sit in lane
registers behind valid bits that the reset clears, and these are loaded again before use. That
is an argument, and a model that leaves power-up free was clean only for 97 cycles of bounded
search. Mutant 24 therefore stays listed as unproved: the equivalence checker gives no answer, and
the open tools prove it only from the end of the reset.

Mutant 91 of the one-lane block
-------------------------------

The sign-off's mutation test of ``mvdr_engine_l1`` leaves one control survivor, mutant 91::

    rtl/mvdr_covariance.sv:174: 'a_entry == LAST_ENTRY' stuck at 0 in 'rst | (a_entry == LAST_ENTRY)', in the logic of u_covariance.a_column

The term is the condition that restarts the lane's row and column pair, and the mutated netlist
of the sign-off drives both ``a_row`` and ``a_column`` from it. At L = 1 the pair steps along
all 36 entries of the upper triangle, so where the RTL restarts it at (7, 7) the mutant's step
gives (0, 0) as well. The two differ only if an update starts while another one runs, which
would leave the pair away from (7, 7) at the last entry. A snapshot is accepted once in eight
frames, so starts come at least 64 cycles apart against 36 cycles of update, and a framing error
or a block restart sets the frame to 0, from which no start comes for 1,024 cycles. The mutated
copy of ``rtl/mvdr_covariance.sv`` holds the term at ``1'b0`` and is made at run time by
``tests/mutant_proof/line_mutant.py``.

Run k2a (``make prove-mutant91 LEVEL=mvdr_engine_l1``, commit de8b116) asked the equivalence
checker in reset mode, as in m1, with 1,800 s for each job and four threads. Its self-test came
out not equivalent at ``stat_frame_err`` in about two minutes, and the mutant's netlist
equivalent to the mutant's RTL in about a minute. The comparison with the RTL as written ended
without an answer (exit 2) when its search for a relation between the registers ran out of its
share, after 1,312 s. It had found runs in which the data inputs of ``a_row`` and ``a_column``
differ while no port showed it, and 4,990 registers of the reference stayed unknown. The log
lines stand in the notes of ``tools/``. The whole target took 25.3 minutes of wall time and
fails, as m1 does.

Run k2b (``make prove-mutant91-miter LEVEL=mvdr_engine_l1``, commit a8a36e5) builds the miter of
m2 for mutant 91 with ``tests/mutant_proof/mutant91_invariants.txt``. The row and column pair is
not named, so the mutant's step of it is compared with the RTL's restart in every cycle after the
reset. The lane's product registers may differ while ``b_valid`` is low and its combine registers
while ``c_valid`` is low, and both hold any value when the comparison starts, because a step of
the pair before the reset can leave them different. The facts of the golden design state that
the pair is the triangle entry of the count, that no start comes while ``busy`` is high, and
where the framer stands while an update runs. PDR proved them together with every output and
every clocked macro input, in 82 s of wall time::

    Verification of invariant with 780 clauses was successful.  Time =     1.17 sec
    Property proved.  Time =    44.83 sec

The self-test mutant, built with the same invariants, fails a bounded search in frame 5, and so
does m2's own self-test at L = 1. A damaged copy of the invariants, in which the framer waits
unsynchronised at frame 1, fails in frame 3. Before the facts were written, two tries by hand on
the same references gave no answer. With the pair alone compared and no facts, PDR was undecided
at frame 87 after 1,200 s, and with the lane stages running on the mutant's own logic from
power-up it had reached frame 2 after 16 minutes.

Run k2c (``make prove-mutant-miter``, commit a8a36e5) repeated m2 at L = 2 after the miter
scripts took their new options. PDR proved it in 16.8 s, and its self-test failed in frame 5.

.. list-table:: Mutant 91 at L = 1
   :header-rows: 1

   * - Method
     - Before
     - After
   * - Equivalence checker, reset mode
     - not run
     - no answer, exit 2 after 1,312 s of search (k2a)
   * - Open tools, miter and PDR
     - not run
     - proved from the end of the reset in 44.8 s (k2b)
   * - Self-tests at L = 1
     - not run
     - not equivalent at ``stat_frame_err`` (k2a), frame 5 (k2b)

The open tools' proof starts once the internal reset has acted, in the fourth cycle, as m2 does.
It rests on the assumptions of m2 but one: the lane stages that the pair feeds may hold anything
then. That the reset leaves every other register pair equal is argued, not proved. The mutated
term reaches only the pair, and the reset clears the pair at the end of the third cycle in both
designs. In the cycles before that, the pair reaches only the product stage, and that stage only
the combine stage. We tried to check this by hand with a bounded search of the two whole designs,
each on its own logic from one power-up state. The outputs and clocked macro inputs agree in the
first four cycles (2 s), but the comparison of every other register pair in the fourth cycle had
not finished after 15 minutes, nor with the facts left out after 10. Mutant 91 therefore stays
listed as unproved, and the bench and ``tests/cases`` are unchanged.
