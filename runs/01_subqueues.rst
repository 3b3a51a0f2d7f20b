Subqueue count from the first synthesis
=======================================

The full RTL of commit 56a2166 was synthesized at the slow corner with 64
and with 32 subqueues, changing only ``NUM_SUBQUEUES`` in rtl/fqs_pkg.sv
(``make synth``, four threads each).

.. list-table::
   :header-rows: 1

   * - Subqueues
     - Cells
     - Registers
     - Area with macros (um2)
     - Estimated slack (ps)
   * - 64
     - 56,843
     - 10,182
     - 20,489.5
     - +2
   * - 32
     - 33,238
     - 6,036
     - 17,300.6
     - +2

The synthesis log lines behind the table are kept in tools/log_excerpts.rst.

At 64 subqueues the worst estimated path runs from a list-nonempty flag
through the victim search into an age-matrix stamp, and at 32 from a
list-nonempty flag through the pick into ``deq_next_len``.

The layout adds about 20,000 instances: hold buffers on the 1,554 macro
inputs (about five each), taps and endcaps, port buffers, the clock tree and
repair. That gives about 77,000 instances at 64 subqueues and about 53,000
at 32, against the estimate of 50,000 in the requirements. The flop count at
64 subqueues also leaves only 2,600 of the 12,800 scan places free.
``NUM_SUBQUEUES`` is therefore set to 32, which the requirements allow at
the same throughput. The instance count after tap insertion and a trial
hold repair is still to be recorded with the first full layout.
