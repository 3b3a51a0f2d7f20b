set cluster_bottom 1e9
set cluster_top 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set cluster_bottom [expr {min($cluster_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set cluster_top [expr {max($cluster_top, [ord::dbu_to_microns [$box yMax]])}]
}

set enqueue {}
set dequeue {}
set south {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {[string match enq_* $name]} {
        lappend enqueue $name
    } elseif {[string match deq_* $name]} {
        lappend dequeue $name
    } else {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $enqueue -region left:$cluster_bottom-$cluster_top
set_io_pin_constraint -pin_names $dequeue -region right:$cluster_bottom-$cluster_top
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
