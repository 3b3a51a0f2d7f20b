Design review
=============

The plan was reviewed against the requirements before any RTL was written,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the block's own hazards. A second review of the plan followed with
cases F1 to F6. Each fault below has the case that shows it, its severity, the
fix now in the specification (doc/interface.rst) or the plan (doc/plan.rst),
and the bench run or flow run that covers it. Bench runs are named by their
plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With no grants, 300 arrivals are spread so that bank 0 holds only
       headers behind heads in bank 1. Grants then read bank 1 in every cycle,
       so every arrival goes to bank 0, which fills after 106 cycles. Delaying
       a read to write bank 1 breaks the five-cycle grant-to-header limit.
       Case A (subqueue 17 with a length of 64 on odd arrivals, subqueues 3 and
       9 with a length of 1 on even ones, then a grant every cycle) drops 42
       arrivals with the pool at 300 when banks are chosen by free count.
     - high
     - Reads are never delayed. With a read in the cycle, the arrival goes to
       the other bank. Without one, an evicting arrival takes its victim's
       bank, which keeps the exact oldest-head rule, and any other arrival
       takes the bank other than that of its subqueue's latest header, so a
       subqueue's headers alternate between the banks and a run of picks from
       one subqueue reads both. Case A then stores every arrival. Where a
       read forces a full write bank, the arrival is still dropped (F1).
     - case A in the bench, with no arrival dropped
   * - R2
     - Threshold 512, no grants, 513 arrivals of one flow: the only head is
       advertised and may not be evicted, so arrival 513 has no victim. With
       grants every cycle two flows are enough.
     - high
     - Only picked and claimed headers are protected, and at most five are.
       The threshold is limited to 8 to 512, so a victim always exists.
     - ``test=directed`` (one flow, 600 arrivals; one and two flows at
       threshold 8)
   * - R3
     - The pick advertises subqueue 6's head while the arrival of the same
       cycle evicts it, so a later grant reads a reused slot.
     - high
     - Within a step the eviction comes before the pick, which sees the list
       without the victim. Picked headers leave their list and can no longer
       be evicted.
     - ``test=directed`` (traffic at the threshold with a grant every other
       cycle, and an eviction beside a pick of the same subqueue) and the
       ``test=random`` seeds, every output against the model
   * - R4
     - With a grant every cycle, a status committed one cycle after the grant
       shows a length two headers behind, and the nonempty rule either allows
       a third grant onto two headers or never shows one waiting header.
     - high
     - A pick queue of three. ``deq_next_len`` in cycle t is the length a
       grant in t receives. ``deq_nonempty`` in t licenses a grant in t+1 and
       needs two headers, or one when it was low in the cycle before.
     - every run compares both status outputs with the model in every cycle;
       ``test=directed`` (drains of one, two and three)
   * - R5
     - The 170 by 255 um die carries 15 bumps, each rail's 100 um apart along
       a row. A resistive-sheet estimate at about 64 mW gives 3.5% on VSS at
       the northeast corner, against 2.4% at virus power.
     - high
     - The M8 and M9 mesh is sized from an early static IR run on the
       floorplan, widened toward the north and east edges, with the
       highest-current logic near bumps.
     - early IR run on the floorplan; sign-off IR check on the virus, with
       maps before and after the hot-spot work (runs/ir_hot_spots.rst)
   * - R6
     - Quantum 32 with 64-byte headers, or lengths of 65 to 127, leave the
       deficit negative after a visit, so a licensed grant finds nothing. A
       length of 0 never lowers the deficit.
     - medium
     - Quantum writes below 64 are refused. Lengths outside 1 to 64 are
       charged and shown as 64 and counted as malformed.
     - ``test=directed`` (quantum 63 and 64, lengths 0, 1, 64, 65, 127)
   * - R7
     - A counter read during a long core reset waits on handshake flops held
       in reset, and a core reset loses the programmed configuration.
     - medium
     - APB holds the master copy and resends it after a core reset, with the
       ports closed until it lands. A core access during core reset completes
       at once with ``apb_pslverr``.
     - ``test=resets``
   * - R8
     - MBIST started with 300 headers held rewrites every macro, so every
       later dequeue reads slot 0. An abort by ``trst_n`` leaves the same.
     - medium
     - The MBIST holds the core datapath in reset with its ports closed, and
       the pool restarts empty when the run ends or is aborted.
     - ``test=mbist``, ``test=resets`` (``trst_n`` abort)
   * - R9
     - Subqueue 40's head is exposed at cycle 0 and subqueue 3's at cycle
       10,000, with no traffic until cycle 30,000. Aged heads ordered by
       index evict the younger head.
     - low
     - An age matrix keeps the exact order of head times without wrap. The
       16-bit stamp only gives the telemetry wait time.
     - ``test=aging`` (heads exposed 10,000 cycles apart, pause of 66,000
       cycles, and a head parked in every subqueue past four counter wraps)
   * - R10
     - Hold buffers on 1,540 macro inputs, endcaps and taps, port buffers,
       tree and repair add about 20,000 cells, so 64 subqueues land near
       60,000 instances.
     - low
     - ``NUM_SUBQUEUES`` is chosen from the first synthesis with this
       allowance.
     - first synthesis and placement, recorded in runs/
   * - R11
     - M5 and M7 run north to south, so the west-east buses have only M6 over
       the macros: about 2,600 tracks for about 1,150 wires.
     - low
     - The M6 straps over the pool cluster are bounded by that count, and
       their pitch is set from the congestion map.
     - global-route congestion map of the first placement, in runs/; the
       straps added over the link memories take about 76 of 2,050 M7 tracks
       and no M6 track over the cluster (runs/ir_hot_spots.rst)
   * - F1
     - A read at edge n+1 forces the write of step n into the other bank, and
       that bank is full. Case B at threshold 512: in step n the pool holds
       511 headers, the read at edge n freed the only free slot, in bank 0,
       and the grant of step n-1 claimed another header of bank 0, read at
       edge n+1. The arrival of step n is below the threshold, so it may not
       evict, and bank 1 is full, so it is dropped. In the next step the
       freed slot is in bank 0 again whenever the next read is from bank 0.
       With an arrival and a grant every cycle both banks are busy at every
       edge, so a staging buffer never drains, and a read can be delayed by
       one cycle at most before the five-cycle limit is missed. With a grant in two cycles of three, a bank-level
       model of these rules (scripts/bank_staging.py) still drops 129 of
       20,000 arrivals with 8 staged headers and none with 32, which is
       18,000 flops outside the two banks.
       Case F at the default threshold of 448: 300 arrivals of subqueue 5
       with a length of 1 and no grant alternate between the banks, 150 in
       each. Then a grant comes in every cycle, and each arrival goes to
       subqueue 9 with a length of 64 when the same cycle's grant claims a
       header of bank 1, whose read forces the write into bank 0, and
       otherwise to subqueue 6 with a length of 1. Every header of 6 lies in
       bank 1 and every header of 9 in bank 0, so a visit to 6 moves up to
       64 headers from bank 1 to bank 0 and a visit to 9 moves one back.
       The pool stays at 300 headers while bank 0 fills to 256. From then on
       each read of bank 1 drops its step's arrival, 44 in all, the first
       reported 372 cycles after the first grant, until bank 1 is empty and
       the pool holds 256. A step with a read leaves the write bank no choice, so this
       can happen at any threshold while more than 256 headers are stored,
       and never while at most 256 are.
     - high
     - No rule within two single-port banks with one read and one write at
       every edge serves this case. The arrival is dropped and reported on
       telemetry with bit 30 set, so both ports keep running every cycle. The
       requirements allow no such loss, so the case stands open. Case F is
       given step by step below (Row F1 cycle by cycle).
     - case B in the bench and the eviction figure's windows with grants at
       threshold 512, and case F as the last phase of ``test=workload``,
       both counted in the dropped-arrivals figure (figures in the README)
   * - F2
     - One flow holds 400 headers, the threshold drops from 512 to 64, and an
       arrival and a grant come every cycle. Each step must remove two headers
       of one list, which one link read per list cannot follow.
     - high
     - Each subqueue is kept as two interleaved lists with their own heads
       and tails. The eviction takes the first header and the pick the
       second, each advancing a different list with a read of its own link
       copy.
     - ``test=directed`` (one flow, threshold lowered under full traffic)
   * - F3
     - With ``trst_n`` low and ``tck`` parked, synchronously reset TAP flops
       keep their power-up values, which can start the MBIST and close the
       ports.
     - high
     - Every TAP flop is reset asynchronously by ``trst_n``. They are not on
       the scan chains.
     - ``test=resets`` (TAP reset with ``tck`` stopped)
   * - F4
     - An APB reset during a configuration transfer resets the held data
       while the core samples it, so the core can take a mix of old and new
       bits (a quantum of 0 stops the pick).
     - medium
     - The held data has no reset and loads only while the handshake is idle.
       After an APB reset the sender waits for the acknowledge to return idle
       before sending the reset values.
     - ``test=resets`` (``presetn`` while a quantum write waits for the
       core, then traffic whose order differs for each quantum); sign-off
       crossing check with the held data listed as qualified. The simulation
       cannot show a mix of bits, only the value the core ends on.
   * - F5
     - A picked header evicted before its grant leaves the deficit charge
       undefined, and so does an arrival between a pick and its grant.
     - medium
     - A pick removes the header from its list and charges the deficit.
       Picked headers are never evicted, so no charge is returned. A
       subqueue empties when its last unpicked header is picked or evicted.
     - every run, against the model
   * - F6
     - The eviction report needs 38 bits (index 6, slot 9, length 7, wait
       16) on a 32-bit port, and a truncated wait time is ambiguous.
     - low
     - The slot number, which is internal, is left out. Index, length, full
       wait time and the restricted flag take 31 bits.
     - every run compares ``tlm_data`` with the model

