# ECO 2: route the changed nets on the plan's layers, with every other wire held

source flow/setup.tcl
set ::clock_tree_built 1
read_db $pnr_dir/eco2_map.odb
read_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set bottom_layer $::env(ECO2_BOTTOM_LAYER)
set top_layer $::env(ECO2_TOP_LAYER)

# The plan's masks: its routing layers, M1's pin hook-ups, and the cut layers between them
set route_layers {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq $bottom_layer} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
        lappend route_layers [$layer getName]
    }
    if {[$layer getName] eq $top_layer} break
}
set plan_layers [concat M1 $route_layers]
set plan_cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    if {[[$layer getLowerLayer] getName] in $plan_layers && [[$layer getUpperLayer] getName] in $plan_layers} {
        lappend plan_cuts [$layer getName]
    }
}
puts "eco2: routing on [join $route_layers {, }]; the plan changes [join [concat $plan_layers $plan_cuts] {, }]"

# Changed nets, and the pins that left them
set handle [open $pnr_dir/eco2_nets.txt]
set touched [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
array set touched_set {}
foreach name $touched {
    if {[$block findNet $name] eq "NULL"} {
        error "eco2: no net $name"
    }
    set touched_set($name) 1
}
write_def $pnr_dir/eco2_map.def
array set left_pins {}
set handle [open $pnr_dir/eco2_removed.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line \t] net_name inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set now [$iterm getNet]
    if {$now ne "NULL" && [$now getName] eq $net_name} continue
    lappend left_pins($net_name) [$iterm getBBox]
}
close $handle

# Geometry of a wire shape, with a via as its metal rectangles; a pin is taken as its box on M1 and M2, since the
# router reaches some pins from M2 straight above them
proc shape_rects {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set rects {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] eq "CUT"} continue
        lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $rects
}
proc rects_touch {first second} {
    foreach a $first {
        lassign $a layer x0 y0 x1 y1
        foreach b $second {
            lassign $b other u0 v0 u1 v1
            if {$layer eq $other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
                return 1
            }
        }
    }
    return 0
}
proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}
proc box_rects {box} {
    set rects {}
    foreach layer {M1 M2} {
        lappend rects [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $rects
}
proc shape_in_plan {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                return [expr {[$layer getName] in $::plan_cuts}]
            }
        }
        return 0
    }
    expr {[[$shape getTechLayer] getName] in $::plan_layers}
}

