SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

PNR := laypnr -exit

SIM := poppy sim
LEC := eqcheck

THREADS := 8

# the router's warnings for an SDC name that matches nothing
PNR_NO_MATCH := STA-0349|STA-0351|STA-0363|STA-0366|STA-0471|not found
