foreach lef $env(FLOW_LEFS) {
    read_lef $lef
}
read_def $env(PICTURE_DEF)

set options {}
foreach layer {M2 M3 M4 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.2 {*}$options $env(PICTURE_PNG)
