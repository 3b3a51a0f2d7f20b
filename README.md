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

The derivative `fqs_sq64` is the same block with the requirements' own
count of 64 subqueues, in an outline of its own (167.7 by 250.6 um), with
release 2.1's memory gating in its RTL and identification values of its
own (doc/plan.rst, Derivative fqs_sq64; doc/integration.rst). It is not
signed off: its sign-off passes every check but one goal, 30 of 30 mutants
caught, on which three mutants stay that the sign-off's own proof does not
finish at this size (Status).

![placed layout](doc/layout.png)

The picture shows release 2.0's placed block (153.5 by 229.2 um) with its
spare cells, which release 2.1 keeps in place:
the ten pool macros in five columns at the top, with the header columns in
face-to-face pairs around their pin channels, the two link-memory copies in
the control area below, enqueue pins on the west edge, dequeue pins on the
east edge, and the rest on the south edge.

## Status

The block is **signed off** and released as 2.1 (tag `v2.1`, release note
doc/release_2.1.rst). `make signoff SIGNOFF_FLAGS=--release`, run end to
end in a fresh clone of commit b4ebb46 with an empty build folder (run
release-2.1, runs/eco_2.1.rst), rebuilt release 2.0's layout and the ECO on
it and gave SIGNOFF PASS under the release bars with nothing pending for
both configurations: release 2.0 (signoff/fqs.toml, 31 checks
passed) and release 2.1 (signoff/fqs_eco.toml, 32 passed), each
with the lock compared and its figures agreeing with its record run, in
every mode at SS and FF. The project's own checks passed on both layouts
(9 of 9 and 10 of 10). Run release-3.0, from a fresh clone of commit
7f891cc, gave the same verdicts and layouts for both (Building). Release 2.0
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
| Evictions per arrival, pool full | 100% | 100% | bench, window without grants |
| Dropped arrivals (full write bank), share of evictions | as low as the reserve allows | 5.1% at the default threshold of 448 | bench, window with grants in two cycles of three |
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

Nothing is open in signoff/pending.

Known weaknesses and estimates: the memories have typical views only, so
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
release 2.0's. Later RTL
changes need a reason from a report, a review or a failing test. The
specification was changed during the work, each time with its reason in
doc/design_review.rst: the memory test starts on a 0-to-1 change of its
control bit and a core reset clears its result, the first APB access after
`presetn` may wait up to two cycles, picked headers are never evicted, a
full write bank drops the arrival, and no memory is enabled while `scan_en`
is 1.

### fqs_sq64

`fqs_sq64` is **not signed off**. Run record-sq64 (`signoff run
signoff/fqs_sq64.toml --record` in the workspace on commit bb0ac8d's
layout, runs/sq64_closure.rst) passed 29 checks, with the lock compared,
and failed the goals on `mutants_percent` alone: 27 of 30 mutants caught,
against the goal of 30 of 30 that release 2.1 reached. The item stands in
signoff/pending with a reason that starts with `tool:`. The mutants check
keeps a mutant that its proof cannot show harmless within 20 s of CPU, and
at 64 subqueues the proofs of the three survivors did not finish. Two of
them hold a clock gate open, whose registers reload their own values, so
no test can catch them. The third writes a list head that is not seen at
the ports in any run, also with four added tests that reach its step
(runs/sq64_closure.rst). In place of the proof stand the bench runs on
copies with the third change and, for the other two, the RTL's assertion
that the gate enables cover every change, which every bench run checks.
Release 2.1 stays the delivered layout.

![placed layout of fqs_sq64](doc/layout_sq64.png)

The picture shows the derivative's placed block with its spare cells, on
the same plan as release 2.0's: the pool cluster in its five columns at the
top, centred in the wider die, the link memories in the larger control area
below it, and the pins on the same edges in the same order.

Figures are those of run record-sq64 and of the own checks on the same
layout, unless a row says otherwise, and run release-3.0 repeated them
from a fresh clone (Building).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue, dequeue and eviction rates | 100% each | 100%, 100%, 100% | bench |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| No memory enabled while `scan_en` is 1 | every enable pin at 0 | 14 pins at 0 on all 580 `clk` edges of the flush; at 0 through the `scan_hold` run | own (scan flush), bench and gate level |
| Setup, every mode, SS | slack >= 0; goal +50 ps | +92.4 ps (func, capture, mbist, on `deq_grant` into the pick queue), shift +3170.7 ps; pick loop +126.9 ps | sign-off |
| Hold, every mode, SS and FF | slack >= 0; goal +5.0 ps | +5.7 ps at FF (pool write data into a 256x128 memory), +22.7 ps at SS | sign-off |
| Hold cells | at most 1% of the standard cells (690) | 106 | own (check_cells) |
| Standard cells other than spare cells and taps | at most 20% over synthesis (69,329) | 68,532 (67,817 function, 609 delay-cell port buffers, 106 hold) | own (check_cells) |
| Spare cells | 0.5 to 1%, every cell within 30 um of a group | 533 in 41 groups (0.77%), largest distance 27.1 um | own (check_spares) |
| Static IR drop at virus power | 2.4% per rail; release goal 0.93% | VDD 0.69% (4.81 mV), VSS 0.83% (5.83 mV); 0.86% and 1.04% at 1.25 times | sign-off; maps in doc/ir |
| Power at the virus | recorded | 68.4 mW, 42.2 mW of it in the memories | sign-off |
| Memory BIST through the TAP, final netlist | passes, and the fault run fails on each memory | passes; the fault runs fail as required | gate level, faults |
| SLVT share | at most 25% of cells | 21.7% | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 324 | own |
| Scan shift and capture | flush passes; no unknown captured after the memory test, no preset | passes; none in 2,048 loads | own |
| No unknown control output after reset | none | none (3 seeds, four-state) | own |
| Outline | 3:2 at 53% of the netlist entering placement; die area 41,605 to 42,445 um2 | 53.0% planned, 55% at global placement, 55.1% final; 167.724 by 250.560 um, 42,025 um2 | flow/floorplan.tcl, sign-off |
| Instances | recorded | 76,816 without fill (68,532 cells, 533 spare cells, 7,739 taps, 12 macros); 57,774 cells and 10,186 registers after synthesis | final layout, synthesis |
| Clock tree | recorded | insertion 237.9 ps at SS, skew 34.1 ps | sign-off |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | 99.0% lines, 99.4% branches | 99.1% lines, 99.5% branches | sign-off |
| Mutants caught | goal 30 of 30 and 20 of 20 control | 27 of 30 (open, tool), 20 of 20 control | sign-off |

