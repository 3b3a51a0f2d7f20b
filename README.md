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

The delivered layout is release 1.2: release 1.1 with one late change,
`STATUS` bit 2 (`EVICTING`), made as an ECO on release 1.1's routed
database rather than as a new implementation (doc/eco.rst). The sources of
release 1.1 stay as released, and the change is two patches in eco/ and a
layout stage of its own.

![placed layout](doc/layout.png)

The picture shows the placed block of release 1.1 (153.5 by 229.2 um),
whose placement the ECO keeps: the ten pool macros in five columns at the
top, with the header columns in face-to-face pairs around their pin
channels, the two link-memory copies in the control area below, enqueue pins
on the west edge, dequeue pins on the east edge, and the rest on the south
edge. The ECO's 64 cells stand beside the APB logic at the south edge and
the occupancy and threshold registers.

## Status

The block is **signed off** and released as 1.2 (tag `v1.2`, release note
doc/release_1.2.rst). `make signoff SIGNOFF_FLAGS=--release`, run end to
end in a fresh clone of commit e4c6f18 with an empty build folder (run
release-1.2, runs/signoff_1.2.rst), rebuilt release 1.1 and the ECO on it
and gave SIGNOFF PASS under the release bars with nothing pending for both
configurations: signoff/fqs.toml on the release 1.1 layout (30 checks
passed) and signoff/fqs_eco.toml on the ECO layout (31 checks passed),
in every mode at SS and FF, each compared with its record in
runs/signoff.csv (runs record-1.1 and record-1.2). The project's own checks
passed on both layouts. Releases 1.1 (tag `v1.1`, doc/release_1.1.rst) and
1.0 (tag `v1.0`) stay as tagged.

Figures come from commit e4c6f18 and the runs named in each row, for the
release 1.2 layout unless a row says otherwise. Run "sign-off" is the
fqs_eco configuration of run release-1.2; "bench" is its workload run,
"gate level" its runs of the bench on the final netlist, and "own" the
project's own checks on the ECO layout in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue rate | 100% | 100% | bench, virus window |
| Sustained dequeue rate | 100% | 100% | bench, virus window |
| Evictions per arrival, pool full | 100% | 100% | bench, window without grants |
| Dropped arrivals (full write bank), share of evictions | as low as the reserve allows | 5.1% at the default threshold of 448 | bench, window with grants in two cycles of three |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| `STATUS` bit 2 (`EVICTING`), from release 1.2 | the window of doc/interface.rst | checked on every `STATUS` read, with occupancy at `THRESHOLD` minus one, at it and at 512, a `THRESHOLD` write while set, core reset, APB reset and MBIST while set | bench (apb, resets, mbist and random runs), gate level |
| Setup, every mode, SS | slack >= 0 | +56.3 ps (func, capture and mbist at SS), shift +3134.6 ps; release 1.1 +55.4 ps | sign-off |
| Hold, every mode, SS and FF | slack >= 0 | +13.1 ps (every mode at FF), +36.8 ps at SS; release 1.1 the same | sign-off |
| Static IR drop at virus power | 2.4% per rail | VDD 0.67% (4.71 mV), VSS 0.80% (5.58 mV); 1.71% and 1.77% before the hot-spot work (run ir-start-53) | sign-off (maps and table in doc/ir/, from run record-1.2 on the same layout) |
| Static IR drop at 1.25 times virus power | 3% per rail | VDD 0.84%, VSS 1.00% | sign-off, scaled |
| Power at the virus | | 63.7 mW, 42.1 mW of it in the memories | sign-off |
| Memory BIST through the TAP, final netlist | passes, and fails on a faulty memory | passes (final/test=mbist); the fault run fails as expected on each of the twelve memories faulted in turn, then passes clean (final/test=mbist,mbist_fault=...); both from three random starts and all ones | gate level |
| ECO size against the release 1.1 database | at most 80 cells added, 8 removed, 180 nets rerouted (runs/eco_1.2.rst) | 64 added, 2 removed, 0 moved or resized, 141 nets rerouted; ports, pins, outline, placement and clock tree kept | sign-off (frozen, goals) |
| SLVT share | at most 25% of cells | 3.0% (1,265 of 42,777) | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 190; the three new registers are on no chain (doc/eco.rst) | own |
| Scan shift through every chain | passes | passes (32 chains, ECO netlist) | own |
| No unknown control output after reset | none | none (3 seeds, four-state, patched RTL) | own |
| Starting utilization, 3:2 outline | 53% | 53.0% planned; 54.0% at global placement with the port buffers; 55.3% final | flow/floorplan.tcl, sign-off |
| Die area | 34,700 to 35,300 um2 | 35,179 um2 (153.5 by 229.2 um) | sign-off |
| Instances | about 50,000 | 50,133 without fill (42,777 cells, 7,344 taps, 12 macros) | final layout |
| Router and DRC violations | none | 0 router, 0 DRC | sign-off |
| Coverage | 90% lines and branches | 99.1% lines, 99.5% branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 control (release 1.1's draw: 30 of 30, 19 of 20) | sign-off |

Nothing is open in signoff/pending. The run records are runs/eco_1.2.rst
(the ECO and its record run) and runs/signoff_1.2.rst (the release run,
with the figures of both layouts side by side); the hot-spot work is in
runs/ir_hot_spots.rst and doc/ir.

Known weaknesses and estimates: the memories have typical views only, so
paths through them, their power and their share of the IR drop are
estimates. In release 1.1's mutant draw one control mutant survives (a
clock-gate enable of an age-matrix row stuck on, which no port can show);
the ECO configuration's draw proved that mutant equivalent and replaced
it. The ECO's three registers, the 28 gates in front of `u_apb.evicting`
and the two inverters between the synchronizer stages (33 cells) are not
tested by scan, and in capture the second synchronizer stage is an unknown
source for `u_apb.prdata_reg[2]`. Simulation never resolves the first
synchronizer stage to the old value, so the older end of the bit's window
is shown by reasoning (doc/eco.rst), not by a run; and no bench run reads
`STATUS` across the start of an MBIST run. RTL simulation cannot show a mix
of configuration bits under an APB reset, only the value the core ends on.
The remaining local IR peaks lie at the link memories and at the top of the
first pin channel, whose VSS bump lies partly off the die
(runs/ir_hot_spots.rst). The flow's own hold reading at the ports stays
about 8 ps above the sign-off's, because its port budgets count from a
register chosen for both corners at once; the ECO stage's margin of 13 ps
covers the gap, and the flow does not time the ports as the sign-off does
(runs/hold_margin.rst).

