# Leakage at the hot slow corner

set platform $::env(PLATFORM_DIR)
set def_file $::env(LEAKAGE_DEF)
set activity_file $::env(LEAKAGE_ACTIVITY)
set table_file $::env(LEAKAGE_TABLE)
set corners {SS TT}

proc give_up {text} {
    puts "hot_leakage: $text"
    puts "hot_leakage: FAIL"
    exit 1
}

foreach file [list $def_file $activity_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Give the temperature and supply that a Liberty file was characterized at
proc library_conditions {file} {
    set handle [open $file rb]
    if {[string match *.gz $file]} {
        zlib push gunzip $handle
    }
    set head [read $handle 20000]
    close $handle
    if {![regexp {nom_temperature\s*:\s*([-0-9.]+)} $head -> temperature]
            || ![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
        give_up "$file states no nom_temperature or nom_voltage"
    }
    return [format "%g C, %g V" $temperature $voltage]
}

# Read the kit's layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Give the macros' read data a combinational arc from the read clock
# With the kit's edge arc, the power engine derives the read data's activity from the clock and drops the activity
# that the power run set on it and on its fan-out, which changes the state that leakage depends on.
set macro_libraries {}
foreach macro $::env(MACROS) {
    set handle [open $platform/lib/NLDM/$macro.lib]
    set text [read $handle]
    close $handle
    set arcs [regsub -all {timing_type\s*:\s*rising_edge\s*;} $text {timing_type : combinational;} text]
    set library [file join [file dirname $table_file] $macro.lib]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
    puts "hot_leakage: $macro: read data arcs made combinational ($arcs) in $library"
    lappend macro_libraries $library
}

# Read each corner's cell libraries, and the macros' only view in both
# The macros ship a typical view alone, so their leakage is that view's at either corner.
define_corners {*}$corners
foreach corner $corners {
    set libraries {}
    foreach vt $::env(VT_LIST) {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz]
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    set conditions {}
    foreach library $libraries {
        lappend conditions [library_conditions $library]
        read_liberty -corner $corner $library
    }
    puts "hot_leakage: $corner: [llength $libraries] cell libraries at [join [lsort -unique $conditions] {; }]"
    foreach library $macro_libraries {
        puts "hot_leakage: $corner: [file rootname [file tail $library]] at [library_conditions $library]"
        read_liberty -corner $corner $library
    }
}

# Read the layout
read_def $def_file
puts "hot_leakage: read $def_file"

# Set each pin's activity from the power run, which also fixes the state that leakage depends on
namespace eval ::so {}
source $activity_file
set signal_pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr signal_pins
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            lappend missing [get_full_name $pin]
        }
    }
}
puts "hot_leakage: $activity_file set [expr {$signal_pins - [llength $missing]}] of $signal_pins connected pins"
if {[llength $missing]} {
    give_up "[llength $missing] pins have no activity from the power run, such as [lrange $missing 0 2]"
}

# Take each instance's leakage, one corner at a time
# The power engine keeps its results for one scene only, so asking for the corners in turn for each instance
# redoes the whole design at every call.
set instances [sta::network_leaf_instances]
set db [ord::get_db]
set unbound {}
foreach inst $instances {
    set cell [get_property $inst ref_name]
    if {[$inst liberty_cell] eq "NULL" && [[$db findMaster $cell] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend unbound [get_full_name $inst]
    }
}
if {[llength $unbound]} {
    give_up "[llength $unbound] instances have no Liberty cell, such as [lrange $unbound 0 2]"
}
set columns {}
foreach corner $corners {
    set scene [sta::find_scene $corner]
    set column {}
    set total 0.0
    foreach inst $instances {
        set leakage [lindex [sta::instance_power $inst $scene] 2]
        lappend column $leakage
        set total [expr {$total + $leakage}]
    }
    lappend columns $column
    puts [format "hot_leakage: %s leakage %.3f mW" $corner [expr {1e3 * $total}]]
}

# Write the table
set handle [open $table_file w]
puts $handle "instance\tcell\tleakage_[join $corners _w\tleakage_]_w"
set index 0
foreach inst $instances {
    set row [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]]
    foreach column $columns {
        lappend row [lindex $column $index]
    }
    puts $handle [join $row \t]
    incr index
}
close $handle
puts "hot_leakage: wrote $table_file"
