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
puts "eco2: routing on [join $route_layers {, }] and the vias between them"

# The plan's masks: its routing layers, M1's pin hook-ups, and the cut layers between them
set plan_layers [concat M1 $route_layers]
set plan_cuts {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "CUT"} continue
    set below [$layer getLowerLayer]
    set above [$layer getUpperLayer]
    if {[$below getName] in $plan_layers && [$above getName] in $plan_layers} {
        lappend plan_cuts [$layer getName]
    }
}
puts "eco2: the plan changes [join [concat $plan_layers $plan_cuts] {, }]"

# Changed nets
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

# Copy a shape of a wire into special wiring, as a held wire of its net
proc hold_shape {special shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
}
proc cut_layer {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    return ""
}

# Open the changed nets on the plan's layers. What a changed net has on the kept layers stays as it is, and each of
# its vias down into the plan's top layer becomes a pin there, so that the new route joins the kept wire.
set kept_nets 0
set landings 0
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special ""
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[cut_layer $via] in $plan_cuts} continue
        } elseif {[[$shape getTechLayer] getName] in $plan_layers} {
            continue
        }
        if {$special eq ""} {
            set special [odb::dbSWire_create $net ROUTED]
            incr kept_nets
        }
        hold_shape $special $shape
        if {[$shape isVia] && [[$via getBottomLayer] getName] eq $top_layer} {
            foreach box [$via getBoxes] {
                if {[$box getTechLayer] ne [$via getBottomLayer]} continue
                lassign [$shape getViaXY] x y
                set term [odb::dbBTerm_create $net eco2_landing_$landings]
                $term setIoType INOUT
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin [$via getBottomLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
                $pin setPlacementStatus FIRM
                incr landings
            }
        }
    }
    odb::dbWire_destroy $wire
}
puts "eco2: [llength $touched] changed nets, $kept_nets keep wires on other layers, joined at $landings vias"
write_def $pnr_dir/eco2_open.def

# Hold every other routed net as special wiring, which the router neither moves nor routes
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[info exists touched_set([$net getName])] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        hold_shape $special $shape
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco2: $held nets held as $shapes special shapes"

# Route the changed nets alone
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
set report $pnr_dir/reports/eco2.drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $report -verbose 1
check_antennas -report_file $pnr_dir/reports/eco2.antenna.rpt
write_def $pnr_dir/eco2_routed.def
