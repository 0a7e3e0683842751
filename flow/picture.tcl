# Layout picture

# Read the placed design
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Show cells, macros and the notch alone, or the routes on the layers that PICTURE_LAYERS names
set options {}
foreach {control visible} {
    "Layers/*" false
    "Instances/Physical/*" false
    "Misc/Instances/Names" false
    "Misc/Instances/Pins" false
    "Nets/Power" false
    "Nets/Ground" false
    "Blockages/*" false
    "Blockages/Placement" true
} {
    lappend options -display_option [list $control $visible]
}
set layers M1
if {[info exists ::env(PICTURE_LAYERS)]} {
    set layers $::env(PICTURE_LAYERS)
}
foreach layer $layers {
    lappend options -display_option [list Layers/$layer true]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
