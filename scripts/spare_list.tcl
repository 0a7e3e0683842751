# Spare list for a metal-only change

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set output [open $::env(SPARE_LIST) w]

# Read the spares that a change took, if one did, from its mapping (gate, kind, spare, cluster, ...)
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set handle [open $::env(SPARES_USED)]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        dict set used [lindex $fields 2] [lindex $fields 0]
    }
    close $handle
}

# Copy the stage's list of spares
puts $output "# Spare cells of [$block getName], from the final layout and the spare stage's list"
if {[dict size $used]} {
    puts $output "# Every unused spare input is tied low on its cluster's own tie net and every unused output is open;"
    puts $output "# a used spare ends with used: and the gate of the change that it makes."
} else {
    puts $output "# Every spare input is tied low on its cluster's own tie net; every output is open."
}
puts $output "# spares: instance, cell, x and y of the lower left corner (um), orientation, cluster, tie cell or use"
set handle [open $::env(SPARE_TSV)]
set spares 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name master x y orient cluster tie
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        puts "spare_list: FAIL, $name is not a $master in the layout"
        exit 1
    }
    if {[string match tie:* $tie]} continue
    if {[dict exists $used $name]} {
        set tie used:[dict get $used $name]
    }
    puts $output [join [list spare $name $master $x $y $orient $cluster $tie] \t]
    incr spares
}
close $handle

# Tell whether a clock net reaches the clk port through buffers and inverters alone
proc free_running {net} {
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

# Tell whether a flop holds a port: its data from an input port, or its output into an output port
proc port_register {inst} {
    set data [[$inst findITerm D] getNet]
    if {$data ne "NULL" && [llength [$data getBTerms]]} {
        return 1
    }
    set output [[$inst findITerm QN] getNet]
    return [expr {$output ne "NULL" && [llength [$output getBTerms]]}]
}

# Collect the free-running leaves of the core clock that clock no port register, with their flops' clock pins
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf* [$net getName]] || ![free_running $net]} continue
    set points {}
    set usable 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]] || [port_register $inst]} {
            set usable 0
            break
        }
        set box [$inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$usable && [llength $points]} {
        dict set leaves [$net getName] $points
    }
}
puts "spare_list: [dict size $leaves] free-running leaves of the core clock without port registers"

# Give each cluster the three nearest such leaves, by straight-line distance from its centre to the leaf's nearest flop
puts $output "# clusters: cluster, centre x and y (um), radius (um), spares, then the three nearest free-running leaves"
puts $output "# of the core clock that clock no port register, each with its distance (um) to its nearest flop"
set handle [open $::env(SPARE_CLUSTERS)]
set clusters 0
foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] cluster x y radius count
    set centre_x [expr {$x * $dbu}]
    set centre_y [expr {$y * $dbu}]
    set nearest {}
    dict for {leaf points} $leaves {
        set best ""
        foreach point $points {
            lassign $point px py
            set distance [expr {hypot($px - $centre_x, $py - $centre_y) / $dbu}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        lappend nearest [list $leaf $best]
    }
    set nearest [lrange [lsort -real -index 1 $nearest] 0 2]
    set fields [list cluster $cluster $x $y $radius $count]
    foreach entry $nearest {
        lappend fields [lindex $entry 0] [format %.1f [lindex $entry 1]]
    }
    puts $output [join $fields \t]
    incr clusters
}
close $handle
close $output
if {!$spares || !$clusters} {
    puts "spare_list: FAIL, $spares spares and $clusters clusters read"
    exit 1
}
puts "spare_list: $spares spares in $clusters clusters, [dict size $used] of them used, written to $::env(SPARE_LIST)"
