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

STAGE := python3 scripts/stage.py --dir $(FLOW_DIR)
STAGE_ENV := FLOW_LIBS FLOW_LEFS PLATFORM_DIR DESIGN_TOP SDC_FILE THREADS DONT_USE

.PHONY: synth floorplan pdn scan global-place place ci-flow check-floorplan power-sources ir picture

synth:
	@$(STAGE) --name synth --inputs $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_ALL) --outputs $(NETLIST) \
		--env $(STAGE_ENV) -- env LIB_FILES="$(FLOW_LIBS)" LEF_FILES="$(FLOW_LEFS)" DONT_USE="$(SYNTH_DONT_USE)" \
		RTL_FILES="$(RTL_FILES)" REPORT_DIR=$(FLOW_DIR) $(SYNTH) $(SYNTH_SCRIPT)

floorplan: synth
	@$(STAGE) --name floorplan --inputs $(NETLIST) flow/floorplan.tcl flow/pins.tcl flow/read_design.tcl $(SDC_ALL) \
		--outputs $(FLOW_DIR)/floorplan.odb --env $(STAGE_ENV) -- $(PNR) flow/floorplan.tcl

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

power-sources: pdn
	python3 scripts/power_sources.py $(FLOW_DIR)/pdn.def --toml $(FLOW_DIR)/power_sources.toml --vsrc $(FLOW_DIR)/bumps

IR_LIBS := $(subst _SS_,_TT_,$(FLOW_LIBS))
IR_VOLTS := 0.7

ir: place power-sources
	@$(STAGE) --name ir --inputs $(FLOW_DIR)/detail_place.def $(FLOW_DIR)/bumps.VDD $(FLOW_DIR)/bumps.VSS flow/ir_estimate.tcl \
		--env $(STAGE_ENV) -- env IR_LIBS="$(IR_LIBS)" IR_VOLTS=$(IR_VOLTS) $(PNR) flow/ir_estimate.tcl
	@grep -E 'ir estimate|Net  |Percentage drop' $(FLOW_DIR)/ir.log

picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/detail_place.def PICTURE_PNG=$(FLOW_DIR)/detail_place.png \
		openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
