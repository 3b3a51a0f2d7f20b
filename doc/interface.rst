Interface specification
=======================

The ``fqs`` block is the trimmed-header fair queue of one 800GbE switch egress
port. Upstream trimming cuts congested packets to a 64-byte header, and this
block stores those headers and hands them to the port scheduler ahead of data,
so the receiver can ask for a retransmit early. It holds up to 512 headers (a
512-bit header and a 64-bit descriptor each) in ``NUM_SUBQUEUES`` subqueues
chosen by a hash of the flow key, and dequeues them in deficit round robin
order with a byte quantum (Queuing and Scheduling, section 7.9). When the pool
reaches its threshold, each arrival evicts the oldest subqueue head and
reports it on the telemetry port.

This document defines what is seen at the ports and registers, cycle by cycle,
so that a reference model and a testbench can be written from it alone.
``NUM_SUBQUEUES`` is 32 (written N below). The derivative ``fqs_sq64`` has
the same ports, registers and timing with N = 64 and identification values
of its own, given where each is defined.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.205 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``enq_valid``
     - in
     - 1
     - clk
     - an arrival is offered in this cycle
   * - ``enq_hdr``
     - in
     - 512
     - clk
     - trimmed header
   * - ``enq_desc``
     - in
     - 64
     - clk
     - descriptor (fields below)
   * - ``deq_grant``
     - in
     - 1
     - clk
     - the port scheduler takes one header
   * - ``deq_nonempty``
     - out
     - 1
     - clk
     - a grant is allowed in the next cycle
   * - ``deq_next_len``
     - out
     - 7
     - clk
     - length in bytes charged to a grant in this cycle
   * - ``deq_valid``
     - out
     - 1
     - clk
     - a granted header is on ``deq_hdr`` and ``deq_desc``
   * - ``deq_hdr``
     - out
     - 512
     - clk
     - header
   * - ``deq_desc``
     - out
     - 64
     - clk
     - descriptor, unchanged
   * - ``tlm_valid``
     - out
     - 1
     - clk
     - one eviction is reported in this cycle
   * - ``tlm_data``
     - out
     - 32
     - clk
     - eviction report
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - transfer end and error
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 ns
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - tck
     - TAP inputs, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - tck
     - TAP output, changes on the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``
     - in
     - 32
     - clk, pclk
     - scan chain inputs (chain 31 on pclk)
   * - ``scan_out``
     - out
     - 32
     - clk, pclk
     - scan chain outputs

In functional use ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is
ignored. ``scan_out`` is 0 in the RTL and carries the chains once scan is
inserted.

From release 2.1, no memory is enabled while ``scan_en`` is 1. The chip
enable of every pool macro and the read and write enables of both link
register files are held at 0 after the memory test's multiplexer, so a shift
cycle neither reads nor writes a memory and every word written before it,
by the memory test or by traffic, is kept. This holds in every mode,
whatever ``test_mode`` is. A memory read that falls in such a cycle is lost,
so once ``scan_en`` has been 1 outside a scan test the queue's state is
undefined until the next core reset, and a memory test run while
``scan_en`` is 1 tests nothing and its result is not defined. A capture
cycle has ``scan_en`` at 0 and accesses the memories as a functional cycle
does. With ``scan_en`` at 0 the block behaves as release 2.0.

Timing conventions
------------------

Cycle n of a clock ends at its rising edge n. An input "in cycle n" is the
value sampled at edge n. Every output of the block comes from a flop, so an
output "in cycle n" is the value driven after edge n-1 and sampled by the
receiver at edge n. All core outputs change only just after a rising edge of
``clk``.

Descriptor and length
---------------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - flow key
   * - 38:32
     - header length in bytes, 1 to 64
   * - 63:39
     - passed through

The length charged to a header, shown on ``deq_next_len`` and reported on
telemetry is the length field, except that a field of 0 or above 64 is
charged and shown as 64 and counts as malformed. The descriptor itself passes
through unchanged.