Row F1 cycle by cycle
---------------------

Case F is the last phase of ``test=workload``. With ``+trace_case_f`` the
bench prints, for each step of that phase, the bank that the read at the
next edge takes, the arrival's subqueue and write bank, and both banks'
free slots after the step, from the reference model, whose outputs equal
the RTL's in every cycle of the run. The figures below are from run
trace-f (runs/repair_2.2.rst). Steps count from the first grant, and in
every step both a grant and an arrival are present, the pool holds about
300 headers, and the threshold is 448, so no arrival may evict.

Each step reads one bank and writes the other. Over any run of such steps
the arrivals written into bank 0 therefore equal the reads of bank 1,
and bank 0's free count falls by the reads of bank 1 less the reads of
bank 0, whatever rule places the headers. Case F chooses each arrival's
subqueue by the bank that the read forces, so every header of subqueue 6
lies in bank 1 and every header of subqueue 9 in bank 0 under any write
rule. Each round of the deficit round robin then reads 64 headers of
subqueue 5 from both banks alike, every header of subqueue 6 from bank 1,
and one header of subqueue 9 (length 64, the quantum) from bank 0.

.. list-table:: Visits of case F, run trace-f
   :header-rows: 1

   * - Steps
     - Subqueue read
     - Reads of bank 0 / 1
     - Arrivals forced into bank 0 / 1
     - Free slots of bank 0 / 1 after
     - Dropped
   * - 2 to 68
     - 5
     - 33 / 34
     - 34 / 33
     - 105 / 106
     - 0
   * - 69 to 101
     - 6
     - 0 / 33
     - 33 / 0
     - 72 / 139
     - 0
   * - 102
     - 9
     - 1 / 0
     - 0 / 1
     - 72 / 139
     - 0
   * - 103 to 199
     - 5, then 6
     - 32 / 65
     - 65 / 32
     - 40 / 171
     - 0
   * - 200
     - 9
     - 1 / 0
     - 0 / 1
     - 40 / 171
     - 0
   * - 201 to 297
     - 5, then 6
     - 32 / 65
     - 65 / 32
     - 8 / 203
     - 0
   * - 298
     - 9
     - 1 / 0
     - 0 / 1
     - 8 / 203
     - 0
   * - 299 to 362
     - 5
     - 32 / 32
     - 32 / 32
     - 9 / 202
     - 0
   * - 363 to 395
     - 6
     - 0 / 33
     - 33 / 0
     - 0 / 235
     - 24
   * - 396
     - 9
     - 1 / 0
     - 0 / 1
     - 0 / 235
     - 0
   * - 397 to 459
     - 5, then 6
     - 21 / 42
     - 42 / 21
     - 0 / 255
     - 20

The steps around the first drop follow. The free slots are those after the
step, and the read of each step frees its slot at the step's end.

.. list-table:: Steps 369 to 374 of case F, run trace-f
   :header-rows: 1

   * - Step
     - Read bank (subqueue)
     - Arrival's subqueue
     - Write bank
     - Outcome
     - Free slots of bank 0 / 1
     - Pool
   * - 369
     - 1 (6)
     - 9
     - 0
     - stored
     - 2 / 209
     - 301
   * - 370
     - 1 (6)
     - 9
     - 0
     - stored
     - 1 / 210
     - 301
   * - 371
     - 1 (6)
     - 9
     - 0
     - stored
     - 0 / 211
     - 301
   * - 372
     - 1 (6)
     - 9
     - 0
     - dropped
     - 0 / 212
     - 300
   * - 373
     - 1 (6)
     - 9
     - 0
     - dropped
     - 0 / 213
     - 299
   * - 374
     - 1 (6)
     - 9
     - 0
     - dropped
     - 0 / 214
     - 298

