# Clock tree slew at one corner and mode

set platform $::env(PLATFORM_DIR)
set def_file $::env(CLOCK_SLEW_DEF)
set spef_file $::env(CLOCK_SLEW_SPEF)
set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
set sdc_file $::env(CLOCK_SLEW_SDC)
set tag "check_clock_slew $corner $mode"

proc give_up {text} {
    puts "$::tag: cannot measure: $text"
    exit 2
}

foreach file [list $def_file $spef_file $sdc_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Read the kit views of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$date
    }
}

# The macros ship one typical view, which serves both corners.
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library is missing"
    }
    read_liberty $library
}
puts "$tag: read [llength $libraries] Liberty files of corner $corner"

# Read the layout, constraints and parasitics
read_def $def_file
puts "$tag: read $def_file"
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
read_sdc $sdc_file
puts "$tag: read $sdc_file with SIGNOFF_MODE $mode and SIGNOFF_ROLE $::env(SIGNOFF_ROLE)"
set handle [open $spef_file]
while {[gets $handle line] >= 0 && ![string match "\*D_NET*" $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        sta::set_path_divider $divider
    }
}
close $handle
read_spef $spef_file
puts "$tag: read $spef_file"

# Walk each clock from its source through buffers, inverters, gates and logic to the flop and macro clock pins
proc pin_kind {pin} {
    set cell [get_cells -of_objects $pin]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
        return buffer
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        return gate
    }
    if {[get_property $master is_memory]} {
        return macro
    }
    if {[get_property $pin is_register_clock]} {
        return flop
    }
    foreach other [get_pins -of_objects $cell] {
        if {[get_property $other is_register_clock]} {
            return data
        }
    }
    return logic
}

set tree_pins {}
set tree_nets {}
set pending {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            lappend pending [get_nets [[$bterm getNet] getName]]
        } else {
            lappend pending [get_nets -of_objects $source]
        }
    }
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    set net_name [get_full_name $net]
    if {[dict exists $tree_nets $net_name]} continue
    dict set tree_nets $net_name 1
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
            dict set tree_pins [get_full_name $pin] [list $pin driver]
            continue
        }
        set kind [pin_kind $pin]
        dict set tree_pins [get_full_name $pin] [list $pin $kind]
        if {$kind in {buffer gate logic}} {
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
                set next [get_nets -quiet -of_objects $output]
                if {[llength $next] && $next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
}
set counts {}
dict for {name entry} $tree_pins {
    dict incr counts [lindex $entry 1]
}
puts "$tag: [dict size $tree_nets] clock nets, [dict size $tree_pins] pins ([join [lmap {kind count} $counts {list $kind $count}] {, }])"
foreach kind {logic data} {
    if {[dict exists $counts $kind]} {
        puts "$tag: note: the clock reaches [dict get $counts $kind] $kind pins"
    }
}

# Every clock net must carry extracted parasitics, or its slew is only estimated
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set plain_names {}
dict for {name entry} $tree_pins {
    dict set plain_names [string map {\\ {}} $name] 1
}
set bare {}
foreach line [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $plain_names $name]} {
        lappend bare $name
    }
}
if {[llength $bare]} {
    give_up "[llength $bare] clock net drivers have no parasitics, among them [lrange $bare 0 4]"
}

# Measure the worst transition at every pin, in ps whatever units the constraints chose
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
set measured {}
set unmeasured {}
dict for {name entry} $tree_pins {
    lassign $entry pin kind
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
        lappend unmeasured $name
        continue
    }
    lappend measured [list [expr {max($rise, $fall) * $to_ps}] $name $kind]
}
if {[llength $unmeasured]} {
    give_up "no slew at [llength $unmeasured] pins, among them [lrange $unmeasured 0 4]"
}
if {![llength $measured]} {
    give_up "no clock tree pin was found"
}
set measured [lsort -real -decreasing -index 0 $measured]

# Report the worst pin of each kind and the worst five over the limit
foreach kind {driver buffer gate logic flop macro data} {
    set worst [lsearch -inline -index 2 $measured $kind]
    if {[llength $worst]} {
        puts [format "%s: worst %-6s %6.1f ps at %s" $tag $kind {*}[lrange $worst 0 1]]
    }
}
set over {}
foreach entry $measured {
    if {[lindex $entry 0] <= $limit} break
    lappend over $entry
}
foreach entry [lrange $over 0 4] {
    puts [format "%s: over %6.1f ps at %s (%s)" $tag {*}$entry]
}
lassign [lindex $measured 0] worst_slew worst_pin worst_kind
puts [format "%s: RESULT pins %d worst %.1f at %s over %d" $tag [llength $measured] $worst_slew $worst_pin [llength $over]]
exit [expr {[llength $over] ? 1 : 0}]
