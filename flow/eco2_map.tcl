# ECO 2: map a gate-level change onto the spares of a routed layout

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_db $::env(ECO2_START)
read_constraints
source $platform/setRC.tcl
file mkdir $pnr_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by their RTL names, without synthesis's cell-type suffix
array set registers {}
foreach inst [$block getInsts] {
    if {![string match *DFF* [[$inst getMaster] getName]] && ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    regsub {\$_\w+_$} [string map {\\ {}} [$inst getName]] {} name
    set registers($name) $inst
}
proc register {name} {
    if {![info exists ::registers($name)]} {
        error "eco2: no register $name"
    }
    return $::registers($name)
}

# Spares of the release, each with its cluster, and its tie nets
array set spare_cluster {}
set free_spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_(\w+?)_\d+$} [$inst getName] -> cluster kind]} continue
    set spare_cluster([$inst getName]) $cluster
    dict lappend free_spares $kind $inst
}
puts "eco2: [array size spare_cluster] spares in [llength [dict keys $free_spares]] kinds"
proc is_tie_net {net} {
    return [string match spare_low_* [$net getName]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance_um {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# Anchors: the block's own nets that the change reads or cuts
array set anchors {}
proc anchor {name reference} {
    set ::anchors($name) $reference
}

# Spares that the router cannot reach once their pins take different nets
proc avoid {name reason} {
    regexp {^spare_c\d+_(\w+?)_\d+$} $name -> kind
    if {![dict exists $::free_spares $kind] || [lsearch -exact [lmap inst [dict get $::free_spares $kind] {$inst getName}] $name] < 0} {
        error "eco2: no free spare $name to avoid"
    }
    dict set ::free_spares $kind [lmap inst [dict get $::free_spares $kind] {
        if {[$inst getName] eq $name} continue
        set inst
    }]
    puts "eco2: $name avoided, $reason"
}
source $::env(ECO2_ANCHORS)

# Find the net behind a reference
# qn, q, d and en name a register's inverted output, its true value at an existing inverter (behind buffers too),
# its D net and the enable of its clock gate; net names a net, and tree a net whose nearest buffered copy serves.
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            if {[llength [$net getBTerms]]} {
                return ""
            }
            error "eco2: the clock of [$inst getName] comes from no cell"
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return [$driver getInst]
        }
        if {![string match *BUF* [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}
proc resolve {reference near} {
    if {[info exists ::anchors($reference)]} {
        set reference $::anchors($reference)
    } elseif {[info exists ::gate_net($reference)]} {
        return $::gate_net($reference)
    }
    lassign $reference kind name
    switch -- $kind {
        qn {
            return [[[register $name] findITerm QN] getNet]
        }
        q {
            set queue [list [[[register $name] findITerm QN] getNet]]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set master [[[$iterm getInst] getMaster] getName]
                    if {[string match INV* $master]} {
                        return [[[$iterm getInst] findITerm Y] getNet]
                    }
                    if {[string match BUF* $master]} {
                        lappend queue [[[$iterm getInst] findITerm Y] getNet]
                    }
                }
            }
            error "eco2: no inverter on the output of $name"
        }
        d {
            if {[info exists ::old_d($name)]} {
                return $::old_d($name)
            }
            return [[[register $name] findITerm D] getNet]
        }
        en {
            set gate [clock_gate_of [register $name]]
            if {$gate eq ""} {
                error "eco2: $name has no clock gate"
            }
            if {[info exists ::old_enable([$gate getName])]} {
                return $::old_enable([$gate getName])
            }
            return [[$gate findITerm ENA] getNet]
        }
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "eco2: no net $name"
            }
            return $net
        }
        tree {
            set best [$::block findNet $name]
            set best_distance [distance_um [centre [[$best getFirstOutput] getInst]] $near]
            set queue [list $best]
            while {[llength $queue]} {
                set queue [lassign $queue net]
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
                    set out [[$inst findITerm Y] getNet]
                    lappend queue $out
                    set distance [distance_um [centre $inst] $near]
                    if {$distance < $best_distance} {
                        set best $out
                        set best_distance $distance
                    }
                }
            }
            return $best
        }
        register {
            return [register $name]
        }
    }
    error "eco2: unknown reference $reference"
}

# Take the free spare of a kind nearest a point
proc take_spare {kind point} {
    if {![dict exists $::free_spares $kind]} {
        error "eco2: no spare of kind $kind"
    }
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $kind] {
        set distance [distance_um [centre $inst] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco2: every spare of kind $kind is used"
    }
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
    $best setDoNotTouch 0
    return $best
}
proc near_point {names} {
    set xs 0
    set ys 0
    foreach name $names {
        lassign [centre [register $name]] x y
        incr xs $x
        incr ys $y
    }
    return [list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]]
}

