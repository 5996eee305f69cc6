equiv-36
========

Mutant 5 of mutants-12, in which ``word_index_q`` of the line encoder has lost its reset, is
proved equivalent to the line encoder at its ports from reset. ``make mutant-equiv`` now passes
on the RTL of commit 378e8de, with every check of equiv-23 kept and one self-test added, in
481 s on one thread (yosys 0.69 with read_slang, ABC and sby). The proofs of 14 and 93 and
the five context checks are unchanged, except that word-order's ``start_before_word`` now gives
its ``started`` register as an output.

Why the proof was hard
----------------------

After a reset and before the first start, the mutant's index keeps its power-up value. The
encoder gets no word in that time (word-order), so the line buffers, the fill buffer and the
line flags do not move. The statistics process runs in every cycle, however, and it clears
``runs_q``, ``spread_q`` and ``count_q`` only while the index is 0. With any other index they
keep their own free values, the sums follow one cycle later, and ``line_retry``, an output,
differs between module and mutant for as long as no start comes. This is harmless only because
``line_retry`` is read with ``line_decided`` (retry-use) and ``sum_valid_q`` stays low until
three cycles after the start.

In the equiv-23 miter the mutant ran on its own copy of every register. ABC had to find about
1,100 latch pairs equal by itself, and 16 of the registers (the index, the statistics and the
sums) are equal only from a given cycle after the start, which ``scorr`` cannot express as a
plain equivalence.

Method
------

The miter for 5 is changed in two ways. The mutant now reads the module's registers in every
cycle, except ``word_index_q``, the 15 statistics and sum registers of the settling lemma and
``run_start_q``. Those 17 are its own state, each with a free power-up value. Its copies of the
other 57 registers are kept only as outputs, so comparing them with the module's registers
compares next states. If the next states agree in every reachable state, the mutant on its own
registers holds the same values as the module, cycle by cycle, and the miter's outputs are its
outputs.

The settling lemma is then extended to an inductive invariant and proved as assertions by
k-induction in ABC, with ``bmc3 -F 5`` as the base case and ``ind -F 5`` as the step:

.. list-table::
   :header-rows: 1

   * - term
     - states
   * - settling
     - The lemma of equiv-23. The index is equal on both sides from the cycle after the first
       start, the statistics one cycle later and the sums one more, and ``last_word_q`` and
       ``sum_valid_q`` stay low until then
   * - loaded
     - In the cycle after a start, ``word_index_q`` is 0 on both sides
   * - order
     - The lemma's count of cycles since the start is non-zero exactly when word-order's
       ``started`` register is set
   * - next state
     - Each of the 57 registers that the mutant reads from the module gets the same next state
       on both sides
   * - reachable
     - The module's ``code_index_q`` is not 3 outside ``EMIT_IDLE``
   * - run start
     - ``run_start_q`` is equal on both sides while a run line is sent (``line_mode_q`` 1,
       ``emit_state_q`` not ``EMIT_IDLE``), the only time that it is read

The reachable term is needed because ``front_code[code_index_q]`` with an index of 3 is out of
range, and the formal model gives it a free value on each side. Without the term the induction
step fails. With the lemma as constraints, the outputs are compared as before, ``line_retry``
only where ``line_decided`` is high, and ``dprove`` decides them by its combinational check.
The BMC search of 24 frames on the output miter is no longer run for 5. The lemma's own search
of 24 frames runs only if the induction does not close, to give a counterexample.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - assumes
     - result
     - equiv-23 (s)
     - equiv-36 (s)
   * - reset
     - power-up in reset, functional mode
     - proved
     - 0.6
     - 0.4
   * - word-order
     - reset
     - proved
     - 0.8
     - 0.6
   * - retry-use
     - reset
     - proved
     - 63.0
     - 62.5
   * - read-order
     - reset
     - proved
     - 1.3
     - 1.4
   * - decode-tag
     - reset, read-order
     - proved
     - 13.5
     - 12.6
   * - 5
     - reset, word-order, retry-use (``line_retry`` compared only with ``line_decided``)
     - proved
     - 552 (limit, undecided)
     - 84.0
   * - 14
     - reset
     - proved
     - 0.6
     - 0.5
   * - 93
     - reset, read-order, decode-tag
     - proved
     - 156.9
     - 190.2

For 5, the induction closed in 11 s and the outputs were decided in 29 s, most of it in
``scorr``. The other 44 s are Yosys reading both sides and writing the lemma's and the output
miter's AIGs.

The target's lines for mutant 5, and the last lines of ABC on the lemma and on the output
miter::

    mutant_equiv: 5: line_encoder against 5.patch, 7 outputs compared, 57 registers read from the module in every cycle, 16 settling registers of its own, own power-up in word_index_q
    mutant_equiv: 5: settling lemma pass
    mutant_equiv: 5: proved in 84.0 s, expected proof: ok
    mutant_equiv: 5-killed: settling lemma fail
    mutant_equiv: 5-unloaded: settling lemma fail
    mutant_equiv: PASS: 12 checks in 481.4 s

    No output asserted in 5 frames. Resource limit reached (conf limit 0). Time =     0.62 sec
    Networks are equivalent.  Time =    10.62 sec

    UNSATISFIABLE  Time =     0.04 sec

Self-tests
----------

The self-tests run killed mutants on the same miters and pass only if each gives a
counterexample. ``5-unloaded`` is new. It is mutant 5 with the start no longer clearing
``word_index_q``, so the first line after a reset is written from the free index:

.. list-table::
   :header-rows: 1

   * - self-test
     - change
     - caught by
     - time (s)
   * - 5-killed
     - ``last_word_q`` at word 6 in place of 7
     - lemma, frame 10 (next state of ``last_word_q``)
     - 65.8
   * - 5-unloaded
     - ``word_index_q`` not cleared by a start
     - lemma, frame 3 (loaded term)
     - 27.9
   * - 14-killed
     - ``A_BIST_MEN`` of the display-list macro at 0
     - output miter
     - 0.4
   * - 93-killed
     - ``arrive_quarter_q[1]`` stuck at 1 (mutant 95)
     - output miter
     - 35.0

5-killed was caught by the output miter's search in equiv-23. With the mutant reading the
module's registers, its outputs no longer show the change, and the lemma catches it instead.
Two more runs were made by hand and each failed as it should. With ``line_retry`` compared in
every cycle, the output miter gave a counterexample in frame 2, before the first start. With
the reachable term taken out, the lemma's induction did not close (undecided, 108 s).

Time
----

``make mutant-equiv`` took 481 s on one core (8 min 2 s from ``time``), against 837 s and a
failure in equiv-23, so it is inside 10 minutes but misses the 5-minute goal for CI. Mutant 93
and its self-test take 225 s of it, mutant 5 and its two self-tests 178 s and retry-use 62.5 s.
The machine was shared with a chip build at a load average of about 15, so the figures are high
(93 took 190 s here and 100 s alone in equiv-23). A second run of the committed target on the
same shared machine passed in 513 s (8 min 36 s), with 5 in 89.4 s and 93 in 204.2 s.

Not checked
-----------

Test mode, in which the core reset comes straight from the pad, and scan shift are outside the
proofs, and the reset check treats the pad reset at clock-cycle granularity, as in equiv-23.
The proofs are at RTL, where an out-of-range select is free on each side, and the netlist is
not compared. Mutants 2, 12 and 100 of mutants-12 were not taken.
