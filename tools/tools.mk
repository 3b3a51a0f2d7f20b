SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr -exit

SIM := poppy sim
SIM_OPTIONS := --timescale 1ns/1ps

# file list, one source a line
SIM_FILES = mkdir -p $(dir $(1)) && printf '%s\n' $(2) > $(1)

# bench in four states: $(call SIM_RUN,list,top,seed,log)
SIM_RUN = $(SIM) $(SIM_OPTIONS) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# netlist on the kit's cell models: $(call SIM_NETLIST_RUN,list,plusargs,top,log)
# The models' delayed nets and timing checks are left out, so the netlist runs
# at zero delay from X.
SIM_NETLIST_RUN = $(SIM) $(SIM_OPTIONS) -nospecify -f $(1) -f $(2) --top $(3) --seed 1 > $(4) 2>&1

LEC := eqcheck

THREADS := 8

# the router's warnings for an SDC name that matches nothing
PNR_NO_MATCH := STA-0349|STA-0351|STA-0363|STA-0366|STA-0471|not found

# router-specific steps that the layout scripts call by name
export PNR_HOOKS := tools/pnr_hooks.tcl
