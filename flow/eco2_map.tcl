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

# Where to look for a gate's spare: near registers, at a cluster, or at the driver of a net that it reads
proc place_of {keyword value} {
    switch -- $keyword {
        near {
            return [near_point $value]
        }
        at_cluster {
            set xs 0
            set ys 0
            set count 0
            foreach {name label} [array get ::spare_cluster] {
                if {$label ne $value} continue
                lassign [centre [$::block findInst $name]] x y
                incr xs $x
                incr ys $y
                incr count
            }
            if {!$count} {
                error "eco2: no cluster $value"
            }
            return [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
        near_gate_point {
            return [lindex $value 0]
        }
        near_gate {
            if {![info exists ::gate_inst($value)]} {
                error "eco2: gate $value is not placed yet"
            }
            return [centre $::gate_inst($value)]
        }
        near_driver {
            set driver [[resolve $value {0 0}] getFirstOutput]
            if {$driver eq "NULL"} {
                error "eco2: $value has no driver to place a gate near"
            }
            return [centre [$driver getInst]]
        }
    }
    error "eco2: unknown place $keyword"
}

# Nets whose connections change, and the record of the mapping
array set touched {}
set mapping {}
proc touch {net} {
    set ::touched([$net getName]) $net
}
set removed {}
proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        lappend ::removed [list [$old getName] [$inst getName] $pin]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Logic functions and the spare kinds that make them, the stronger first: a kind's pins take the function's inputs
# in order (1, 2, ...), or low for the spare's tie
set functions {
    AND2 {AND2x2 {A 1 B 2} OA21x2 {A1 1 A2 low B 2} MAJx2 {A 1 B 2 C low} OA211x2 {A1 1 A2 low B 2 C 2}
          AO22x1 {A1 1 A2 2 B1 low B2 low} AO32x1 {A1 1 A2 2 A3 2 B1 low B2 low}}
    AND3 {OA211x2 {A1 1 A2 low B 2 C 3} AO32x1 {A1 1 A2 2 A3 3 B1 low B2 low}}
    OR2 {OR2x2 {A 1 B 2} AO22x1 {A1 1 A2 1 B1 2 B2 2} AO32x1 {A1 1 A2 1 A3 1 B1 2 B2 2}}
    NAND2 {NAND2x1 {A 1 B 2}}
    INV {XNOR2x2 {A 1 B low} INVx1 {A 1} NAND2x1 {A 1 B 1}}
    BUF {XOR2x2 {A 1 B low} AND2x2 {A 1 B 1} OR2x2 {A 1 B 1} MAJx2 {A 1 B 1 C low} OA21x2 {A1 1 A2 low B 1}}
    XOR2 {XOR2x2 {A 1 B 2}}
    AO22 {AO22x1 {A1 1 A2 2 B1 3 B2 4}}
    AO32 {AO32x1 {A1 1 A2 2 A3 3 B1 4 B2 5}}
}

# Take the free spare that makes a function nearest a point, a weaker kind counting 2 um farther for each place
# down the list, and give its pins
proc take_function {function inputs point} {
    if {![dict exists $::functions $function]} {
        error "eco2: no spare kind makes $function"
    }
    set best ""
    set penalty 0.0
    foreach {kind template} [dict get $::functions $function] {
        if {[dict exists $::free_spares $kind]} {
            foreach inst [dict get $::free_spares $kind] {
                set distance [expr {[distance_um [centre $inst] $point] + $penalty}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_kind $kind
                    set best_template $template
                    set best_distance $distance
                }
            }
        }
        set penalty [expr {$penalty + 2.0}]
    }
    if {$best eq ""} {
        error "eco2: every spare that makes $function is used"
    }
    set pins {}
    foreach {pin value} $best_template {
        if {$value eq "low"} {
            lappend pins $pin low
        } else {
            lappend pins $pin [lindex $inputs [expr {$value - 1}]]
        }
    }
    return [list $best_kind $pins]
}

# Place a gate of the change on a spare and connect its pins; a pin named low stays on the spare's tie. A gate
# names either a spare kind with its pins, or a function with its inputs in order.
array set gate_net {}
array set gate_inst {}
proc gate {name kind pins place_keyword place} {
    set point [place_of $place_keyword $place]
    if {[dict exists $::functions $kind]} {
        lassign [take_function $kind $pins $point] kind pins
    }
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

# Move every load of a net, but the change's own pins, scan inputs and cells of the kinds excepted, onto a gate's
# output
proc loads {reference name {except {}}} {
    set net [resolve $reference {0 0}]
    set gate_insts [lmap {key inst} [array get ::gate_inst] {set inst}]
    set moved 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst in $gate_insts || [[$iterm getMTerm] getName] eq "SI"} continue
        if {[llength [lmap pattern $except {expr {[string match $pattern [[$inst getMaster] getName]] ? 1 : [continue]}}]]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set ::old_enable([$inst getName]) $net
        }
        connect_pin $inst [[$iterm getMTerm] getName] $::gate_net($name)
        incr moved
    }
    puts "eco2: $moved loads of [$net getName] moved onto $name"
}

# The spare flop: a free-running leaf of the core clock, the scan enable and chain of a neighbour
proc flop {name kind pins clock_keyword clock_register scan_keyword scan_after place_keyword place} {
    set inst [gate $name $kind $pins $place_keyword $place]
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

# Carry a signal towards a register or a net's driver through spares wired as buffers, each at most a step from the
# one before and in another cluster, until the target lies within a step; an XOR with one input low is taken first,
# since it has one pin to reach, and an XNOR inverts, so the chain ends with an inverter where it must
set buffer_pins {
    XOR2x2 {A SIGNAL B low} AND2x2 {A SIGNAL B SIGNAL} OR2x2 {A SIGNAL B SIGNAL} MAJx2 {A SIGNAL B SIGNAL C low}
    OA21x2 {A1 SIGNAL A2 low B SIGNAL} XNOR2x2 {A SIGNAL B low}
}
set inverting_kinds {XNOR2x2}
proc repeat {name signal step_um toward_keyword target {polarity same}} {
    set inverted 0
    set to [place_of [string map {toward near} $toward_keyword] $target]
    set net $::gate_net($signal)
    set here [centre [[$net getFirstOutput] getInst]]
    set last_cluster ""
    set i 0
    while {[distance_um $here $to] > $step_um} {

        # Take the first buffer beside the driver, so that the driver's other loads stay near it; then step to the
        # buffer within reach that comes nearest the target, a weaker kind counting 2 um farther, each step gaining a
        # sixth of a step on the target
        set best ""
        set nearest ""
        set penalty 0.0
        set remaining [distance_um $here $to]
        foreach {kind pins} $::buffer_pins {
            foreach inst [dict get $::free_spares $kind] {
                if {$::spare_cluster([$inst getName]) eq $last_cluster} continue
                set step [distance_um $here [centre $inst]]
                set left [distance_um [centre $inst] $to]
                if {$i == 0} {
                    set left [expr {$remaining + $step}]
                } elseif {$left > $remaining - $step_um / 6.0} continue
                set score [expr {$left + $penalty}]
                if {$step <= $step_um && ($best eq "" || $score < $best_score)} {
                    set best [list $inst $kind $pins]
                    set best_score $score
                }
                if {$nearest eq "" || $step + $penalty < $nearest_step} {
                    set nearest [list $inst $kind $pins]
                    set nearest_step [expr {$step + $penalty}]
                }
            }
            set penalty [expr {$penalty + 2.0}]
        }
        if {$best eq ""} {
            set best $nearest
        }
        if {$best eq ""} {
            error "eco2: no spare left to carry $name"
        }
        lassign $best inst kind pins
        dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
        $inst setDoNotTouch 0
        set out [odb::dbNet_create $::block eco2_${name}_$i]
        connect_pin $inst Y $out
        foreach {pin value} $pins {
            if {$value eq "SIGNAL"} {
                connect_pin $inst $pin $net
            }
        }
        set step [distance_um $here [centre $inst]]
        set here [centre $inst]
        set last_cluster $::spare_cluster([$inst getName])
        if {$kind in $::inverting_kinds} {
            set inverted [expr {!$inverted}]
        }
        lappend ::mapping [list ${name}_$i $kind [$inst getName] $last_cluster [format %.1f $step] {}]
        puts [format "eco2: %-16s %-8s on %-24s cluster %s, %.1f um from the stage before" ${name}_$i $kind \
            [$inst getName] $last_cluster $step]
        set net $out
        incr i
    }

    # End with an inverter near the target where the stages leave the signal the wrong way up
    if {$inverted != ($polarity eq "inverted")} {
        set ::gate_net(${name}_in) $net
        gate $name INV [list ${name}_in] near_gate_point [list $to]
        return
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
set handle [open $pnr_dir/eco2_removed.tsv w]
foreach entry $removed {
    puts $handle [join $entry \t]
}
close $handle
write_db $pnr_dir/eco2_map.odb
write_verilog -remove_cells [list $tap_cell FILLER*] $pnr_dir/eco2_map.v
