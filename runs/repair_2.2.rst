Repairs of release 2.1's RTL
============================

Three faults of release 2.1's RTL were repaired together in rtl/, which
from then on holds release 2.1's memory gating as well, and the block was
laid out again from that RTL in release 2.0's outline, with its pins and
abstract. The layout is the release 2.2 candidate.

Dropped arrivals
----------------

The write bank of an arrival was chosen by free count alone when no read
forced it. In case A (arrivals 1, 3, 5, ... to subqueue 17 with a length of
64, the others to subqueues 3 and 9 with a length of 1, then from arrival
301 a grant every cycle) the one-byte headers filled bank 1 and the others
bank 0. Each visit to subqueue 3 or 9 then read bank 1 for up to 64 cycles,
every arrival went to bank 0, and 42 arrivals were dropped with the pool at
300 of 512. Where the choice is free, an arrival now goes to the bank other
than that of its subqueue's latest stored header, so a run of picks from one
subqueue reads both banks in turn, and the first headers of neighbouring
subqueues start in different banks. The free-count registers went.

The drop itself stays where a read at the same edge forces the write into a
full bank (Design review, F1). At threshold 512 the pool keeps at
most one free slot, in the bank that the last read freed, so every second
read from the same bank drops the next arrival. No rule inside the two
single-port banks serves that case; scripts/bank_staging.py, a bank-level
model of the step rules, needs a staging buffer of 32 headers for case B.

