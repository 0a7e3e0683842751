# Hand-off views in a chip

set platform $::env(PLATFORM_DIR)
set corner $::env(LOAD_CORNER)
set tech_lef $::env(LOAD_TECH_LEF)
set work_dir $::env(LOAD_DIR)
set failures 0

# Load this design's views, and those of any block that LOAD_BESIDE names as DESIGN=FOLDER, into one chip
set blocks [list $::env(DESIGN) $::env(HANDOFF_DIR)]
if {[info exists ::env(LOAD_BESIDE)]} {
    foreach entry $::env(LOAD_BESIDE) {
        lappend blocks {*}[split $entry =]
    }
}

proc fail {text} {
    puts "handoff_load: $text"
    incr ::failures
}

# Read the kit, then each block's abstract and the corner's model in place of its netlist
set tag [dict get {slow SS fast FF} $corner]
read_lef $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{INVBUF,SEQ}_RVT_${tag}_nldm_*.lib*] {
    read_liberty $lib
}
foreach {design handoff_dir} $blocks {
    read_lef $handoff_dir/$design.lef
    read_liberty $handoff_dir/${design}_$corner.lib
    set master [[ord::get_db] findMaster $design]
    set model [get_lib_cells -quiet ${design}_$corner/$design]
    if {$master eq "NULL" || ![llength $model]} {
        puts "handoff_load: the abstract or the model of $design is missing"
        puts "handoff_load: FAIL (cannot run)"
        exit 1
    }
    dict set masters $design $master
    dict set models $design $model
    puts "handoff_load: $corner corner, abstract and ${design}_$corner.lib read"
}

# Compare each abstract's pins with its model's
foreach {design handoff_dir} $blocks {
    set lef_pins {}
    foreach mterm [[dict get $masters $design] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
        }
    }
    set lib_pins {}
    foreach pin [get_lib_pins -of_objects [dict get $models $design]] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[$pin is_bus] || $direction ni {input output inout}} continue
        dict set lib_pins $name $direction
    }
    foreach name [lsort -unique [concat [dict keys $lef_pins] [dict keys $lib_pins]]] {
        if {![dict exists $lef_pins $name] || ![dict exists $lib_pins $name]} {
            fail "$design: pin $name is in only one of the abstract and the model"
        } elseif {[dict get $lef_pins $name] ne [dict get $lib_pins $name]} {
            fail "$design: pin $name is [dict get $lef_pins $name] in the abstract and [dict get $lib_pins $name] in the model"
        }
    }
    dict set block_pins $design $lef_pins
    puts "handoff_load: $design has [dict size $lef_pins] signal pins in the abstract, [dict size $lib_pins] in the model"
}

# Write a chip that ties every block pin to a chip register or port
# The blocks share the clocks, resets and test pins, and each gets its own scan ports and registers.
set shared_ports {clk apb_clk rst_n apb_rst_n scan_en test_mode}
set ports {}
set declarations {}
set cells {}
set instances {}
foreach {design handoff_dir} $blocks {
    set prefix [expr {[llength $instances] ? "${design}_" : ""}]
    set buses {}
    dict for {name direction} [dict get $block_pins $design] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend buses $bus $bit
            dict set bus_direction $bus $direction
        } else {
            dict set buses $name {}
            dict set bus_direction $name $direction
        }
    }
    set connections {}
    dict for {bus bits} $buses {
        set direction [dict get $bus_direction $bus]
        set width [expr {[llength $bits] ? [tcl::mathfunc::max {*}$bits] + 1 : 0}]
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        set clock [expr {[string match apb_* $bus] ? "apb_clk" : "clk"}]
        if {$bus in $shared_ports} {
            if {$bus ni $ports} {
                lappend ports $bus
                lappend declarations "  $direction $range$bus;"
            }
            lappend connections ".$bus\($bus\)"
            continue
        }
        set signal $prefix$bus
        if {$bus in {scan_in scan_out}} {
            lappend ports $signal
            lappend declarations "  $direction $range$signal;"
            lappend connections ".$bus\($signal\)"
            continue
        }
        lappend declarations "  wire $range$signal;"
        lappend connections ".$bus\($signal\)"
        foreach bit [expr {$width ? [lsort -integer $bits] : {{}}}] {
            set net [expr {$width ? "$signal\[$bit\]" : $signal}]
            set register "chip_${signal}[expr {$width ? "_$bit" : ""}]"
            if {$direction eq "input"} {
                lappend cells "  DFFHQNx1_ASAP7_75t_R $register (.CLK($clock), .D($net), .QN($net));"
            } else {
                lappend declarations "  wire ${register}_q;"
                lappend cells "  DFFHQNx1_ASAP7_75t_R $register (.CLK($clock), .D($net), .QN(${register}_q));"
            }
        }
    }
    set instance u_[expr {[llength $instances] ? $design : "block"}]
    lappend instances $design $instance
    lappend cells "  $design $instance ([join $connections {, }]);"
}
set chip_file $work_dir/chip_$corner.v
set handle [open $chip_file w]
puts $handle "module chip ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle [join $cells \n]
puts $handle "endmodule"
close $handle
puts "handoff_load: wrote $chip_file with [expr {[llength $cells] - [llength $instances] / 2}] chip registers"

