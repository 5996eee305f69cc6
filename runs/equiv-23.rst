equiv-23
========

Formal equivalence of the surviving mutants 5, 14 and 93 of mutants-12, on the RTL of commit
eb29ddf, with ``make mutant-equiv`` (one thread, yosys 0.69 with read_slang, ABC and sby).
Mutants 14 and 93 are proved equivalent at their modules' ports from reset. Mutant 5 is not
decided: its settling lemma is proved, but the equivalence itself was left open by ABC within
the time limit, so the target fails on it.

How the mutants are drawn
-------------------------

The sign-off draw mutates one bit of an operator, condition, constant or register, or drops a
register's reset, in the RTL as Yosys reads it. Each survivor is reproduced as a patch in
``tests/cases/mutants``, which the script applies to a scratch copy of ``rtl/``:

.. list-table::
   :header-rows: 1

   * - mutant
     - draw line
     - patch
   * - 5
     - ``rtl/line_encoder.sv:56: word_index_q is never reset``
     - ``word_index_q`` moved to a process without reset, with its enables unchanged
   * - 14
     - ``rtl/display_list.sv:86: render_list_valid is never reset``
     - ``render_list_valid`` loads ``render_pending`` on every edge
   * - 93
     - ``rtl/tile_decoder.sv:100: chunk_read_q[3] stuck at 1 in arriving``
     - the tag term taken out of ``arriving``

Method
------

Each miter holds the module and its mutant. The SRAM macros and cut instances are removed,
their outputs are shared inputs and their inputs are compared like the outputs. Both sides
start from one power-up state, which is free. The only exception is the mutated register,
which starts from its own free value, because its power-up value is what the lost reset
exposes. The outputs are compared in every cycle in which ``rst_n`` is high. While it is low,
every reader of these outputs is held in reset by the same core reset.

A context assumption is never taken on trust. It is proved on the unmutated design as an
assertion (a property check below), and in the miter it is built into the inputs that drive
both sides, which are checked against the same assertion. The miters are written as AIGs and
proved by ABC (BMC for a short counterexample, then ``scorr -c`` and ``dprove``). The
property checks run in sby with ``abc pdr``.

.. list-table::
   :header-rows: 1

   * - check
     - proves
     - on
   * - reset
     - The core reset is low in the first cycle, and every time it falls it stays low for at
       least two clk_core cycles, with ``rst_n`` low at power-up and ``test_mode`` low. The
       reset synchronizer releases on its second edge and the soft-reset register adds a
       third, so the real figure is three or more
     - ``clock_reset``
   * - word-order
     - After a reset, the line encoder gets no word before its first start
     - ``tile_encoder``, line encoder cut
   * - retry-use
     - ``line_retry`` changes nothing at the tile encoder's ports or at the line encoder's
       inputs while ``line_decided`` is low
     - ``tile_encoder`` against itself, line encoder cut
   * - read-order
     - The tile store returns a decoder read exactly four cycles after its grant, and grants
       only a request
     - ``tile_store``
   * - decode-tag
     - Under read-order, every read that returns while the tile decoder is in DECODE carries
       the chunk tag (``chunk_read_q[3]``)
     - ``tile_decoder``

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - assumes
     - result
     - time (s)
   * - reset
     - power-up in reset, functional mode
     - proved
     - 0.6
   * - word-order
     - reset
     - proved
     - 0.8
   * - retry-use
     - reset
     - proved
     - 63.0
   * - read-order
     - reset
     - proved
     - 1.3
   * - decode-tag
     - reset, read-order
     - proved
     - 13.5
   * - 5
     - reset, word-order, retry-use (``line_retry`` compared only with ``line_decided``)
     - settling lemma proved, equivalence undecided
     - 552 (limit)
   * - 14
     - reset
     - proved
     - 0.6
   * - 93
     - reset, read-order, decode-tag
     - proved
     - 156.9

For 5, the settling lemma says that the index is equal on both sides from the cycle after the
first start, the line statistics one cycle later and their sums one more, and that no line is
decided before that. ABC proved it on its own miter in 105 s. With the lemma as a constraint,
``scorr -c`` merged only 287 of 2,254 latches in a run of its own, and ``dprove`` gave no
answer in 240 s. In the target run, which shared the machine with a longer run of the same
command, ``scorr -c`` had not finished when the script stopped ABC at 300 s. The longer run,
with ``dprove -T 1800``, gave no answer in 16 minutes and was stopped. The same
miter with the unmutated module on both sides is proved (``dprove`` 27 s after ``scorr -c``), so the harness holds,
and what the miter lacks is an invariant for the cycles between a reset and the first start.

.. code-block:: text

    mutant_equiv: 5: line_encoder against 5.patch, 7 outputs compared, 73 registers from one power-up state, own power-up in word_index_q
    mutant_equiv: 5: settling lemma pass
    mutant_equiv: 5: timeout in 552.0 s, expected proof: WRONG
    mutant_equiv: 14: proved in 0.6 s, expected proof: ok
    mutant_equiv: 93: proved in 156.9 s, expected proof: ok
    mutant_equiv: FAIL: 5 (836.4 s in all)

Self-tests
----------

The target also runs three killed mutants on the same miters, and passes only if each gives a
counterexample::

    5-killed   last_word_q at word 6 in place of 7      counterexample in 17.8 s
    14-killed  A_BIST_MEN of the display-list macro at 0 counterexample in 0.5 s
    93-killed  arrive_quarter_q[1] stuck at 1 (mutant 95, caught by the batches run)
               counterexample in 29.3 s

Each property check was seen to fail once on a scratch copy of the RTL: the soft reset cut to
one cycle (reset), ``read_valid_q`` reset to 2'b10 (word-order), ``line_retry`` used without
``line_decided`` (retry-use), the decoder's read valid taken one cycle early (read-order) and
``chunk_read_q`` never set (decode-tag).

Time
----

``make mutant-equiv`` took 837 s in all (836.4 s in the checks), against the goal of 5 minutes
for CI, and the goal is missed. Mutant 5 took 552 s of it, the settling lemma and then the
time limit, 93 took 157 s and retry-use 63 s, most of each in ``scorr``. The run shared the
machine with the longer run of mutant 5, so the figures are high by up to a factor of about
1.5 (93 alone took 100 s). Without mutant 5, the checks come to 284 s.

Not checked
-----------

Test mode, in which the core reset comes straight from the pad, and scan shift are outside the
proofs. The reset check treats the pad reset at clock-cycle granularity. Mutants 2, 12 and 100
of mutants-12 were not taken.
