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

The delivered layout is release 2.0: the block implemented again from RTL
that holds release 1.2's late change (`STATUS` bit 2, `EVICTING`), in
release 1.2's outline and with its pins, so that the chip's floorplan and
the block's abstract do not change. Against release 1.2, which made that
change as an ECO on release 1.1's routed database, release 2.0 puts every
flop but the TAP's and the reset synchronizers' on the scan chains, adds 35
groups of spare cells for late changes in metal, and times hold at the ports
as the sign-off does, which took the hold cells from 3,247 to 249
(doc/plan.rst, runs/respin_2.0.rst).

![placed layout](doc/layout.png)

The picture shows the placed block (153.5 by 229.2 um) with its spare cells:
the ten pool macros in five columns at the top, with the header columns in
face-to-face pairs around their pin channels, the two link-memory copies in
the control area below, enqueue pins on the west edge, dequeue pins on the
east edge, and the rest on the south edge.

## Status

The block is **signed off** and released as 2.0 (tag `v2.0`, release note
doc/release_2.0.rst). `make signoff SIGNOFF_FLAGS=--release`, run end to
end in a fresh clone of commit 31a82df with an empty build folder
(run release-2.0, runs/signoff_2.0.rst), rebuilt the layout
and gave SIGNOFF PASS under the release bars with nothing pending: 31
checks passed, the lock compared and the figures agreeing with run
record-2.0 (frozen, antenna and levels not applicable), in every mode at SS
and FF. The project's own checks passed (9 of 9). Releases 1.2 (tag `v1.2`,
doc/release_1.2.rst), 1.1 (tag `v1.1`) and 1.0 (tag `v1.0`) stay as tagged.

Figures come from commit 31a82df and run record-2.0 (`make signoff
SIGNOFF_FLAGS=--record` on the same layout, runs/respin_2.0.rst), whose
figures run release-2.0 repeated, and from the own checks in the same
`make signoff`, unless a row says otherwise. "Bench" is its workload run and
"gate level" its runs of the bench on the final netlist.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue rate | 100% | 100% | bench, virus window |
| Sustained dequeue rate | 100% | 100% | bench, virus window |
| Evictions per arrival, pool full | 100% | 100% | bench, window without grants |
| Dropped arrivals (full write bank), share of evictions | as low as the reserve allows | 5.1% at the default threshold of 448 | bench, window with grants in two cycles of three |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| `STATUS` bit 2 (`EVICTING`) | the window of doc/interface.rst | checked on every `STATUS` read | bench, gate level |
| Setup, every mode, SS | slack >= 0; release goal +50 ps | +62.6 ps (func, capture and mbist), shift +3163 ps; release 1.2 +56.3 ps | sign-off |
| Hold, every mode, SS and FF | slack >= 0; release goal +5.0 ps | +6.5 ps at FF, +27.1 ps at SS; release 1.2 +13.1 and +36.8 ps | sign-off |
| Cells inserted for hold, every stage | at most 300 | 249 (139 on chain hops, 110 on enqueue inputs); release 1.2 3,247 | own (check_cells), flow logs |
| Standard cells other than spare cells and taps | at most 41,577 | 38,122 (37,265 function, 608 delay-cell port buffers, 249 hold); release 1.2 42,777 | own (check_cells) |
| Spare cells | 0.5 to 1%, every cell within 30 um of a group | 455 in 35 groups (1.2%), largest distance 28.2 um | own (check_spares) |
| Static IR drop at virus power | 2.4% per rail; release goal 0.77% VDD, 0.90% VSS | VDD 0.66% (4.65 mV), VSS 0.77% (5.38 mV); release 1.2 0.67% and 0.80% | sign-off; maps in doc/ir |
| Static IR drop at 1.25 times virus power | 3% per rail | VDD 0.83%, VSS 0.96% | sign-off, scaled |
| Power at the virus | release goal 63.7 mW | 62.8 mW, 42.1 mW of it in the memories | sign-off |
| Memory BIST through the TAP, final netlist | passes, and fails on a faulty memory | passes; the fault run fails as expected on each of the twelve memories faulted in turn, then passes clean | gate level |
| Outline and abstract | release 1.2's | die 153.468 by 229.230 um, LEF byte for byte release 1.2's, 12 macros at release 1.2's places | own (check_abstract) |
| SLVT share | at most 25% of cells | 3.2% | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 190; the three registers of bit 2 on chains 30 and 31 | own |
| Scan shift through every chain | passes | passes (final netlist) | own |
| No unknown value captured in capture mode | none | none in 2,048 loads, with the memories at 0 | own (scan-capture) |
| No unknown control output after reset | none | none (3 seeds, four-state) | own |
| Starting utilization, 3:2 outline | 53% | 52.9% planned in the kept outline; 53.9% at global placement; 54.7% final | flow/floorplan.tcl, sign-off |
| Die area | 34,700 to 35,300 um2 | 35,179 um2 (153.5 by 229.2 um) | sign-off |
| Instances | about 50,000 | 45,933 without fill (38,122 cells, 455 spare cells, 7,344 taps, 12 macros) | final layout |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | 90% lines and branches | 99.1% lines, 99.5% branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control | sign-off |

