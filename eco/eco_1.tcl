# ECO 1 on the routed 1.0 database

source flow/setup.tcl
source flow/reports.tcl
source flow/scan.tcl
set ::clock_tree_built 1
read_stage final
set eco_dir $::env(ECO_DIR)
set pnr_dir $eco_dir
file mkdir $eco_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Note every 1.0 cell, its place and its master
set start_cells {}
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} continue
    dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells in the 1.0 layout"

# Take the fill out, and open an incremental route
remove_fillers
global_route -start_incremental

# Find a cell or net under its netlist name, whose brackets the database may escape
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "eco: no [string tolower $kind] $name in the database"
}

# Give a new cell's master its scan twin where it is a flip-flop
proc scan_master {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return $master
}

# Apply the netlist change
set added {}
set copies {}
set added_flops {}
set touched_nets {}
set removed {}
set handle [open $::env(ECO_CHANGE)]
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set arguments [lassign $line command]
    switch -- $command {
        net {
            odb::dbNet_create $block [string map {[ \\[ ] \\]} [lindex $arguments 0]]
        }
        flop - cell {
            lassign $arguments name master
            set name [string map {[ \\[ ] \\]} $name]
            set inst [odb::dbInst_create $block [$db findMaster [scan_master $master]] $name]
            if {$inst eq "NULL"} {
                error "eco: cannot create $name ($master)"
            }
            dict set added $name $inst
            if {$command eq "flop"} {
                dict set added_flops $name $inst
            }
        }
        connect - reconnect {
            lassign $arguments name pin kind net_name
            set key [string map {[ \\[ ] \\]} $name]
            set inst [expr {[dict exists $added $key] ? [dict get $added $key] : [find_object Inst $name]}]
            set net [find_object Net $net_name]
            set iterm [$inst findITerm $pin]
            if {$command eq "reconnect"} {
                dict set touched_nets [[$iterm getNet] getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched_nets [$net getName] 1
        }
        remove {
            lassign $arguments name master
            set inst [find_object Inst $name]
            if {[[$inst getMaster] getName] ne $master} {
                error "eco: $name is a [[$inst getMaster] getName], not the $master that the change removes"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                    dict set touched_nets [[$iterm getNet] getName] 1
                }
            }
            dict set removed $name $master
            odb::dbInst_destroy $inst
        }
        copies {
            dict set copies [lindex $arguments 0] [lrange $arguments 1 end]
        }
        default {
            error "eco: unknown change line: $line"
        }
    }
}
close $handle

# Drop the nets that the removed cells leave without pins
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}
puts "eco: [dict size $added] cells added ([dict size $added_flops] flip-flops), [dict size $removed] removed,\
    [dict size $touched_nets] nets touched"

# Locate a pin at its cell's centre
proc pin_point {iterm positions} {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $positions $name]} {
        return [dict get $positions $name]
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place the new cells where their nets pull them, with every 1.0 cell held
# Many new cells connect only to other new cells, so each is moved in turn to the centre of its nets' other pins,
# starting from the centre of all the 1.0 pins that the change reaches, until the places settle. Nets of more than
# 40 pins (clock, reset, scan enable) do not pull.
set anchor_x 0
set anchor_y 0
set anchors 0
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {[dict exists $added [[$other getInst] getName]]} continue
            lassign [pin_point $other {}] x y
            set anchor_x [expr {$anchor_x + $x}]
            set anchor_y [expr {$anchor_y + $y}]
            incr anchors
        }
    }
}
set positions {}
dict for {name inst} $added {
    dict set positions $name [list [expr {$anchor_x / max($anchors, 1)}] [expr {$anchor_y / max($anchors, 1)}]]
}
# Move each new cell but the flip-flops that hang on a leaf to the centre of its nets' other pins once, and give the
# largest step
proc settle_round {} {
    global added positions leaf_of
    set moved 0.0
    dict for {name inst} $added {
        if {[dict exists $leaf_of $name]} continue
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                lassign [pin_point $other $positions] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {!$count} continue
        lassign [dict get $positions $name] old_x old_y
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
        dict set positions $name [list $x $y]
    }
    return $moved
}

set leaf_of {}
for {set round 0} {$round < 60} {incr round} {
    set moved [settle_round]
    if {$moved < $dbu} break
}
puts "eco: places settled after $round rounds"

