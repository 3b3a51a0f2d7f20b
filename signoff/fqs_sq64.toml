include = ["signoff/fqs_sq64.limits.toml", "signoff/sq64/power_sources.toml"]
name = "fqs_sq64"
design = "$sq64/tree/design.json"
# The timing audit of one mode at the slow corner searches twice from each of
# about 640 inputs, on one thread. On this layout each search took 8 to 12 s
# (run audit-probe), against about 1 s on fqs_900's, so one mode's audit runs
# about four hours. patience = 6 lets each tool run six hours.
patience = 6

[vars]
flow = "build/sq64/flow"
sq64 = "build/sq64"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The 256x128 memory's Liberty gives 2.39 to 2.42 mW in the virus run, against the estimate
# of 3.5 mW at every-cycle access, so 1.11 mW is added to each. The 256x64 (2.38 mW) and the
# register file (4.59 mW) already exceed their estimate of 2.0 mW, and keep their Liberty figure.
[power]
macro_mw.fakeram_256x128 = 1.11

[[mode]]
name = "func"
sdc = ["constraints/fqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fqs_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/fqs_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fqs_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the specification ignores these bits"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.reset_stage1", "u_rst_sync.reset_stage2"]
modes = ["func", "mbist"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchroniser on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_prst_sync.reset_stage1", "u_prst_sync.reset_stage2"]
modes = ["func", "mbist"]
reason = "the APB reset is asserted asynchronously and released through a two-flop synchroniser on pclk"

[[crossing]]
scheme = "static"
from = ["rst_n", "presetn"]
modes = ["capture"]
reason = "in test mode the reset synchronisers are bypassed so that the tester controls each reset from its port, and the tester holds both steady through capture"

[[crossing]]
scheme = "other"
from = ["presetn"]
reason = "apb_pready is gated by the synchronised APB reset, and in test mode the synchroniser is bypassed, so presetn reaches apb_pready directly; it is a static test input there"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP asynchronously and without tck, so trst_n clears the TAP flops directly; it is released only while tck is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_req", "u_apb.cfg_ack", "u_apb.snap_req", "u_apb.snap_ack", "u_apb.cfg_loaded", "u_mbist.active", "u_mbist.done", "u_mbist.fail", "u_tap.mbist_run"]
reason = "single-bit request, acknowledge and status levels, each held until seen, into two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.evicting"]
reason = "STATUS bit 2, a level registered in the core and read on pclk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_hold_quantum", "u_apb.cfg_hold_threshold"]
reason = "held configuration, loaded only while the handshake is idle and taken by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snap_hold_select"]
reason = "counter select, held from the snapshot request until its acknowledge, and used by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snap_data"]
reason = "counter snapshot, held in the core from the acknowledge until the next request, and taken on the synchronised acknowledge"

# A single memory's lost fail flag must fail the memory-test fault run over all
# twelve memories, which signoff names by its first six. Each patch cuts one
# flag in release 2.0's RTL, which make sq64-tree copies and patches.
[[fault]]
patch = "tests/cases/mbist_single_fault/evict_compare.patch"
build = "make sq64-tree"
fails = "bench:run/test=mbist,mbist_fault=u_bank0_hdr0,u_bank0_hdr1,u_bank0_hdr2,u_bank0_hdr3,u_bank0_desc,u_bank1_hdr0"

[[fault]]
patch = "tests/cases/mbist_header_fault/hdr_compare.patch"
build = "make sq64-tree"
fails = "bench:run/test=mbist,mbist_fault=u_bank0_hdr0,u_bank0_hdr1,u_bank0_hdr2,u_bank0_hdr3,u_bank0_desc,u_bank1_hdr0"

# The scan hold run must fail with the gate taken out of the 256x128 wrapper,
# and with the gate moved ahead of the memory test's multiplexer.
[[fault]]
patch = "tests/cases/memory_gate_removed/ram_ce_ungated.patch"
build = "make sq64-tree"
fails = "bench:run/test=scan_hold,seed=5"

[[fault]]
patch = "tests/cases/memory_gate_removed/gate_before_mux.patch"
build = "make sq64-tree"
fails = "bench:run/test=scan_hold,seed=5"

# The resolve of a pick must not overwrite the head slot that an arrival takes
# in the same step. The patch lets it on subqueue 32, list 0, which the
# directed run must catch.
[[fault]]
patch = "tests/cases/sq64_bypass_resolve/resolve_over_bypass.patch"
build = "make sq64-tree"
fails = "bench:run/test=directed"

# views of the derivative kept in the repository, written by make sq64-views
[[rebuilt]]
committed = "views/sq64/fqs.lef"
built = "$flow/views/fqs.lef"

[[rebuilt]]
committed = "views/sq64/fqs_slow.lib"
built = "$flow/views/fqs_slow.lib"

[[rebuilt]]
committed = "views/sq64/fqs_fast.lib"
built = "$flow/views/fqs_fast.lib"

# no arrival may be lost other than by the eviction of the oldest head, over
# every window of the workload run
[[goal]]
figure = "bench_dropped_arrivals"
max = 0

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# worst rail, record-sq64-2's 0.85% plus 0.1 point, under the locked 2.4%
[[goal]]
figure = "ir_drop_pct"
max = 0.95

[[goal]]
figure = "lines_percent"
min = 99.0

[[goal]]
figure = "branches_percent"
min = 99.4

# every mutant of the draw caught, as in release 2.1
[[goal]]
figure = "mutants_percent"
min = 100.0

[[goal]]
figure = "control_mutants_percent"
min = 100.0
