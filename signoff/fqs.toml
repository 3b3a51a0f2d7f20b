include = ["signoff/fqs.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# The timing audit of one mode at the slow corner runs about an hour on one
# thread and ran past the default time-out once.
patience = 3

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# The 256x128 memory's Liberty gives 2.43 to 2.63 mW in the virus run, against the estimate
# of 3.5 mW at every-cycle access, so 1.07 mW is added to each. The 256x64 (2.38 mW) and the
# register file (4.59 mW) already exceed their estimate of 2.0 mW, and keep their Liberty figure.
[power]
macro_mw.fakeram_256x128 = 1.07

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
# twelve memories, which signoff names by its first six.
[[fault]]
patch = "tests/cases/mbist_single_fault/evict_compare.patch"
fails = "bench:run/test=mbist,mbist_fault=u_bank0_hdr0,u_bank0_hdr1,u_bank0_hdr2,u_bank0_hdr3,u_bank0_desc,u_bank1_hdr0"

[[fault]]
patch = "tests/cases/mbist_header_fault/hdr_compare.patch"
fails = "bench:run/test=mbist,mbist_fault=u_bank0_hdr0,u_bank0_hdr1,u_bank0_hdr2,u_bank0_hdr3,u_bank0_desc,u_bank1_hdr0"

# The scan hold run must fail with the gate taken out of the 256x128 wrapper,
# and with the gate moved ahead of the memory test's multiplexer.
[[fault]]
patch = "tests/cases/memory_gate_removed/ram_ce_ungated.patch"
fails = "bench:run/test=scan_hold,seed=5"

[[fault]]
patch = "tests/cases/memory_gate_removed/gate_before_mux.patch"
fails = "bench:run/test=scan_hold,seed=5"

# views kept in the repository, written by make views
[[rebuilt]]
committed = "views/fqs.lef"
built = "$flow/views/fqs.lef"

[[rebuilt]]
committed = "views/fqs_slow.lib"
built = "$flow/views/fqs_slow.lib"

[[rebuilt]]
committed = "views/fqs_fast.lib"
built = "$flow/views/fqs_fast.lib"

# no arrival may be lost other than by the eviction of the oldest head, over
# every window of the workload run
[[goal]]
figure = "bench_dropped_arrivals"
max = 0

# release 2.0 against release 1.2 (doc/plan.rst, Release 2.0)
[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 63.7

# worst rail, 1.2's VSS drop of 0.80% plus 0.1 point; VDD is held by the IR maps
[[goal]]
figure = "ir_drop_pct"
max = 0.90

[[goal]]
figure = "lines_percent"
min = 99.0

[[goal]]
figure = "branches_percent"
min = 99.4
