include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
DESIGN_TOP ?= fqs
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE ?= constraints/fqs_func.sdc
SDC_ALL := $(wildcard constraints/*.sdc)

LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram_256x128 fakeram_256x64 fakeregfile_128x64
VTS := R L SL
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz

export FLOW_LIBS := $(foreach vt,$(VTS),$(call vt_libs,$(vt))) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export FLOW_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
export PLATFORM_DIR DESIGN_TOP SDC_FILE THREADS
export NETLIST := $(FLOW_DIR)/synth.v
export RUN_DIR := $(FLOW_DIR)

# DFFHQx4 has no scan twin, and the scan swap takes rising-edge flops only.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
export PORT_BUFFER := BUFx4_ASAP7_75t_R
# delay cells as the port buffers of the clk data inputs, derived in doc/plan.rst
export PORT_HOLD_BUFFER := HB4xp67_ASAP7_75t_R
export PORT_HOLD_INPUTS := enq_valid enq_hdr[*] enq_desc[*] $(foreach chain,$(shell seq 0 30),scan_in[$(chain)])
# Hold repair alone may use the delay cells. As general buffers they also took
# ports and long wires, and the global router's congested edges grew fourfold.
export HOLD_CELLS := $(foreach size,1 2 3 4,*/HB$(size)xp67_ASAP7_75t_R)

STAGE := python3 scripts/stage.py --dir $(FLOW_DIR)
STAGE_ENV := FLOW_LIBS FLOW_LEFS PLATFORM_DIR DESIGN_TOP SDC_FILE THREADS DONT_USE

.PHONY: synth floorplan pdn scan global-place place ci-flow check-floorplan power-sources ir picture

synth:
	@$(STAGE) --name synth --inputs $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_ALL) --outputs $(NETLIST) \
		--env $(STAGE_ENV) -- env LIB_FILES="$(FLOW_LIBS)" LEF_FILES="$(FLOW_LEFS)" DONT_USE="$(SYNTH_DONT_USE)" \
		RTL_FILES="$(RTL_FILES)" REPORT_DIR=$(FLOW_DIR) $(SYNTH) $(SYNTH_SCRIPT)

# release keeps release 1.2's core and pins, sized takes the core from the
# netlist and shifted moves the pins with their edges (doc/plan.rst)
export FLOORPLAN_CORE ?= release
export PIN_PLACEMENT ?= release

floorplan: synth
	@$(STAGE) --name floorplan --inputs $(NETLIST) flow/floorplan.tcl flow/pins.tcl views/eco/fqs.lef flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/floorplan.odb --env $(STAGE_ENV) PORT_BUFFER FLOORPLAN_CORE PIN_PLACEMENT -- $(PNR) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) --name pdn --inputs $(FLOW_DIR)/floorplan.def flow/pdn.tcl flow/read_design.tcl \
		--outputs $(FLOW_DIR)/pdn.odb --env $(STAGE_ENV) -- $(PNR) flow/pdn.tcl

scan: pdn
	@$(STAGE) --name scan_swap --inputs $(FLOW_DIR)/pdn.def flow/scan_swap.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/scan_swap.odb --env $(STAGE_ENV) -- $(PNR) flow/scan_swap.tcl

global-place: scan
	@$(STAGE) --name global_place --inputs $(FLOW_DIR)/scan_swap.def flow/global_place.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/global_place.odb --env $(STAGE_ENV) -- $(PNR) flow/global_place.tcl

# location orders each chain by place alone, domain keeps the flops of one
# clock net together along it, which needs fewer hold cells (flow/scan_stitch.tcl)
export SCAN_ORDER ?= domain

place: global-place
	@$(STAGE) --name scan_stitch --inputs $(FLOW_DIR)/global_place.def flow/scan_stitch.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/scan_stitch.odb --env $(STAGE_ENV) SCAN_ORDER -- $(PNR) flow/scan_stitch.tcl
	@$(STAGE) --name detail_place --inputs $(FLOW_DIR)/scan_stitch.def flow/detail_place.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/detail_place.odb --env $(STAGE_ENV) PORT_HOLD_BUFFER PORT_HOLD_INPUTS -- $(PNR) flow/detail_place.tcl

