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

floorplan: synth
	@$(STAGE) --name floorplan --inputs $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/floorplan.odb --env $(STAGE_ENV) PORT_BUFFER -- $(PNR) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) --name pdn --inputs $(FLOW_DIR)/floorplan.def flow/pdn.tcl flow/read_design.tcl \
		--outputs $(FLOW_DIR)/pdn.odb --env $(STAGE_ENV) -- $(PNR) flow/pdn.tcl

scan: pdn
	@$(STAGE) --name scan_swap --inputs $(FLOW_DIR)/pdn.def flow/scan_swap.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/scan_swap.odb --env $(STAGE_ENV) -- $(PNR) flow/scan_swap.tcl

global-place: scan
	@$(STAGE) --name global_place --inputs $(FLOW_DIR)/scan_swap.def flow/global_place.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/global_place.odb --env $(STAGE_ENV) -- $(PNR) flow/global_place.tcl

place: global-place
	@$(STAGE) --name scan_stitch --inputs $(FLOW_DIR)/global_place.def flow/scan_stitch.tcl flow/pins.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/scan_stitch.odb --env $(STAGE_ENV) -- $(PNR) flow/scan_stitch.tcl
	@$(STAGE) --name detail_place --inputs $(FLOW_DIR)/scan_stitch.def flow/detail_place.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/detail_place.odb --env $(STAGE_ENV) -- $(PNR) flow/detail_place.tcl

MODES := func shift capture mbist

ci-flow: global-place
	@for mode in $(MODES); do \
		$(STAGE) --name checks_$$mode --inputs $(FLOW_DIR)/global_place.def flow/checks.tcl flow/read_design.tcl $(SDC_ALL) \
			--env $(STAGE_ENV) -- env CHECK_SDC=constraints/fqs_$$mode.sdc $(PNR) flow/checks.tcl || exit 1; \
		if grep -E '$(PNR_NO_MATCH)' $(FLOW_DIR)/checks_$$mode.log; then echo "ci-flow: a constraint matches nothing in $$mode"; exit 1; fi; \
	done
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/global_place.def --record $(FLOW_DIR)/floorplan.rpt \
		--lef $(FLOW_LEFS) --flow flow

check-floorplan:
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/detail_place.def --record $(FLOW_DIR)/floorplan.rpt \
		--lef $(FLOW_LEFS) --flow flow --placed --utilization 0.46 0.60

POWER_SOURCES ?= signoff/power_sources.toml

power-sources: pdn
	python3 scripts/power_sources.py $(FLOW_DIR)/pdn.def --toml $(POWER_SOURCES) --vsrc $(FLOW_DIR)/bumps

IR_LIBS := $(subst _SS_,_TT_,$(FLOW_LIBS))
IR_VOLTS := 0.7

ir: place power-sources
	@$(STAGE) --name ir --inputs $(FLOW_DIR)/detail_place.def $(FLOW_DIR)/bumps.VDD $(FLOW_DIR)/bumps.VSS flow/ir_estimate.tcl \
		--env $(STAGE_ENV) -- env IR_LIBS="$(IR_LIBS)" IR_VOLTS=$(IR_VOLTS) $(PNR) flow/ir_estimate.tcl
	@grep -E 'ir estimate|Net  |Percentage drop' $(FLOW_DIR)/ir.log

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/detail_place.def PICTURE_PNG=$(FLOW_DIR)/detail_place.png \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# landing checks, as run by continuous integration
.PHONY: ci bench signoff-early
ci:
	scripts/ci.sh

bench:
	signoff run signoff/fqs.toml --only lock,design,bench

signoff-early: global-place
	signoff run signoff/fqs.toml --early $(FLOW_DIR)/global_place.def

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
export CTS_HOLD_MARGIN := 10
export CTS_BUFFER_PADDING := 4
CTS_ENV := $(STAGE_ENV) FAST_LIBS HOLD_CELLS CTS_BUFFERS CTS_MACRO_BUFFER PORT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN \
	CTS_BUFFER_PADDING

.PHONY: cts
cts: place
	@$(STAGE) --name cts --inputs $(FLOW_DIR)/detail_place.def flow/cts.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/cts.odb --env $(CTS_ENV) -- $(PNR) flow/cts.tcl

export GRT_ADJUSTMENT := 0.25
export GRT_SETUP_MARGIN := 10
export GRT_HOLD_MARGIN := 5
# percent of the slew limit kept in hand, against the routed wires to come
export GRT_SLEW_MARGIN := 15
GRT_ENV := $(STAGE_ENV) FAST_LIBS HOLD_CELLS GRT_ADJUSTMENT GRT_SETUP_MARGIN GRT_HOLD_MARGIN GRT_SLEW_MARGIN

