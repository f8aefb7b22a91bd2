Proofs of the surviving faults
==============================

Three control faults of sign-off's ``mutants`` check survive every testbench
run. Control 98 inverts bit 1 of the MBIST element register on the hold arm
of its multiplexer, which acts in every state but DRAIN and MARCH. Another
(drawn as 102 in run ``release`` and as 103 by ``make function`` at
``28a130c``) holds bank 3's ``traffic_zero`` at 0 in its zero select.
Control 90 holds ``take`` at 1 in the normaliser's marker register, so the
marker follows ``in_marker`` in cycles without a transfer. Sign-off set fault
90 aside by its own rule in the second pass of run ``release``, and counted
it as a survivor in the first pass and in ``make function`` at ``28a130c``,
on the same RTL. ``make function`` at ``fcc9316`` draws the same fault as 91,
because the reset change added a mutant ahead of it, and leaves the same
four survivors. At ``b2bce76`` the whole-design draw of ``make function``
left a fourth survivor, fault 4, which holds bank 3's BIST clock-gate enable
at 1. ``make prove-survivors`` proves with SymbiYosys (smtbmc and z3) that
none of the four can be seen at the ports of ``svm_slice``. It took 3
minutes at ``b2bce76`` with the fourth proof added, and CI runs it.

The proofs read the RTL from ``rtl/`` with ``read_slang``. For each run,
``formal/mutate.py`` writes a renamed copy of the faulty module into the run
folder, and stops the run when the text it edits does not occur exactly
once. Clock gates become clock enables (``formalff -declockgate``), and the
script fails if a latch or a flop on another clock remains. Each proof is a
k-induction from reset with every other input free. Each also has a bad task
with a broken input, which must fail with a counterexample to one of the
wrapper's own assertions. The driver (``formal/prove.py``) prints one line per
run and fails on any other outcome, a time-out or a missing tool.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Proof
     - What it shows
     - Bad task
   * - ``mbist_element``
     - The sequencer with fault 98 and the bank it drives match the original in every sequencer output, at every macro pin and at the bank's outputs. Only ``bist_address`` and the macro's address pins differ, and only while the macro is not enabled, because DRAIN loads the element with 0 before the March. The AXI status and the ready outputs are therefore unchanged.
     - The inversion moved onto the hold of the MARCH arm, which changes the March
   * - ``normalizer_zero``
     - If a user's flag at the normaliser's input is set only for zero data, every bank flag after the write rotation is set only for a zero word.
     - The input flag ignores the top bit of a user
   * - ``queue_zero``
     - If a pushed bank flag is set only for a zero word, so is the flag at the queue's head.
     - The pushed flag ignores the top bit of a word
   * - ``normalizer_marker``
     - A miter of the original and the fault-90 normaliser, each followed by the write rotation and write queue wired as in ``svm_slice``, shows by induction that every normaliser output matches, except ``out_marker`` while ``out_valid`` is low, and that every queue output but ``head_data`` matches, commit included. Both readers of ``out_marker`` in the slice qualify it with ``out_valid``.
     - The queue takes a marker with no row without ``out_valid``, and the fault's marker then commits a strobe
   * - ``bank_zero``
     - If ``traffic_zero`` is set only for zero data, the bank with the stuck zero select matches the original at every macro pin, in the capture register, ``busy`` and ``bank_fail``. The fault only adds clock edges that reload the zero the write-data register already holds.
     - ``traffic_zero`` is free
   * - ``bank_bist_load``
     - The bank whose BIST clock-gate enable is held at 1 (fault 4 of the whole-design draw by ``make function`` at ``b2bce76``) matches the original at every macro pin, in the capture register, ``busy`` and ``bank_fail``. The extra edges only shift ``expect_pipe``, and the original's gate opens with ``bist_active``, three cycles before a compare reaches the last stage, so every compare sees the same expected bit.
     - No reset at the start

The three flag proofs chain from the ingest to the bank. They rest on these
assumptions:

- Each proof covers one module or a short chain (the normaliser and the
  write rotation), and free inputs stand for the rest of the slice. The
  normaliser is proved at ``NORM_LANES`` = 16, the slice's value.
- The ingest's flag is argued by reading only. It is the NOR of the user's
  144 input bits, loaded through the same clock gate as the row's data.
- The MBIST miter has one bank on each side, and the other seven banks'
  fail bits are shared free inputs. Every bank is the same module and its
  fail bit is a register, so equal banks under equal inputs hold for all
  eight.
- Both sides of a miter use a stand-in for the macro that returns a fixed
  function of the address, because the proofs show that both macros take
  the same accesses.
- Reset is held for the first cycles (three in the miters, one in the flag
  proofs) and is free afterwards.
- The write queue's two marker assertions are removed by ``chformal``,
  because they rest on the ingest's strobe rule. The wrapper states the
  queue's head flag assertion itself.
- The ``normalizer_marker`` miter starts both sides in one state, with reset
  and every input free from the first cycle, ``scan_en`` at 0 and
  ``NORM_LANES`` at 16. It does not compare ``head_data``, whose entries load
  under the push, pointers and flags that are compared, because comparing it
  took the solver about 9 minutes. It does not prove that two different
  power-up states converge. Reset opens every clock gate and loads every
  register from shared inputs within three cycles, but this is only argued.
  The slice beyond the queue is the same logic on both sides, fed equal
  values.
- Fault 98's difference first shows after a whole March of about 2,560
  cycles, beyond any bounded depth, so no cover run reaches it. Only the
  bad task shows that the proof is not vacuous.
