# Floorplan and scan check

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set netlist $::env(NETLIST)
set faults 0

# Report a fault or a pass
proc fail {text} {
    puts "FAIL: $text"
    incr ::faults
}

proc pass {text} {
    puts "ok: $text"
}

# Read the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "check_floorplan: $def_file"

# Convert database units to microns
proc um {value} {
    expr {$value / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Check the outline: a 3:2 box less a northeast notch of 0.4 W by 0.45 H
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 width height
set notch_x [expr {0.6 * $width}]
set notch_y [expr {0.55 * $height}]
set notch [list $notch_x $notch_y $width $height]
if {abs($width / $height - 1.5) > 0.005} {
    fail [format "die is %.2f x %.2f um, not 3:2" $width $height]
} else {
    pass [format "die %.2f x %.2f um, 3:2" $width $height]
}

# Check that the notch is blocked for placement and on every routing layer, and empty
set row_height 0.27
set blocked 0
foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {abs([lindex $box 0] - $notch_x) < 2.5 && abs([lindex $box 1] - $notch_y) < 2.5 + $row_height
            && [lindex $box 2] >= $width && [lindex $box 3] >= $height} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage covers the notch"
}
set layers_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set shape [box_um $box]
    if {abs([lindex $shape 0] - $notch_x) < 0.2 && abs([lindex $shape 1] - $notch_y) < 0.2 + $row_height
            && [lindex $shape 2] >= $width && [lindex $shape 3] >= $height} {
        lappend layers_blocked [[$box getTechLayer] getName]
    }
}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $layers_blocked} {
        fail "notch is open on [$layer getName]"
    }
}
set inner [list [expr {$notch_x + 0.2}] [expr {$notch_y + 0.2}] $width $height]
foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $inner]} {
        fail "row [$row getName] enters the notch"
    }
}
foreach inst [$block getInsts] {
    if {[overlap [box_um [$inst getBBox]] $inner]} {
        fail "[$inst getName] is placed in the notch"
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[overlap [box_um $wire] $inner]} {
                fail "[$net getName] grid enters the notch"
                break
            }
        }
    }
}
pass [format "notch from (%.2f, %.2f) blocked on [llength $layers_blocked] layers" $notch_x $notch_y]

# Measure utilization over the L core area, at synthesis and as placed
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set cut_x [expr {min($core_x1, $notch_x - ($width - $core_x1))}]
set cut_y [expr {min($core_y1, $notch_y - ($height - $core_y1))}]
set l_area [expr {$core_area - ($core_x1 - $cut_x) * ($core_y1 - $cut_y)}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isEndCap] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set placed_area [expr {$placed_area + $area}]
    }
}

# Read a synthesized netlist's cell areas from the LEF views
proc netlist_area {file} {
    set area 0.0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $line -> cell]} {
            set master [$::db findMaster $cell]
            set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $handle
    return $area
}
set synth_area [netlist_area $netlist]
set synth_util [expr {100.0 * ($synth_area + $macro_area) / $l_area}]
set placed_util [expr {100.0 * ($placed_area + $macro_area) / $l_area}]

# Judge the 53% on the netlist that fixed a kept outline, where the build names one
# A layout that keeps a release's outline, such as a speed grade, has a netlist of its own that did not size it.
if {[info exists ::env(FLOORPLAN_OUTLINE_NETLIST)]} {
    puts [format "check_floorplan: utilization %.1f%% at synthesis of this netlist, on a kept outline" $synth_util]
    set synth_area [netlist_area $::env(FLOORPLAN_OUTLINE_NETLIST)]
    set synth_util [expr {100.0 * ($synth_area + $macro_area) / $l_area}]
    puts "check_floorplan: the outline was fixed by $::env(FLOORPLAN_OUTLINE_NETLIST)"
}
if {abs($synth_util - 53.0) > 1.0} {
    fail [format "utilization at synthesis %.1f%%, not 53%% +/- 1" $synth_util]
} else {
    pass [format "utilization %.1f%% at synthesis (cells %.0f um2, macros %.0f um2, L core %.0f um2)" \
        $synth_util $synth_area $macro_area $l_area]
}
if {$placed_util > 72.0} {
    fail [format "utilization as placed %.1f%%, above 72%%" $placed_util]
} else {
    pass [format "utilization %.1f%% as placed" $placed_util]
}

# Find the first shape of a port's pin
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    box_um [lindex [$bpin getBoxes] 0]
}

# Check the pin sides, with the notch's lower edge anywhere in its row
set tolerance 0.1
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_box $name] x0 y0 x1 y1
    if {[string match agg_* $name] || [string match upd_* $name]} {
        set good [expr {$x0 <= $die_x0 + $tolerance}]
    } elseif {[string match fill_* $name]} {
        set good [expr {(abs($x1 - $notch_x) < $tolerance && $y0 >= $notch_y - $row_height / 2)
                     || (abs($y1 - $notch_y) <= $row_height / 2 && $x0 >= $notch_x)}]
    } else {
        set good [expr {$y0 <= $die_y0 + $tolerance}]
        if {$name eq "clk"} {
            set good [expr {$good && $x1 < $notch_x}]
        }
    }
    if {!$good} {
        lappend misplaced $name
    }
}
if {[llength $misplaced]} {
    fail "pins on the wrong side: [lrange $misplaced 0 9]"
} else {
    pass "pins on their sides: aggressor and update west, fills on the notch, the rest south"
}