The RTL is frozen at commit 1e26c69. Synthesis of it gives 33,474 cells
(6,037 registers) and 17,299 um2 with the macros, of which the floorplan
counts 4,365 um2 of standard cells by their LEF sizes. The netlist entering
placement (with scan flops, taps and macros) at 53% and 3:2 gives a core of
151.3 by 227.1 um and a die of 153.5 by 229.2 um. Later RTL changes need a
reason from a report, a review or a failing test. The specification was
changed during the work, each time with its reason in doc/design_review.rst:
the memory test starts on a 0-to-1 change of its control bit and a core
reset clears its result, the first APB access after `presetn` may wait up
to two cycles, picked headers are never evicted, and a full write bank
drops the arrival.

Release 1.2's RTL is that RTL with eco/rtl.patch applied, which changes
rtl/fqs_apb.sv only. Synthesis of the patched RTL gives 32,476 cells, about
1,000 fewer than that of the released RTL (33,462 by the sign-off's count),
spread over many gate types across the design: logic optimization took a
different course; the ECO layout takes from that netlist only the cones of
the four registers in eco/registers.txt, and equivalence proves the ECO
netlist equal to the patched RTL.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `fqs` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, four-state and scan benches, macro and clock-gate models |
| constraints/ | one SDC per mode (func, shift, capture, mbist) over a shared file |
| flow/ | one layout script per stage |
| views/ | the LEF and the slow and fast Liberty of release 1.1's layout (`make views`), and in views/eco those of release 1.2 (`make eco-views`) |
| eco/ | release 1.2's patches of the RTL and the bench, and the registers whose next state the ECO changes |
| tools/ | everything that names a particular tool: see tools/README.rst |
| scripts/ | stage runner, floorplan, SLVT, scan and IR-map checks, IR figures by place, bump feed points, ECO tree and cone extraction, CI steps |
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
| `make views` | release 1.1: synthesis to GDS, LEF, Liberty (slow and fast), netlist, SPEF of each corner and SDC of each mode under build/flow/views |
| `make eco-views` | release 1.2: release 1.1 as above, then the patched copy under build/eco/tree, its synthesis, the ECO stage on release 1.1's routed database, fill, GDS and the same views under build/eco/views |
| `make signoff` | both releases as above, both sign-off runs one after the other (signoff/fqs.toml, then signoff/fqs_eco.toml), then the project's own checks on both layouts; `SIGNOFF_FLAGS=--record` records the runs' figures, and `SIGNOFF_FLAGS=--release`, in a later run, applies the release bars against them |
| `make ci` | the landing checks below |

Release 1.1 is built from rtl/, tb/ and the flow as tagged `v1.1`; those
files are unchanged since, so `make views` on any later commit rebuilds the
same layout. Release 1.2's design files are the copy in build/eco/tree, made
by `make eco-tree` from design.json, rtl/, tb/ and model/ with the patches
eco/rtl.patch and eco/bench.patch. The chip takes release 1.2's views, kept
in views/eco; views/ holds release 1.1's.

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
   each must fail, and the memory-test fault run on a copy whose link
   memory has lost its fail flag;
7. the patched copy of release 1.2, its synthesis and the cones that the
   ECO adds (`make eco-cells`);
8. `signoff run signoff/fqs_eco.toml --only lock,design,bench` on the
   patched copy;
9. the ECO's cone extraction on a new register missing from
   eco/registers.txt, where it must fail, and the patched bench on the
   released RTL, where the seven runs that read `STATUS` while the pool is
   at its threshold must fail on bit 2 and the other five pass.
