Surviving mutant 24 (m1, m2)
============================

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
