# Spare cell check

set platform $::env(PLATFORM_DIR)
set def_file $::env(SPARES_DEF)
set list_file $::env(SPARES_LIST)
set mix {SDFHx1 2 ICGx1 1 XOR2x2 2 XNOR2x2 1 MAJx2 1 AO22x1 1 OA211x2 1 AO32x1 1
         OA21x2 1 AND2x2 1 OR2x2 1 NAND2x1 1 INVx1 2}
set tie_kind TIELOx1
set ties_per_cluster 2
set flavour _ASAP7_75t_R

proc give_up {text} {
    puts "check_spares: $text"
    puts "check_spares: FAIL (cannot run)"
    exit 1
}

# Print the first faults of each item and count them all
array set faults {}
proc fail {item text} {
    incr ::faults($item)
    if {$::faults($item) <= 12} {
        puts "check_spares: FAIL $item: $text"
    } elseif {$::faults($item) == 13} {
        puts "check_spares: FAIL $item: more faults follow, counted below"
    }
}

foreach file [list $def_file $list_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Read the stage's list of spares and ties
set listed {}
set handle [open $list_file]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 2]]
            || ![string is double -strict [lindex $fields 3]]} {
        give_up "line $line_number of $list_file is not understood: $line"
    }
    lassign $fields name master x y orient label tie
    dict set listed $name [list $master [expr {round($x * 1000)}] [expr {round($y * 1000)}] $orient $label $tie]
}
close $handle
if {![dict size $listed]} {
    give_up "$list_file lists no spare"
}
puts "check_spares: [dict size $listed] spares and ties in $list_file"

# Read the spares that a change took, if one did, from its mapping (gate, kind, spare, cluster, ...)
# A used spare drives a load and reads a signal; its cluster is no longer full, and the reach of the full clusters
# that are left is reported without a bound.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file readable $::env(SPARES_USED)]} {
        give_up "$::env(SPARES_USED) is missing"
    }
    set handle [open $::env(SPARES_USED)]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] < 4 || ![dict exists $listed [lindex $fields 2]]} {
            give_up "mapping line not understood or naming no listed spare: $line"
        }
        dict set used [lindex $fields 2] [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 3]]
    }
    close $handle
    puts "check_spares: [dict size $used] spares used by the change in $::env(SPARES_USED)"
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_spares: read $def_file"

proc um {value} {
    expr {double($value) / $::dbu}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc is_physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
          || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# Sort the instances into spares, ties and standard cells
set spares {}
set ties {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [is_physical $master]} continue
    if {[regexp {^spare_tie_(c\d+)_\d+$} $name -> label]} {
        dict lappend ties $label $inst
    } elseif {[regexp {^spare_(c\d+)_} $name -> label]} {
        dict lappend spares $label $inst
    } elseif {[string match spare* $name]} {
        fail list "$name ([$master getName]) is named as a spare but is neither spare_cNN_* nor spare_tie_cNN_*"
    } else {
        lappend cells $inst
    }
}
set labels [lsort -dictionary -unique [concat [dict keys $spares] [dict keys $ties] \
    [lmap entry [dict values $listed] {lindex $entry 4}]]]
puts "check_spares: [llength $cells] standard cells, [llength $labels] clusters"

# Count every kind in every cluster
set full {}
set partial {}
foreach label $labels {
    set found {}
    set members [expr {[dict exists $spares $label] ? [dict get $spares $label] : {}}]
    set cluster_ties [expr {[dict exists $ties $label] ? [dict get $ties $label] : {}}]
    foreach inst [concat $members $cluster_ties] {
        dict incr found [[$inst getMaster] getName]
    }
    set complete 1
    foreach {kind count} [concat $mix [list $tie_kind $ties_per_cluster]] {
        set master $kind$flavour
        set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
        if {$have != $count} {
            fail counts "cluster $label holds $have $kind, not $count"
        }
        if {$have == 0 && $kind ne $tie_kind} {
            set complete 0
        }
        dict unset found $master
    }
    dict for {master count} $found {
        fail counts "cluster $label holds $count $master, which no cluster should"
    }
    set used_here [lmap inst $members {expr {[dict exists $used [$inst getName]] ? [$inst getName] : [continue]}}]
    if {[llength $used_here]} {
        dict set partial $label $used_here
    } elseif {$complete} {
        dict set full $label $members
    }
}

