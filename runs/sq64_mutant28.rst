Mutant 28 of the derivative
===========================

Run record-sq64 left mutant 28 alive, with its proof stopped at 20 s of CPU:

.. code-block:: text

   survivor 28 (all): fqs_flow_state.sv:344: u_flow.bypass_list[96] stuck at 0 as the condition of 'if (bypass_list[x][s]) begin', in the logic of u_flow.g_subq[32].head_slot_reg

Bit 96 of ``bypass_list`` is list 0 of subqueue 32, since the array's bits
count (1 - x) * 64 + s. In the mutated netlist the condition is cut only in
front of the load from the pick's resolve. The head slot register loads when
an arrival bypasses into the head, when a pick's resolve is pending on the
list, or when an eviction's resolve is, so the mutant differs from the
design only in a step where a bypass and a pick's resolve land on the same
list. The design then loads the arriving slot and the mutant the slot read
from the link memory.

Outcome
-------

The mutant is a real fault that the bench missed. If the header that the
resolve brings is not the list's tail, the list keeps a pending resolve for
the next edge, which writes the head again before anything reads it. If it
is the tail, the arrival is the only header left in the list, and its slot
can never be the one just read, because a picked slot is freed only when the
header is read two steps after its grant and only an evicted slot is reused
in the same step. The next removal from that list then delivers a header
that has already gone.

The step needs a pick from the list in step t-1 that leaves at least two
headers there. In step t an arrival to the same subqueue evicts its oldest
header while the pick takes the tail of the list, and the arrival joins that
list. For the subqueue to hold the oldest head although it was touched in
step t-1, an arrival to the next subqueue up fills the pool to its threshold
in step t-1. The last subqueue has no higher neighbour, and there the pool
holds at most seven headers in that step, so the step cannot occur on it.

The earlier copies with the change passed because nearly every such step in
the old bench was of the hidden kind. A monitor in scratch copies of the
bench counted the steps:

.. list-table::
   :header-rows: 1

   * - Bench run
     - Bypass with a pick's resolve, old bench
     - Of these, the list left with the arrival only
     - New bench
   * - ``random`` seed 1
     - 10
     - 3 (subqueue 16, list 1)
     - unchanged
   * - ``directed``
     - 172
     - 1 (subqueue 28, list 1)
     - 298, of which 127 on subqueues 0 to 62, both lists
   * - the other ten runs
     - 0
     - 0
     - 0

Subqueue 32's list 0 was never taken through the step. The monitor is not
part of the bench.

Test
----

sq64/bench.patch adds ``pick_after_resolve`` to the directed run, which is
already one of the twelve bench runs. For every subqueue but the last, from
the top down after a core reset, three headers fill the pick queue, four go
to the subqueue, and then one arrival goes to the next subqueue up and one to
the subqueue itself, with a grant in every cycle. The run fails unless
exactly one eviction follows, from that subqueue, with the model showing a
pick from it in the same step, so each pass is seen to reach the step. The
comparison of every header with the model catches the wrong head. The run
is made once for list 0 and once for list 1, where one header first passes
through the subqueue so that the lists swap roles. The directed run grows
from 59,037 to 64,245 cycles.

tests/cases/sq64_bypass_resolve/ builds the tree twice, unchanged and with
resolve_over_bypass.patch, which lets the pick's resolve overwrite the head
slot on subqueue 32, list 0. The same patch is a ``[[fault]]`` of
signoff/fqs_sq64.toml, whose directed run must fail. The case's output:

.. code-block:: text

   12 runs, 12 passed, directed run: build/h_m28_case/clean/signoff/bench/run.test=directed.log
   clean: all runs pass, both lists taken through the step
   FAIL  bench        16 of 17 items passed, 57 s
   12 runs, 11 passed, directed run: build/h_m28_case/resolve_over_bypass/signoff/bench/run.test=directed.log
   cycle 59139: pick behind a resolve that empties list 0, with an arrival to it
   ERROR at 72426.330 ns, clk cycle 60055: core outputs differ from the model: deq_hdr[63:0] 7c3b7b6700004fd0 expected fe295fa400004fd3 deq_desc f00a5b9000000020 expected fc5c561000000020
   BENCH FAIL
   resolve_over_bypass: the directed run fails in its list 0 pass
   sq64_bypass_resolve: 1 passed, 0 failed

The same fault moved to subqueue 5, list 1, fails the directed run in its
list 1 pass. Sign-off's mutants check on the new tree reported mutant 28
caught by the directed run, and 28 of 30 mutants in all, with 11 and 29
left.

Release 2.0
-----------

Release 2.0 has 32 subqueues and the same logic, so the step can occur on
both lists of subqueues 0 to 30. Its bench, which is locked, takes a list
through the step only on subqueue 2, list 1, three times in the ``random``
run of seed 1. A copy with the fault on every subqueue fails there, but a
copy with the fault on subqueue 16, list 0 passed all twelve runs. Release
2.0's bench has the same gap. It is listed in the README and in review row
D10, and the locked bench was not changed.
