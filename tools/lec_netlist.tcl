read_db $env(RUN_DIR)/global_place.odb

write_verilog $env(LEC_NETLIST)

# The reference has no scan outputs, so the copy loses their ports and keeps the nets.
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        odb::dbBTerm_destroy $term
        incr removed
    }
}
if {$removed == 0} {
    error "no scan_out ports in [$block getName]"
}
write_verilog $env(LEC_NETLIST_COPY)
puts "lec netlist: $removed scan outputs taken off the copy"