# Print the mix by kind
set total_count 0
set total_area 0.0
puts [format "%-10s %11s %6s %10s" kind per_cluster cells area_um2]
foreach {kind count} [concat $mix [list $tie_kind $ties_per_cluster]] {
    set master [[ord::get_db] findMaster $kind$flavour]
    set number 0
    foreach inst [concat {*}[dict values $spares] {*}[dict values $ties]] {
        if {[$inst getMaster] eq $master} {
            incr number
        }
    }
    set area [expr {$number * [um [$master getWidth]] * [um [$master getHeight]]}]
    puts [format "%-10s %11d %6d %10.2f" $kind $count $number $area]
    incr total_count $number
    set total_area [expr {$total_area + $area}]
}
puts [format "%-10s %11d %6d %10.2f" total [expr {[tcl::mathop::+ {*}[dict values $mix]] + $ties_per_cluster}] \
    $total_count $total_area]
puts "check_spares: [llength $labels] clusters, [dict size $full] of them hold every kind unused"
if {[dict size $used]} {
    set by_kind {}
    dict for {name entry} $used {
        dict incr by_kind [lindex $entry 1]
    }
    puts "check_spares: spares used by kind: [join [lmap {kind count} [lsort -stride 2 $by_kind] {string cat "$kind $count"}] {, }]"
    dict for {label used_here} $partial {
        puts "check_spares: cluster $label no longer full, [llength $used_here] used:\
            [join [lmap name $used_here {string cat [lindex [dict get $used $name] 0] = $name}] {, }]"
    }
}

# Measure each cell's distance to the farthest spare of its nearest full cluster
# The centroid of the spares bounds the farthest spare from below, and the centroid plus the cluster's radius from
# above, so only the clusters that those bounds leave open are measured spare by spare.
set reach 20.0
set clusters {}
dict for {label members} $full {
    set points {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        lappend points $x $y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set radius 0.0
    foreach {x y} $points {
        set radius [expr {max($radius, hypot($x - $centre_x, $y - $centre_y))}]
    }
    lappend clusters [list $label $centre_x $centre_y $radius $points]
}

proc nearest_full {x y} {
    set bounds {}
    set bound Inf
    foreach cluster $::clusters {
        lassign $cluster label centre_x centre_y radius
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        lappend bounds $distance
        set bound [expr {min($bound, $distance + $radius)}]
    }
    set best Inf
    set best_label ""
    foreach cluster $::clusters lower $bounds {
        if {$lower >= min($bound, $best)} continue
        set farthest 0.0
        foreach {spare_x spare_y} [lindex $cluster 4] {
            set farthest [expr {max($farthest, hypot($x - $spare_x, $y - $spare_y))}]
        }
        if {$farthest < $best} {
            set best $farthest
            set best_label [lindex $cluster 0]
        }
    }
    list [expr {$best / $::dbu}] $best_label
}

set worst 0.0
set worst_cell ""
set beyond 0
foreach inst $cells {
    lassign [centre $inst] x y
    lassign [nearest_full $x $y] distance label
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [list [$inst getName] [um $x] [um $y] $label]
    }
    if {$distance > $reach} {
        incr beyond
        if {[dict size $used]} continue
        fail reach [format "%s at (%.2f, %.2f) is %.2f um from the farthest spare of its nearest full cluster %s" \
            [$inst getName] [um $x] [um $y] $distance [expr {$label eq "" ? "(none)" : $label}]]
    }
}
if {[llength $worst_cell]} {
    lassign $worst_cell name x y label
    puts [format "check_spares: %d of %d standard cells beyond %.0f um of every full cluster, worst %.2f um (%s at\
        (%.2f, %.2f), cluster %s)" $beyond [llength $cells] $reach $worst $name $x $y $label]
}
if {$beyond && [dict size $used]} {
    puts [format "check_spares: reach of what is left: %d standard cells beyond %.0f um of every full cluster, worst %.2f um" \
        $beyond $reach $worst]
} elseif {$beyond} {
    puts [format "check_spares: FAIL reach: %d standard cells beyond %.0f um of every full cluster, worst %.2f um" \
        $beyond $reach $worst]
}