# Tell whether a clock net reaches the clk port through buffers alone
proc ungated_core_clock {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Tell whether a flip-flop holds a port: its D from an input port or its output to an output port
proc port_register {inst} {
    set source [net_source [[$inst findITerm D] getNet]]
    if {$source ne "" && ![catch {$source getIoType}]} {
        return 1
    }
    set pending [list [[$inst findITerm QN] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
    }
    return 0
}

# Collect the leaves of the ungated core clock that hold no port register, with their sinks' places
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_leaf* [$net getName]]} continue
    set points {}
    set usable 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
            set usable 0
            break
        }
        if {[port_register $inst]} {
            set usable 0
            break
        }
        lappend points [pin_point $iterm {}]
    }
    if {!$usable || ![llength $points] || ![ungated_core_clock $net]} continue
    dict set leaves [$net getName] $points
}
puts "eco: [dict size $leaves] ungated core clock leaves without port registers"

# Give each new flip-flop the leaf whose nearest sink lies closest, at most two new sinks a leaf, and move the
# flip-flop next to that sink, so that the leaf gains little wire. The other new cells then settle again around the
# flip-flops.
set leaf_of {}
set leaf_load {}
foreach name [lsort [dict keys $added_flops]] {
    lassign [dict get $positions $name] x y
    set best ""
    set best_distance 0
    set best_point {}
    dict for {leaf points} $leaves {
        if {[dict exists $leaf_load $leaf] && [dict get $leaf_load $leaf] >= 2} continue
        foreach point $points {
            lassign $point sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
                set best_point $point
            }
        }
    }
    dict set leaf_of $name $best
    dict incr leaf_load $best
    dict set positions $name $best_point
}
puts "eco: [dict size $added_flops] flip-flops on [dict size $leaf_load] leaves"
for {set round 0} {$round < 60} {incr round} {
    set moved [settle_round]
    if {$moved < $dbu} break
}

# Hold every 1.0 cell, and legalize the new ones
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus FIRM
    }
}
dict for {name inst} $added {
    lassign [dict get $positions $name] x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
set worst 0.0
dict for {name inst} $added {
    lassign [dict get $positions $name] x y
    set box [$inst getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / $dbu}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "eco: new cells legalized, at most %.1f um from their places" $worst]

# Let each new cell read the nearest buffered copy of a routed net, so that no 1.0 driver takes all the new loads
set switched 0
dict for {name inst} $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set net_name [$net getName]
        if {![dict exists $copies $net_name]} continue
        lassign [pin_point $iterm {}] x y
        set best ""
        set best_distance 0
        foreach copy [dict get $copies $net_name] {
            set candidate [find_object Net $copy]
            foreach driver [$candidate getITerms] {
                if {![$driver isOutputSignal]} continue
                lassign [pin_point $driver {}] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        }
        if {$best ne "" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            dict set touched_nets [$best getName] 1
            incr switched
        }
    }
}
puts "eco: $switched new pins moved to a nearer copy of their net"

# Hang the new flip-flops on their leaves
dict for {name leaf} $leaf_of {
    [[dict get $added_flops $name] findITerm CLK] connect [$block findNet $leaf]
    dict set touched_nets $leaf 1
}

