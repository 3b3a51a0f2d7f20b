source flow/read_design.tcl
read_db $env(RUN_DIR)/pdn.odb
read_sdc $env(SDC_FILE)
set_thread_count $env(THREADS)

set db [ord::get_db]
set block [ord::get_db_block]

# The test access port stays off the chains.
set tap_flops {}
foreach cell [all_registers -clock tck -edge_triggered] {
    dict set tap_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "no scan_en net"
}

# SDFH flops have QN only, like the DFFHQN flops they replace, so every
# functional net keeps its polarity. SI starts on the flop's own QN until
# the chains are stitched after placement.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} continue
    set name [$inst getName]
    if {[dict exists $tap_flops $name]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
    }
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept test access port flops kept"
global_connect

write_db $env(RUN_DIR)/scan_swap.odb
write_def $env(RUN_DIR)/scan_swap.def
write_verilog $env(RUN_DIR)/scan_swap.v