# Report, for each kind, the farthest that a cell lies from an unused spare of that kind, over cells binned at 2 um
if {[dict size $used]} {
    set bins {}
    foreach inst $cells {
        lassign [centre $inst] x y
        dict incr bins [expr {int($x / (2 * $dbu))}],[expr {int($y / (2 * $dbu))}]
    }
    foreach {kind count} $mix {
        set points {}
        foreach inst [concat {*}[dict values $spares]] {
            if {[[$inst getMaster] getName] ne "$kind$flavour" || [dict exists $used [$inst getName]]} continue
            lappend points {*}[centre $inst]
        }
        set farthest 0.0
        set far_cells 0
        dict for {key number} $bins {
            lassign [split $key ,] bx by
            set x [expr {($bx + 0.5) * 2 * $dbu}]
            set y [expr {($by + 0.5) * 2 * $dbu}]
            set nearest Inf
            foreach {spare_x spare_y} $points {
                set nearest [expr {min($nearest, hypot($x - $spare_x, $y - $spare_y))}]
            }
            set nearest [expr {$nearest / $dbu}]
            set farthest [expr {max($farthest, $nearest)}]
            if {$nearest > $reach} {
                incr far_cells $number
            }
        }
        puts [format "check_spares: reach of what is left, %-8s %3d unused, farthest cell %.1f um, %d cells beyond %.0f um" \
            $kind [expr {[llength $points] / 2}] $farthest $far_cells $reach]
    }
}

# Check that every spare input hangs on a net that a spare tie alone drives
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set spare_inputs 0
set tie_loads {}
foreach inst [concat {*}[dict values $spares]] {
    if {[dict exists $used [$inst getName]]} {
        set signals 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                fail used "[pin_name $iterm] is unconnected"
            } elseif {[string match spare_low* [$net getName]]} {
                dict incr tie_loads [[[$net getFirstOutput] getInst] getName]
            } else {
                incr signals
            }
        }
        if {!$signals} {
            fail used "[$inst getName] is used but reads only its tie"
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        incr spare_inputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail ties "[pin_name $iterm] is unconnected"
            continue
        }
        set drivers [lmap other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set other
        }]
        set ports [llength [$net getBTerms]]
        set driver [lindex $drivers 0]
        if {[llength $drivers] != 1 || $ports} {
            fail ties "[pin_name $iterm] is on [$net getName], driven by [llength $drivers] pins and $ports ports"
        } elseif {![string match spare_tie* [[$driver getInst] getName]]
                || ![string match $tie_kind* [[[$driver getInst] getMaster] getName]]} {
            fail ties "[pin_name $iterm] is on [$net getName], driven by [pin_name $driver]\
                ([[[$driver getInst] getMaster] getName]), not by a spare tie"
        } elseif {![string match spare_low* [$net getName]]} {
            fail ties "[pin_name $iterm] is on [$net getName], which is not named spare_low*"
        } else {
            dict incr tie_loads [[$driver getInst] getName]
        }
    }
}

# Check that each tie is a tie cell and reaches spare inputs alone
set tie_nets 0
foreach inst [concat {*}[dict values $ties]] {
    if {![string match $tie_kind* [[$inst getMaster] getName]]} {
        fail ties "[$inst getName] is [[$inst getMaster] getName], not a $tie_kind"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            fail ties "[pin_name $iterm] is unconnected"
            continue
        }
        incr tie_nets
        foreach port [$net getBTerms] {
            fail ties "tie net [$net getName] reaches port [$port getName]"
        }
        foreach other [$net getITerms] {
            if {$other eq $iterm} continue
            set load [$other getInst]
            if {![regexp {^spare_c\d+_} [$load getName]] || ![$other isInputSignal]} {
                fail ties "tie net [$net getName] reaches [pin_name $other], which is no spare input"
            }
        }
    }
}
puts "check_spares: $spare_inputs spare inputs on the nets of $tie_nets spare ties"