# Trim each changed net's old wire back from the pins that left it. The rest of the old wire stays where it is, so
# that only the new pins are routed; a piece on a layer that the plan keeps never goes, and stays as a dead end if it
# led to a pin that left.
proc trim_wire {net tie} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        set via ""
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via [$shape getViaXY] [shape_rects $shape] [shape_in_plan $shape]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax]] [shape_rects $shape] [shape_in_plan $shape]]
        }
    }
    set pin_rects [lmap iterm [$net getITerms] {box_rects [$iterm getBBox]}]
    set left_rects [expr {[info exists ::left_pins([$net getName])] ? \
        [lmap box $::left_pins([$net getName]) {box_rects $box}] : {}}]
    set count [llength $shapes]
    set alive [lrepeat $count 1]

    # First the pieces on a pin that left, then, round by round, the pieces beside the last ones taken that now end
    # without reaching two others or a pin
    set frontier $left_rects
    set first 1
    while {[llength $frontier]} {
        set gone {}
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $alive $i] || ![lindex $shapes $i 4]} continue
            set rects [lindex $shapes $i 3]
            set beside 0
            foreach other $frontier {
                if {[rects_touch $rects $other]} {
                    set beside 1
                    break
                }
            }
            if {!$beside} continue
            if {!$first} {
                set ends 0
                foreach pin $pin_rects {
                    if {[rects_touch $rects $pin]} {
                        incr ends
                    }
                }
                for {set j 0} {$j < $count && $ends < 2} {incr j} {
                    if {$j != $i && [lindex $alive $j] && [rects_touch $rects [lindex $shapes $j 3]]} {
                        incr ends
                    }
                }

                # A via stays only while each of its two metals still reaches a pin or another piece
                if {$ends > 1 && [lindex $shapes $i 0] eq "via"} {
                    foreach rect $rects {
                        set reached 0
                        foreach pin $pin_rects {
                            if {[rects_touch [list $rect] $pin]} {
                                set reached 1
                            }
                        }
                        for {set j 0} {$j < $count && !$reached} {incr j} {
                            if {$j != $i && [lindex $alive $j] && [rects_touch [list $rect] [lindex $shapes $j 3]]} {
                                set reached 1
                            }
                        }
                        if {!$reached} {
                            set ends 0
                        }
                    }
                }
                if {$ends > 1} continue
            }
            lset alive $i 0
            lappend gone $rects
        }
        set frontier $gone
        set first 0
    }

    # A tie net whose spare pins left it is routed anew on the plan's layers, since its old wire there runs between
    # the pins of each spare; what it has on the other layers stays
    if {$tie} {
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $shapes $i 4]} {
                lset alive $i 0
            }
        }
    }
    set kept {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $alive $i]} {
            lappend kept [lindex $shapes $i]
        }
    }

    # A kept via on a cut that the plan keeps may now end on a plan layer in its pad alone, below that layer's
    # minimum area, where the wire below it was trimmed: the start of that old wire, long enough for the minimum
    # area, stays as a stub; with no old wire there, a patch along the layer's direction is added
    for {set i 0} {$i < $count} {incr i} {
        if {![lindex $alive $i] || [lindex $shapes $i 0] ne "via" || [lindex $shapes $i 4]} continue
        foreach pad [lindex $shapes $i 3] {
            lassign $pad layer_name x0 y0 x1 y1
            if {$layer_name ni $::route_layers} continue
            set reached 0
            foreach entry $kept {
                if {[lindex $entry 0] eq "rect" && [rects_touch [list $pad] [lindex $entry 3]]} {
                    set reached 1
                    break
                }
            }
            if {$reached} continue
            set layer [$::tech findLayer $layer_name]
            set width [$layer getWidth]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width))}]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set cx [expr {($x0 + $x1) / 2}]
            set cy [expr {($y0 + $y1) / 2}]
            set stub {}
            for {set j 0} {$j < $count} {incr j} {
                if {[lindex $alive $j] || [lindex $shapes $j 0] ne "rect"} continue
                lassign [lindex $shapes $j 3 0] other u0 v0 u1 v1
                if {$other ne $layer_name || ![rects_touch [list $pad] [list [list $other $u0 $v0 $u1 $v1]]]} continue
                if {$horizontal && $v0 <= $cy && $cy <= $v1} {
                    if {$u1 - $cx > $cx - $u0} {
                        set stub [list $layer_name $x0 $v0 [expr {min($u1, $x0 + $length)}] $v1]
                    } else {
                        set stub [list $layer_name [expr {max($u0, $x1 - $length)}] $v0 $x1 $v1]
                    }
                } elseif {!$horizontal && $u0 <= $cx && $cx <= $u1} {
                    if {$v1 - $cy > $cy - $v0} {
                        set stub [list $layer_name $u0 $y0 $u1 [expr {min($v1, $y0 + $length)}]]
                    } else {
                        set stub [list $layer_name $u0 [expr {max($v0, $y1 - $length)}] $u1 $y1]
                    }
                }
                if {[llength $stub]} break
            }
            if {![llength $stub]} {
                set half [expr {($length + 1) / 2}]
                set stub [expr {$horizontal ? [list $layer_name [expr {$cx - $half}] $y0 [expr {$cx + $half}] $y1] : \
                    [list $layer_name $x0 [expr {$cy - $half}] $x1 [expr {$cy + $half}]]}]
            }
            lassign $stub stub_layer s0 t0 s1 t1
            lappend kept [list rect $layer [list $s0 $t0 $s1 $t1] [list $stub] 1 stub]
            incr ::stubs
        }
    }
    return $kept
}

# Hold a list of shapes as special wiring of their net
proc hold_shapes {net shapes} {
    set special [odb::dbSWire_create $net ROUTED]
    foreach entry $shapes {
        lassign $entry kind object place
        if {$kind eq "via"} {
            odb::dbSBox_create $special $object {*}$place NONE
        } else {
            odb::dbSBox_create $special $object {*}$place NONE
        }
    }
    return $special
}