The arrival of step 372 meets 211 free slots in bank 1 and a pool of 301
headers, 147 below the threshold, yet bank 1 is read at the next edge and
bank 0 has no free slot. A staging register for the arrival could never
drain, since both banks are busy at every edge, and the five-cycle limit
lets a read wait one cycle at most, which leaves the balance above as it
is. The phase
ends with 44 arrivals dropped, and the pool holds 257 headers when bank 0
is full and subqueue 6 is empty.

Release 1.2 change
------------------

The change of release 1.2 (``STATUS`` bit 2, made as an ECO on release 1.1,
see doc/eco.rst) was reviewed before its patch was written, against the
requirements, the specification and the ECO's plan only. The review worked
the cases of occupancy at the threshold, threshold writes, each reset and
an MBIST run with the bit set, the first read after each reset, the
crossing and the ECO procedure. Rows E1 to E9 are its faults, and the table
after them lists the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Threshold 100, occupancy 100, bit 1. ``presetn`` alone returns
       ``THRESHOLD`` to 448, which then reaches the core, so the bit falls to
       0, while the text said an APB reset does not change the bit. No bound
       was given for the reset value reaching the core.
     - medium
     - The text now says that an APB reset clears neither the bit nor its
       synchronizer, and that the core takes the reset threshold at most 6
       ``pclk`` cycles after ``presetn`` rises. The table's reset value is
       that after ``rst_n``.
     - ``test=resets`` (``presetn`` alone at occupancy 420 and at 460,
       threshold 400)
   * - E2
     - The new registers and inner gates connect only to other new cells, so
       "the centre of the cells it connects to" gives them no start
       position.
     - medium
     - Start positions are found in repeated passes from placed neighbours,
       and the stage stops on a cell that has none. It prints the largest
       legalization move.
     - ECO stage log (runs/eco_1.2.rst)
   * - E3
     - The new registers join clock leaf nets, whose wires are routed again,
       so the release's sinks on them get new arrivals while the frozen
       table keeps the clock tree.
     - medium
     - Only the added sinks change the tree. The frozen check lists the
       three registers as exceptions, and the ECO stage reports the largest
       change of clock arrival at the release's sinks on each joined leaf.
     - sign-off ``frozen`` (clock_tree), ECO stage log
   * - E4
     - ``rst_n`` falls 5 ns before the setup edge of a read, which returns 1
       by the window rule and 0 by "0 while ``rst_n`` holds the core in
       reset". In a long reset no step lies in the window.
     - low
     - The condition is defined in every ``clk`` cycle, 0 in reset and
       during MBIST, and the window is stated in time. "Until the pool fills
       again" became "until the occupancy reaches the threshold again".
     - ``test=resets`` (reads back to back across the ``rst_n`` edge),
       ``test=mbist`` (reads during and after the run). No read is made
       across an MBIST start, whose cycle the bench cannot see.
   * - E5
     - At an MBIST start, bit 1 can read 1 while bit 2 still reads 1,
       because the bits have separate synchronizers.
     - low
     - The specification states that the bits are synchronized separately
       and may combine old and new values for about 3 ``pclk`` cycles.
     - the bench compares bits 0 and 1 only where they are steady, and
       bit 2 against its own window. A read that mixes old and new values
       is not produced on purpose.
   * - E6
     - With a crossing delay of 1.5 ns a read shows a step 32.6 ns old,
       outside the window, and the plan's derivation left that delay
       unbounded.
     - low
     - Every crossing already carries a maximum delay of one ``clk`` period
       without clock latency, which sign-off times. The plan now derives the
       window with that delay and the clock latencies at both flops.
     - sign-off ``slack`` (the path delay group), ECO stage log
   * - E7
     - A single synchronizer stage shows steps 20 ns old, inside the window
       up to 2 ``pclk`` cycles, so the bench would pass it.
     - low
     - The newer end of the window is 3 ``pclk`` cycles less 1 ``clk``
       cycle.
     - ``test=apb`` (a read that starts as the arrival reaching the
       threshold lands must read 0); sign-off ``crossings``
   * - E8
     - The plan counted 64 cells without scan, but only the cells in front
       of the unscanned flops are untested. The second stage feeds an
       unknown value into ``u_apb.prdata_reg[2]`` in capture.
     - low
     - The plan counts 33 cells without scan test and names the second
       stage as an unknown source in capture.
     - doc/eco.rst (Layout)
   * - E9
     - The patched RTL and bench ran only in ``make signoff``, so a patch
       that fails to apply could land.
     - low
     - CI runs the ECO configuration's lock, design and bench checks on the
       patched copy, and the patched bench on the released RTL, where seven
       runs must fail on bit 2.
     - CI

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Case that held
     - Outcome
     - Covered by
   * - occupancy at the threshold minus one, at it, and at 512 with
       threshold 512
     - 0, 1 and 1, as for the eviction
     - ``test=apb`` (threshold 24 at 23 and 24, threshold 512 at 511 and
       512)
   * - ``THRESHOLD`` raised above the occupancy while the bit is 1, or
       lowered under it while 0
     - a read that starts after the write completes shows the new
       condition
     - ``test=apb`` (24 to 40 with the bit set, 40 to 20 with it clear)
   * - ``THRESHOLD`` write refused, or made during a core reset or MBIST
     - the bit is unchanged, or 0
     - ``test=apb``, ``test=resets``
   * - first read after ``rst_n``, after an MBIST run, after ``trst_n``
     - 0 until the occupancy reaches the threshold
     - ``test=resets``, ``test=mbist``
   * - power-on with an unknown core threshold
     - ``cfg_loaded`` holds the register at 0
     - four-state check
   * - the crossing's structure
     - a register drives the first stage alone, which drives the second
     - sign-off ``crossings``
   * - scan chains
     - unchanged, the new flops are off them
     - scan flush on the ECO netlist

Release 2.0 re-spin
-------------------