The subqueue of an arrival is the flow key folded by XOR into log2(N) bits:
the key is cut into fields of log2(N) bits from bit 0 upward, the last field
padded with zeros above bit 31, and all fields are XORed. For N = 32 the index
is ``k[4:0] ^ k[9:5] ^ k[14:10] ^ k[19:15] ^ k[24:20] ^ k[29:25] ^ {3'b0, k[31:30]}``.
For N = 64 (``fqs_sq64``) it is
``k[5:0] ^ k[11:6] ^ k[17:12] ^ k[23:18] ^ k[29:24] ^ {4'b0, k[31:30]}``, so
the telemetry subqueue index runs from 0 to 63.

Core operation
--------------

The core processes one step per ``clk`` cycle. Step n takes the grant of
cycle n and the arrival of cycle n-1, and its results appear at the outputs in
later cycles as given below. The state that the step works on is:

* for each subqueue s, the list Q[s] of its headers that are neither picked
  nor evicted, in arrival order, the head time H[s] of its first header, and
  its deficit D[s] (signed, reset 0);
* the current subqueue ``cur`` (reset N-1);
* the pick queue PQ of up to three picked headers, in pick order;
* the headers claimed by grants whose slot has not yet been read;
* for each pool bank b (0 and 1, 256 slots each), the count F[b] of free slots;
* for each subqueue s, the bank T[s] of its latest stored arrival (reset s
  modulo 2);
* the occupancy, which counts every header in the lists, the pick queue and the
  claimed headers not yet read;
* the quantum and the pool threshold in use (see Registers).

Each stored header is in one bank. Which bank matters, since each bank is
single-ported, but which slot within the bank is not visible at the ports.

A step runs these parts in this order. Each part sees the results of those
before it.

1. Grant. If ``deq_grant`` is 1 in cycle n and PQ holds a header, the front
   header of PQ is removed and claimed. Its bank is read at edge n+2, and it is
   driven on ``deq_valid``, ``deq_hdr`` and ``deq_desc`` in cycle n+4. A grant
   that finds PQ empty is ignored. A grant counts whether or not
   ``deq_nonempty`` allowed it.

2. Arrival and eviction. An arrival of cycle n-1 (accepted as described under
   Resets) with subqueue A and length L is handled here.

   * The write bank w is chosen first. If a claimed header is read at edge
     n+1 (a grant of step n-1), w is the other bank. Otherwise, if the arrival
     evicts, w is the bank of the victim. Otherwise w is the bank other than
     T[A], unless that bank has no free slot, in which case w is T[A].
   * The arrival evicts when the occupancy at the start of the step is at
     least the threshold. The victim subqueue V is the one, among those whose
     list is not empty, with the oldest head time, and among equal head times
     the lowest index. The victim is the first header of Q[V].
   * If the arrival evicts and the victim lies in bank w, the victim is
     removed and the arrival takes its slot. If the victim lies in the other
     bank and bank w has a free slot, the victim is removed, its slot becomes
     free, and the arrival takes a free slot of bank w. If the arrival does not
     evict and bank w has a free slot, the arrival takes it.
   * Otherwise bank w is full, and the arrival itself is dropped. This is a
     restricted eviction: nothing else is evicted, and the drop is reported on
     telemetry like an eviction.
   * A removed victim is reported in cycle n+1 with subqueue V, its length and
     the wait time min(65535, n - H[V]). If Q[V] becomes empty, D[V] becomes
     0. Otherwise H[V] becomes n.

3. Pick. The pick runs when PQ held at most two headers at the start of the
   step, before the grant. Let E[s] say that Q[s] is not empty after part 2.

   * If E[cur] and D[cur] > 0, the pick stays on ``cur``.
   * Otherwise the pick moves to the first s with E[s] in the order cur+1,
     cur+2, ..., cur+N-1, cur (modulo N), and adds the quantum to D[s]. If no
     list holds a header, nothing is picked.
   * The first header of the picked subqueue P is removed from Q[P] and
     appended to PQ, its length is subtracted from D[P], and ``cur`` becomes P.
     If Q[P] becomes empty, D[P] becomes 0. Otherwise H[P] becomes n.

4. Append. An arrival that was not dropped is appended to Q[A], and T[A]
   becomes the bank of its slot. If Q[A] was empty after part 3, H[A] becomes
   n. The arrival's header and descriptor
   are written into its slot at edge n+1.

5. Read. The header claimed in step n-2 is read at edge n, and its slot is free
   from step n+1 on. A slot freed by an eviction in step n is also free from
   step n+1 on.

6. Status. ``deq_next_len`` in cycle n+1 is the length of the front header of
   PQ after step n, or 0 when PQ is empty. ``deq_nonempty`` in cycle n+1 is 1
   when PQ holds at least two headers after step n, or holds one and
   ``deq_nonempty`` was 0 in cycle n.

The occupancy rises by one for each arrival that is not dropped, and falls by
one for each removed victim and for each read.

Consequences that the design relies on:

* ``deq_next_len`` in cycle t is the length that a grant in cycle t receives,
  counting every grant before cycle t.
* ``deq_nonempty`` in cycle t licenses a grant in cycle t+1, and such a grant
  always finds a header while every grant is licensed. With a grant in every
  cycle that ``deq_nonempty`` licenses, PQ settles at two headers and
  ``deq_nonempty`` stays 1.
* A header in PQ or claimed by a grant is never evicted, so a header is never
  both dequeued and evicted. The pick never takes a header evicted in the same
  step.
* A subqueue that the pick moves to always yields one header, because the
  deficit is at least -63 when a visit ends and the quantum is at least 64. So
  the pick runs in every step in which PQ has room and a list is not empty.
* With the threshold at least 8, at most three headers in PQ and at most two
  claimed and unread, an arrival that evicts always finds a victim.
* Where the write bank is free to choose, the headers of one subqueue
  alternate between the banks, so a run of picks from one subqueue reads
  both banks in turn. An arrival is dropped only when a read at edge n+1
  forces its write bank and that bank is full, which can happen below the
  threshold whenever more than 256 headers are stored.
* Every header leaves the block exactly once: on ``deq_valid``, or on
  telemetry as a victim or a dropped arrival. A core reset or MBIST run
  discards the rest.
* A grant is followed by its header after exactly four cycles, one inside
  the limit of five. Reads are never delayed, so there is no dequeue pause
  and no staging of arrivals.

When ``deq_valid`` is 0, ``deq_hdr`` and ``deq_desc`` hold their last values.
When ``tlm_valid`` is 0, ``tlm_data`` holds its last value. Both are 0 after a
core reset.

Telemetry
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - subqueue index
   * - 13:7
     - header length, as charged (1 to 64)
   * - 29:14
     - wait time in core cycles, saturating at 65535
   * - 30
     - 1 for a dropped arrival (restricted eviction), 0 for a victim
   * - 31
     - 0

For a dropped arrival the subqueue and length are the arrival's and the wait
time is 0. ``tlm_valid`` is 1 for exactly one cycle per eviction.

Registers
---------

APB follows the AMBA APB protocol with wait states and errors. Addresses are
byte offsets. Registers not listed read 0 and complete with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x4651_5301
     - identification (0x4651_5302 in ``fqs_sq64``)
   * - 0x004
     - ``QUANTUM``
     - RW
     - 64
     - bits 15:0, deficit quantum in bytes, 64 to 65535
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 448
     - bits 9:0, pool threshold in headers, 8 to 512
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 core ready (ports open), bit 1 MBIST running, bit 2 pool
       evicting (from release 1.2). The reset value holds after ``rst_n``.
   * - 0x010
     - ``ENQ_COUNT``
     - RO, core
     - 0
     - arrivals accepted at the port
   * - 0x014
     - ``DEQ_COUNT``
     - RO, core
     - 0
     - headers delivered on ``deq_valid``
   * - 0x018
     - ``EVICT_COUNT``
     - RO, core
     - 0
     - telemetry reports, dropped arrivals included
   * - 0x01C
     - ``RESTRICTED_COUNT``
     - RO, core
     - 0
     - dropped arrivals
   * - 0x020
     - ``MALFORMED_COUNT``
     - RO, core
     - 0
     - accepted arrivals with a length field of 0 or above 64
   * - 0x024
     - ``OCCUPANCY``
     - RO, core
     - 0
     - bits 9:0, occupancy

Counters are 32 bits and wrap. They are cleared by a core reset and by the
end of an MBIST run, and count from the cycle in which the ports open. A
write to a read-only register completes with ``apb_pslverr`` and changes
nothing.

A write to ``QUANTUM`` below 64, or to ``THRESHOLD`` outside 8 to 512,
completes with ``apb_pslverr`` and leaves the value unchanged. Other bits of
the written word are ignored. Bits above a register's field read 0.

The APB registers hold the master copy of the configuration. A configuration
write while the core is running holds ``apb_pready`` low, for at most 12
``pclk`` cycles, until the core has taken the new value, so every step after
the write completes uses it. A write
while the core is in reset (or MBIST runs) completes at once, without error,
and the value reaches the core when it comes out of reset. The core takes
each value whole, never a mix of old and new bits.

A read of a register marked "core" takes a snapshot of the core's counter
through a handshake, with ``apb_pready`` low for at most 12 ``pclk`` cycles.
The value is taken from a core cycle after the access phase begins and
before ``apb_pready`` rises. While the core is in reset or MBIST runs, such a
read completes at once with ``apb_pslverr`` and reads 0. A core reset within
the access never makes the core answer the same request twice, so the read
returns the one count taken, and a configuration write is taken once.

Every access completes without wait states, except a configuration write and
a read of a core register while the core is running, and an access just
after an APB reset (see Resets). For these rules the core is in reset until
``STATUS`` bit 0 shows its ports open, and again once it shows them closed.

``STATUS`` bit 2 (``EVICTING``) exists from release 1.2 on, and reads 0 in
earlier releases. It shows a condition that the core evaluates once per
``clk`` cycle: 1 while the occupancy at the start of the step is at or above
the threshold that the core uses, which is the condition under which an
arrival evicts, and 0 otherwise. The condition is 0 in every cycle in which
the core is in reset or MBIST runs, and from a core reset until the core has
taken its first configuration. The core registers the condition, and the
register is carried to ``pclk`` through a two-stage synchronizer, so a read
of ``STATUS`` still completes without wait states but returns a value that
is a little old. The bit returned equals the value that the condition had at
some time between 3 ``pclk`` cycles plus 2 ``clk`` cycles and 3 ``pclk``
cycles less 1 ``clk`` cycle before the ``pclk`` edge that completes the
read. The window allows for a first synchronizer stage that resolves to the
old value and for the clock latencies at the crossing. A condition that
lasts less than a ``pclk`` cycle may never be seen.

Bits 0 and 1 also come from core registers through two-stage synchronizers.
Counted from the start of the ``clk`` cycle in which the ports open or close
(bit 0), or in which the run starts or stops holding the core in reset (bit
1), a read that completes more than 3 ``pclk`` cycles plus 1 ``clk`` cycle
later returns the new value, and one that completes less than 3 ``pclk``
cycles less 2 ``clk`` cycles later returns the old value. Bit 0 follows a
closing 1 ``clk`` cycle later, because its register is cleared by the reset
that closes the ports. The three bits are synchronized separately, so a read
near such a change can combine the old value of one bit with the new value
of another, for example bit 1 and bit 2 both 1 just after an MBIST start.

Because a ``THRESHOLD`` write on a running core completes only after the core
has taken the value, a ``STATUS`` read that starts after the write completes
returns the condition against the new threshold. An APB reset alone clears
neither the bit nor its synchronizer, so the bit keeps following the core,
against the reset value of ``THRESHOLD`` once the core has taken it (see
Resets). The first ``STATUS`` read after ``presetn``, ``rst_n`` or ``trst_n``
rises, or after an MBIST run ends, follows the same window, so after a core
reset or MBIST run it reads 0 until the occupancy reaches the threshold
again.

Resets
------

Each reset input asserts asynchronously and is released inside the block
synchronously to its own clock. A reset of one domain leaves the others
running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - empties the pool, the lists and the pick queue, clears deficits,
       counters and outputs of the core, and closes the enqueue and dequeue
       ports until the core holds the configuration from APB
   * - ``presetn``
     - returns ``QUANTUM`` and ``THRESHOLD`` to their reset values. The core
       keeps running on its previous values until it takes them.
   * - ``trst_n``
     - returns the TAP to Test-Logic-Reset without any ``tck`` edge, selects
       ``IDCODE``, clears the MBIST control bit and aborts a running MBIST

While the ports are closed, arrivals are not accepted, ``deq_nonempty`` is 0,
grants are ignored, and ``deq_valid`` and ``tlm_valid`` stay 0. Arrivals and
grants in the first cycle after ``rst_n`` rises are therefore ignored. The
ports open at most 100 ``clk`` cycles after ``rst_n`` rises, provided that
``pclk`` runs and ``presetn`` is high. If ``presetn`` is low while the core
waits for its configuration, the ports open at most 6 ``pclk`` cycles after
``presetn`` last rises, or 100 ``clk`` cycles after ``rst_n`` rises if that
is later. The cycle in which they open is
reported by ``STATUS`` bit 0 but is otherwise free, so a testbench should
offer traffic only after that bound.

While ``presetn`` is low, ``apb_pready`` is 0 and no transfer is accepted.
The APB logic leaves reset on the second ``pclk`` edge after ``presetn``
rises, so an access that starts in the first cycle after it is served
correctly with up to two added wait states. While ``presetn`` is low the
core takes no reset value, and it takes the reset values of ``QUANTUM`` and
``THRESHOLD`` at most 6 ``pclk`` cycles after ``presetn`` last rises, unless
a configuration write has replaced them by then.

Test access port and memory test
--------------------------------

The TAP follows the IEEE 1149.1 state machine, with a 4-bit instruction
register that captures 0001. There is no boundary register, because the pads
belong to the chip.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1F05_1001 (0x1F05_2001 in ``fqs_sq64``), selected after reset
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit, run request, captures its current value
   * - ``MBIST_STATUS``
     - 1001
     - 4 bits, captured as {fail, done, running, run request}, Update-DR
       changes nothing
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

``MBIST_CTRL`` and the instruction register take a new value on the falling
edge of ``tck`` in Update-DR and Update-IR, and their reset values on the
falling edge in Test-Logic-Reset, as IEEE 1149.1 has it, so ``tck`` may stop
low after that edge. An Update-DR that changes ``MBIST_CTRL`` from 0 to 1 starts one MBIST run,
and one that writes 0 aborts a run in progress. A change to 1 while
``rst_n`` is low starts no run, and one within 2 ``clk`` cycles after
``rst_n`` rises may start none. A run is repeated by writing 0 and then 1. A
TAP reset clears the bit and so also aborts a run. ``done`` and ``fail`` hold
the result of the last completed run until the next start or a core reset
(``rst_n``), which clears both and aborts a run in progress.

Because the test overwrites every macro, the run holds the core in reset
with its ports closed, starting at most 6 ``clk`` cycles after the ``tck``
edge that changes ``MBIST_CTRL`` to 1. When the run ends or is aborted, the
core leaves reset with an empty pool, and the ports open as after ``rst_n``.

The MBIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
down r0) over all twelve macros at the core clock, with all-zero and all-one
words. A run finishes within 8,000 ``clk`` cycles of the Update-DR. A
mismatch sets ``fail``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case in one step
     - Outcome
   * - grant and pick
     - the grant takes the old front of PQ, and the pick appends behind it
   * - eviction and pick on one subqueue
     - the victim is the first header, the pick takes the second; if there
       is no second, the pick moves on as if the list were empty
   * - arrival, eviction and pick on one subqueue
     - the arrival is appended after both, and becomes the head if they
       emptied the list
   * - arrival to an empty subqueue
     - the subqueue can be picked or evicted from step n+1 on
   * - several heads change in one step
     - they share the head time n, and the lower index is older
   * - read and write in one bank at one edge
     - cannot happen: the write bank is always the other one
   * - configuration write during traffic
     - takes effect between steps; which step is free within the access
   * - counter read during traffic
     - the count of some step within the access; which step is free
   * - APB access to the core during core reset or MBIST
     - completes at once with ``apb_pslverr``
   * - ``rst_n`` and ``presetn`` together
     - both domains reset; the core takes the reset configuration