# Link the chip, and find every pin of every block bound
read_verilog $chip_file
link_design chip
set block [ord::get_db_block]
foreach {design instance_name} $instances {
    set instance [$block findInst $instance_name]
    set bound 0
    set open_pins {}
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open_pins [[$iterm getMTerm] getName]
        } else {
            incr bound
        }
    }
    set pin_count [dict size [dict get $block_pins $design]]
    if {[llength $open_pins]} {
        fail "[llength $open_pins] pins of $instance_name are unconnected, among them [lrange $open_pins 0 4]"
    }
    if {$bound != $pin_count} {
        fail "$instance_name binds $bound of the abstract's $pin_count signal pins"
    }
    puts "handoff_load: $instance_name ($design) binds $bound signal pins, [llength $open_pins] unconnected"
}

# Constrain the chip: its clocks, ideal, and the functional mode
# A chip of a faster grade gives its core clock's period in LOAD_PERIOD.
set load_period 1241.2
if {[info exists ::env(LOAD_PERIOD)]} {
    set load_period $::env(LOAD_PERIOD)
}
create_clock -name clk -period $load_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_groups -asynchronous -group clk -group apb_clk
set_clock_uncertainty -setup 37 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Report the worst arc at each group of block pins
proc worst {side pins} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    format %.1f [get_property [lindex $ends 0] slack]
}
foreach {design instance} $instances {
    puts "handoff_load: worst slack in ps through the pins of $instance ($design), $corner corner"
    puts [format "handoff_load: %-12s %10s %10s" pins setup hold]
    foreach group {agg_valid agg_data* upd_valid upd_data* fill_ready agg_ready upd_ready fill_valid fill_data* fill_level* fill_last apb_p*} {
        set pins [get_pins $instance/$group]
        set setup [worst max $pins]
        set hold [worst min $pins]
        puts [format "handoff_load: %-12s %10s %10s" $group $setup $hold]
        if {$setup eq "" || $hold eq ""} {
            fail "no timed path through $instance/$group"
        }
    }

    # Report the boundary paths in full
    report_checks -through [get_pins $instance/agg_data*] -path_delay max -digits 1
    report_checks -through [get_pins $instance/agg_data*] -path_delay min -digits 1
    report_checks -through [get_pins $instance/fill_data*] -path_delay max -digits 1
    report_checks -through [get_pins $instance/fill_data*] -path_delay min -digits 1
    report_checks -through [get_pins $instance/fill_valid] -path_delay min_max -digits 1

    # Report the clock-to-output arc of fill_valid
    report_dcalc -from [get_pins $instance/clk] -to [get_pins $instance/fill_valid] -digits 1
}

if {$failures} {
    puts "handoff_load: FAIL ($failures faults)"
    exit 1
}
puts "handoff_load: PASS (every pin of [expr {[llength $instances] / 2}] blocks binds and every boundary group times at the $corner corner)"