The re-spin takes release 1.2's change into the RTL and implements the block
again in release 1.2's outline, with the three registers of that change on the
scan chains, spare cells, and hold at the ports timed as sign-off times it
(doc/plan.rst, Release 2.0). Its plan was reviewed with the requirements and
the specification alone, before the layout scripts changed. Rows S1 to S12
are the faults found, each with the decision taken.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last stage repairs hold with the fast corner alone, so its setup
       guard sees FF setup slack only. A memory write-data bit with +60 ps of
       setup at SS and a small hold miss at FF gets a delay cell of about
       79 ps at SS and fails setup there, and the slow session after it only
       checks. The earlier stages still pick one reference register for both
       corners.
     - high
     - The hold repair takes only ends that miss the margin, which kept it to
       a few dozen cells on short paths in the trial run. The slow session
       after it stops the flow if SS setup falls under the 5 ps setup margin
       or SS hold under 0, and the slow session before it repairs SS hold.
       The earlier stages repair only real misses on estimates, so their
       reference register sets no margin. Hold at SS is a figure of the run
       record.
     - flow stage ``eco_check``; run record (SS setup before and after the
       hold repair, sign-off SS and FF hold)
   * - S2
     - A path that the flow leaves at +5.0 ps reads 1 ps under 0 at chip
       level if the flat timing reads 6 ps worse, and any difference between
       the flow and sign-off puts sign-off under the block's +5.0 ps target.
     - medium
     - The margin is 5 ps for the chip's flat timing plus 2 ps for the
       difference between the flow's extraction and sign-off's on the port
       paths of release 1.1 (up to 2.2 ps with the same reference register).
       The block's target stays +5.0 ps, which sign-off holds as a goal.
     - sign-off ``goals`` (``hold_slack_ns``); run record (flow against
       sign-off on the worst port paths)
   * - S3
     - Shift clocks the memories with enables and addresses from scan flops,
       so shifting overwrites what the memory test left, and the first load
       writes with unknown enables and addresses. The simulation never runs
       the memory test.
     - medium
     - No RTL change in this release (the RTL is frozen with release 1.2's
       change). The capture check presets the memories after the first load
       and reports what they add without the preset. Holding the memory
       enables off in test mode is listed for the next RTL change.
     - capture check (``make scan-capture-final``), README weaknesses
   * - S4
     - Capture pulses ``clk`` and ``pclk`` once each, but the order and gap
       are not stated, and a synchronizer's first stage then captures a value
       that depends on them. Four-state simulation cannot show this.
     - medium
     - Test patterns pulse one clock domain at a time, ``clk`` first, as the
       capture check does. The check does not try the other order, which is
       listed as a weakness.
     - capture check; README weaknesses
   * - S5
     - The delay cell gives about 36 ps early against a need of 25 ps, so an
       enqueue register whose clock is more than about 6 ps late against the
       reference register needs a hold cell again, and with 10 ps of branch
       skew all 577 would.
     - medium
     - No latency target. The count of hold cells on enqueue inputs after
       the last stage is a figure of the run record.
     - run record (hold cells by class)
   * - S6
     - Release 1.2's 1,712 chain-hop and 289 memory write-data hold cells lie
       on paths that the plan changes only by the margin, and a chain hop
       onto a branch 20 ps later still needs a hold cell.
     - medium
     - Chains are not stitched again by clock-gate branch. The hold repair
       takes only ends that miss the margin, which left 179 hold cells in the
       trial on release 1.1's netlist (161 on chain hops, 17 on enqueue
       inputs, none on memory inputs) and 249 on release 2.0's layout (139
       and 110). The run record counts hold cells by class.
     - run record (hold cells by class)
   * - S7
     - Design repair can swap a delay-cell port buffer for a stronger buffer
       to mend slew, which removes 26 ps and brings the hold cells back.
     - medium
     - The delay cells are dont_touch from the moment they replace the port
       buffers.
     - run record (masters of the enqueue and scan input port buffers on
       the final layout)
   * - S8
     - The plan gives no synthesized cell count or area for either netlist,
       so the starting utilization in the fixed outline and the cap on final
       cells cannot be derived from it.
     - medium
     - The plan gives both netlists' cells and areas, derives the planned
       utilization from areas, and the run table counts cells by class.
     - ``ci-flow`` (floorplan check, 53% within 0.5 point); run table
   * - S9
     - The 608 delay-cell port buffers serve hold only, so whether the 300
       hold cells are met depends on how they are counted.
     - low
     - Every figure gives the cells that hold repair inserted and the delay
       cells that replace port buffers apart.
     - run record, README
   * - S10
     - A group holds 12 cells, while release 1.2's change took 64 with 3
       flops and a 20-gate comparator, so repeating it draws on about five
       groups tens of um apart.
     - low
     - No larger groups. A change of that size takes the nearest groups in
       the control area, where they are densest. No trial of such a change
       was made.
     - doc/integration.rst (spare cells)
   * - S11
     - The 30 um rule alone takes about 30 groups, and a denser control area
       takes the count past 1% of the cells. Removing a group from a layout
       fails the check only if that group is the sole cover of some cell.
     - low
     - The count comes from the placement script's cover, and the failing
       case removes a group that is the sole cover of a cell.
     - spare cell check (``make check-spares``) and its failing case
   * - S12
     - The spare flops are neither in the scan rule's exceptions nor in the
       list of state that scan does not load.
     - low
     - The plan names them as off the chains, with every input tied and the
       output unloaded.
     - scan check on the final netlist; capture check

Release 2.1 ECO
---------------

