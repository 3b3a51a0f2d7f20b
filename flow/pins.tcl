# release 1.2 pins
set abstract views/eco/fqs.lef
set release_pins [dict create]
set pin ""
set lef [open $abstract]
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set layer ""
            set shapes {}
        }
        USE { set use [lindex $words 1] }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin ne ""} { lappend shapes [list $layer {*}[lrange $words 1 4]] }
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                if {$use ni {POWER GROUND}} { dict set release_pins $pin $shapes }
                set pin ""
            }
        }
    }
}
close $lef
if {[dict size $release_pins] == 0} {
    error "no signal pin found in $abstract"
}

# ports against the abstract
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend ports [$bterm getName]
}
set unpinned {}
foreach name $ports {
    if {![dict exists $release_pins $name]} { lappend unpinned $name }
}
set extra {}
foreach name [dict keys $release_pins] {
    if {$name ni $ports} { lappend extra $name }
}
if {[llength $unpinned] || [llength $extra]} {
    error "[llength $unpinned] ports without a pin in $abstract ([lrange [lsort $unpinned] 0 4]),\
        [llength $extra] pins of $abstract that the design lacks ([lrange [lsort $extra] 0 4])"
}

# placement
# The shapes are drawn with odb. place_pin takes a centre and a size, and it
# rounded the 69-unit depth of the M7 pins up to 70.
set tech [[ord::get_db] getTech]
foreach name $ports {
    set shapes [dict get $release_pins $name]
    if {[llength $shapes] != 1} {
        error "pin $name has [llength $shapes] shapes in $abstract, expected one"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    $bpin setPlacementStatus FIRM
}

puts "pins: [llength $ports] placed as in $abstract"