MODES := func shift capture mbist
# the folder of each mode's SDC, constraints/900 for the speed grade
MODE_SDC_DIR ?= constraints

ci-flow: global-place
	@for mode in $(MODES); do \
		$(STAGE) --name checks_$$mode --inputs $(FLOW_DIR)/global_place.def flow/checks.tcl flow/read_design.tcl $(SDC_ALL) \
			--env $(STAGE_ENV) -- env CHECK_SDC=$(MODE_SDC_DIR)/fqs_$$mode.sdc $(PNR) flow/checks.tcl || exit 1; \
		if grep -E '$(PNR_NO_MATCH)' $(FLOW_DIR)/checks_$$mode.log; then echo "ci-flow: a constraint matches nothing in $$mode"; exit 1; fi; \
	done
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/global_place.def --record $(FLOW_DIR)/floorplan.rpt \
		--lef $(FLOW_LEFS) --flow flow $(FLOORPLAN_CHECK_OPTIONS)

FLOORPLAN_CHECK_OPTIONS ?=

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail_place.def --record $(FLOW_DIR)/floorplan.rpt \
		--lef $(FLOW_LEFS) --flow flow --placed --utilization 0.46 0.60 $(FLOORPLAN_CHECK_OPTIONS)

POWER_SOURCES ?= signoff/power_sources.toml

power-sources: pdn
	python3 scripts/power_sources.py $(FLOW_DIR)/pdn.def --toml $(POWER_SOURCES) --vsrc $(FLOW_DIR)/bumps

IR_LIBS := $(subst _SS_,_TT_,$(FLOW_LIBS))
IR_VOLTS := 0.7

ir: place power-sources
	@$(STAGE) --name ir --inputs $(FLOW_DIR)/detail_place.def $(FLOW_DIR)/bumps.VDD $(FLOW_DIR)/bumps.VSS flow/ir_estimate.tcl \
		--env $(STAGE_ENV) -- env IR_LIBS="$(IR_LIBS)" IR_VOLTS=$(IR_VOLTS) $(PNR) flow/ir_estimate.tcl
	@grep -E 'ir estimate|Net  |Percentage drop' $(FLOW_DIR)/ir.log

# the placed layout with its spare cells, which doc/layout_2.2.png is a copy of
# (doc/layout.png is release 2.0's, drawn at tag v2.0)
picture: spares
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/spares.def PICTURE_PNG=$(FLOW_DIR)/spares.png \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# landing checks, as run by continuous integration
.PHONY: ci bench signoff-early
ci:
	scripts/ci.sh

SIGNOFF_CONFIG ?= signoff/fqs.toml

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)-bench

signoff-early: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global_place.def --out $(SIGNOFF_OUT)-early

# equivalence of the placed netlist with the RTL
include tools/lec.mk

LEC_WORK = $(shell realpath -m $(FLOW_DIR)/lec)
LEC_IN = $(LEC_WORK)/in

.PHONY: lec
lec: global-place
	@rm -rf $(LEC_WORK) && mkdir -p $(LEC_IN)
	@echo "lec: netlist of global placement, log in $(FLOW_DIR)/lec_netlist.log"
	@env RUN_DIR=$(FLOW_DIR) LEC_NETLIST=$(FLOW_DIR)/global_place.v LEC_NETLIST_COPY=$(LEC_IN)/netlist.v \
		$(PNR) tools/lec_netlist.tcl > $(FLOW_DIR)/lec_netlist.log 2>&1 || { tail -n 20 $(FLOW_DIR)/lec_netlist.log; exit 1; }
	@echo "lec: reference, log in $(FLOW_DIR)/lec_reference.log"
	@$(LEC_REFERENCE) > $(FLOW_DIR)/lec_reference.log 2>&1 || { tail -n 20 $(FLOW_DIR)/lec_reference.log; exit 1; }
	@$(LEC_JOB)
	@echo "lec: proof, log in $(LEC_WORK)"
	@$(LEC_RUN)