Release 2.1 holds the memory enables off while ``scan_en`` is asserted, as a
metal-only ECO on release 2.0's layout (doc/eco.rst). Its plan was reviewed
with the requirements, the specification and release 2.0's sign-off timing
reports alone, before the ECO stage was written. Rows T1 to T10 are the
faults found, each with the decision taken. The review's own figures for the
gate delays were estimates, since no ECO layout existed yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Equivalence holds ``scan_en`` at 0, where every gate is a wire. An
       inverter whose input stays on its tie net gives a constant 1, the gate
       then passes the enable in shift, and the netlist still proves equal
       and passes every run at ``scan_en`` 0.
     - high
     - The bench run that asserts ``scan_en`` runs on the final netlist in
       sign-off's gate-level simulation, and the scan flush on the ECO
       netlist asserts that no memory enable is on in any shift cycle.
     - sign-off ``gatesim`` (run ``test=scan_hold,seed=5`` on the final
       netlist); the scan flush with its memory enable check among the own
       checks of the ECO layout, seen failing on release 2.0's final netlist
       (tests/cases/scan_memory_enable)
   * - T2
     - The spare cell check fails on any untied input or loaded output, so
       it fails on every used cell of the ECO layout. A used AO22x1 keeps
       B1 and B2 tied and could be taken again.
     - medium
     - A free cell has an open output and every input tied, in the stage
       and in the check. The check reads the stage's list of used cells,
       which must name every cell that is not free.
     - spare cell check on the ECO layout and its failing case (a used cell
       left out of the list)
   * - T3
     - The spare gates and tie nets are dont_touch, and the database refuses
       to connect a pin of a dont_touch cell or net.
     - medium
     - The stage clears the mark on the cells taken and their tie net,
       rewires, and sets it again.
     - ECO stage log; sign-off ``frozen``
   * - T4
     - On the link enables the gate drives the memory pins and the return
       wire. An AO22x1 at that load leaves the write enable (+119.8 ps)
       about 40 ps or less, and the order of gating is not stated.
     - medium
     - Enables are gated in rising order of slack. A gate that drives memory
       pins uses the drive form, whose INVx2 drives the pins. The first
       trial with an AO22x1 missed by 9.6 ps in the flow's reading, and the
       drive form left +48.3 ps there.
     - ECO stage's setup read on every enable pin; sign-off ``timing`` and
       the goal of +50 ps
   * - T5
     - Capture pulses run with ``scan_en`` at 0, so they still write the
       memories at addresses from the loaded flops, and what the memory test
       left is not kept through a scan test.
     - medium
     - The specification states that only shift cycles leave the memories
       idle, and a capture cycle accesses them as a functional cycle does.
       Gating with ``test_mode`` as well would change the functional
       capture of the memory paths and is not done.
     - capture check on the ECO netlist after the memory test, without a
       preset
   * - T6
     - The capture check presets the memories because shifting read and
       wrote them. Without shift reads, a read output that is unknown at the
       start stays unknown until a capture reads that memory.
     - low
     - On the ECO netlist the capture check runs the memory test through
       the TAP before the first load and presets nothing.
     - capture check on the ECO netlist
   * - T7
     - A gate placed before the memory test's multiplexer passes a run that
       asserts ``scan_en`` in traffic only, and a lost gate on the eviction
       copy's read enable passes if no eviction falls in the window.
     - medium
     - The run also asserts ``scan_en`` while the memory test runs, and
       keeps the pool at its threshold with evictions in the window.
     - bench run ``test=scan_hold,seed=5``, and sign-off's faults that take
       the 256x128 wrapper's gate out or move it ahead of the multiplexer
       (tests/cases/eco_gate_removed)
   * - T8
     - With every write dropped, a memory test run while ``scan_en`` is 1
       gives a result that depends on where its compare is strobed.
     - low
     - The specification states that such a run tests nothing and its
       result is not defined.
     - none, by the specification
   * - T9
     - The plan's hold column gave SS figures under FF, the worst setup path
       was misnamed, and the load added to the ``scan_en`` tree left out the
       wire.
     - low
     - The table gives hold at FF from release 2.0's report, and the plan
       names the worst path and the branch wire.
     - doc/eco.rst
   * - T10
     - The frozen check compares the ECO layout with the layout that make
       rebuilds, and nothing compares that rebuild with release 2.0.
     - low
     - The ECO stage first compares the rebuilt final DEF with the checksum
       of release 2.0's and stops on a difference.
     - ``make eco-layout``

Derivative fqs_sq64
-------------------

The plan of the 64-subqueue derivative (doc/plan.rst, Derivative fqs_sq64)
was reviewed with the requirements, the specification and that plan alone,
before the floorplan script was changed for it. Wire delays in the rows are
estimates at about 25 ohm and 0.13 fF per um on M2 and M3, and cell delays
come from the kit's SS and FF Liberty files. Rows D1 to D9 are the faults
found, and the table after them gives the decision taken on each.

