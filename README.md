# fqs: trimmed-header fair queue

`fqs` is the trimmed-header fair queue of one 800GbE switch egress port.
Upstream trimming cuts congested packets to a 64-byte header, and this block
stores those headers (a 512-bit header and a 64-bit descriptor each, up to
512 of them) and hands them to the port scheduler ahead of data, in deficit
round robin order over 32 subqueues chosen by a hash of the flow key. When
the pool reaches its threshold, each arrival evicts the oldest subqueue head
and reports it on a telemetry port. The block runs at 830 MHz (1.205 ns) on
ASAP7, is hardened flat with twelve SRAM macros, and has an APB register
port, an IEEE 1149.1 TAP and a memory BIST. The ports and registers are
specified in doc/interface.rst, the implementation in doc/plan.rst, and what
the chip needs to integrate it in doc/integration.rst.

The delivered layout is release 2.1: release 2.0 with every memory held
idle while `scan_en` is asserted, so that scan shift neither reads nor
writes the memories and keeps what the memory test or traffic left there.
The change is a metal-only ECO on release 2.0's final layout: 13 of its
spare cells gate the five enable nets of the twelve memories, and only
wires and vias on the signal layers changed, so the outline, pins, abstract,
placement, fill and power grid are release 2.0's (doc/eco.rst,
runs/eco_2.1.rst). Release 2.0 is the block implemented again from RTL that
holds release 1.2's late change (`STATUS` bit 2, `EVICTING`), in release
1.2's outline and with its pins, with every flop but the TAP's and the reset
synchronizers' on the scan chains, 35 groups of spare cells, and hold at the
ports timed as the sign-off does (doc/plan.rst, runs/respin_2.0.rst).

Release 2.1's RTL has three faults, which the release 2.2 candidate
repairs: an arrival could be dropped with room in the pool because the
write bank was chosen by free count, `MBIST_CTRL` took an Update-DR or a
TAP reset only at the next rising edge of `tck`, and a short core reset
inside a counter read could rewrite the snapshot while the APB side took
it. The candidate is the block implemented again from that RTL, which also
holds release 2.1's memory gating, in release 2.0's outline with its pins
and abstract (runs/repair_2.2.rst). It is **not signed off**: arrivals are
still dropped where a read at the same edge forces the write into a full
bank, which no rule inside the two single-port banks avoids (Design review,
F1), and the goals on evictions and dropped arrivals stand open (Status).

The derivative `fqs_sq64` is the same block with the requirements' own
count of 64 subqueues, in an outline of its own (167.6 by 250.3 um), with
identification values of its own (doc/plan.rst, Derivative fqs_sq64;
doc/integration.rst). Its layout is built from the repaired RTL. It is not
signed off, and release 3.0 has not been made: its whole sign-off run gave
SIGNOFF OPEN with every check passed but the goals, where the goals of
design review row F1 stand open as for the block and the mutant goals stay
open because the sign-off's own proof does not finish on some harmless
mutants at this size (Status).

The speed grade `fqs_900` is the block's repaired RTL at 900 MHz (1.111
ns) in release 2.0's outline, with its pins and abstract, so that either
grade takes the same place in the chip (doc/plan.rst, Speed grade
fqs_900). Its layout is built from the repaired RTL. It is not signed off,
and release 4.0 has not been made: every check of its last sign-off run
passed but the goals, where the two goals of design review row F1 stand
open as for the block (Status).

![placed layout](doc/layout.png)

The picture shows release 2.0's placed block (153.5 by 229.2 um) with its
spare cells, which release 2.1 keeps in place:
the ten pool macros in five columns at the top, with the header columns in
face-to-face pairs around their pin channels, the two link-memory copies in
the control area below, enqueue pins on the west edge, dequeue pins on the
east edge, and the rest on the south edge.

## Status

### Release 2.2 candidate

The release 2.2 candidate is **not signed off**, and no release was made.
`make signoff SIGNOFF_FLAGS=--record`, run end to end in a fresh clone of
commit 601049f beside the lock with an empty HOME (run rel23,
runs/repair_2.2.rst, 53 minutes), gave `SIGNOFF OPEN fqs (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record`.
Every check passed but `goals`, where the eviction figure and the dropped
arrivals miss their goals of 100% and 0, both listed in signoff/pending
with their cause. The lock was compared. All nine own checks passed.
Every layout stage was up to date: `make views` had built the layout from
an empty build folder in the same clone at commit 7da734d, whose layout
inputs equal 601049f's, in 3 minutes, with the same final DEF as before
(910a1a16...) and views byte for byte. The
figures below are those of run rel23 and of its own checks unless a row
says otherwise; "bench" is the project's bench on the repaired RTL. They
equal those of the earlier run rel22e (commit f5a6909) but for the bench's
case F, which adds 44 dropped arrivals, and control mutant 102, which the
sign-off's proof now settles.

![placed layout of the release 2.2 candidate](doc/layout_2.2.png)