.PHONY: global-route
global-route: cts
	@$(STAGE) --name global_route --inputs $(FLOW_DIR)/cts.def flow/global_route.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/global_route.odb --env $(GRT_ENV) -- $(PNR) flow/global_route.tcl

.PHONY: detail-route
detail-route: global-route
	@$(STAGE) --name detail_route --inputs $(FLOW_DIR)/global_route.def flow/detail_route.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/detail_route.odb --env $(GRT_ENV) -- $(PNR) flow/detail_route.tcl

export ECO_SETUP_MARGIN := 5
# The flow reads hold at the ports about 8 ps above sign-off. With both corners
# loaded, the port budgets count from one register for both, whose fast-corner
# latency is 5.5 ps later than that of the register sign-off picks at FF alone.
# The margin aims at 5 ps or more at sign-off, which the chip's flat timing may take.
export ECO_HOLD_MARGIN := 13
export ECO_SLEW_MARGIN := 5
ECO_ENV := $(STAGE_ENV) FAST_LIBS HOLD_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN

.PHONY: eco
eco: detail-route
	@$(STAGE) --name eco --inputs $(FLOW_DIR)/detail_route.def flow/eco.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/eco.odb --env $(ECO_ENV) -- $(PNR) flow/eco.tcl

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
			env VIEW_MODE=$$mode VIEW_SDC=constraints/fqs_$$mode.sdc $(PNR) flow/views_sdc.tcl || exit 1; \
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

