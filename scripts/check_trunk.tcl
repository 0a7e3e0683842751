# Clock trunk layer check

set platform $::env(PLATFORM_DIR)
set def_file $::env(TRUNK_DEF)
set trunk_layers {M6 M7}
set least_share 95.0

proc give_up {text} {
    puts "check_trunk: $text"
    puts "check_trunk: FAIL (cannot run)"
    exit 1
}

if {![file readable $def_file]} {
    give_up "$def_file is missing"
}

# Read the routed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_trunk: read $def_file"

proc add_to {name key amount} {
    upvar 1 $name table
    if {![dict exists $table $key]} {
        dict set table $key 0.0
    }
    dict set table $key [expr {[dict get $table $key] + $amount}]
}

# Add up the routed length of a net on each layer, in um
set decoder [odb::dbWireDecoder]
proc layer_lengths {net} {
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder $::decoder
    $decoder begin $wire
    set previous {}
    set layer ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                            $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous {}
        } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous]} {
                set length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                add_to lengths $layer [expr {$length / $::dbu}]
            }
            set previous $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

# Trace each clock from its port through buffers, inverters and clock gates
proc tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Start at every input port on a clock net
set roots {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend roots $net
    }
}
if {![llength $roots]} {
    give_up "no input port drives a clock net"
}
puts "check_trunk: clock roots [lmap net $roots {$net getName}]"

# Count a net that drives a clock buffer or inverter as trunk. A net that drives only flops, macros and
# clock gates is a leaf, since the tree builder clusters gates with the flops.
set trunk {}
set leaves {}
set pending $roots
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set drives_buffer 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {![tree_cell $inst]} continue
        if {[is_buffer $inst]} {
            set drives_buffer 1
        }
        foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$drives_buffer} {
        lappend trunk $net
    } else {
        lappend leaves $net
    }
}
puts "check_trunk: [llength $trunk] trunk nets drive a clock buffer, [llength $leaves] leaf nets drive only flops, macros and gates"

# Measure the trunk and the leaves
proc total_lengths {nets} {
    set totals {}
    set unrouted {}
    foreach net $nets {
        set lengths [layer_lengths $net]
        if {![dict size $lengths]} {
            lappend unrouted [$net getName]
        }
        dict for {layer length} $lengths {
            add_to totals $layer $length
        }
    }
    list $totals $unrouted
}

lassign [total_lengths $trunk] trunk_lengths unrouted
if {[llength $unrouted]} {
    give_up "[llength $unrouted] trunk nets have no routed wire, among them [lrange $unrouted 0 4]"
}
lassign [total_lengths $leaves] leaf_lengths -

foreach {kind lengths} [list trunk $trunk_lengths leaves $leaf_lengths] {
    set parts {}
    foreach layer [lsort -dictionary [dict keys $lengths]] {
        lappend parts [format "%s %.1f" $layer [dict get $lengths $layer]]
    }
    puts "check_trunk: $kind wire in um by layer: [join $parts {, }]"
}

set total 0.0
set upper 0.0
dict for {layer length} $trunk_lengths {
    set total [expr {$total + $length}]
    if {$layer in $trunk_layers} {
        set upper [expr {$upper + $length}]
    }
}
if {$total <= 0} {
    give_up "the trunk has no wire"
}
set leaf_total 0.0
set leaf_upper 0.0
dict for {layer length} $leaf_lengths {
    set leaf_total [expr {$leaf_total + $length}]
    if {$layer in $trunk_layers} {
        set leaf_upper [expr {$leaf_upper + $length}]
    }
}
set share [expr {100.0 * $upper / $total}]
puts [format "check_trunk: trunk %.1f um, %.1f um on %s (%.2f%%)" $total $upper [join $trunk_layers /] $share]
if {$leaf_total > 0} {
    puts [format "check_trunk: note: leaves %.1f um, %.1f um on %s (%.2f%%)" \
        $leaf_total $leaf_upper [join $trunk_layers /] [expr {100.0 * $leaf_upper / $leaf_total}]]
}

# Write each trunk net's wire by layer for the hand-off, if asked
if {[info exists ::env(TRUNK_REPORT)]} {
    set layers {M1 M2 M3 M4 M5 M6 M7}
    set handle [open $::env(TRUNK_REPORT) w]
    puts $handle "Clock trunk wire by layer (um) of $def_file"
    puts $handle ""
    puts $handle [format "%-32s%s %9s" net [join [lmap layer $layers {format %9s $layer}] ""] total]
    foreach net [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $trunk] {
        set lengths [layer_lengths $net]
        set values [lmap layer $layers {expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}}]
        puts $handle [format "%-32s%s %9.1f" [$net getName] [join [lmap value $values {format %9.1f $value}] ""] \
            [tcl::mathop::+ {*}[dict values $lengths]]]
    }
    set values [lmap layer $layers {expr {[dict exists $trunk_lengths $layer] ? [dict get $trunk_lengths $layer] : 0.0}}]
    puts $handle [format "%-32s%s %9.1f" "trunk, [llength $trunk] nets" [join [lmap value $values {format %9.1f $value}] ""] $total]
    puts $handle ""
    puts $handle [format "On %s: %.1f of %.1f um, %.2f%% against the target of at least %.0f%% (%s)" \
        [join $trunk_layers " and "] $upper $total $share $least_share [expr {$share < $least_share ? "missed" : "met"}]]
    close $handle
    puts "check_trunk: wrote $::env(TRUNK_REPORT)"
}

if {$share < $least_share} {
    puts [format "check_trunk: FAIL (%.2f%% of trunk wire on %s, under %.0f%%)" $share [join $trunk_layers /] $least_share]
    exit 1
}
puts [format "check_trunk: PASS (%.2f%% of trunk wire on %s, at least %.0f%%)" $share [join $trunk_layers /] $least_share]