# clock tree, routing and finishing
export FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_LIBS))
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
# A register file has two clock pins, 50 fF in all, which a BUFx4 drove at 74 ps of typical slew.
export CTS_MACRO_BUFFER := BUFx8_ASAP7_75t_SL
export CTS_MAX_SKEW := 25
export CTS_MAX_SLEW := 70
export CTS_SETUP_MARGIN := 10
# Before the last stage hold is repaired only where it misses, since these
# stages see one reference register for both corners (doc/plan.rst).
export CTS_HOLD_MARGIN := 0
export CTS_BUFFER_PADDING := 4
CTS_ENV := $(STAGE_ENV) FAST_LIBS HOLD_CELLS CTS_BUFFERS CTS_MACRO_BUFFER PORT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN \
	CTS_BUFFER_PADDING

# spare cells in the free sites of the legal placement
.PHONY: spares
spares: place
	@$(STAGE) --name spares --inputs $(FLOW_DIR)/detail_place.def flow/spares.tcl flow/read_design.tcl \
		--outputs $(FLOW_DIR)/spares.odb --env $(STAGE_ENV) -- $(PNR) flow/spares.tcl

.PHONY: cts
cts: spares
	@$(STAGE) --name cts --inputs $(FLOW_DIR)/spares.def flow/cts.tcl $(PNR_HOOKS) $(SDC_ALL) \
		--outputs $(FLOW_DIR)/cts.odb --env $(CTS_ENV) -- $(PNR) flow/cts.tcl

export GRT_ADJUSTMENT := 0.25
export GRT_SETUP_MARGIN := 10
export GRT_HOLD_MARGIN := 0
# percent of the slew limit kept in hand, against the routed wires to come
export GRT_SLEW_MARGIN := 15
GRT_ENV := $(STAGE_ENV) FAST_LIBS HOLD_CELLS GRT_ADJUSTMENT GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN

.PHONY: global-route
global-route: cts
	@$(STAGE) --name global_route --inputs $(FLOW_DIR)/cts.def flow/global_route.tcl $(PNR_HOOKS) $(SDC_ALL) \
		--outputs $(FLOW_DIR)/global_route.odb --env $(GRT_ENV) -- $(PNR) flow/global_route.tcl

.PHONY: detail-route
detail-route: global-route
	@$(STAGE) --name detail_route --inputs $(FLOW_DIR)/global_route.def flow/detail_route.tcl $(PNR_HOOKS) $(SDC_ALL) \
		--outputs $(FLOW_DIR)/detail_route.odb --env $(GRT_ENV) -- $(PNR) flow/detail_route.tcl

export ECO_SETUP_MARGIN := 5
# Each corner is timed as sign-off times it. The hold margin is what the chip's
# flat timing may take from hold inside the block, and what the flow's
# extraction may read above sign-off's (doc/plan.rst). With gate inputs timed
# alone the flow read hold at FF on the enqueue port paths 2.9 ps above
# sign-off (+7.1 against +4.2 ps, runs/repair_2.2.rst), so the margin is the
# goal of +5 ps plus 3.5 ps. A margin of 10 ps gave +7.0 ps at sign-off but
# 369 hold cells, over the plan's 300 (run rel22c); 8.5 ps gave 281 cells.
export ECO_HOLD_MARGIN := 8.5
export ECO_SLEW_MARGIN := 5
# 1 times inputs on one net one at a time, as sign-off does (runs/setup_gap.rst)
export ECO_INPUTS_ALONE := 1
# setup slack at SS that leakage recovery on the routed layout keeps, in ps, or off
export ECO_VT_MARGIN := off
# a net whose loads all have less setup slack than this at SS, in ps, takes no
# hold cell at FF, or off
export ECO_HOLD_KEEP := off
ECO_KEPT_NETS = $(if $(filter off,$(ECO_HOLD_KEEP)),,$(FLOW_DIR)/eco_setup_kept_nets.txt)
ECO_ENV := $(STAGE_ENV) FAST_LIBS HOLD_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN ECO_INPUTS_ALONE ECO_VT_MARGIN \
	ECO_HOLD_KEEP

