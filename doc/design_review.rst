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
     - high
     - Reads are never delayed. With a read in the cycle, the arrival goes to
       the other bank. Without one, an evicting arrival takes its victim's
       bank, which keeps the exact oldest-head rule. When the write bank is
       full, the arrival itself is dropped and reported with the restricted
       flag. The workload reports the share of such drops.
     - ``test=directed`` (bank-full case), ``test=workload``
       (``restricted_eviction_pct``)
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
     - One flow, bank 1 holds the first 200 headers and bank 0 the next 200.
       With an arrival and a grant every cycle, bank 0 fills and no victim
       lies in it. A pause with staging never drains.
     - high
     - There is no pause or staging. An arrival that finds its write bank
       full is dropped and reported on telemetry, so both ports keep running
       every cycle.
     - ``test=directed`` (bank-full case)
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