The picture, drawn by `make picture` from the candidate's placed layout
with its spare cells, shows release 2.0's floorplan, which the candidate
keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue and dequeue rates | 100% each | 100%, 100% | bench, virus window |
| Evictions per arrival at the threshold, lowest of six windows | 100% | **50.52%**, at threshold 512 with grants in two cycles of three (917 victims of 1,815 arrivals at the threshold); 100% in every window at 448 and without grants; open | bench |
| Dropped arrivals | none | **6,239** in the workload run: 6,150 in its windows at threshold 512, 44 in case F at the default threshold with 300 headers stored, 45 between the windows; none in the window at 448 with grants in two cycles of three (release 2.1: 5.1% of evictions); 43, 80 and 227 in the phases with a grant in every cycle of random seeds 3 and 4 and of the scan hold run; open | bench |
| Case A (arrivals split by length, then a grant every cycle) | no arrival dropped | none (release 2.1: 42) | bench, directed run |
| Case F (300 headers of one subqueue, then each arrival sent to a subqueue by the bank that the same cycle's grant reads) | no arrival dropped | **44**, the first reported 372 cycles after the first grant with 301 headers held and the threshold of 448 not reached; counted in the dropped arrivals above; open | bench, workload run |
| MBIST start and abort with `tck` stopped low after the falling edge (cases C and D) | as specified | pass (release 2.1: no start, no abort) | bench, MBIST run |
| Counter read across a short `rst_n` pulse (case E) | one count, or 0 with an error | 24 pulse placements, snapshot assertion held | bench, resets run |
| `STATUS` bits 0 and 1 after an opening or an MBIST start | old value before 3 `pclk` less 2 `clk` cycles, new value after 3 `pclk` plus 1 `clk` cycle | every read outside the window as specified, at 8 openings after `rst_n`, 3 with `presetn` held low and 6 MBIST starts | bench, apb, resets and MBIST runs |
| Ports open after `rst_n`, or after `presetn` held low | within 100 `clk` cycles, or 6 `pclk` cycles after `presetn` | 2 to 15 `clk` cycles after `rst_n`; 25 to 30 ns inside the bound after `presetn` | bench, apb and resets runs |
| `THRESHOLD` and `QUANTUM` across an APB reset | kept while `presetn` is low, reset values within 6 `pclk` cycles | as specified; `QUANTUM` seen in the order of grants, which differs from the other value's in 72 steps with `presetn` low and in 16 after the bound (run bench24) | bench, resets run |
| Configuration write set up in the first `pclk` cycle after `presetn` rises | in use when it completes and read back, at most two added wait states | as specified: 5 wait states for `THRESHOLD` and for `QUANTUM` with the core running, 2 with the core in reset (run bench24) | bench, resets run |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| No memory enabled while `scan_en` is 1 | every enable pin at 0 | 14 pins at 0 on all 447 `clk` edges of the flush; at 0 through 100 cycles in traffic and 100 in the memory test | own (scan flush), bench (`test=scan_hold,seed=5`) |
| Setup, every mode, SS | slack >= 0; goal +50 ps | +67.8 ps (func, capture and mbist), shift +3166.3 ps | sign-off |
| Hold, every mode, SS and FF | slack >= 0; goal +5.0 ps | +5.4 ps at FF (`enq_hdr[501]` into its input register), +24.0 ps at SS (run rel22c, hold margin 10 ps: +7.0 ps with 369 hold cells) | sign-off |
| Cells inserted for hold | at most 300 | 281 (at margins of 7 and 10 ps: 170 and 369) | own (check_cells) |
| Standard cells other than spare cells and taps | at most 41,577 | 38,580 (37,690 function, 609 delay-cell port buffers, 281 hold) | own (check_cells) |
| Spare cells | 0.5 to 1%, every cell within 30 um of a group | 455 in 35 groups, largest distance 28.11 um | own (check_spares) |
| Static IR drop at virus power | 2.4% per rail; goal 0.90% | VDD 0.68% (4.73 mV), VSS 0.78% (5.49 mV) | sign-off |
| Power at the virus | goal 63.7 mW | 63.5 mW (63.52), 42.7 mW of it in the memories (release 2.1: 62.8 mW) | sign-off |
| Clock tree | recorded | `clk` insertion 218.1 ps at SS, skew 28.1 ps | sign-off |
| SLVT share | at most 25% of cells | 3.7% | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 191 | own |
| Scan capture | no unknown captured after the memory test, no preset | none in 2,048 loads | own |
| No unknown control output after reset | none | none (3 seeds, four-state) | own |
| Outline and abstract | release 2.0's | die 153.468 by 229.230 um (35,179 um2), LEF byte for byte release 2.0's | own (check_abstract), sign-off |
| Instances | about 50,000 | 46,391 without fill (38,580 cells, 455 spare cells, 7,344 taps, 12 macros); 32,998 cells and 6,054 registers after synthesis | final layout, synthesis |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | goal 99.0% lines, 99.4% branches | 99.1% lines, 99.5% branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control (control mutant 102 proved harmless by the sign-off's proof in 14 s) | sign-off |

Known weaknesses of the candidate: hold at FF keeps only 0.4 ps over its
goal, on an enqueue input. An arrival is still dropped
where a read at the same edge forces its write into a full bank (Design
review, F1). That happens at threshold 512, where the pool has at most one
free slot and it lies in the bank last read, and at any threshold while
more than 256 headers are stored, as case F shows at the default settings
(44 arrivals dropped with 300 stored), which the design review gives
step by step from the bench's `+trace_case_f` option. The requirements allow no such loss,
and no rule inside two single-port banks serves it, so the eviction and
drop goals stand open. The snapshot and configuration acknowledges have
no reset of their own and clear only when `presetn` clears their requests,
with `clk` running. Case E cannot show a mixed snapshot in zero-delay
simulation, so the RTL's assertion stands in for it. The instruction
register's update on the falling edge of `tck` shows at the ports only at
a later edge, so no test checks it with `tck` stopped. The windows with
licensed grants give 300 samples each, and the bank-full directed case no
longer checks its set-up, which the alternating rule cannot build. The checks
of the read windows of `STATUS` bits 0 and 1 (apb, resets and MBIST runs)
catch a copy of the RTL with two added synchronizer stages on either bit
but not one with a single added stage, since no read completes in the
6 ns between the window's late bound and that copy's change. The checks of
the `presetn` bounds read `THRESHOLD`'s reset value through evictions and
`QUANTUM`'s through the order of grants, which shows a change of quantum 3
to 4 `clk` cycles after the step that takes it, and neither sees a change
in the quiet cycles just before `presetn` rises. With the core running, a
write set up just after `presetn` is held to the bench's general bound of
14 wait states, not to its own wait plus two (runs/apb_reset_config.rst). The memories have typical views only, so
paths through them, their power and their share of the IR drop are
estimates. The 256x128 memories' power adder is derived from the virus
run's Liberty figures, which the alternating banks raised.

### Release 2.1

Release 2.1 is **signed off** and delivered (tag `v2.1`, release note
doc/release_2.1.rst). `make signoff SIGNOFF_FLAGS=--release`, run end to
end in a fresh clone of commit b4ebb46 with an empty build folder (run
release-2.1, runs/eco_2.1.rst), rebuilt release 2.0's layout and the ECO on
it and gave SIGNOFF PASS under the release bars with nothing pending for
both configurations: release 2.0 (signoff/fqs.toml, 31 checks
passed) and release 2.1 (signoff/fqs_eco.toml, 32 passed), each
with the lock compared and its figures agreeing with its record run, in
every mode at SS and FF. The project's own checks passed on both layouts
(9 of 9 and 10 of 10). A rebuild of every layout in a fresh clone of
commit 7c96217 with an empty build folder and HOME (Building) gave release
2.0's and release 2.1's final DEFs byte for byte (19f868a5..., 26aee529...)
and views equal to views/ and views/2.1; no sign-off run was made on that
rebuild. Release 2.0
(tag `v2.0`, doc/release_2.0.rst) and
releases 1.2, 1.1 and 1.0 stay as tagged; Building gives the commit of each.

Figures come from commit b4ebb46 and run record-2.1 (`signoff run
signoff/fqs_eco.toml --record` on the same layout, runs/eco_2.1.rst), whose
figures run release-2.1 repeated, and from the own checks on the ECO
layout, unless a row says otherwise; release 2.0's figures are those of run
record-2.0 (runs/respin_2.0.rst). "Bench" is the workload run of the
patched copy's bench and "gate level" its runs of the bench on the final
netlist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue rate | 100% | 100% | bench, virus window |
| Sustained dequeue rate | 100% | 100% | bench, virus window |
| Evictions per arrival, pool full | 100% | 100% in the window without grants, the only window release 2.1's bench took, where no arrival can be dropped; the lowest of the six windows that the figure now takes reads 48.64% on release 2.1's RTL in the Verilator build that sign-off uses | bench |
| Dropped arrivals (full write bank) | none | 5.1% of evictions at the default threshold of 448, with grants in two cycles of three; missed | bench |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| `STATUS` bit 2 (`EVICTING`) | the window of doc/interface.rst | checked on every `STATUS` read | bench, gate level |
| No memory enabled while `scan_en` is 1 | every enable pin at 0 | 14 pins at 0 on all 446 `clk` edges of the flush (release 2.0: all 14 at 1); at 0 through 100 cycles in traffic and 100 in the memory test | own (scan flush), bench and gate level (run `test=scan_hold,seed=5`) |
| Metal-only ECO | no cell added, removed, resized or moved; at most 80 nets rerouted; M8, M9 and their vias unchanged | 0, 0, 0, 0; 32 nets; unchanged | sign-off (frozen) |
| Spare cells used | at most 45 | 13 in 5 groups, 407 left other than tie cells | own (check_spares), ECO stage |
| Setup, every mode, SS | slack >= 0; release goal +50 ps | +62.5 ps (func, capture and mbist), shift +3165 ps; release 2.0 +62.6 ps; gated enables +72.5 ps at worst (2.0: +119.8 ps) | sign-off |
| Hold, every mode, SS and FF | slack >= 0; release goal +5.0 ps | +6.5 ps at FF, +27.1 ps at SS, as release 2.0; gated enables +37.0 ps at FF at worst (2.0: +11.8 ps) | sign-off |
| Cells inserted for hold, every stage | at most 300 | 249 (139 on chain hops, 110 on enqueue inputs), release 2.0's | own (check_cells), flow logs |
| Standard cells other than spare cells and taps | at most 41,577 | 38,122 (37,265 function, 608 delay-cell port buffers, 249 hold), release 2.0's | own (check_cells) |
| Spare cells | 0.5 to 1%, every cell within 30 um of a group | 455 in 35 groups (1.2%), largest distance 28.2 um | own (check_spares) |
| Static IR drop at virus power | 2.4% per rail; release goal 0.77% VDD, 0.90% VSS | VDD 0.66% (4.65 mV), VSS 0.77% (5.38 mV), as release 2.0 | sign-off; maps in doc/ir |
| Static IR drop at 1.25 times virus power | 3% per rail | VDD 0.83%, VSS 0.96% | sign-off, scaled |
| Power at the virus | release goal 62.9 mW | 62.8 mW, 42.1 mW of it in the memories (release 2.0: 62.8 mW) | sign-off |
| Memory BIST through the TAP, final netlist | passes, and fails on a faulty memory | passes; the fault run fails as expected on each of the twelve memories faulted in turn, then passes clean | gate level |
| Outline and abstract | release 2.0's | die 153.468 by 229.230 um, LEF byte for byte release 2.0's | own (check_abstract) |
| SLVT share | at most 25% of cells | 3.2% | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 190, release 2.0's | own |
| Scan shift through every chain | passes | passes (final netlist) | own |
| No unknown value captured in capture mode | none | none in 2,048 loads, after the memory test through the TAP and with no preset | own (scan-capture) |
| No unknown control output after reset | none | none (3 seeds, four-state, patched RTL) | own |
| Starting utilization, 3:2 outline | 53% | 52.9% planned in the kept outline; 53.9% at global placement; 54.7% final | flow/floorplan.tcl, sign-off |
| Die area | 34,700 to 35,300 um2 | 35,179 um2 (153.5 by 229.2 um) | sign-off |
| Instances | about 50,000 | 45,933 without fill (38,122 cells, 455 spare cells, 7,344 taps, 12 macros) | final layout |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | 90% lines and branches | 99.1% lines, 99.5% branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control; the draw held two gate lines, both caught | sign-off |

Nothing of release 2.1 was open in signoff/pending when it was released.

Known weaknesses and estimates: the bench misses one fault of the head-slot
logic. Where a pick's resolve and an arrival land on the same list in one
step and the resolve brings the list's tail, a head slot that takes the
resolve's value instead of the arrival's delivers a header that has gone.
Release 2.0's locked bench takes a list through that step only on subqueue
2, so a copy with the fault on subqueue 16, list 0 passes all twelve runs
(review row D10, runs/sq64_mutant28.rst). The derivative's bench patch has
a directed test for it, and the locked bench was not changed. The memories have typical views only, so
paths through them, their power and their share of the IR drop are
estimates. Capture cycles have `scan_en` at 0 and still read and write the
memories at addresses from the loaded flops, so what the memory test left is
kept through shifting only (review row T5). The capture check after the
memory test passes on release 2.0's netlist as well, because the memory
models ignore a write with an unknown enable or address, so it does not
show the change; the scan flush's memory enable check does. A memory test
run while `scan_en` is 1 tests nothing, and its result is not defined. The
path from `scan_en` to the gates is held by case analysis in every mode and
not timed, as its paths to the scan flops are not. The flow reads hold on
its worst port paths 0.8 to 1.8 ps below sign-off, not within the 1 ps aimed
at, because the sign-off helper picks a different reference register in the
router's sessions than in sign-off's (runs/respin_2.0.rst); the flow is the
pessimistic one, and it reads setup 24 ps below sign-off. The capture check
pulses `clk` before `pclk` and does not try the other order. Simulation
never resolves the first synchronizer stage of `STATUS` bit 2 to the old
value, so the older end of the bit's window is shown by reasoning
(doc/release_1.2.rst), not by a run, and no bench run reads `STATUS` across
the start of an MBIST run. RTL simulation cannot show a mix of configuration
bits under an APB reset, only the value the core ends on. The remaining
local IR peaks lie at the link memories and at the top of the first pin
channel, whose VSS bump lies partly off the die (runs/ir_hot_spots.rst).

The RTL of release 2.0 is the RTL frozen at commit 1e26c69 with `STATUS`
bit 2 (commit d7ae462), and release 2.1's is that RTL with eco/rtl.patch.
Synthesis of release 2.0's RTL gives 32,488 cells (6,040 registers) and
17,265 um2 with the macros. Release 2.1's RTL is synthesized only for the
equivalence check of the ECO netlist, which holds release 2.0's cells and
13 spare cells; sign-off counts 33,133 cells in that synthesis and 32,476 in
release 2.0's. The RTL of the release 2.2 candidate is rtl/ as of commit
90fd878: release 2.1's RTL with the gating folded in and the three repairs.
Later RTL changes need a reason from a report, a review or a failing test.
The specification was changed during the work, each time with its reason in
the design review: the memory test starts on a 0-to-1 change of its
control bit and a core reset clears its result, the first APB access after
`presetn` may wait up to two cycles, picked headers are never evicted, a
full write bank drops the arrival, no memory is enabled while `scan_en`
is 1, a subqueue's headers alternate between the banks where the choice is
free, and the TAP's updates take the falling edge of `tck`.

### fqs_sq64

`fqs_sq64` is **not signed off**, and release 3.0 has not been made (there
is no tag `v3.0`). Its layout is built from the RTL in the tree, which holds
the repairs of the release 2.2 candidate, with leakage recovery on the
routed layout (runs/sq64_leakage.rst) and hold repair at FF kept off the
nets that are short of setup at SS (runs/sq64_repaired_layout.rst).

Run relsq64b, `make sq64-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`
in a fresh clone of commit 4f446bc with an empty HOME and build folder,
built the layout again (final DEF 67d6ea7d..., views equal to views/sq64
byte for byte) and gave SIGNOFF OPEN: 29 checks passed, the goals are
open with only the four goals listed in signoff/pending failing, and
`frozen`, `antenna`, `levels` and `record` had nothing to judge. The run
took 4 hours 8 minutes, nearly all of it in the timing audit behind `sdc`,
`constrained`, `exceptions` and `clocks`, which ran its four modes side by
side, each on one thread, for 3 hours 11 minutes to 3 hours 33 minutes, since each path search from an input takes about
ten times as long on this layout as on fqs_900's (run audit-probe,
runs/sq64_repaired_layout.rst). It wrote runs/signoff.csv. The eight own
checks passed on the same layout in run relsq64p.

The mutants check caught 28 of 30 drawn mutants and 19 of 20 control
mutants, against the goals of 30 and 20. The survivors, mutants 11 and 28
and control mutant 109, each hold a clock gate open whose registers then
reload their own values: no subqueue at or above the gate's index is in the
early enable set, and neither a wrap of the age counter nor `active_all` is
on, so no test can catch them. The sign-off's proof of such a mutant runs
under a fixed limit of CPU time and did not finish on these, as in every
run since record-sq64-2 (runs mut-sq64, mut23-sq64, mut24-sq64, mut25-sq64
and relsq64b among them). The goal rows stand in signoff/pending with a
reason that starts
with `tool:`, and what stands in for the proofs is the flow state's
assertion that every subqueue that changes in a step is in that set, which
every bench run checks in every cycle. Mutant 28 of the first record was a
real fault that the bench missed, and a directed test now catches it
(runs/sq64_mutant28.rst).

![placed layout of fqs_sq64](doc/layout_sq64.png)

The picture shows the derivative's placed block with its spare cells, on
the same plan as release 2.0's: the pool cluster in its five columns at the
top, centred in the wider die, the link memories in the larger control area
below it, and the pins on the same edges in the same order.

Figures are those of run relsq64b, which equal those of run relsq64p on
the same layout, and of relsq64p's own checks, unless a row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue and dequeue rates | 100% each | 100%, 100% | bench, virus window |
| Evictions per arrival at the threshold, lowest window | 100% | **53.79%**, open as for the block (design review, F1) | bench |
| Dropped arrivals | none | **6,205** in the workload run, 44 of them in case F at the default threshold; open as for the block (design review, F1) | bench |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| No memory enabled while `scan_en` is 1 | every enable pin at 0 | the flush and the `scan_hold` run pass | own (scan flush), bench and gate level |
| Setup, every mode, SS | slack >= 0; goal +50 ps | +66.0 ps (func, capture and mbist, `deq_grant` into the pick queue), shift +3144.2 ps | sign-off |
| Hold, every mode, SS and FF | slack >= 0; goal +5.0 ps | +7.3 ps at FF (`enq_hdr[18]` into its input register), +24.1 ps at SS | sign-off |
| Hold cells | at most 1% of the standard cells (690) | 104 | own (check_cells) |
| Standard cells other than spare cells and taps | at most 20% over synthesis (69,329) | 67,473 (66,761 function, 608 delay-cell port buffers, 104 hold) | own (check_cells) |
| Spare cells | 0.5 to 1%, every cell within 30 um of a group | 546 in 42 groups (0.81%), largest distance 28.46 um | own (check_spares) |
| Static IR drop at virus power | 2.4% per rail; release goal 0.95% | VDD 0.67% (4.70 mV), VSS 0.79% (5.54 mV) | sign-off; maps in doc/ir |
| Power at the virus | recorded | 68.2 mW, 42.6 mW of it in the memories; leakage 1.66 mW at TT | sign-off |
| Memory BIST through the TAP, final netlist | passes, and the fault run fails on each memory | passes at both netlists from four start states; the five faults of the `faults` check are each caught | sign-off (gatesim, faults) |
| SLVT share | at most 12% of cells (the requirements allow 25%) | 7.0% | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 325 | own |
| Scan shift and capture | flush passes; no unknown captured after the memory test, no preset | passes | own |
| No unknown control output after reset | none | none (3 seeds, four-state) | own |
| Outline | 3:2 at 53% of the netlist entering placement; die area 41,605 to 42,445 um2 | 53.0% planned; 167.562 by 250.290 um, 41,939 um2 | flow/floorplan.tcl, sign-off |
| Instances | recorded | 56,663 cells and 10,232 registers after synthesis; 67,473 standard cells, 546 spare cells, 7,734 taps and 12 macros in the layout | synthesis, final layout |
| Clock tree | recorded | 10,244 clock pins; `clk` arrival at SS 252.1 ps, the mean over the 1,307 port registers, port skew at most 17.1 ps (limit 60.25 ps); clock slew at most 31.0 ps | sign-off |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | 99.0% lines, 99.4% branches | 99.09% lines, 99.48% branches | sign-off |
| Mutants caught | goal 30 of 30 and 20 of 20 control | 28 of 30 and 19 of 20 control (open, tool; runs relsq64b and mut25-sq64) | sign-off |

Known weaknesses of the derivative: besides the open goals, a whole
sign-off run takes over four hours, against about an hour for the block,
and why each path search is ten times slower than fqs_900's was not
traced beyond the design's size. Hold at FF keeps +7.3 ps on an enqueue input. The
flow reads setup at SS 6 ps below sign-off on this layout (+60.0 against
+66.0 ps).

### fqs_900

`fqs_900` is **not signed off**, and release 4.0 has not been made (there
is no tag `v4.0`). It is the block's RTL in rtl/, which holds the repairs
of the release 2.2 candidate, synthesized and laid out for 1.111 ns in
release 2.0's outline with its pins and abstract, with release 2.0's repair
margins but hold repaired to 10 ps at FF, gate inputs timed alone in the
last stage and the chains ordered by clock net (doc/plan.rst, Speed grade
fqs_900; runs/900_closure.rst, runs/900_repair.rst).

`make 900-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=6`, run end to end
in a fresh clone of commit 04d2600 with an empty HOME and build folder
(run rel900c, 66 minutes), gave `SIGNOFF OPEN fqs_900 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record`.
Every check passed but `goals`, where the eviction figure and the dropped
arrivals miss their goals for the cause of design review row F1, which the
block shares, and signoff/pending lists both. All nine own checks passed.
The layout was built from an empty build folder in that run, with the same
final DEF as in run rel900b at commit 5edc6d2 (06896c63...) and LEF and
Liberty views equal to views/900 byte for byte. The sign-off's proof of
control mutant 102 runs close to its limit of 20 s of CPU time: rel900c
settled it (20 of 20 control mutants), while rel900b, with other runs
sharing the machine, stopped it at the limit and failed the goal with 19 of
20, so a later run can read that goal either way. No test can catch that
mutant, for the reason given for the derivative above. The run before,
rel900 at commit 7584021, had missed the hold goal by 0.04 ps on an enqueue
input, which the hold margin of 10 ps mended.

![placed layout of fqs_900](doc/layout_900.png)

The picture, drawn by `make 900-picture` from the placed layout with its
spare cells, shows the speed grade's block in release 2.0's outline and
floorplan.

Figures are those of run rel900c and of its own checks unless a row says
otherwise; run rel900b read the same figures but for the control mutants.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue, dequeue and eviction rates | 100% each, at 1.111 ns | 100%, 100%; evictions per arrival **50.52%** in the lowest window and **6,239** dropped arrivals, both open as for the block (design review, F1) | bench (the bench's clock at 1.112 ns, the simulator's 1 ps precision) |
| Grant to header | 4 cycles, every header | 4 cycles, checked on every header | every bench run |
| Setup, every mode, SS | slack >= 0; goal +30 ps | +41.5 ps (func, capture and mbist, an age-matrix row into the link memory's dequeue read address), shift +3184.5 ps | sign-off |
| Hold, every mode, SS and FF | slack >= 0; goal +5.0 ps | +6.1 ps at FF (a header bank's write data), worst port `enq_hdr[445]` +6.7 ps; +16.8 ps at SS | sign-off |
| Hold cells | at most 1% of the standard cells (415) | 400 | own (check_cells) |
| Standard cells other than spare cells and taps | at most 41,577 | 39,277 (38,269 function, 608 delay-cell port buffers, 400 hold) | own (check_cells) |
| Spare cells | 0.5 to 1%, every cell within 30 um of a group | 442 in 34 groups, largest distance 28.17 um | own (check_spares) |
| Static IR drop at virus power | 2.4% per rail; release goal 1.19% | VDD 0.736% (5.15 mV), VSS 0.898% (6.29 mV) | sign-off; maps in doc/ir |
| Power at the virus | recorded | 69.83 mW, with the 256x128 memories' adder of 1.22 mW each derived at 900 MHz | sign-off |
| Clock tree | recorded | `clk` latency 212.0 ps at SS, skew 32.9 ps; port skew at most 20.6 ps (limit 55.6 ps); clock slew at most 27.7 ps | sign-off |
| Memory BIST through the TAP, final netlist, at 1.111 ns | passes, and the fault run fails on each memory | passes at both netlists from four start states; the four faults of the `faults` check are each caught | sign-off (gatesim, faults) |
| SLVT share | at most 25% of cells | 4.7% | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 191 | own |
| Scan shift and capture | flush passes; no unknown captured after the memory test, no preset | passes | own |
| No unknown control output after reset | none | none (3 seeds, four-state) | own |
| Outline and abstract | release 2.0's; die area 35,170 to 35,190 um2 | 35,179 um2, LEF byte for byte release 2.0's | own (check_abstract), sign-off |
| Instances | recorded | 33,086 cells after synthesis; 39,277 standard cells, 442 spare cells, 7,344 taps and 12 macros in the layout | synthesis, final layout |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | 99.0% lines, 99.4% branches | 99.09% lines, 99.48% branches | sign-off |
| Mutants caught | 30 of 30 and 20 of 20 control | 30 of 30 and 20 of 20 control (19 of 20 in run rel900b, where the proof of control mutant 102 stopped at its CPU limit) | sign-off |

The three products side by side:

| Figure | fqs (2.1) | fqs_sq64 (3.0 candidate) | fqs_900 (4.0 candidate) |
|---|---|---|---|
| Subqueues, clock | 32, 1.205 ns | 64, 1.205 ns | 32, 1.111 ns |
| Die | 153.5 by 229.2 um (35,179 um2) | 167.6 by 250.3 um (41,939 um2) | 153.5 by 229.2 um (35,179 um2) |
| Cells after synthesis, registers | 32,488, 6,040 | 56,663, 10,232 | 33,086, 6,054 |
| Standard cells in the layout, hold cells | 38,122, 249 | 67,473, 104 | 39,277, 400 |
| Setup SS, hold FF | +62.5 ps, +6.5 ps | +66.0 ps, +7.3 ps | +41.5 ps, +6.1 ps |
| Power at the virus | 62.8 mW | 68.2 mW | 69.8 mW |
| Worst IR drop | 0.77% (VSS) | 0.79% (VSS) | 0.90% (VSS) |
| SLVT cells | 3.2% | 7.0% | 4.7% |
| Longest scan chain | 190 | 325 | 191 |
| Signed off | yes | no (F1 and mutant goals open) | no (F1 goals open) |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `fqs` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, four-state and scan benches, macro and clock-gate models, and in tb/memories the memory models that report their enables to the bench |
| constraints/ | one SDC per mode (func, shift, capture, mbist) over a shared file, and in constraints/900 those of the speed grade at 1.111 ns |
| flow/ | one layout script per stage |
| views/ | the LEF and the slow and fast Liberty of the release 2.2 candidate (`make views`), in views/2.1 those of release 2.1 (`make eco-views` at commit 0a411b2), in views/sq64 those of fqs_sq64 (`make sq64-views`), in views/900 those of fqs_900 (`make 900-views`), and in views/eco those of release 1.2 |
| eco/ | release 2.1's RTL and bench patches on release 2.0, and the checksum of release 2.0's final layout that its ECO started from; with flow/eco_gate.tcl they run at commit 0a411b2 and are outside the build |
| sq64/ | the derivative's RTL and bench patches |
| 900/ | the speed grade's bench patch |
| tools/ | everything that names a particular tool: see tools/README.rst |
| scripts/ | stage runner, floorplan, abstract, SLVT, cell count, spare cell, scan and IR-map checks, IR figures by place, bump feed points, a bank-level model of the write-bank rule with a staging buffer, CI steps |
| signoff/ | sign-off configurations of the block (fqs.toml), of release 2.1's ECO (fqs_eco.toml, run at commit 0a411b2), fqs_sq64 (fqs_sq64.toml) and fqs_900 (fqs_900.toml), the specification's limits, bump feed points, open items |
| doc/ | specification, plan, design review, integration notes, IR maps, release notes |
| runs/ | table and records of the runs that decided something |
| tests/cases/ | test inputs written by the project, each seen failing a check |

## Tools

The sign-off is the machine's `signoff` command, which the project needs
installed; only its verdict SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run through the tools named in
tools/README.rst, which also gives their versions and the step each runs.
The flow also needs OpenROAD (pictures), KLayout (the GDS merge and the IR
maps), Verilator, Python 3 with NumPy, GNU make, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Building

build/ should be a link to a folder outside the checkout (for example under
/var/cache), because the layout databases are large.

| Command | What it does |
|---|---|
| `make views` | the block from rtl/ (the release 2.2 candidate): synthesis to GDS, LEF, Liberty (slow and fast), netlist, SPEF of each corner and SDC of each mode under build/flow/views |
| `make sq64-views` | the derivative fqs_sq64: its patched copy in build/sq64/tree, then the same flow and views under build/sq64/flow/views; `make sq64-TARGET` runs any target on the derivative |
| `make 900-views` | the speed grade fqs_900: its patched copy in build/900/tree, then the same flow and views at 1.111 ns under build/900/flow/views; `make 900-TARGET` runs any target on the speed grade |
| `make signoff` | the block's layout, the sign-off run of signoff/fqs.toml with `SIGNOFF_JOBS` jobs (8), then the project's own checks on the layout; `SIGNOFF_FLAGS=--record` records the run's figures, and `SIGNOFF_FLAGS=--release`, in a later run, applies the release bars against them. `make sq64-signoff` and `make 900-signoff` do the same for the derivative and the speed grade |
| `make ci` | the landing checks below |

Every release is rebuilt from its commit, since a clone does not carry the
tags: check out the commit in a clean checkout, then run `make signoff`.

| Release | Commit | Tag | What `make signoff` builds and signs off there |
|---|---|---|---|
| 1.0 | 38926cd | `v1.0` | release 1.0 |
| 1.1 | b352ca1 | `v1.1` | release 1.1 |
| 1.2 | 73dd0f6 | `v1.2` | release 1.1 and its ECO, release 1.2 |
| 2.0 | b89c7d0 | `v2.0` | release 2.0 |
| 2.1 | b4ebb46 | `v2.1` | release 2.0 and its ECO, release 2.1 |
| 3.0 candidate | 7f891cc | none | release 2.0 and its ECO, release 2.1, fqs_sq64 (not signed off) |
| 3.0 and 4.0, not made | 0a411b2 | none | release 2.0 and its ECO, release 2.1, fqs_sq64 and fqs_900 (neither signed off while its mutant row is open) |
| 2.2 candidate | main | none | the block from the repaired RTL (not signed off while its eviction and drop goals are open) |

The chip takes release 2.1's views from views/2.1; views/ holds the
release 2.2 candidate's, and views/eco keeps release 1.2's, against which
the abstract check compares each new LEF. Release 2.1's ECO targets (`make
eco-views`), eco/ and flow/eco_gate.tcl run at commit 0a411b2, and the later
tree builds the block from rtl/, which holds the gating.

Run release-3.0 was `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
of commit 7f891cc beside the lock, with an empty build folder and HOME (143
minutes). It rebuilt the three layouts with final DEFs equal byte for byte
to the workspace's (release 2.0 19f868a5..., release 2.1 26aee529...,
fqs_sq64 0cec6ab6...), gave SIGNOFF PASS for release 2.0 (31 checks) and
release 2.1 (32 checks) with the lock compared and each record agreeing,
and SIGNOFF FAIL for fqs_sq64 on the open mutant goal alone, which the
release bars do not allow open (30 checks passed, record 23 of 23). The own
checks passed on each layout (9, 10 and 8 checks), and make exited 2 because
of fqs_sq64's verdict. The commits after 7f891cc change only documents and
run records.

The builds of the four layouts, in a fresh clone of commit 7c96217 beside
the lock with an empty build folder and HOME (two make calls side by side at
eight threads each: release 2.0, its ECO and fqs_900 in one, fqs_sq64 in the
other), took 928 s and gave final DEFs of release 2.0 19f868a5... and
release 2.1 26aee529..., as released, fqs_sq64 db6dfb37... and fqs_900
7d42ac3d..., and every view that views/, views/2.1, views/sq64 and views/900
hold equalled the rebuilt one byte for byte. The sign-off's timing audit
(behind `sdc`, `constrained`, `exceptions` and `clocks`) then took hours a
mode on these layouts: about 2 hours 45 minutes without ending in each of
fqs_sq64's four modes, and 61 minutes for the one mode of fqs_900 that ran
alone (runs/sq64_leakage.rst, runs/900_closure.rst). At commit 0a411b2
`make signoff` therefore ran fqs_sq64's sign-off beside the other three.

Each stage reruns only when the content of its inputs changes. The flow
runs at a fixed thread count (`THREADS`, 8 by default), at which a run
repeats exactly: the clean run above rebuilt the same final layouts, byte
for byte, as the runs that wrote views/ and views/eco.

## Tests

`make ci` is the test command, and continuous integration runs it from an
empty build folder. It prints one line per step and closes with a count of
passed and failed steps:

1. `signoff run signoff/fqs.toml --only lock,design,bench,coverage,mutants`;
2. the flow through global placement (`make ci-flow`), which fails on an
   unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply, and holds the placed design to the
   outline, utilization, region densities and scan targets;
3. the equivalence check of that netlist against the RTL (`make lec`);
4. `signoff run signoff/fqs.toml --early` on the placed layout;
5. the four-state check of the control outputs (`make xcheck`);
6. the project's own checks, each on a bad input under tests/cases/, where
   each must fail: the floorplan, abstract, SLVT, cell count, spare cell,
   scan chain, capture and IR-map checks, the four-state check without a
   reset, the memory-test fault run on a copy whose link memory has lost its
   fail flag, the bench on a copy with release 1.1's APB unit, where the
   seven runs that read `STATUS` while the pool is at its threshold must
   fail on bit 2 and the other five pass, and the bench on three copies that
   each take back one repair of release 2.1's RTL, where the directed run
   must fail on case A's dropped arrivals, the MBIST run on a start with
   `tck` stopped low, or the resets run on the snapshot assertion, and the
   other eleven pass;
7. the spare cell check on a layout with a used cell that a list leaves
   out;
8. the run `test=scan_hold,seed=5` on copies whose 256x128 wrapper has lost
   its `scan_en` gate or has it ahead of the memory test's multiplexer,
   where it must fail;
9. the derivative's patched copy (`make sq64-tree`),
   `signoff run signoff/fqs_sq64.toml --only lock,design,bench` on it, its
   flow through global placement with the floorplan check against its sized
   outline (`make sq64-ci-flow`), the equivalence of that netlist
   (`make sq64-lec`), and `signoff run signoff/fqs_sq64.toml --early` on the
   placed layout. The floorplan check's case also holds the release
   floorplan against the derivative's outline, where it must fail. The
   derivative's bench also runs on a copy whose pick resolve overwrites the
   head slot that an arrival takes, where its directed run must fail;
10. the speed grade's patched copy (`make 900-tree`),
   `signoff run signoff/fqs_900.toml --only lock,design,bench` on it, its
   flow through global placement (`make 900-ci-flow`) and
   `signoff run signoff/fqs_900.toml --early` on the placed layout.

`tests/cases/apb_reset_config/run.sh` runs by hand, outside continuous
integration: the bench on five faulty copies of the APB unit and three
misuses of the bench around an APB reset, where the resets run alone must
fail in its check and the other eleven pass. Run apbcfg at commit 903b2d4
passed it, 8 of 8 in 8 minutes (runs/apb_reset_config.rst).

A local run of `.ci/run` on a fresh clone of commit 1a460d2, with an empty
HOME and a bare environment, passed 30 steps of 30 in 23 minutes (run
ci28). Earlier runs on commits cb171a0, a1cf432, 903b2d4, 905fed1,
f5a6909, f3793ce, 5878249 and 25834ec also passed 30 of 30; run ci27 on
commit 9a26d91 failed one step (runs/repair_2.2.rst).