# setup and slew at the slow corner, then hold at the fast one, then the slow one again
.PHONY: eco
eco: detail-route
	@$(STAGE) --name eco_setup --inputs $(FLOW_DIR)/detail_route.def flow/eco.tcl $(PNR_HOOKS) $(SDC_ALL) \
		--outputs $(FLOW_DIR)/eco_setup.odb $(ECO_KEPT_NETS) --env $(ECO_ENV) -- \
		env ECO_CORNER=slow ECO_FROM=detail_route ECO_TO=eco_setup ECO_CHECK=0 $(PNR) flow/eco.tcl
	@$(STAGE) --name eco --inputs $(FLOW_DIR)/eco_setup.def $(ECO_KEPT_NETS) flow/eco.tcl $(PNR_HOOKS) $(SDC_ALL) \
		--outputs $(FLOW_DIR)/eco.odb --env $(ECO_ENV) -- \
		env ECO_CORNER=fast ECO_FROM=eco_setup ECO_TO=eco ECO_CHECK=0 $(PNR) flow/eco.tcl
	@$(STAGE) --name eco_check --inputs $(FLOW_DIR)/eco.def flow/eco.tcl $(PNR_HOOKS) $(SDC_ALL) \
		--env $(ECO_ENV) -- env ECO_CORNER=slow ECO_FROM=eco ECO_TO=eco_check ECO_CHECK=1 $(PNR) flow/eco.tcl

export FILL_CELLS := $(foreach vt,$(VTS),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

.PHONY: fill
fill: eco
	@$(STAGE) --name fill --inputs $(FLOW_DIR)/eco.def flow/fill.tcl \
		--outputs $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def --env $(STAGE_ENV) FILL_CELLS -- $(PNR) flow/fill.tcl

# The memories have no layout of their own and stay empty cells in the GDS.
GDS_CELLS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram_.*|fakeregfile_.*

.PHONY: gds
gds: fill
	@$(STAGE) --name gds --inputs $(FLOW_DIR)/final.def flow/gds.py $(GDS_CELLS) --outputs $(FLOW_DIR)/final.gds \
		--env FLOW_LEFS -- klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_out=$(FLOW_DIR)/final.gds \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
		-rd allow_empty="$(GDS_ALLOW_EMPTY)"

# Each corner's timing view is written in a session of its own.
.PHONY: views
views: gds
	@$(STAGE) --name views_slow --inputs $(FLOW_DIR)/final.def flow/views.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/views/$(DESIGN_TOP)_slow.lib $(FLOW_DIR)/views/$(DESIGN_TOP).lef \
		--env $(STAGE_ENV) -- env VIEW_CORNER=slow VIEW_LIBS="$(FLOW_LIBS)" $(PNR) flow/views.tcl
	@$(STAGE) --name views_fast --inputs $(FLOW_DIR)/final.def flow/views.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/views/$(DESIGN_TOP)_fast.lib \
		--env $(STAGE_ENV) FAST_LIBS -- env VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" $(PNR) flow/views.tcl
	@for mode in $(MODES); do \
		$(STAGE) --name views_sdc_$$mode --inputs $(FLOW_DIR)/final.def flow/views_sdc.tcl $(SDC_ALL) \
			--outputs $(FLOW_DIR)/views/$(DESIGN_TOP)_$$mode.sdc --env $(STAGE_ENV) -- \
			env VIEW_MODE=$$mode VIEW_SDC=$(MODE_SDC_DIR)/fqs_$$mode.sdc $(PNR) flow/views_sdc.tcl || exit 1; \
	done
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/views/$(DESIGN_TOP).gds

# four-state checks of the RTL and the stitched netlist
VERIF_DIR ?= build/verif
SIM_MODELS := tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv)
XCHECK_SEEDS := 1 2 3