# Put each new flip-flop's scan enable on the net of the nearest 1.0 flip-flop's
set flops {}
dict for {name entry} $start_cells {
    if {[string match SDFH* [lindex $entry 1]]} {
        lappend flops [$block findInst $name]
    }
}
dict for {name inst} $added_flops {
    lassign [pin_point [$inst findITerm SE] {}] x y
    set best ""
    set best_distance 0
    foreach flop $flops {
        lassign [pin_point [$flop findITerm SE] {}] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set net [[$best findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    dict set touched_nets [$net getName] 1
}

# Trace the chains: each flip-flop's scan input comes from another flip-flop or a scan_in port
set previous {}
set next {}
foreach flop $flops {
    set source [net_source [[$flop findITerm SI] getNet]]
    if {$source eq ""} continue
    if {![catch {$source getIoType}]} {
        dict set previous [$flop getName] [$source getName]
    } else {
        dict set previous [$flop getName] [$source getName]
        dict set next [$source getName] [$flop getName]
    }
}
set chain_of {}
set chain_length {}
dict for {flop source} $previous {
    if {![string match scan_in* $source]} continue
    set length 1
    set current $flop
    dict set chain_of $current $source
    while {[dict exists $next $current]} {
        set current [dict get $next $current]
        dict set chain_of $current $source
        incr length
    }
    dict set chain_length $source $length
}
puts "eco: chains before: $chain_length"

# Split the new flip-flops along the die into one group for each core clock chain, and stitch each group between
# the two neighbouring flip-flops of its chain that lie nearest to it
set core_chains {}
dict for {port length} $chain_length {
    foreach flop $flops {
        if {[dict exists $chain_of [$flop getName]] && [dict get $chain_of [$flop getName]] eq $port} {
            if {[clock_domain $flop] eq "clk"} {
                lappend core_chains $port
            }
            break
        }
    }
}
set ordered {}
dict for {name inst} $added_flops {
    lassign [pin_point [$inst findITerm CLK] {}] x y
    lappend ordered [list $name $x $y]
}
set ordered [lsort -integer -index 1 $ordered]
set group_count [llength $core_chains]
set group_size [expr {([llength $ordered] + $group_count - 1) / $group_count}]
set free_chains $core_chains
for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
    set group [lrange $ordered $start [expr {$start + $group_size - 1}]]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    set best ""
    set best_distance 0
    foreach flop $flops {
        set name [$flop getName]
        if {![dict exists $chain_of $name] || [dict get $chain_of $name] ni $free_chains} continue
        if {[string match scan_in* [dict get $previous $name]]} continue
        lassign [pin_point [$flop findITerm SI] {}] x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    set chain [dict get $chain_of [$best getName]]
    set free_chains [lsearch -all -inline -not -exact $free_chains $chain]

    # Walk the group from the flip-flop nearest the chain's earlier neighbour
    set feed [[$best findITerm SI] getNet]
    lassign [pin_point [$best findITerm SI] {}] from_x from_y
    set remaining $group
    set order {}
    while {[llength $remaining]} {
        set nearest 0
        set nearest_distance -1
        for {set i 0} {$i < [llength $remaining]} {incr i} {
            lassign [lindex $remaining $i] - x y
            set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
            if {$nearest_distance < 0 || $distance < $nearest_distance} {
                set nearest $i
                set nearest_distance $distance
            }
        }
        lassign [lindex $remaining $nearest] name from_x from_y
        lappend order $name
        set remaining [lreplace $remaining $nearest $nearest]
    }
    foreach name $order {
        set inst [dict get $added_flops $name]
        [$inst findITerm SI] connect $feed
        dict set touched_nets [$feed getName] 1
        set feed [[$inst findITerm QN] getNet]
    }
    [$best findITerm SI] disconnect
    [$best findITerm SI] connect $feed
    dict set touched_nets [$feed getName] 1
    dict incr chain_length $chain [llength $order]
    puts "eco: [llength $order] flip-flops stitched into the chain of $chain ahead of [$best getName]"
}
puts "eco: chains after: $chain_length"

# Route the touched nets again from fresh guides
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "eco: [dict size $touched_nets] nets routed again"

# Keep repair off every 1.0 cell: it may buffer nets and size the new cells only
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}

# Route in detail, then repair setup, hold and the limits on the extracted wires
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_dir/reports/7_eco.drc.0.rpt -verbose 1
write_db $eco_dir/7_1_routed.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/7_1_routed.spef
read_spef $eco_dir/7_1_routed.spef
report_stage 7_1_routed
run_hook routed_timing

# Reroute the nets that the router marked, a round at a time
proc marked_nets {report} {
    set names {}
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            if {$name ni {VDD VSS}} {
                dict set names $name 1
            }
        }
    }
    close $handle
    dict keys $names
}
set report $eco_dir/reports/7_eco.drc.1.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
for {set round 2} {$round <= 4} {incr round} {
    set nets [marked_nets $report]
    puts "eco: route check $round, [llength $nets] nets marked"
    if {![llength $nets]} break
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set report $eco_dir/reports/7_eco.drc.$round.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
}
file copy -force $report $eco_dir/reports/7_eco.drc.rpt
check_antennas -report_file $eco_dir/reports/7_eco.antenna.rpt

# Give the 1.0 cells back their placement status and free them
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus [lindex $entry 2]
    }
}

# Check that no 1.0 cell moved or changed, and count the change
set moved 0
set resized 0
set gone 0
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $removed $name]} {
            puts "eco: 1.0 cell $name is gone"
        }
        incr gone
        continue
    }
    if {[$inst getLocation] ne [lindex $entry 0]} {
        puts "eco: 1.0 cell $name moved from [lindex $entry 0] to [$inst getLocation]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne [lindex $entry 1]} {
        puts "eco: 1.0 cell $name changed from [lindex $entry 1] to [[$inst getMaster] getName]"
        incr resized
    }
}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
        incr new_cells
    }
}

# Name every cell that repair added after the ECO, so that the added cells are told apart from the 1.0 ones
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [dict exists $added $name] || [string match FILLER* [[$inst getMaster] getName]]} continue
    $inst rename eco1_$name
    incr renamed
}
puts "eco: $renamed repair cells renamed with the prefix eco1_"
puts "eco: $new_cells cells added, $gone removed, $moved 1.0 cells moved, $resized resized"

# Fill every gap in the rows, each with the flavour of its neighbours
filler_placement [concat {*}[lmap vt $vt_list {list FILLER_ASAP7_75t_[string map {VT ""} $vt] FILLERxp5_ASAP7_75t_[string map {VT ""} $vt]}]]
global_connect
check_placement

# Write the final database, DEF and netlist, and time the extracted layout
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER*] $eco_dir/final.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_stage 7_eco