The derivative's table against release 2.1:

| Figure | fqs (2.1) | fqs_sq64 |
|---|---|---|
| Subqueues | 32 | 64 |
| Die | 153.5 by 229.2 um (35,179 um2) | 167.7 by 250.6 um (42,025 um2) |
| Cells after synthesis, registers | 32,488, 6,040 | 57,774, 10,186 |
| Standard cells in the layout | 38,122 | 68,532 |
| Setup SS, hold FF | +62.5 ps, +6.5 ps | +92.4 ps, +5.7 ps |
| Power at the virus | 62.8 mW | 68.4 mW |
| Worst IR drop | 0.77% (VSS) | 0.83% (VSS) |
| Hold cells | 249 | 106 |
| Longest scan chain | 190 | 324 |

Known weaknesses of the derivative: besides the open mutant goal, hold at
FF keeps +5.7 ps, on the pool's write data into a 256x128 memory whose view
is typical only. The SLVT share is 21.7% of the 25% allowed, against 10.7%
on a run with the chains in location order, for a cause not traced. The
flow reads setup at SS about 24 ps below sign-off here, 15 ps of it from its
extraction (runs/setup_gap.rst). The IR drop needed no strap change, so
doc/ir has no before and after maps for it. The derivative's clean run from
a fresh clone, run release-3.0, passed every check but that goal (Building).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `fqs` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, four-state and scan benches, macro and clock-gate models |
| constraints/ | one SDC per mode (func, shift, capture, mbist) over a shared file |
| flow/ | one layout script per stage |
| views/ | the LEF and the slow and fast Liberty of release 2.0's layout (`make views`), in views/2.1 those of release 2.1 (`make eco-views`), in views/sq64 those of fqs_sq64 (`make sq64-views`), and in views/eco those of release 1.2 |
| eco/ | release 2.1's RTL and bench patches, and the checksum of release 2.0's final layout that its ECO starts from |
| sq64/ | the derivative's RTL and bench patches, applied after eco/'s |
| tools/ | everything that names a particular tool: see tools/README.rst |
| scripts/ | stage runner, floorplan, abstract, SLVT, cell count, spare cell, scan and IR-map checks, IR figures by place, bump feed points, CI steps |
| signoff/ | sign-off configurations of release 2.0 (fqs.toml), release 2.1 (fqs_eco.toml) and fqs_sq64 (fqs_sq64.toml), the specification's limits, bump feed points, open items |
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
| `make views` | synthesis to GDS, LEF, Liberty (slow and fast), netlist, SPEF of each corner and SDC of each mode under build/flow/views |
| `make eco-views` | release 2.1: the views above, then the ECO stage on release 2.0's final layout and the same views of the ECO layout under build/eco/views |
| `make sq64-views` | the derivative fqs_sq64: its patched copy in build/sq64/tree, then the same flow and views under build/sq64/flow/views; `make sq64-TARGET` runs any target on the derivative |
| `make signoff` | the three layouts and the patched copy's synthesis, the sign-off runs of signoff/fqs.toml (release 2.0), signoff/fqs_eco.toml (release 2.1) and signoff/fqs_sq64.toml (fqs_sq64) one after the other, then the project's own checks on each layout; `SIGNOFF_FLAGS=--record` records the runs' figures, and `SIGNOFF_FLAGS=--release`, in a later run, applies the release bars against them |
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

The chip takes release 2.1's views from views/2.1; views/ keeps release
2.0's, against which the abstract check compares release 2.1's LEF, and
views/eco keeps release 1.2's.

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
   fail flag, and the bench on a copy with release 1.1's APB unit, where the
   seven runs that read `STATUS` while the pool is at its threshold must
   fail on bit 2 and the other five pass;
7. release 2.1's patched copy (`make eco-tree`) and
   `signoff run signoff/fqs_eco.toml --only lock,design,bench` on it;
8. the spare cell check on a layout with a used cell that the ECO's list
   leaves out, and the run `test=scan_hold,seed=5` on copies whose 256x128
   wrapper has lost its `scan_en` gate or has it ahead of the memory test's
   multiplexer, where it must fail;
9. the derivative's patched copy (`make sq64-tree`),
   `signoff run signoff/fqs_sq64.toml --only lock,design,bench` on it, its
   flow through global placement with the floorplan check against its sized
   outline (`make sq64-ci-flow`), the equivalence of that netlist
   (`make sq64-lec`), and `signoff run signoff/fqs_sq64.toml --early` on the
   placed layout. The floorplan check's case also holds the release
   floorplan against the derivative's outline, where it must fail.

A local run of `.ci/run` on a fresh clone of commit f732233 with an empty
HOME passed 26 steps of 26 in 12 minutes 27 seconds, beside a sign-off run.