.PHONY: xcheck
xcheck:
	@$(call SIM_FILES,$(VERIF_DIR)/xcheck/files.f,$(SIM_MODELS) $(RTL_FILES) tb/fqs_xcheck_tb.sv)
	@failed=0; for seed in $(XCHECK_SEEDS); do \
		log=$(VERIF_DIR)/xcheck/seed$$seed.log; \
		$(call SIM_RUN,$(VERIF_DIR)/xcheck/files.f,fqs_xcheck_tb,$$seed,$$log); status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$log; then \
			echo "xcheck: seed $$seed passed"; \
		else \
			echo "xcheck: seed $$seed failed (exit $$status), log in $$log"; grep -m 10 -E 'ERROR|XCHECK' $$log; failed=1; \
		fi; \
	done; exit $$failed

SCAN_NETLIST ?= $(FLOW_DIR)/detail_place.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_WORK ?= $(VERIF_DIR)/scan
# checks that no memory is enabled while scan_en is 1
SCAN_OPTIONS ?= --plusarg +memory_enables_off

.PHONY: scan-flush
scan-flush: place
	@python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) \
		--cells $(PLATFORM_DIR)/verilog/stdcell --sources $(wildcard tb/macros/*.sv) tb/fqs_scan_tb.sv $(SCAN_OPTIONS)
	@$(call SIM_NETLIST_RUN,$(SCAN_WORK)/files.f,$(SCAN_WORK)/plusargs.f,fqs_scan_tb,$(SCAN_WORK)/flush.log); status=$$?; \
	grep -E '^(ERROR|SCAN|FAILED)' $(SCAN_WORK)/flush.log | head -n 60; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_WORK)/flush.log; then \
		echo "scan-flush: failed (exit $$status), log in $(SCAN_WORK)/flush.log"; exit 1; \
	fi

# whole sign-off run, then the project's own checks
SIGNOFF_LOG ?= build/signoff.log
# --record writes the run's figures to runs/signoff.csv. --release applies the
# release bars and compares with the recorded figures, so it needs a run of its own.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/fqs
IR_MAPS ?= build/ir_maps/{rail}.png
IR_MAP_RUN ?= $(SIGNOFF_OUT)
OWN_CHECKS := check-slvt check-cells check-scan check-spares check-abstract scan-flush-final scan-capture-final xcheck ir-maps

SIGNOFF_JOBS ?= 8

.PHONY: signoff own-checks $(OWN_CHECKS)
signoff: views power-sources
	@echo "signoff: log in $(SIGNOFF_LOG)"
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).exit; \
	cat $(SIGNOFF_LOG)
	@echo "=== own checks"; $(MAKE) --no-print-directory own-checks; own=$$?; \
	status=$$(cat $(SIGNOFF_LOG).exit); verdict=$$(tail -n 1 $(SIGNOFF_LOG)); \
	case "$$status:$$verdict" in \
		"0:SIGNOFF PASS"*|"0:SIGNOFF OPEN"*) echo "signoff: $$verdict";; \
		*) echo "signoff: FAIL, last line '$$verdict', exit $$status"; own=1;; \
	esac; exit $$own

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then echo "$$check: PASS"; else echo "$$check: FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL,$$failed"; exit 1; fi; echo "own checks: PASS, $(words $(OWN_CHECKS)) checks"

# the requirements' 25%, tighter for the derivative (doc/plan.rst)
SLVT_MAX_PCT ?= 25

check-slvt:
	@python3 scripts/check_slvt.py --def $(FLOW_DIR)/final.def --lef $(FLOW_LEFS) --max-pct $(SLVT_MAX_PCT)

# limits of release 2.0 against release 1.2's 42,777 cells (doc/plan.rst, Release 2.0)
MAX_HOLD_CELLS := 300
MAX_FUNCTION_CELLS := 41577

check-cells:
	@python3 scripts/check_cells.py --def $(FLOW_DIR)/final.def --lef $(FLOW_LEFS) \
		--max-hold $(MAX_HOLD_CELLS) --max-cells $(MAX_FUNCTION_CELLS)

ABSTRACT_REFERENCE ?= views/eco/fqs.lef

check-abstract:
	python3 scripts/check_abstract.py --lef $(FLOW_DIR)/views/fqs.lef --reference $(ABSTRACT_REFERENCE)

check-scan:
	@python3 scripts/check_scan.py --chains $(SCAN_CHAINS) --def $(FLOW_DIR)/final.def

SPARES_OPTIONS ?=

check-spares:
	@python3 scripts/check_spares.py --def $(FLOW_DIR)/final.def --lef $(FLOW_LEFS) $(SPARES_OPTIONS)

scan-flush-final:
	@$(MAKE) --no-print-directory -o place scan-flush SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_WORK=$(VERIF_DIR)/scan-final

# Off-chain flops other than the TAP's are held unknown in capture.
CAPTURE_WORK ?= $(VERIF_DIR)/capture
CAPTURE_LOADS ?= 2048
CAPTURE_UNPRESET_LOADS ?= 8
# the memory test through the TAP before the first load
CAPTURE_OPTIONS ?= --plusarg +mbist_preload

.PHONY: scan-capture scan-capture-final
scan-capture: place
	@python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --work $(CAPTURE_WORK) \
		--cells $(PLATFORM_DIR)/verilog/stdcell --sources $(wildcard tb/macros/*.sv) tb/fqs_capture_tb.sv \
		--capture --held u_tap. --plusarg +loads=$(CAPTURE_LOADS) --plusarg +unpreset_loads=$(CAPTURE_UNPRESET_LOADS) \
		$(CAPTURE_OPTIONS)
	@$(call SIM_NETLIST_RUN,$(CAPTURE_WORK)/files.f,$(CAPTURE_WORK)/plusargs.f,fqs_capture_tb,$(CAPTURE_WORK)/capture.log); status=$$?; \
	grep -E '^(ERROR|CAPTURE|UNKNOWN|OFF CHAIN)' $(CAPTURE_WORK)/capture.log | head -n 60; \
	if [ $$status -ne 0 ] || ! grep -q '^CAPTURE PASS' $(CAPTURE_WORK)/capture.log; then \
		echo "scan-capture: failed (exit $$status), log in $(CAPTURE_WORK)/capture.log"; exit 1; \
	fi

scan-capture-final:
	@$(MAKE) --no-print-directory -o place scan-capture SCAN_NETLIST=$(FLOW_DIR)/final.v CAPTURE_WORK=$(VERIF_DIR)/capture-final

# release 1.2's drop on each rail plus 0.1 point (doc/plan.rst, Release 2.0)
IR_LIMITS := VDD=0.77 VSS=0.90

ir-maps:
	@python3 scripts/ir_map.py --dir $(SIGNOFF_OUT)/ir --rail VDD=$(IR_VOLTS) VSS=0 --supply $(IR_VOLTS) \
		--out '$(IR_MAPS)' --run '$(IR_MAP_RUN)' --limit $(IR_LIMITS)


# derivative fqs_sq64: 64 subqueues in an outline of its own (doc/plan.rst),
# built by the same targets in build/sq64 with the settings below
SQ64_DIR ?= build/sq64
SQ64_TREE := $(SQ64_DIR)/tree
SQ64_PATCHES := sq64/rtl.patch sq64/bench.patch
SQ64_RTL_FILES = $(addprefix $(SQ64_TREE)/,$(RTL_FILES))

# Setup repair aims at 45 ps on global routes, which read about 12 ps under the
# routed wires, and at 55 ps on the routed layout, for the goal of 50 ps at
# sign-off, which read 2 ps above the flow's last stage on this layout. Leakage
# recovery then gives back slack above 60 ps, so hold repair at FF keeps off
# nets whose loads all have under 150 ps at SS: one hold cell on a memory's
# read address cost 69 ps there (runs/sq64_repaired_layout.rst). Hold cells are
# at most 1% of the standard cells, the standard cells at most 20% above
# synthesis's 57,774, and SLVT cells at most 12% (doc/plan.rst, Derivative
# fqs_sq64; runs/sq64_leakage.rst).
SQ64_SETTINGS = FLOW_DIR=$(SQ64_DIR)/flow VERIF_DIR=$(SQ64_DIR)/verif RTL_FILES="$(SQ64_RTL_FILES)" \
	FLOORPLAN_CORE=sized PIN_PLACEMENT=shifted POWER_SOURCES=signoff/sq64/power_sources.toml ECO_INPUTS_ALONE=1 \
	GRT_SETUP_MARGIN=45 ECO_SETUP_MARGIN=55 ECO_VT_MARGIN=60 ECO_HOLD_KEEP=150 SCAN_ORDER=domain SLVT_MAX_PCT=12 \
	FLOORPLAN_CHECK_OPTIONS="--outline sized --die-area 41605 42445" \
	SIGNOFF_CONFIG=signoff/fqs_sq64.toml SIGNOFF_OUT=build/signoff/fqs_sq64 IR_MAPS=build/ir_maps_sq64/{rail}.png \
	IR_MAP_RUN=build/signoff/fqs_sq64 IR_LIMITS="$(SQ64_IR_LIMITS)" MAX_HOLD_CELLS=690 MAX_FUNCTION_CELLS=69329 \
	OWN_CHECKS="$(filter-out check-abstract,$(OWN_CHECKS))"
SQ64_IR_LIMITS := VDD=2.4 VSS=2.4

.PHONY: sq64-tree
sq64-tree:
	@python3 scripts/eco_tree.py --tree $(SQ64_TREE) $(SQ64_PATCHES)

# make sq64-TARGET runs TARGET on the derivative
sq64-%: sq64-tree
	@$(MAKE) --no-print-directory $(SQ64_SETTINGS) $*

# 900 MHz speed grade fqs_900: the block with clk at 1.111 ns, in
# release 2.0's outline and pins, built by the same targets in build/900 with
# the settings below
V900_DIR ?= build/900
V900_TREE := $(V900_DIR)/tree
V900_PATCHES := 900/bench.patch
V900_RTL_FILES = $(addprefix $(V900_TREE)/,$(RTL_FILES))
V900_SDC_DIR := constraints/900
V900_SDC_ALL := $(wildcard $(V900_SDC_DIR)/*.sdc) constraints/fqs_ports.sdc
V900_IR_LIMITS := VDD=2.4 VSS=2.4

# Repair margins are release 2.0's but for hold, which is repaired to 10 ps at
# FF: sign-off read the enqueue ports' hold 3.9 ps under the flow on the
# layout of the repaired RTL (4.96 ps against 8.89 ps on enq_hdr[347]), below
# the goal of 5 ps. Hold cells are held to 1% of release
# 2.0's limit of 41,577 standard cells, which stands in the same outline.
# The grade writes its feed points to a copy of its own, since its sign-off
# reads release 2.0's signoff/power_sources.toml.
V900_SETTINGS = FLOW_DIR=$(V900_DIR)/flow VERIF_DIR=$(V900_DIR)/verif RTL_FILES="$(V900_RTL_FILES)" \
	SDC_FILE=$(V900_SDC_DIR)/fqs_func.sdc SDC_ALL="$(V900_SDC_ALL)" MODE_SDC_DIR=$(V900_SDC_DIR) \
	FLOORPLAN_CORE=release PIN_PLACEMENT=release POWER_SOURCES=$(V900_DIR)/power_sources.toml \
	ECO_INPUTS_ALONE=1 ECO_HOLD_MARGIN=10 SCAN_ORDER=domain SLVT_MAX_PCT=25 MAX_HOLD_CELLS=415 MAX_FUNCTION_CELLS=41577 \
	SIGNOFF_CONFIG=signoff/fqs_900.toml SIGNOFF_OUT=build/signoff/fqs_900 IR_MAPS=build/ir_maps_900/{rail}.png \
	IR_MAP_RUN=build/signoff/fqs_900 IR_LIMITS="$(V900_IR_LIMITS)" ABSTRACT_REFERENCE=views/fqs.lef

.PHONY: 900-tree
900-tree:
	@python3 scripts/eco_tree.py --tree $(V900_TREE) $(V900_PATCHES)

# make 900-TARGET runs TARGET on the speed grade
900-%: 900-tree
	@$(MAKE) --no-print-directory $(V900_SETTINGS) $*