Nothing is open in signoff/pending.

Known weaknesses and estimates: the memories have typical views only, so
paths through them, their power and their share of the IR drop are
estimates. The flow reads hold on its worst port paths 0.8 to 1.8 ps below
sign-off, not within the 1 ps aimed at, because the sign-off helper picks a
different reference register in the router's sessions than in sign-off's
(runs/respin_2.0.rst); the flow is the pessimistic one. Shifting clocks the
memories with enables from the chains, so the capture check presets them
after the first load, and their read data are unknown in the first loads
after power-up; the memory enables are not held off in test mode. The
capture check pulses `clk` before `pclk` and does not try the other order.
No late change has been tried on the spare cells. Simulation never resolves
the first synchronizer stage of `STATUS` bit 2 to the old value, so the
older end of the bit's window is shown by reasoning (doc/eco.rst), not by a
run, and no bench run reads `STATUS` across the start of an MBIST run. RTL
simulation cannot show a mix of configuration bits under an APB reset, only
the value the core ends on. The remaining local IR peaks lie at the link
memories and at the top of the first pin channel, whose VSS bump lies partly
off the die (runs/ir_hot_spots.rst).

The RTL of release 2.0 is the RTL frozen at commit 1e26c69 with `STATUS`
bit 2 (commit d7ae462). Synthesis of it gives 32,488 cells (6,040
registers) and 17,265 um2 with the macros; release 1.1's gave 33,474 cells.
Later RTL changes need a reason from a report, a review or a failing test.
The specification was changed during the work, each time with its reason in
doc/design_review.rst: the memory test starts on a 0-to-1 change of its
control bit and a core reset clears its result, the first APB access after
`presetn` may wait up to two cycles, picked headers are never evicted, and a
full write bank drops the arrival.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `fqs` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, four-state and scan benches, macro and clock-gate models |
| constraints/ | one SDC per mode (func, shift, capture, mbist) over a shared file |
| flow/ | one layout script per stage |
| views/ | the LEF and the slow and fast Liberty of release 2.0's layout (`make views`), and in views/eco those of release 1.2 |
| tools/ | everything that names a particular tool: see tools/README.rst |
| scripts/ | stage runner, floorplan, abstract, SLVT, cell count, spare cell, scan and IR-map checks, IR figures by place, bump feed points, CI steps |
| signoff/ | sign-off configuration, the specification's limits, open items |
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
| `make signoff` | the views as above, the sign-off run of signoff/fqs.toml, then the project's own checks; `SIGNOFF_FLAGS=--record` records the run's figures, and `SIGNOFF_FLAGS=--release`, in a later run, applies the release bars against them |
| `make ci` | the landing checks below |

Earlier releases are rebuilt from their tags: `git checkout v1.2` (or
`v1.1`, `v1.0`) in a clean checkout, then `make signoff`, which at `v1.2`
builds release 1.1 and its ECO and signs off both. The chip takes release
2.0's views from views/; views/eco keeps release 1.2's, against which the
abstract check compares the new LEF.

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
   fail on bit 2 and the other five pass.

A local run of `.ci/run` on a fresh clone of commit a8a3f28 with an empty
HOME passed 17 steps of 17 in about 12 minutes (runs/signoff_2.0.rst).