.PHONY: scan-flush
scan-flush: place
	@python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --work $(SCAN_WORK) \
		--cells $(PLATFORM_DIR)/verilog/stdcell --sources $(wildcard tb/macros/*.sv) tb/fqs_scan_tb.sv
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
ECO_SIGNOFF_LOG ?= build/signoff_eco.log
# the own checks on the ECO layout, with the release's scan chains and the patched RTL
ECO_OWN = FLOW_DIR=$(ECO_DIR) SIGNOFF_OUT=build/signoff/fqs_eco VERIF_DIR=build/verif-eco \
	SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt IR_MAPS=build/ir_maps_eco/{rail}.png RTL_FILES="$(ECO_RTL_FILES)"
IR_MAPS ?= build/ir_maps/{rail}.png
IR_MAP_RUN ?= $(SIGNOFF_OUT)
OWN_CHECKS := check-slvt check-scan scan-flush-final xcheck ir-maps

# OPEN passes only when every failing item is listed in signoff/pending. The
# sign-off run and the sub-make sit on separate lines, so that make -n does not
# start a whole run, and the own checks still run after a failed sign-off.
# The two runs go one after the other: side by side, in a clean clone on a
# machine of 47 GB, they ran out of memory and the kernel stopped the second.
.PHONY: signoff own-checks $(OWN_CHECKS)
signoff: views power-sources eco-views
	@echo "signoff: release 1.1, then its ECO, logs in $(SIGNOFF_LOG) and $(ECO_SIGNOFF_LOG)"
	@signoff run signoff/fqs.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG) 2>&1; echo $$? > $(SIGNOFF_LOG).exit; cat $(SIGNOFF_LOG)
	@signoff run signoff/fqs_eco.toml $(SIGNOFF_FLAGS) > $(ECO_SIGNOFF_LOG) 2>&1; echo $$? > $(ECO_SIGNOFF_LOG).exit; cat $(ECO_SIGNOFF_LOG)
	@echo "=== own checks of release 1.1"; $(MAKE) --no-print-directory own-checks; own=$$?; \
	echo "=== own checks of the ECO layout"; $(MAKE) --no-print-directory own-checks $(ECO_OWN) || own=1; \
	for log in $(SIGNOFF_LOG) $(ECO_SIGNOFF_LOG); do \
		status=$$(cat $$log.exit); verdict=$$(tail -n 1 $$log); \
		case "$$status:$$verdict" in \
			"0:SIGNOFF PASS"*|"0:SIGNOFF OPEN"*) echo "signoff: $$verdict";; \
			*) echo "signoff: FAIL, last line '$$verdict', exit $$status"; own=1;; \
		esac; \
	done; exit $$own

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check; then echo "$$check: PASS"; else echo "$$check: FAIL"; failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL,$$failed"; exit 1; fi; echo "own checks: PASS, $(words $(OWN_CHECKS)) checks"

check-slvt:
	@python3 scripts/check_slvt.py --def $(FLOW_DIR)/final.def --lef $(FLOW_LEFS)

check-scan:
	@python3 scripts/check_scan.py --chains $(SCAN_CHAINS) --def $(FLOW_DIR)/final.def

scan-flush-final:
	@$(MAKE) --no-print-directory -o place scan-flush SCAN_NETLIST=$(FLOW_DIR)/final.v SCAN_WORK=$(VERIF_DIR)/scan-final

ir-maps:
	@python3 scripts/ir_map.py --dir $(SIGNOFF_OUT)/ir --rail VDD=$(IR_VOLTS) VSS=0 --supply $(IR_VOLTS) \
		--out '$(IR_MAPS)' --run '$(IR_MAP_RUN)'

# release 1.2: the STATUS change, made as an ECO on the routed release 1.1 database
ECO_DIR ?= build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(RTL_FILES))
ECO_STAGE := python3 scripts/stage.py --dir $(ECO_DIR)

.PHONY: eco-tree eco-synth
eco-tree:
	@python3 scripts/eco_tree.py --tree $(ECO_TREE) $(ECO_PATCHES)

eco-synth: eco-tree
	@$(ECO_STAGE) --name synth --inputs $(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(SDC_ALL) --outputs $(ECO_DIR)/synth.v \
		--env $(STAGE_ENV) -- env LIB_FILES="$(FLOW_LIBS)" LEF_FILES="$(FLOW_LEFS)" DONT_USE="$(SYNTH_DONT_USE)" \
		RTL_FILES="$(ECO_RTL_FILES)" REPORT_DIR=$(ECO_DIR) NETLIST=$(ECO_DIR)/synth.v $(SYNTH) $(SYNTH_SCRIPT)

ECO_REGISTERS := eco/registers.txt
ECO_START := $(FLOW_DIR)/eco.odb

.PHONY: eco-cells eco-layout
eco-cells: eco-synth synth
	@python3 scripts/eco_cells.py --netlist $(ECO_DIR)/synth.v --record $(ECO_DIR)/registers.txt \
		--released-record $(FLOW_DIR)/registers.txt --registers $(ECO_REGISTERS) --lef $(FLOW_LEFS) --out $(ECO_DIR)/cells.tcl

eco-layout: eco-cells eco
	@$(ECO_STAGE) --name eco --inputs $(FLOW_DIR)/eco.def $(ECO_DIR)/cells.tcl flow/eco_patch.tcl $(SDC_ALL) \
		--outputs $(ECO_DIR)/eco.odb --env $(ECO_ENV) -- env RUN_DIR=$(ECO_DIR) ECO_START=$(ECO_START) \
		ECO_CELLS=$(ECO_DIR)/cells.tcl $(PNR) flow/eco_patch.tcl

.PHONY: eco-fill eco-gds eco-views
eco-fill: eco-layout
	@$(ECO_STAGE) --name fill --inputs $(ECO_DIR)/eco.def flow/fill.tcl \
		--outputs $(ECO_DIR)/final.odb $(ECO_DIR)/final.def --env $(STAGE_ENV) FILL_CELLS -- \
		env RUN_DIR=$(ECO_DIR) $(PNR) flow/fill.tcl

eco-gds: eco-fill
	@$(ECO_STAGE) --name gds --inputs $(ECO_DIR)/final.def flow/gds.py $(GDS_CELLS) --outputs $(ECO_DIR)/final.gds \
		--env FLOW_LEFS -- klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_out=$(ECO_DIR)/final.gds \
		-rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
		-rd allow_empty="$(GDS_ALLOW_EMPTY)"

eco-views: eco-gds
	@$(ECO_STAGE) --name views_slow --inputs $(ECO_DIR)/final.def flow/views.tcl $(SDC_ALL) \
		--outputs $(ECO_DIR)/views/$(DESIGN_TOP)_slow.lib $(ECO_DIR)/views/$(DESIGN_TOP).lef \
		--env $(STAGE_ENV) -- env RUN_DIR=$(ECO_DIR) VIEW_CORNER=slow VIEW_LIBS="$(FLOW_LIBS)" $(PNR) flow/views.tcl
	@$(ECO_STAGE) --name views_fast --inputs $(ECO_DIR)/final.def flow/views.tcl $(SDC_ALL) \
		--outputs $(ECO_DIR)/views/$(DESIGN_TOP)_fast.lib \
		--env $(STAGE_ENV) FAST_LIBS -- env RUN_DIR=$(ECO_DIR) VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" $(PNR) flow/views.tcl
	@for mode in $(MODES); do \
		$(ECO_STAGE) --name views_sdc_$$mode --inputs $(ECO_DIR)/final.def flow/views_sdc.tcl $(SDC_ALL) \
			--outputs $(ECO_DIR)/views/$(DESIGN_TOP)_$$mode.sdc --env $(STAGE_ENV) -- \
			env RUN_DIR=$(ECO_DIR) VIEW_MODE=$$mode VIEW_SDC=constraints/fqs_$$mode.sdc $(PNR) flow/views_sdc.tcl || exit 1; \
	done
	cp $(ECO_DIR)/final.gds $(ECO_DIR)/views/$(DESIGN_TOP).gds
