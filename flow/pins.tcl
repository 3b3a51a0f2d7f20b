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
        SIZE {
            if {$pin eq ""} { set release_size [list [lindex $words 1] [lindex $words 3]] }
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

# shifts of a larger die
# West and east pins keep their distance from the top edge, and south pins
# their distance from the vertical centre line. Each shift is a whole number
# of 0.192 um steps, a multiple of the M4 to M7 track pitches, so every pin
# stays on its tracks.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
lassign $release_size release_width release_height
set step 0.192
set shift_x 0.0
set shift_y 0.0
if {$env(PIN_PLACEMENT) eq "shifted"} {
    set shift_x [expr {$step * round(($die_width - $release_width) / 2 / $step)}]
    set shift_y [expr {$step * round(($die_height - $release_height) / $step)}]
} elseif {abs($die_width - $release_width) > 0.0005 || abs($die_height - $release_height) > 0.0005} {
    error "die of $die_width by $die_height um, but the pins of $abstract need $release_width by $release_height"
}

# placement
# The shapes are drawn with odb. place_pin takes a centre and a size, and it
# rounded the 69-unit depth of the M7 pins up to 70.
foreach name $ports {
    set shapes [dict get $release_pins $name]
    if {[llength $shapes] != 1} {
        error "pin $name has [llength $shapes] shapes in $abstract, expected one"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    if {$x0 == 0} {
        set y0 [expr {$y0 + $shift_y}]
        set y1 [expr {$y1 + $shift_y}]
    } elseif {abs($x1 - $release_width) < 0.0005} {
        set x0 [expr {$x0 + $die_width - $release_width}]
        set x1 $die_width
        set y0 [expr {$y0 + $shift_y}]
        set y1 [expr {$y1 + $shift_y}]
    } elseif {$y0 == 0} {
        set x0 [expr {$x0 + $shift_x}]
        set x1 [expr {$x1 + $shift_x}]
    } else {
        error "pin $name of $abstract lies on no west, east or south edge"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }]
    $bpin setPlacementStatus FIRM
}

puts [format "pins: %d placed as in %s, shifted by %.3f um on the south edge and %.3f um on the others" \
    [llength $ports] $abstract $shift_x $shift_y]