# Check that no unused spare output has a load, and that every used one has
set spare_outputs 0
foreach inst [concat {*}[dict values $spares]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} continue
        incr spare_outputs
        set net [$iterm getNet]
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {[dict exists $used [$inst getName]]} {
            if {!$loads} {
                fail used "[pin_name $iterm] is used but drives nothing"
            }
            continue
        }
        if {$loads} {
            fail outputs "[pin_name $iterm] drives [$net getName], which has $loads loads"
        }
    }
}
puts "check_spares: $spare_outputs spare outputs, every unused one without a load"

# Compare every spare and tie with the stage's list
set found_names {}
foreach inst [concat {*}[dict values $spares] {*}[dict values $ties]] {
    set name [$inst getName]
    dict set found_names $name 1
    if {![dict exists $listed $name]} {
        fail list "$name is not in $list_file"
        continue
    }
    lassign [dict get $listed $name] master x y orient label tie
    set box [$inst getBBox]
    set place [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {$place ne [list $master $x $y $orient]} {
        fail list [format "%s is %s at (%.3f, %.3f) %s, listed as %s at (%.3f, %.3f) %s" $name [lindex $place 0] \
            [um [lindex $place 1]] [um [lindex $place 2]] [lindex $place 3] $master [um $x] [um $y] $orient]
    }
    if {![string match "*_${label}_*" $name]} {
        fail list "$name is listed in cluster $label"
    }
    if {[regexp {^tie:(\d+)$} $tie -> load] && ![dict size $used]} {
        set driven [expr {[dict exists $tie_loads $name] ? [dict get $tie_loads $name] : 0}]
        if {$driven != $load} {
            fail list "$name drives $driven spare inputs, listed with $load"
        }
    }
}
foreach name [dict keys $listed] {
    if {![dict exists $found_names $name]} {
        fail list "$name of $list_file is not in the layout"
    }
}
puts "check_spares: [dict size $found_names] spares and ties in the layout, [dict size $listed] listed"

# Count the routed signal nets
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# Collect the tracks of each layer that cross a window around each cluster centre
# A layer's tracks run in its preferred direction, so a horizontal layer's tracks are its y grid.
set layers {M2 M3 M4}
set window 5.0
set least_tracks [expr {[info exists ::env(SPARE_MIN_TRACKS)] ? $::env(SPARE_MIN_TRACKS) : 2}]
set tech [ord::get_db_tech]
set bin [expr {10 * $dbu}]
set half [expr {$window * $dbu / 2}]
set windows {}
array set windows_in_bin {}
array set tracks {}
array set taken {}
if {$routed_nets} {
    puts "check_spares: $routed_nets routed signal nets"
    foreach layer $layers {
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        if {$grid eq "NULL"} {
            give_up "no tracks on $layer"
        }
        set horizontal($layer) [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
        set grid_lines($layer) [lsort -integer -unique [expr {$horizontal($layer) ? [$grid getGridY] : [$grid getGridX]}]]
    }
    foreach label $labels {
        set members [concat [expr {[dict exists $spares $label] ? [dict get $spares $label] : {}}] \
            [expr {[dict exists $ties $label] ? [dict get $ties $label] : {}}]]
        if {![llength $members]} continue
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set box [list [expr {round($sum_x / [llength $members] - $half)}] [expr {round($sum_y / [llength $members] - $half)}] \
            [expr {round($sum_x / [llength $members] + $half)}] [expr {round($sum_y / [llength $members] + $half)}]]
        dict set windows $label $box
        lassign $box x_min y_min x_max y_max
        for {set bx [expr {$x_min / $bin}]} {$bx <= $x_max / $bin} {incr bx} {
            for {set by [expr {$y_min / $bin}]} {$by <= $y_max / $bin} {incr by} {
                lappend windows_in_bin($bx,$by) $label
            }
        }
        foreach layer $layers {
            set low [expr {$horizontal($layer) ? $y_min : $x_min}]
            set high [expr {$horizontal($layer) ? $y_max : $x_max}]
            set tracks($label,$layer) [lmap line $grid_lines($layer) {
                if {$line < $low || $line > $high} continue
                set line
            }]
        }
    }
}

# Mark the tracks that a shape on M2, M3 or M4 lies on inside a window
proc mark_shape {layer x_min y_min x_max y_max} {
    if {$layer ni $::layers} return
    set near {}
    for {set bx [expr {$x_min / $::bin}]} {$bx <= $x_max / $::bin} {incr bx} {
        for {set by [expr {$y_min / $::bin}]} {$by <= $y_max / $::bin} {incr by} {
            if {[info exists ::windows_in_bin($bx,$by)]} {
                lappend near {*}$::windows_in_bin($bx,$by)
            }
        }
    }
    foreach label [lsort -unique $near] {
        lassign [dict get $::windows $label] window_x_min window_y_min window_x_max window_y_max
        if {$x_min >= $window_x_max || $x_max <= $window_x_min || $y_min >= $window_y_max || $y_max <= $window_y_min} continue
        set low [expr {$::horizontal($layer) ? $y_min : $x_min}]
        set high [expr {$::horizontal($layer) ? $y_max : $x_max}]
        foreach line $::tracks($label,$layer) {
            if {$line > $low && $line < $high} {
                set ::taken($label,$layer,$line) 1
            }
        }
    }
}

proc mark_via {via x y} {
    foreach box [$via getBoxes] {
        mark_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
}

proc via_of {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getBlockVia]
    }
    return $via
}

# Mark the routed signal wires and vias, then the supply grid's
if {$routed_nets} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    mark_via $via {*}[$shape getViaXY]
                } else {
                    mark_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach special_wire [$net getSWires] {
            foreach box [$special_wire getWires] {
                if {[$box isVia]} {
                    mark_via [via_of $box] {*}[$box getViaXY]
                } else {
                    mark_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }

    # Print the free tracks of each cluster and judge M3 and M4
    puts [format "%-7s %18s %13s %13s %13s" cluster "window centre (um)" "M2 free/all" "M3 free/all" "M4 free/all"]
    set fewest {}
    dict for {label box} $windows {
        lassign $box x_min y_min x_max y_max
        set row [format "%-7s %18s" $label [format "(%.2f, %.2f)" [um [expr {($x_min + $x_max) / 2}]] \
            [um [expr {($y_min + $y_max) / 2}]]]]
        foreach layer $layers {
            set all [llength $tracks($label,$layer)]
            set free 0
            foreach line $tracks($label,$layer) {
                if {![info exists taken($label,$layer,$line)]} {
                    incr free
                }
            }
            append row [format " %13s" $free/$all]
            if {![dict exists $fewest $layer] || $free < [lindex [dict get $fewest $layer] 0]} {
                dict set fewest $layer [list $free $label]
            }
            if {$layer in {M3 M4} && $free < $least_tracks} {
                lappend short "$label $layer $free"
            }
        }
        puts $row
    }
    dict for {layer entry} $fewest {
        puts "check_spares: fewest free $layer tracks [lindex $entry 0], at cluster [lindex $entry 1]"
    }
    if {[info exists short]} {
        foreach entry $short {
            lassign $entry label layer free
            fail tracks "cluster $label has $free free $layer tracks across its $window x $window um window,\
                under $least_tracks"
        }
    }
} else {
    puts "check_spares: routing room not measured: the layout is not routed"
}

# Judge
if {[array size faults]} {
    puts "check_spares: FAIL ([join [lmap item [lsort [array names faults]] {string cat "$item $::faults($item)"}] {, }])"
    exit 1
}
if {[dict size $used]} {
    puts "check_spares: PASS ([dict size $used] used spares read a signal and drive a load, every unused spare is on its\
        tie with an open output, [dict size $full] full clusters left)"
} else {
    puts "check_spares: PASS ([dict size $full] full clusters, every standard cell within $reach um of one)"
}