# Open each changed net: keep its trimmed wire, and let the router join the net's new pins to it. The kept wire
# becomes a pin of the net, whose shapes are its metal, listed from the piece nearest the new pins, since the global
# router aims at a pin's first shape; the cell pins that it already reaches are taken off the net for the route.
array set kept_wire {}
array set served {}
set stubs 0
set cut_blocks {}
set kept_nets 0
set trimmed 0
set kept_pins 0
foreach name $touched {
    set net [$block findNet $name]
    set before 0
    if {[$net getWire] ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin [$net getWire]
        set shape [odb::dbShape]
        while {[$iterator next $shape]} {
            incr before
        }
    }
    set kept [trim_wire $net [string match spare_low_* $name]]
    incr trimmed [expr {$before - [llength $kept]}]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength $kept]} continue
    incr kept_nets
    set kept_wire($name) $kept
    set kept_rects [concat {*}[lmap entry $kept {lindex $entry 3}]]

    # Pins that the kept wire reaches need no route
    set open_pins {}
    foreach iterm [$net getITerms] {
        if {[rects_touch $kept_rects [box_rects [$iterm getBBox]]]} {
            lappend served($name) $iterm
        } else {
            lappend open_pins $iterm
        }
    }
    foreach iterm [expr {[info exists served($name)] ? $served($name) : {}}] {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
    }

    # Each piece of the kept wire becomes a pin of the net, whose shapes are its metal, listed nearest the open pins
    # first; the router then joins the pieces and the new pins into one net
    set sum_x 0
    set sum_y 0
    foreach iterm $open_pins {
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [expr {max(1, [llength $open_pins])}]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set parents {}
    set shape_rects [lmap entry $kept {lindex $entry 3}]
    set shapes_count [llength $shape_rects]
    for {set i 0} {$i < $shapes_count} {incr i} {
        lappend parents $i
    }
    for {set i 0} {$i < $shapes_count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $shapes_count} {incr j} {
            if {[rects_touch [lindex $shape_rects $i] [lindex $shape_rects $j]]} {
                set root_i [find_root $parents $i]
                set root_j [find_root $parents $j]
                if {$root_i != $root_j} {
                    lset parents $root_i $root_j
                }
            }
        }
    }
    set pieces {}
    for {set i 0} {$i < $shapes_count} {incr i} {
        dict lappend pieces [find_root $parents $i] {*}[lindex $shape_rects $i]
    }
    dict for {root rects} $pieces {
        set order {}
        foreach rect $rects {
            lassign $rect layer x0 y0 x1 y1
            set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
            set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
            set rank [expr {$layer in $route_layers ? 0 : 1}]
            lappend order [list $rect $rank [expr {$dx + $dy}]]
        }
        set order [lsort -integer -index 1 [lsort -real -index 2 $order]]
        set term [odb::dbBTerm_create $net eco2_kept_[incr kept_pins]]
        $term setIoType INOUT
        set pin [odb::dbBPin_create $term]
        foreach entry $order {
            lassign [lindex $entry 0] layer x0 y0 x1 y1
            odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        }
        $pin setPlacementStatus FIRM
    }

    # A pin has no cut shapes, so the kept vias' cuts on the plan's cut layers are shown to the router as
    # obstructions, which its new vias keep their spacing to; they go again before the layout is written
    foreach entry $kept {
        lassign $entry kind object place
        if {$kind ne "via" || ![lindex $entry 4]} continue
        lassign $place vx vy
        foreach box [$object getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "CUT"} continue
            lappend cut_blocks [odb::dbObstruction_create $block $layer [expr {$vx + [$box xMin]}] \
                [expr {$vy + [$box yMin]}] [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
    }
}
puts "eco2: [llength $touched] changed nets, $kept_nets keep part of their old wire, $trimmed old shapes trimmed, $stubs\
    stubs under kept vias, [llength $cut_blocks] kept cuts shown to the router"
write_def $pnr_dir/eco2_open.def

# Hold every other routed net as special wiring, which the router neither moves nor routes
set held 0
foreach net [$block getNets] {
    if {[info exists touched_set([$net getName])] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes {}
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend shapes [list via $via [$shape getViaXY]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    hold_shapes $net $shapes
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
    incr held
}
puts "eco2: $held other nets held"

# Route the changed nets alone
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
set report $pnr_dir/reports/eco2.drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
foreach obstruction $cut_blocks {
    odb::dbObstruction_destroy $obstruction
}

# List the kept wire of each changed net, so that its old statements can be kept word for word
set handle [open $pnr_dir/eco2_kept.tsv w]
foreach name [lsort [array names kept_wire]] {
    foreach entry $kept_wire($name) {
        lassign $entry kind object place
        if {$kind eq "via"} {
            puts $handle [join [list $name via [$object getName] {*}$place] \t]
        } else {
            puts $handle [join [list $name rect [$object getName] {*}$place] \t]
        }
    }
}
close $handle

# Give each changed net its kept wire back as part of its routing, and its pins back
foreach name $touched {
    set net [$block findNet $name]
    foreach term [$net getBTerms] {
        odb::dbBTerm_destroy $term
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    if {[info exists served($name)]} {
        foreach iterm $served($name) {
            $iterm connect $net
        }
    }
    if {![info exists kept_wire($name)]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
    } else {
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
    }
    foreach entry $kept_wire($name) {
        lassign $entry kind object place
        if {$kind eq "via"} {
            $encoder newPath [$object getBottomLayer] ROUTED
            $encoder addPoint {*}$place
            if {[string match *dbTechVia* $object]} {
                $encoder addTechVia $object
            } else {
                $encoder addVia $object
            }
        } else {
            lassign $place x0 y0 x1 y1
            $encoder newPath $object ROUTED
            $encoder addPoint $x0 $y0
            $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
        }
    }
    $encoder end
}
check_antennas -report_file $pnr_dir/reports/eco2.antenna.rpt
write_def $pnr_dir/eco2_routed.def