.. list-table::
   :header-rows: 1

   * - Bench figure (run of the workload or directed test)
     - RTL of aa07d2c
     - repaired RTL
   * - case A, dropped arrivals
     - 42
     - 0
   * - case B (threshold 512, grants in two cycles of three), victims and drops
     - 781 and 5,888 (in the simulator, whose random flows differ from the Verilator build's)
     - 917 and 5,753
   * - dropped share of evictions, default threshold, grants in two cycles of three
     - 5.10%
     - 0
   * - eviction figure, lowest window (Verilator build)
     - 48.64%
     - 50.52%
   * - dropped arrivals in the workload run
     - not counted
     - 6,195, all but 45 at threshold 512

The alternating banks also raised the 256x128 memories' Liberty power in the
virus window from 2.39 to 2.42 mW to 2.43 to 2.63 mW each (run irA).

Test access port
----------------

``MBIST_CTRL`` took an Update-DR, and was cleared by Test-Logic-Reset, only
at the rising edge of ``tck`` that leaves the state. With ``tck`` stopped
low after the falling edge in Update-DR (case C) no run started, and a reset
by ``tms`` (case D) left the bit set and the run going for about 2,100 more
cycles. The bit and the instruction register now change on the falling edge
of ``tck`` in Update-DR, Update-IR and Test-Logic-Reset. Synthesis maps the
five registers to rising-edge flops with a reset, on an inverted ``tck``, as
it already did for ``tdo``.

The bench's MBIST run checks a start, an abort by an Update-DR of 0, a reset
through Test-Logic-Reset and the five-``tck`` reset from Shift-DR, each with
``tck`` stopped low. On the RTL of aa07d2c the start read ``STATUS`` bits
1:0 as 01 50 cycles on, and each abort read 10 after 149 cycles. All pass on
the repaired RTL.

Counter snapshot
----------------

A short core reset cleared the snapshot acknowledge while the request stayed
up, so the core answered the same request again and reloaded ``snap_data``
with the cleared count, up to a ``clk`` period before the ``pclk`` side
copied it (case E). The acknowledge of the snapshot and of the configuration
handshake now falls only with its request, and rises only outside reset, so
the core answers each request once and ``snap_data`` holds from the
acknowledge until the next request. An assertion in rtl/fqs_apb.sv checks
that it holds while the ``pclk`` side may take it. Over 150 placements of a
``rst_n`` pulse (offsets 0.2 to 9.8 ns, widths 2.5 to 30 ns) in a scratch
bench, 73 reads returned neither the count nor an error before the repair
and none after; the bench's resets run makes 24 such pulses, and with the
assertion copied into the RTL of aa07d2c it fires four times. The
configuration handshake answered one request twice under the same pulse
and now answers it once.

Layout
------

The block was laid out from rtl/ with the flow's settings of the speed
grade in the same outline: gate inputs timed alone in the last stage and
the chains ordered by clock net. Each layout takes about six minutes, and a
whole sign-off run 65 to 82 minutes, most of it in the timing audit of the
four modes side by side.

Run trial-2.2 laid out release 2.1's RTL (before the repairs) so. Its whole
sign-off run passed every check but the rebuilt views, the record and one
goal: VSS drop 0.904% against the goal of 0.90%, at the top of the first
pin channel among setup buffers (6.33 mV at x 41.3, y 124.2 um). Runs irA
and irB then laid out the repaired RTL with these settings and with
release 2.0's (inputs switching together, chains by place), and ran power
and IR alone:

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Flow setup at SS
     - VDD drop
     - VSS drop
     - Power (old adder)
   * - irA
     - inputs alone, chains by clock net
     - +57.3 ps
     - 0.68%
     - 0.785%
     - 63.8 mW
   * - irB
     - release 2.0's
     - +37.9 ps
     - 0.68%
     - 0.939%
     - 64.0 mW

The drop moves with the placement of repair buffers in that channel, and
irA's settings stayed. Power rose by 0.9 mW over release 2.1's, all of it
in the 256x128 memories, whose pins toggle more with alternating banks; the
memory adder was derived again as 3.5 mW less the lowest Liberty figure,
1.07 mW.

Run rel22 (``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit e91fc4b beside the lock, empty build folder and HOME, 82 minutes)
rebuilt irA's final layout byte for byte (87ef4b3b...) and passed 28
checks. Two failed. The RTL reading refused the first form of the snapshot
assertion, which named a register inside the synchronizer across a kept
module boundary; the assertion now samples on ``pclk`` in the APB unit
itself. The goals missed hold at FF, +4.2 ps on ``enq_hdr[105]`` into its
input register against +5 ps, where the flow had read +7.1 ps, so the last
stage's hold margin went from 7 to 10 ps. The eviction and drop goals
failed as listed open. Setup read +68.9 ps, power 63.5 mW, VSS 0.78%,
coverage 99.1% of lines and 99.5% of branches, mutants 30 of 30 and 19 of
20 control (control mutant 102 undecided, as on fqs_900), and the own
checks passed 9 of 9.

Run rel22b built the layout again in a fresh clone of commit 7f21800 with
the hold margin at 10 ps (final DEF 343faa83..., flow: hold +10.1 ps at FF,
setup +50.5 ps at SS), and its views were committed. Run rel22c, ``make
signoff SIGNOFF_FLAGS=--record`` in a clone of commit 0a9986b on the same
build folder (every stage up to date, 89 minutes), gave::

   SIGNOFF OPEN fqs (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rel22 (hold margin 7 ps)
     - rel22c (10 ps)
   * - setup at SS
     - +68.9 ps
     - +67.8 ps
   * - hold at FF
     - +4.2 ps
     - +7.0 ps
   * - hold cells
     - 170
     - 369
   * - power at the virus
     - 63.5 mW
     - 63.5 mW
   * - IR drop, VDD and VSS
     - 0.68%, 0.78%
     - 0.68%, 0.78%

The open goals are the eviction figure (50.52%) and the dropped arrivals
(6,195), as listed. Two own checks failed: ``check-cells`` on 369 hold
cells against the plan's 300, and ``xcheck``, where the snapshot assertion,
written as a bare implication, fired on unknown values before reset. The
assertion now sits under its condition (commit 90fd878). With it synthesis
gives the same netlist byte for byte (31f4ab29...), the four-state check
passes on 3 seeds, and partial runs passed ``design``, ``bench``,
``coverage`` and ``mutants`` (fn3, whose ``rtl`` check found no layout in
its clone) and ``lock``, ``rtl`` and ``equiv`` on
the candidate's layout (fn4). A hold margin of 8 to 9 ps, which might keep
the hold cells under 300 and hold above +5 ps, had not been tried then; the
next section gives the run that did.

Hold margin of 8.5 ps
---------------------

The flow read hold at FF 2.9 to 3.1 ps above sign-off in runs rel22 and
rel22c (+7.08 against +4.2 ps, +10.11 against +7.0 ps), and the hold cells
rose from 170 to 369 between the two margins. Run h85 took the routed
layout of rel22b and ran its last stages again with a margin of 8.5 ps:
the hold repair inserted 155 cells and ended at +8.59 ps at FF, the check
stage read setup +50.5 ps at SS, and the layout holds 281 hold cells
(final DEF 910a1a16...). Commit 72aae87 sets that margin and holds the
views. Run rel22d, ``make signoff SIGNOFF_FLAGS=--record`` in a clone of
commit 72aae87 beside the lock with an empty HOME, on a copy of h85's
build folder (every stage up to date; the sign-off took 75 minutes at 10
jobs, for part of it beside the mutant runs below and a local continuous
integration run),
gave::

   SIGNOFF OPEN fqs (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rel22c (10 ps)
     - rel22d (8.5 ps)
   * - setup at SS
     - +67.8 ps
     - +67.8 ps
   * - hold at FF
     - +7.0 ps
     - +5.4 ps (``enq_hdr[501]`` into its input register)
   * - hold cells
     - 369
     - 281
   * - power at the virus
     - 63.5 mW
     - 63.5 mW
   * - IR drop, VDD and VSS
     - 0.68%, 0.78%
     - 0.68%, 0.78%

The open goals are the eviction figure (50.52%) and the dropped arrivals
(6,195), as listed. All nine own checks passed, the four-state check among
them on 3 seeds. Coverage read 99.1% of lines and 99.5% of branches, and
the mutants 30 of 30 and 19 of 20 control (control mutant 102 survived,
as on fqs_900). Run fresh22d, ``make
views`` from an empty build folder and HOME in a fresh clone of commit
f3793ce (4.5 minutes), gave the same final DEF (910a1a16...) and the same
LEF and Liberty views byte for byte.

Run rel22e
----------

Commit f5a6909 adds bench checks of the ``STATUS`` bit 0 and bit 1 read
windows, of the ports' opening bounds after ``rst_n`` and ``presetn`` and
of ``THRESHOLD`` across an APB reset, in the apb, resets and MBIST runs.
Each failed on a copy of the RTL that breaks its rule (two added
synchronizer stages on bit 0 or bit 1, ports held 110 ``clk`` cycles,
configuration held back 8 ``pclk`` cycles, reset values taken while
``presetn`` is low). A copy with one added stage passed, since no read
completes between the window's late bound and that copy's change. Run
rel22e, ``make signoff SIGNOFF_FLAGS=--record`` in the clone of run rel22d
moved to commit f5a6909 (every stage up to date), gave the same verdict,
29 passed with the goals open, and the same figures as rel22d, with all
nine own checks passing. runs/signoff.csv is from this run.

Mutant rows of the derivatives, tried again
-------------------------------------------

Both derivatives' open mutant goals rest on the sign-off's proof, which runs
under a fixed limit of CPU time. With signoff 1.6d they were tried again on
the RTL in their trees, which holds the repairs, by ``signoff run
signoff/fqs_sq64.toml --only mutants`` (run mut-sq64, 4 cores, 503 s) and
the same for fqs_900 (run mut-900, 261 s). In mut-sq64 the same three
mutants survived as in run record-sq64-3, numbered 11, 28 and 109 in this
draw (the former 29 is now 28; the draw follows the repaired RTL's text): 28
of 30 and 19 of 20 control. In mut-900 control mutant 102 survived again:
30 of 30 and 19 of 20 control. Each survivor's proof log is empty, the proof
having been stopped at its CPU limit, so the rows in signoff/pending stand
with their reason.

Case F and run rel23
--------------------

Case F shows that the forced write bank can drop arrivals at the default
threshold. 300 headers of subqueue 5 with a length of 1 are stored without
grants, 150 in each bank. Then a grant and an arrival come in every cycle,
and each arrival goes to subqueue 9 (length 64) when the same cycle's grant
claims a header of bank 1 and to subqueue 6 (length 1) otherwise, so bank
0 fills while the pool holds 300 headers (Design review, F1). Commit
fec7708 adds it as the last phase of the workload run, after every earlier
window, so that its drops count in the dropped-arrivals figure. The bench
runs of that tree (runs caseF, caseF-sq64 and caseF-900, ``--only
lock,design,bench`` on fqs and ``--only design,bench`` on the two
derivatives' trees) passed every run and printed::

    case F: 44 arrivals dropped, the first reported 372 cycles after the first grant at occupancy 301
    MISS case F: 44 arrivals dropped below the threshold

on all three. The workload run's other figures stayed as they were.

.. list-table::
   :header-rows: 1

   * - Workload figure
     - before case F
     - with case F
   * - dropped arrivals, fqs and fqs_900
     - 6,195
     - 6,239
   * - dropped arrivals, fqs_sq64
     - 6,161
     - 6,205
   * - cycles, fqs
     - 45,165
     - 47,180

Run rel23 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
beside the lock with an empty HOME. ``make views`` there at commit 7da734d,
from an empty build folder, took 3 minutes and rebuilt the same final DEF
(910a1a16...) and views. The clone was then moved to commit 601049f, whose
layout inputs are the same, and the sign-off took 53 minutes at 10 jobs
with every layout stage up to date. It gave SIGNOFF OPEN, 29
passed, with only the goals open (eviction 50.52%, dropped arrivals
6,239), and all nine own checks passed. The proof of the mutants check
settled control mutant 102 in 14 s (``Property proved`` in its log), so
the control mutants read 20 of 20. runs/signoff.csv is from this run.

The tool rows of the derivatives were tried again at commit 601049f with
signoff 1.6d (``--only mutants``, 4 jobs). In run mut23-900 (178 s) the
proof settled control mutant 102 in 16 s, 30 of 30 and 20 of 20 control,
so the speed grade's mutant row left signoff/pending. In run mut23-sq64
(402 s) mutants 11, 28 and 109 survived again with empty proof logs, and
that row stands. Run mut24-sq64, the same command at commit 16f441a
(342 s, 4 jobs), left the same three survivors.

Run ci23, ``.ci/run`` in a fresh clone of commit 905fed1 with an empty HOME
and a bare environment, passed 30 steps of 30 in 25 minutes.

Case F traced, run trace-f
--------------------------

Commit 8bea1fa adds the bench option ``+trace_case_f``, which prints one
line for each step of case F from the reference model: the bank that the
read at the next edge takes and its subqueue, the arrival's subqueue and
write bank, whether it was dropped, both banks' free slots and the pool's
occupancy. Run trace-f was ``+test=workload +trace_case_f`` in the
simulator with seed 1 at that commit (1 s). It printed 1,000
trace lines, every output matched the model, and the case's own lines
were those of the sign-off runs::

    TRACE case F step 371: read bank 1 of subqueue 6, arrival to subqueue 9, write bank 0, free 0/211, occupancy 301, lists 5:41 6:21 9:235
    TRACE case F step 372: read bank 1 of subqueue 6, arrival to subqueue 9, write bank 0 dropped, free 0/212, occupancy 300, lists 5:41 6:20 9:235
    case F: 44 arrivals dropped, the first reported 372 cycles after the first grant at occupancy 301

The trace lines were grouped by the subqueue read, which gives the visit
table and the step table of the design review (Row F1 cycle by cycle).
The workload run with other seeds (the sign-off's bench) drops a different
total over its random windows (6,264 with this seed against 6,239 in the
sign-off), while case F drops 44 in both. ``make bench`` at the same
commit passed 17 of 17 with the figures unchanged (eviction 50.52%,
dropped arrivals 6,239).

Run ci27, ``.ci/run`` in a fresh clone of commit 9a26d91 with an empty
HOME and a bare environment, passed 29 steps of 30 in 22 minutes. The
step that takes back each repair of release 2.1's RTL failed before its
first bench run::

    1 out of 4 hunks FAILED -- saving rejects to file model/fqs_model.sv.rej
    write_bank_free_count: write_bank_free_count.patch does not apply

The trace fields had changed the context of the model hunk that restores
the write bank by free count. Commit 1a460d2 makes that hunk again
against the current model, with the same change. The case's script then
passed, each of the three copies failing its own run with its own message
and the other 11 runs passing (167 s). Run ci28, the same command on a
fresh clone of commit 1a460d2, passed 30 steps of 30 in 23 minutes.