# Nets whose connections change, and the record of the mapping
array set touched {}
set mapping {}
proc touch {net} {
    set ::touched([$net getName]) $net
}
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Place a gate of the change on a spare and connect its pins; a pin named low stays on the spare's tie
array set gate_net {}
array set gate_inst {}
proc gate {name kind pins near_keyword registers} {
    set point [near_point $registers]
    set inst [take_spare $kind $point]
    if {[info exists ::gate_net($name)]} {
        set out $::gate_net($name)
    } else {
        set out [odb::dbNet_create $::block eco2_$name]
        set ::gate_net($name) $out
    }
    set ::gate_inst($name) $inst
    set output_pin [expr {[string match SDFH* $kind] ? "QN" : "Y"}]
    connect_pin $inst $output_pin $out
    set ends {}
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2: $kind has no pin $pin"
        }
        if {$reference eq "low"} {
            if {![is_tie_net [$iterm getNet]]} {
                error "eco2: pin $pin of $name is not on a tie"
            }
            continue
        }
        set net [resolve $reference [centre $inst]]
        connect_pin $inst $pin $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend ends [format %.1f [distance_um [centre [$driver getInst]] [centre $inst]]]
        }
    }

    # Every input must now be on a signal or named low; a flop's clock and scan pins follow
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getSigType] in {POWER GROUND} || [dict exists $pins $pin]} continue
        if {[string match SDFH* $kind] && $pin in {CLK SE SI}} continue
        error "eco2: input $pin of $name left on its tie"
    }
    lappend ::mapping [list $name $kind [$inst getName] $::spare_cluster([$inst getName]) \
        [format %.1f [distance_um [centre $inst] $point]] $ends]
    puts [format "eco2: %-16s %-8s on %-24s cluster %s, %.1f um from its place, drivers at %s um" $name $kind \
        [$inst getName] $::spare_cluster([$inst getName]) [distance_um [centre $inst] $point] [join $ends ", "]]
    return $inst
}

# Name a gate's output ahead of the gate, for a loop through a register
proc declare {name} {
    set ::gate_net($name) [odb::dbNet_create $::block eco2_$name]
}

# Move a register's pin onto a gate's output, keeping the old net for the gates that read it
array set old_d {}
array set old_enable {}
proc drive {register pin name} {
    set inst [register $register]
    set old [[$inst findITerm $pin] getNet]
    if {$pin eq "D"} {
        set ::old_d($register) $old
    }
    connect_pin $inst $pin $::gate_net($name)
}

# Move every load of a net, but the change's own pins and scan inputs, onto a gate's output
proc loads {reference name} {
    set net [resolve $reference {0 0}]
    set gate_insts [lmap {key inst} [array get ::gate_inst] {set inst}]
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst in $gate_insts || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set ::old_enable([$inst getName]) $net
        }
        connect_pin $inst [[$iterm getMTerm] getName] $::gate_net($name)
        incr moved
    }
    puts "eco2: $moved loads of [$net getName] moved onto $name"
}

# The spare flop: a free-running leaf of the core clock, the scan enable and chain of a neighbour
proc flop {name kind pins clock_keyword clock_register scan_keyword scan_after near_keyword registers} {
    set inst [gate $name $kind $pins near $registers]
    set clock_net [[[register $clock_register] findITerm CLK] getNet]
    if {[clock_gate_of [register $clock_register]] ne ""} {
        error "eco2: the clock of $clock_register is gated"
    }
    connect_pin $inst CLK $clock_net
    set after [resolve $scan_after [centre $inst]]
    set chain_net [[$after findITerm QN] getNet]
    set next ""
    foreach iterm [$chain_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        error "eco2: [$after getName] ends its chain"
    }
    connect_pin $inst SE [[$next findITerm SE] getNet]
    connect_pin $inst SI $chain_net
    connect_pin $next SI $::gate_net($name)
    puts "eco2: $name clocked by [$clock_net getName], scanned after [$after getName] and before [$next getName]"
}

# Repeat a signal through inverter pairs placed along the way to a register
proc repeat {name signal count toward_keyword registers} {
    set from [centre [[$::gate_net($signal) getFirstOutput] getInst]]
    set to [near_point $registers]
    set net $::gate_net($signal)
    for {set i 1} {$i <= $count} {incr i} {
        set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $i / ($count + 1)}] \
            [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $i / ($count + 1)}]]
        set inst [take_spare INVx1 $point]
        set out [odb::dbNet_create $::block eco2_${name}_$i]
        connect_pin $inst Y $out
        connect_pin $inst A $net
        lappend ::mapping [list ${name}_$i INVx1 [$inst getName] $::spare_cluster([$inst getName]) \
            [format %.1f [distance_um [centre $inst] $point]] {}]
        puts [format "eco2: %-16s INVx1    on %-24s cluster %s" ${name}_$i [$inst getName] $::spare_cluster([$inst getName])]
        set net $out
    }
    if {$count % 2} {
        error "eco2: $name needs an even count of inverters"
    }
    set ::gate_net($name) $net
}

# Apply the change
source $::env(ECO2_CHANGE)
puts "eco2: [llength $mapping] spares used, [array size touched] nets touched"

# Write the mapping, the touched nets and the result
set handle [open $pnr_dir/eco2_mapping.tsv w]
puts $handle "# ECO 2 mapping written by flow/eco2_map.tcl: gate, kind, spare, cluster, distance from its place (um), drivers' distances (um)"
foreach entry $mapping {
    puts $handle [join [lmap value $entry {join $value ,}] \t]
}
close $handle
set handle [open $pnr_dir/eco2_nets.txt w]
puts $handle [join [lsort [array names touched]] \n]
close $handle
write_db $pnr_dir/eco2_map.odb
write_verilog -remove_cells [list $tap_cell FILLER*] $pnr_dir/eco2_map.v