# Check that each macro turns its pin edge to a channel of 12 um or more
set channel 12.0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_boxes [$inst getName] [box_um [$inst getBBox]]
    }
}
set facing 0
dict for {name box} $macro_boxes {
    set inst [$block findInst $name]
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] in {R0 MX}} {
        set strip [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } elseif {[$inst getOrient] in {MY R180}} {
        set strip [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    } else {
        fail "$name is turned [$inst getOrient], so its pins leave the left or right edge"
        continue
    }
    set clear [expr {[lindex $strip 0] >= $core_x0 && [lindex $strip 2] <= $core_x1}]
    dict for {other other_box} $macro_boxes {
        if {$other ne $name && [overlap $strip $other_box]} {
            set clear 0
        }
    }
    if {!$clear} {
        fail "$name faces no clear channel of $channel um"
    } else {
        incr facing
    }
}

# Check that the banks and the header pair up across their channels, pin edge to pin edge, in one row
# A lone header's partner is the level table, which is shorter, so rows are told apart by overlap.
set partners {}
foreach bank [lsort -dictionary [dict keys $macro_boxes]] {
    set inst [$block findInst $bank]
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    lassign [dict get $macro_boxes $bank] x0 y0 x1 y1
    set partner ""
    dict for {other other_box} $macro_boxes {
        if {$other eq $bank || [lindex $other_box 1] >= $y1 || [lindex $other_box 3] <= $y0} continue
        if {[$inst getOrient] in {MY R180} && [lindex $other_box 0] > $x1
                && [[$block findInst $other] getOrient] in {R0 MX}} {
            if {$partner eq "" || [lindex $other_box 0] < [lindex [dict get $macro_boxes $partner] 0]} {
                set partner $other
            }
        }
        if {[$inst getOrient] in {R0 MX} && [lindex $other_box 2] < $x0
                && [[$block findInst $other] getOrient] in {MY R180}} {
            if {$partner eq "" || [lindex $other_box 2] > [lindex [dict get $macro_boxes $partner] 2]} {
                set partner $other
            }
        }
    }
    if {$partner eq ""} {
        fail "$bank has no mirrored partner across its channel"
    } else {
        dict set partners $bank $partner
    }
}
pass "$facing macros face a channel of $channel um or more"

# Check that the level table stands at the west edge, and the header too unless it faces the level table
set pair_count 0
set header_place "at the west edge"
dict for {name box} $macro_boxes {
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp {header} $name] && [dict exists $partners $name]
            && [[[$block findInst [dict get $partners $name]] getMaster] getName] eq "fakeram7_128x64"} {
        set header_place "facing the level table"
        continue
    }
    if {$master eq "fakeram7_128x64" || [regexp {header} $name]} {
        if {[lindex $box 0] > $core_x0 + $tolerance} {
            fail "$name stands [format %.2f [expr {[lindex $box 0] - $core_x0}]] um off the west edge"
        }
    }
    if {$master eq "fakeregfile_128x64"} {
        incr pair_count
    }
}
if {$pair_count % 2} {
    fail "$pair_count banks and header do not form pairs"
} else {
    pass "[expr {$pair_count / 2}] pairs of banks and header, level table at the west edge, header $header_place"
}

# Follow a net back through buffers, inverters and clock gates to a port or a cell
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set master [[$driver getMaster] getName]
        if {[string match ICGx* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list inst $driver]
        }
    }
    return {}
}

# Name the clock port of a flop
proc domain_of {flop} {
    lassign [net_source [[$flop findITerm CLK] getNet]] kind source
    expr {$kind eq "port" ? $source : ""}
}

# Tell a synchronizer's first stage by its D: a reset pin or a flop of the other clock
proc first_stage {flop} {
    lassign [net_source [[$flop findITerm D] getNet]] kind source
    if {$kind eq "port"} {
        return [expr {$source in {rst_n apb_rst_n}}]
    }
    expr {$kind eq "inst" && [string match SDFH* [[$source getMaster] getName]]
          && [domain_of $source] ne [domain_of $flop]}
}

# Step from a net to the next scan input or scan output on it, through buffers and inverters
proc next_in_chain {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                return [list flop $inst]
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

# Set apart the spare flops, named spare* with every input on a spare tie net
proc is_spare_flop {inst} {
    if {![string match spare* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_low* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Follow each chain from scan_in through SI and QN to scan_out
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[is_spare_flop $inst]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$spare_flops} {
    pass "$spare_flops spare flops, off the chains"
}
set chained 0
for {set index 0} {$index < 8} {incr index} {
    set expected [expr {$index < 7 ? "clk" : "apb_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_in_chain $net] kind item
        if {$kind ne "flop"} {
            set end $item
            break
        }
        incr length
        dict incr domains [domain_of $item]
        set last $item
        set net [[$item findITerm QN] getNet]
    }
    set chained [expr {$chained + $length}]
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index does not end at scan_out\[$index\]"
    } elseif {[dict keys $domains] ne [list $expected]} {
        fail "chain $index mixes or misses its domain: $domains"
    } elseif {[first_stage $last]} {
        fail "chain $index ends on a synchronizer's first stage [$last getName]"
    } else {
        pass "chain $index: $length flops on $expected"
    }
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are on a chain"
}
foreach inst [$block getInsts] {
    if {[regexp {^DFF|^DFFL} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is still a plain flop"
        break
    }
}

# Check the routing layers: signals up to M7, M8 and M9 for the grid alone
set top_signal_layer ""
set handle [open flow/setup.tcl]
regexp -- {set_routing_layers -signal (M\d)-(M\d)} [read $handle] -> bottom_layer top_signal_layer
close $handle
if {$top_signal_layer ni {M2 M3 M4 M5 M6 M7}} {
    fail "the flow routes signals up to '$top_signal_layer'"
} else {
    pass "signals route on $bottom_layer to $top_signal_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getSWires]]} {
        fail "signal net [$net getName] has special wires"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}

if {$faults} {
    puts "check_floorplan: $faults failed"
    exit 1
}
puts "check_floorplan: passed"