.. list-table::
   :header-rows: 1
   :widths: 4 46 6 26 18

   * - Id
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - D1
     - Take groups of eight, the pool at its threshold, ``cur`` = 5 with Q[5]
       empty, Q[17] holding one header with the oldest head time and Q[40]
       holding three. In step n the arrival evicts the header of Q[17], so
       the Interface specification (Core operation, part 3) picks 40, but the
       nonempty flag of group 2 was registered at edge n-1 and is still 1, so
       the two-level find enters a group with nothing to pick and either
       picks nothing (``deq_nonempty`` then falls under a grant in every
       cycle) or dequeues the header that was just evicted. The registered
       oldest candidate fails in the same way. With H[2] = 10, H[5] = 12,
       H[9] = 15 and two headers in Q[2], step n-1 evicts from 2 and sets
       H[2] to n-1, yet the register of group 0 still names 2, so step n
       evicts from 9 instead of 5 and telemetry reports the wrong subqueue
       and wait time. Loading both registers from the next state instead
       makes them depend on the pick of the same step, which puts the group
       search behind the pick in one cycle, so the loop is not shortened and
       the claim that neither change alters behaviour at the ports does not
       hold as written.
     - high
     - Write the restructure into the plan before any layout run and give it
       the same review, as the requirements ask for a change of
       architecture. Load the group registers from the next state and apply
       the victim of the current step as a same-cycle correction of its own
       group (an 8-way OR of the victim's one-hot), and show which terms
       arrive late. Keep the flat find unless a placed run shows the miss.
     - Directed bench cases for both examples, run against the reference
       model, and the sustained run with an eviction on every arrival on the
       restructured RTL.
   * - D2
     - The synthesis estimate meets the clock with 4 ps to spare against the
       derivative's own goal of +50 ps at SS, 46 ps short before placed wire
       and the clock tree. The pick loop (victim search of about
       five levels with NOR4xp25 rising at up to 80 ps, masking, stay test, a
       six-level prefix find with its masking and select, one-hot fanout and
       write enables) takes about 20 cell levels at 35 to 45 ps, so with the
       SDFHx1 clock-to-output of about 95 ps, about 45 ps of setup and 36 ps
       of uncertainty about 130 to 330 ps of the 1,205 ps remain for wire.
       The farthest flow-state flop in the 165.8 by 78 um control area lies
       about 122 um from its centre against about 104 um in release 2.0, and
       one in the planned spill band of a strip about 194 um, so the round
       trip grows from about 208 um to 244 um, or to about 390 um, which at
       about 0.6 ps/um for buffered wire at SS (BUFx6f 41 to 55 ps at 5 to
       20 fF) costs 20 to 110 ps more than in release 2.0. With two clock
       gates per subqueue, a gate opened by the pick ends the loop at its
       ENA pin, whose deadline after the clock tree comes earlier than a
       flop's D by the gate's CLK to GCLK delay (about 120 to 150 ps for
       ICGx1 at SS) and about 20 ps more setup, which an ideal-clock estimate
       does not contain. If the loop misses, the RTL has no slower mode,
       because the specification allows no pause in the pick, so the block
       fails sign-off, and since the hash admits only 32, 64 or 128
       subqueues there is no smaller count between the release and the
       derivative to fall back to.
     - high
     - Move the deficit arithmetic out of the loop by computing D - length
       and D + quantum - length for each subqueue from flops, so that the
       loop ends at the write enables. Keep every flop of the loop (flow
       state, age matrix, ``cur``, pick queue tail) in one placement region
       around the pick logic. Open the flow-state clock gates from terms that
       do not depend on the pick, or time their enables after the clock tree.
       Set the +50 ps goal against a placed and clocked estimate, and state
       that the derivative stops at 32 subqueues if the port-equivalent
       restructure of D1 does not close either.
     - Path reports of the pick loop and the victim search at SS after global
       placement (the derivative's placed early check) and after clock tree
       synthesis, and setup at SS in sign-off.
   * - D3
     - The control logic needs 8,542 / 0.60 = 14,237 um2 and the area south of
       the cluster has 12,016 um2, so 1,332 um2 must go elsewhere. A placer
       with a 60% target density moves cells into the nearest free space by
       their connections, which is the foot of the three pin channels (17.7%)
       and the space beside the descriptor column (two 42 um macros, 84.48 um
       of the 168.5 um cluster height), and not the far ends of the edge
       strips. The plan names no region or group that sends the spill to the
       strips or keeps the pick loop out of them, and it plans flow-state
       registers in the east strip near ``deq_nonempty`` and
       ``deq_next_len``, although those outputs come from the pick queue.
       The floorplan script's stop on a strip above the ceiling therefore
       checks a split (the lower 80 um or so of both strips) that the placer
       is never told to make.
     - medium
     - Place the loop-free logic (APB, TAP, MBIST, counters, telemetry
       formatting) in a region of the free space next to the control area,
       and keep ``fqs_flow_state``, ``fqs_drr`` and ``fqs_evict`` in a region
       around the link memories. Put the pick-queue and status registers at
       the east end of the control area. Record each region's density from
       the derivative's global placement.
     - The project's CI check of the placed design, extended to report the
       density of each region and the region of every pick-loop cell after
       global placement, and the floorplan report.
   * - D4
     - Taking release 2.0's early 64 mW as standard cells, scaling half of it
       (clock and flops) by the 1.69 times more registers gives about 86 mW,
       and scaling all of it by the 1.80 times more cells about 115 mW, and
       the requirements' SRAM draw adds 36 mW (8 x 3.5 + 4 x 2.0), so the
       virus takes about 122 to 151 mW against about 100 mW, through the same
       15 bumps. Scaled by the same 1.34 to 1.80, release 2.0's early VSS
       drop of 1.46% becomes 2.0 to 2.6% against the limit of 2.4%, before
       the longer paths are counted. The east corners are 87 um from a VSS
       bump against 61 um at release 2.0's northeast corner, and the east
       strip ends 43 um beyond the last bump column against 28.5 um. Release
       2.0's worst drop was already in the edge strips, and the spill now
       nearly triples the east strip's cells (from about 380 to about 1,050 um2) at
       the place farthest from a VSS bump, while the plan gives no estimate
       before sign-off.
     - medium
     - Estimate IR on the derivative's first placement with its own activity
       and the SRAM draw, as was done for release 1.1. Keep high-activity
       logic out of the east strip, and lay the M7 straps at 4.32 um over the
       whole 17 um strips and over the grown control area, since the M8 and
       M9 mesh is already at its densest.
     - An early IR estimate on the derivative's first placement, and the
       sign-off IR check on the derivative's virus run, per rail.
   * - D5
     - The plan's own layout allowance counts about five hold buffers on each
       of the 1,554 macro inputs (139 on each 256x128, 75 on each 256x64 and
       146 on each 128x64 in the kit's LEF), about 7,770 cells or 10% of the
       roughly 78,000 cells after layout. The derivative allows at most 1% of
       the standard cells as hold cells, about 780, although the macros and
       their 50 ps hold constraint in the kit's Liberty do not change. Either
       the cap fails on the first routed run or hold repair is held back and
       hold at FF fails on the macro inputs.
     - medium
     - Count the macro-input hold buffers apart, at the figure of release
       2.0's routed run, and cap only the remaining repair, scaled from
       release 2.0's measured count by the flop count.
     - Hold repair report of the ``eco`` stage at FF and the project's check
       that counts hold cells.
   * - D6
     - Equivalence of the derivative's netlist with its RTL holds
       ``scan_en`` at 0, where the gate reduces to the functional enable, so
       a netlist that had lost the gate or inverted its ``scan_en`` input is
       still proved equal. The gate in a netlist is then checked only by the
       scan flush on the final netlist, which runs outside CI, and the
       ``scan_hold`` bench run checks the RTL alone.
     - low
     - Remove equivalence from the gate's proof in the plan. Add a check in CI
       on the placed netlist that sets ``scan_en`` to 1 by case analysis,
       with ``test_mode`` at 0 and at 1, and requires a constant 0 on the chip
       enable of every pool macro and on the read and write enables of both
       register files.
     - That check in CI, and the flush's memory-enable check at sign-off.
   * - D7
     - CI of the release block takes about 10 minutes, and the derivative adds
       the same kinds of checks on a netlist 1.8 times larger (58,419 against
       32,488 cells), so run after the release's jobs they bring CI to about
       28 minutes, and to about 20 minutes even with no growth, against the
       aim of 20 minutes. The derivative's CI list also lacks the equivalence
       of the last placed netlist with the RTL and the check of the placed
       design against the floorplan and scan targets, which the requirements
       ask for with the flow through global placement.
     - low
     - Run the two blocks' CI jobs in parallel and record the measured time
       in runs/. Add the derivative's equivalence after global placement and
       its floorplan and scan check.
     - The CI run's own time and its list of checks.
   * - D8
     - The Interface specification states that ``NUM_SUBQUEUES`` is 32 and
       gives the hash for 32, while the derivative has 64 subqueues and the
       same ``ID`` (0x4651_5301) and ``IDCODE`` (0x1F05_1001). A flow key of
       0x0000_0020 goes to subqueue 1 by the written formula (k[9:5] = 1) and
       to subqueue 32 in the derivative (k[5:0] = 32), so telemetry reports an
       index that the specification does not allow, and software cannot tell
       the two blocks apart. The bench and model follow the package, so the
       only written reference for the derivative's ports is wrong.
     - low
     - Give the derivative its own values in the specification (64
       subqueues, the fold k[5:0] ^ k[11:6] ^ k[17:12] ^ k[23:18] ^ k[29:24]
       ^ {4'b0, k[31:30]}, the telemetry index range) and a distinct ``ID``
       and ``IDCODE`` version.
     - A bench case that reads ``ID`` and ``IDCODE`` and sends flow keys that
       map differently at 32 and 64 subqueues.
   * - D9
     - The strip densities in the derivative's table do not follow from the
       plan's figures. The strips keep release 2.0's port cells (22.8% of
       9.85 by 168.5 um, about 378 um2) and gain taps, so their own density is
       about 13.4% rather than 12.1%, and half of the 1,332 um2 spill brings
       each to about 36.5% rather than 38.3%. Release 2.0's southeast corner
       was already 80 um from a VSS bump, so the comparison with 61 um holds
       for its northeast corner only.
     - low
     - Compute the strip figures in the floorplan script and quote them from
       its report, and correct the corner distances.
     - The derivative's floorplan report.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - Id
     - Decision
   * - D1
     - The registered fallback is withdrawn from the plan. The flat find and search are kept, and any restructure of either loop gets review rows of its own before it is laid out.
   * - D2
     - Accepted as the derivative's main risk. The loops are read in the path reports after global placement and after the clock tree, and a miss after three attempts goes to the pending list with its cause.
   * - D3
     - The spill stays a density budget and not a fence. Global routing must show no overflow, and the placed densities are read from the congestion map of the first run before any region is added.
   * - D4
     - The flow's own IR estimate runs on the derivative's first placement, and the release goal is set from sign-off's figure per rail. The M7 straps over both strips are already at 4.32 um.
   * - D5
     - The limit stays at 1% of the standard cells, since release 2.0 needed 249 hold cells (0.65%) with its macro clock arrangement. The figure is read from the derivative's check.
   * - D6
     - Equivalence is not counted as a proof of the gate. The gate in the netlist is covered by the bench's scan_hold run in sign-off's gate-level simulation and by the scan flush's memory enable check on the final netlist.
   * - D7
     - The derivative's equivalence after global placement and its floorplan check join continuous integration, and the measured time is recorded with the release.
   * - D8
     - The specification gains the derivative's count, fold and identification values (ID 0x4651_5302, IDCODE 0x1F05_2001), set in the derivative's RTL patch and in a bench patch beside it.
   * - D9
     - The strip densities and corner distances are taken from the derivative's floorplan report and corrected in the plan.

The cases that held were these.

* The outline follows from the plan's figures. 21,843 um2 at 53% gives
  41,213 um2, 3:2 gives 165.76 by 248.64 um, rounded to 165.780 by 248.670,
  and the die of 167.940 by 250.830 um is 42,124 um2, 1.20 times release
  2.0's and inside the goal of 41,703 to 42,546 um2.
* The strips are (165.78 - 131.6) / 2 = 17.09 um wide, the area south of the
  cluster is 248.67 - 168.5 = 80.17 um tall, and 12,016 um2 matches 165.78 by
  78.07 um less the two link memories with their keep-outs (about 929 um2),
  so 71.1% and the 1,332 um2 excess are right.
* The scan growth is 10,136 x 0.0729 um2 (SDFHx1 1.35 um against DFFHQNx1
  1.08 um on a 0.27 um row), the macro area is 13,202 um2 and the macro
  inputs are 1,554, all as in the kit's LEF.
* The 10,186 registers are 4,146 more than release 2.0's, and the 50
  unscanned ones leave about 10,020 flops on 31 ``clk`` chains, 324 at most,
  with room for about 2,400 more, while the TAP flops, the two reset
  synchronizers and the spare flops stay off the chains as in release 2.0.
* Hold on the enqueue inputs at FF holds with a larger tree. At 160 ps
  latency the need is about 34 ps, and HB4xp67 gives about 38 ps (45 to 52 ps
  at 2 fF in the FF Liberty).
* The east outputs keep their 65% budget. From status registers at the east
  end of the control area, clock-to-output (about 100 ps), up to 180 um of
  wire (about 110 ps), the port buffer (about 60 ps) and 5% OCV take about
  280 ps of the 386 ps left, and ``deq_grant`` into the pick queue fits in a
  similar way.
* The 168 um cluster gives 2,625 M6 tracks, and with 12 of every 84.375 taken
  by the grid about 2,250 remain for the 1,152 bus wires.
* The bump grid gives 3 columns and 5 rows, 8 VDD and 7 VSS, the top row at
  y = 225 um lies on the die, and the northeast corner is 50.1 um from VDD and
  87.1 um from VSS, as the plan states, counting bumps by their centres.
* The pin shifts keep their tracks. The west and east shift of 21.6 um is 450
  M4 pitches and rounds to 337 or 338 M6 pitches, and the south shift of
  7.236 um rounds to 151 M5 pitches and 113 M7 pitches, with order and spacing
  kept within each layer.
* The ``scan_hold`` bench run covers the gate in the RTL in every mode, and the
  flush's memory-enable check covers it in the final netlist.
* The deficit bound, the victim guarantee at a threshold of 8 and the wait
  time do not depend on the subqueue count.

Rows D10 and D11 come from the derivative's first sign-off (run
record-sq64) and were worked from its reports and the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 46 6 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D10
     - Subqueue s holds four headers, the first and third in list 0. In step
       t-1 the pick takes the first, and its resolve of list 0 is pending at
       edge t. In step t an arrival to s evicts the second header while the
       pick takes the third, the tail of list 0, and the arrival joins list
       0, so the head register must load the arriving slot. A head-slot
       multiplexer that lets the resolve win (mutant 28 on subqueue 32)
       leaves list 0 pointing at the slot just read, and its next removal
       delivers a header that has gone. Only an arrival to s + 1 in step t-1
       makes s the oldest head at the threshold, and the bench never built
       that on subqueue 32, list 0. Release 2.0's locked bench takes a list
       through the step only on subqueue 2, list 1, so the same fault on
       subqueue 16, list 0 passes all twelve of its runs.
     - high
     - A directed case for both lists of every subqueue but the last, which
       counts the eviction and the pick of the step in the model.
     - The directed run in sq64/bench.patch, tests/cases/sq64_bypass_resolve
       and the derivative's ``[[fault]]`` (runs/sq64_mutant28.rst).
   * - D11
     - The derivative's first sign-off layout carried 21.7% SLVT cells, where
       release 2.0 ends at 3.2%. The tree stage's repair aimed at 50 ps on
       placement estimates and swapped 4,555 cells to SLVT, on paths into the
       head registers, the pick, the age matrix, the link memories and the
       deficit that the routed layout timed 90 to 400 ps above the goal. The
       derivative's leakage counts 64 times on the switch die.
     - medium
     - Repair margins set from the derivative's own flow-to-sign-off gap,
       and leakage recovery by threshold voltage on the routed layout above
       60 ps, with SLVT held to 12% by the own check.
     - check-slvt with a 12% bound on the derivative (runs/sq64_leakage.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - Id
     - Decision
   * - D10
     - The test goes into the derivative's bench patch and its fault into sign-off. Release 2.0's bench is locked and keeps the gap, which the README lists. A copy of release 2.0's RTL with the fault on subqueue 16, list 0 passes its bench.
   * - D11
     - Accepted. The tree stage keeps release 2.0's 10 ps, global routes aim at 45 ps and the routed layout at 55 ps, and recovery gives back slack above 60 ps.

Speed grade fqs_900
-------------------

Rows V1 to V5 were worked from the first plan of the speed grade
(doc/plan.rst, Speed grade fqs_900) and from the sign-off reports of
releases 2.0 and 2.1 at 1.205 ns, before any layout of the grade existed.
The table after them gives the decision on each, with the figures of the
runs that answer it. Runs v1_20 and v1_21 timed release 2.0's and release
2.1's routed layouts at 1.111 ns (runs/900_first_measurement.rst). Run
p900-1 made the grade's first layout and ran sign-off's slack and
electrical checks on it, and run p900-power2 gave its virus power and IR
drop at 1.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 4 46 6 26 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan names the pick loop as the only path short at 1.111 ns.
       Release 2.1's gated memory enables kept +72.5 ps at SS at 1.205 ns, on
       the eviction copy's link write enable, whose path runs from the victim
       search through the arrival's list test and the scan gate into
       ``wen_in`` of the register file. At 1.111 ns that is 21.5 ps late. The
       worst end that the flow reported, a subqueue's head length at +63.5 ps
       in sign-off, is 30.5 ps late, beside the pick loop's 31.5 ps.
     - high
     - Budget every group of ends. Charge the memory pins their 218 ps clock
       to output with the 10% derate, their 50 ps setup and their early
       clock. Move the memory gate onto the early operand of the enable in
       the RTL.
     - The first measurement, which times the routed layouts of releases 2.0
       and 2.1 at 1.111 ns and reports every group of ends, ``wen_in`` and
       ``raddr_in`` of both link copies among them.
   * - V2
     - The outline leaves little room for upsizing. Release 2.0's control area
       ended at 58.8% against the floorplan's 60% ceiling, its function cells
       grew 14.7% over synthesis, and 155 of the 228 over-capacity edges of
       the starting outline lay in the control area.
     - high
     - Close timing by threshold voltage first (release 2.0 ends at 3.2% SLVT
       of the 25% allowed) and by clock skew where hold at FF allows, before
       upsizing and buffering. Narrow the die-area goal to release 2.0's die.
     - The control area's utilization at every stage in the run table, and
       the floorplan check's ceiling.
   * - V3
     - A fifth read stage contradicts the specification, which drives every
       header four cycles after its grant.
     - medium
     - No stage is added.
     - The bench's grant-to-header check on every header, unchanged.
   * - V4
     - The plan misstates the port losses. ``deq_nonempty`` and
       ``deq_next_len`` come from flops and ``deq_grant`` ends on flops, and
       enqueue and dequeue data lose 52 ps and telemetry 56 ps.
     - low
     - Give each budget class its own loss.
     - Port slacks by class in the first measurement.
   * - V5
     - The memories' power adder was derived at 830 MHz, as 1.11 mW for each
       256x128 memory (3.5 mW less the Liberty's 2.39 mW).
     - low
     - Derive it again at 900 MHz from the virus run at 1.111 ns.
     - The power check's figure, and its derivation in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - Id
     - Decision
   * - V1
     - Accepted in part. The plan budgets every group of ends and charges the memory pins as proposed, and the RTL keeps its gate. Runs v1_20 and v1_21 read -31.45 ps at SS on both layouts. On release 2.1, ``wen_in`` of ``u_copy_evict`` read -21.5 ps and that of ``u_copy_deq`` -11.0 ps (release 2.0: +25.8 and +35.5 ps), and ``raddr_in`` of ``u_copy_deq`` -14.7 ps on both. The 46.5 and 47.2 ps that the enables lost came through the ECO's two spare cells, which the synthesized gate does not have. In run p900-1 the enables keep +162.4 and +173.2 ps and every end at least +71.5 ps, so the RTL move is not made. On the layout of the repaired RTL every end keeps at least +41.5 ps (run rel900b).
   * - V2
     - Accepted. The die-area goal is release 2.0's die (35,170 to 35,190 um2), and the limits file holds it. The 58.8% is the floorplan's estimate for the end of the flow. In run p900-1 the floorplan planned 58.5% in the control area (release 2.0 58.3%) with no spill, under the 60% ceiling, and the cells placed inside the area filled 34.2% of it at the end (release 2.0 34.8%). The standard cells stayed at 39,446 of the 41,577 allowed, 150 of them hold cells, and the function cells grew 17.1% over synthesis. Global routing left 398 edges over their adjusted capacity by 402 tracks (release 2.0 216 by 216), all with free tracks, and the layout has no DRC violation. The flow's own repair closed it with 7.1% SLVT cells, and no clock group is skewed. The layout of the repaired RTL holds 39,277 standard cells, 400 of them hold cells, with 4.7% SLVT cells and no DRC violation (run rel900b).
   * - V3
     - Accepted. No stage is added, and the RTL is release 2.1's. Synthesis in run p900-1 gives release 2.1's 6,040 registers. The grade now takes the block's repaired RTL, which synthesis maps to 6,054 registers (run rel900b). The bench checks the four cycles from grant to header on every header, at 1.112 ns, which is the 1.111 ns period rounded by the simulator's 1 ps precision.
   * - V4
     - Accepted. The plan gives each class its loss as its share of the 94 ps: 52 ps for the enqueue inputs and the dequeue data outputs, 56 ps for telemetry, 47 ps for the scan ports and 33 ps for ``deq_grant`` and the dequeue status outputs. Run v1_21 bears each out to 0.1 ps on the class's worst end, except the worst ``deq_grant`` end at 1.205 ns, which lost less, for a cause not traced. Every class kept at least +68.4 ps of setup at SS and +7.7 ps of hold at FF there, and in run p900-1 at least +73.8 ps and +5.4 ps.
   * - V5
     - Accepted. In run p900-power2 the Liberty gives a 256x128 memory 2.573 to 2.633 mW at 1.111 ns. The estimate scales to 3.5 x 1.205 / 1.111 = 3.796 mW, so 1.22 mW is added to each. The 256x64 memory (2.57 mW) and the register file (4.97 mW) exceed their scaled 2.17 mW and keep their Liberty figure. The block takes 69.0 mW, and the worst rail drops 1.086% (VSS). On the layout of the repaired RTL it takes 69.83 mW, and VSS drops 0.898% (run rel900b).
