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
specified in doc/interface.rst, and the implementation in doc/plan.rst.

![placed layout](doc/layout.png)

The picture shows the placed block (158.0 by 236.0 um): the ten pool macros
in five columns at the top, with the header columns in face-to-face pairs
around their pin channels, the two link-memory copies in the control area
below, enqueue pins on the west edge, dequeue pins on the east edge, and the
rest on the south edge.

## Status

The whole sign-off run on commit 2c490d7 gave **SIGNOFF PASS** in every
mode and corner, and the project's own checks pass on the same layout. The
block is still **not declared signed off**, because `make signoff` has not
yet been run end to end from a clean checkout, and the IR hot-spot work (with
maps after it) is open. Both are listed in signoff/pending.

Figures come from commit 2c490d7 and the runs named in each row:
"sign-off" is `signoff run signoff/fqs.toml --record` on that commit
(runs/signoff.csv), "bench" its workload run, and "own" the project's own
checks of `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained enqueue rate | 100% | 100% | bench, virus window |
| Sustained dequeue rate | 100% | 100% | bench, virus window |
| Evictions per arrival, pool full | 100% | 100% | bench, window without grants |
| Dropped arrivals (full write bank), share of evictions | as low as the reserve allows | 5.1% at the default threshold of 448 | bench, window with grants in two cycles of three |
| Grant to header | at most 5 cycles | 4 cycles, checked on every header | every bench run |
| Setup, every mode, SS | slack >= 0 | +40.9 ps (func, capture, mbist at SS) | sign-off |
| Hold, every mode, SS and FF | slack >= 0 | +8.0 ps (every mode at FF) | sign-off |
| Static IR drop at virus power | 2.4% per rail | VDD 2.15%, VSS 2.29% | sign-off (maps in doc/ir/) |
| Power at the virus | | 64.4 mW, 42.0 mW of it in the memories | sign-off |
| SLVT share | at most 25% of cells | 4.6% (1,887 of 40,853) | own |
| Scan chains | at most 32, none over 400 flops | 32, longest 190 | own |
| Scan shift through every chain | passes | passes (32 chains, final netlist) | own |
| No unknown control output after reset | none | none (3 seeds, four-state) | own |
| Starting utilization, 3:2 outline | 53% | 53.0% planned, 50.9% placed | flow/floorplan.tcl, check_floorplan |
| Instances | about 50,000 | 48,337 without fill (40,853 cells, 7,472 taps, 12 macros) | final layout |
| Coverage | 90% lines and branches | 99.1% lines, 99.5% branches | sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 control | sign-off |

Open items, each with its figure and cause, are listed in signoff/pending.
The hot-spot work on the IR maps (straps, vias and clock-buffer spreading,
with maps before and after) has only its "before" maps so far. Known
weaknesses: the memories have typical views only, so paths through them,
power and IR drop are estimates; one mutant survives (a clock-gate enable of
an age-matrix row stuck on, which no port can show); the memory-test fault
run makes every macro model faulty at once, so a lost fail flag of a single
memory is not caught. The run record is runs/signoff_full.rst.

The RTL is frozen at commit 1e26c69. Synthesis of it gives 33,474 cells
(6,037 registers) and 17,299 um2 with the macros, of which the floorplan
counts 4,365 um2 of standard cells by their LEF sizes. At 53% utilization
and 3:2 that gives a core of 155.8 by 233.8 um and a die of 158.0 by 236.0
um. Later RTL changes need a reason from a report, a review or a failing
test.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `fqs` |
| model/ | reference model of the specification |
| tb/ | self-checking testbench, four-state and scan benches, macro and clock-gate models |
| constraints/ | one SDC per mode (func, shift, capture, mbist) over a shared file |
| flow/ | one layout script per stage |
| tools/ | everything that names a particular tool: see tools/README.rst |
| scripts/ | stage runner, floorplan, SLVT, scan and IR-map checks, bump feed points, CI steps |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | specification, plan, design review, integration notes, IR maps |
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
| `make views` | synthesis to GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC under build/flow/views |
| `make signoff` | everything above, the whole sign-off run, then the project's own checks |
| `make ci` | the landing checks below |

Each stage reruns only when the content of its inputs changes.

## Tests

`make ci` is the test command. It prints one line per step and closes with
a count of passed and failed steps:

1. `signoff run signoff/fqs.toml --only lock,design,bench,coverage,mutants`;
2. the flow through global placement (`make ci-flow`), which fails on an
   unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply, and holds the placed design to the
   floorplan and scan targets;
3. the equivalence check of that netlist against the RTL (`make lec`);
4. `signoff run signoff/fqs.toml --early` on the placed layout;
5. the four-state check of the control outputs (`make xcheck`);
6. the project's own checks, each on a bad input under tests/cases/, where
   each must fail.
