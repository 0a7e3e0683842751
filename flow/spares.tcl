# Spare cells in the fill of a placed or routed layout

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_db $::env(SPARE_START)
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir $pnr_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set route [expr {![info exists ::env(SPARE_ROUTE)] || $::env(SPARE_ROUTE)}]

# Spares of every cluster, all RVT at the smallest drive that the flow allows
set mix {SDFHx1 2 ICGx1 1 XOR2x2 2 XNOR2x2 1 MAJx2 1 AO22x1 1 OA211x2 1 AO32x1 1
         OA21x2 1 AND2x2 1 OR2x2 1 NAND2x1 1 INVx1 2}
set tie_kind TIELOx1
set ties_per_cluster 2

# Every cell must lie within reach of each spare of one cluster
# Centres are chosen to cover the cells within the reach less the cluster's own radius, and the stage then measures
# the real distances and adds clusters where a cell is still too far.
set reach [expr {20.0 * $dbu}]
set cover_radius [expr {17.0 * $dbu}]
set search_steps [list [expr {3 * $dbu}] [expr {6 * $dbu}] [expr {12 * $dbu}]]
set keep_out_margin [expr {round(1.08 * $dbu)}]

proc master_of {kind} {
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "spares: no master $kind"
    }
    return $master
}

# Note every cell of the release and the fill of each row
set start_cells {}
set fill_rows {}
set cells {}
set keep_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[string match FILLER* [$master getName]]} {
        dict lappend fill_rows [$box yMin] [list [$box xMin] [$master getWidth] [$inst getName]]
        continue
    }
    dict set start_cells [$inst getName] [list [$inst getLocation] [$master getName] [$inst getPlacementStatus]]
    if {[$master isBlock]} {
        lappend keep_out [list [expr {[$box xMin] - $keep_out_margin}] [expr {[$box yMin] - $keep_out_margin}] \
            [expr {[$box xMax] + $keep_out_margin}] [expr {[$box yMax] + $keep_out_margin}]]
        continue
    }
    if {[$master getName] eq $tap_cell} continue
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Keep out of the hard blockages (the notch) and of the soft ones that touch them (the notch's inner corner)
# The soft blockages of the macro channels stay open: cells deep in a channel lie over 20 um from any other place.
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keep_out [concat $keep_out $hard]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    foreach notch $hard {
        lassign $notch x_min y_min x_max y_max
        if {[$box xMin] <= $x_max + $dbu && [$box xMax] >= $x_min - $dbu && [$box yMin] <= $y_max + $dbu
                && [$box yMax] >= $y_min - $dbu} {
            lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            break
        }
    }
}
puts "spares: [llength $cells] standard cells, [llength $keep_out] keep-out boxes (macros with margin, placement blockages)"

# Take the free sites of rows without fill as fill of one site each, so that a placed layout serves too
set site_width 0
set row_orient {}
set row_height 0
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] row_x row_y
    dict set row_orient $row_y [$row getOrient]
}
set fill_masters [dict size $fill_rows]
set added_fill {}
if {![dict size $fill_rows]} {
    set occupied {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set spans [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
        set x [$box xMin]
        foreach span [concat $spans [list [list [$box xMax] [$box xMax]]]] {
            lassign $span from to
            for {} {$x + $site_width <= min($from, [$box xMax])} {incr x $site_width} {
                dict lappend fill_rows $y [list $x $site_width site_${y}_$x]
            }
            set x [expr {max($x, $to)}]
        }
    }
    puts "spares: no fill in the layout, free sites taken as fill"
}

# Sort each row's fill by place, and keep the places apart for a search by bisection
set row_ys [lsort -integer [dict keys $fill_rows]]
set fill_count 0
foreach y $row_ys {
    set entries [lsort -integer -index 0 [dict get $fill_rows $y]]
    dict set fill_rows $y $entries
    set row_xs($y) [lmap entry $entries {lindex $entry 0}]
    incr fill_count [llength $entries]
}
array set taken {}
puts "spares: $fill_count fill cells in [llength $row_ys] rows"

proc overlaps_keep_out {x_min y_min x_max y_max} {
    foreach box $::keep_out {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min} {
            return 1
        }
    }
    return 0
}

# Find the run of whole, untaken, abutting fill cells of a width, or one site more, whose centre lies nearest a point
# Most fill is two sites wide, so a cell of an odd number of sites often leaves one site, which takes a fill cell of
# its own. An exact run wins over one up to 1 um nearer.
proc find_span {centre_x centre_y width window} {
    set best {}
    set best_distance 0
    foreach y $::row_ys {
        set row_centre [expr {$y + $::row_height / 2}]
        set dy [expr {abs($row_centre - $centre_y)}]
        if {$dy > $window} continue
        set entries [dict get $::fill_rows $y]
        set xs $::row_xs($y)
        set start [expr {max(0, [lsearch -integer -sorted -bisect $xs [expr {$centre_x - $window - $width}]])}]
        set count [llength $entries]
        for {set first $start} {$first < $count} {incr first} {
            lassign [lindex $entries $first] x0
            if {$x0 > $centre_x + $window} break
            set sum 0
            set last $first
            set end $x0
            while {$last < $count && $sum < $width + $::site_width} {
                lassign [lindex $entries $last] x fill_width name
                if {$x != $end || [info exists ::taken($name)]} break
                incr sum $fill_width
                set end [expr {$x + $fill_width}]
                incr last
                if {$sum == $width} break
            }
            if {$sum != $width && $sum != $width + $::site_width} continue
            set distance [expr {hypot($x0 + $width / 2.0 - $centre_x, $dy) + ($sum == $width ? 0 : $::dbu)}]
            if {$best ne "" && $distance >= $best_distance} continue
            if {[overlaps_keep_out $x0 $y [expr {$x0 + $sum}] [expr {$y + $::row_height}]]} continue
            set best [list $x0 $y $first $last $sum]
            set best_distance $distance
        }
    }
    return $best
}

# Bin the cells and the fill at 2 um
set bin [expr {2 * $dbu}]
array set bin_cells {}
array set bin_fill {}
foreach cell $cells {
    lassign $cell x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    incr bin_cells($key)
}
foreach y $row_ys {
    foreach entry [dict get $fill_rows $y] {
        lassign $entry x width
        set key [expr {$x / $bin}],[expr {$y / $bin}]
        if {![info exists bin_fill($key)]} {
            set bin_fill($key) 0
        }
        incr bin_fill($key) $width
    }
}

# Mark the M3 and M4 tracks that routed wires and vias take, in 1 um pieces along each track
# A later hook-up needs free tracks at the cluster, so a centre must leave a few of each layer free across 5 um.
set room_layers {M3 M4}
set room_window [expr {5 * $dbu}]
set room_least 6
set room_bin $dbu
set tech [ord::get_db_tech]
foreach layer $room_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set room_horizontal($layer) [expr {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    set room_lines($layer) [lsort -integer -unique [expr {$room_horizontal($layer) ? [$grid getGridY] : [$grid getGridX]}]]
}
array set room_taken {}
proc mark_room {layer x_min y_min x_max y_max} {
    if {$layer ni $::room_layers} return
    if {$::room_horizontal($layer)} {
        lassign [list $y_min $y_max $x_min $x_max] low high along_min along_max
    } else {
        lassign [list $x_min $x_max $y_min $y_max] low high along_min along_max
    }
    set lines $::room_lines($layer)
    set first [expr {[lsearch -integer -sorted -bisect $lines $low] + 1}]
    for {set index $first} {$index < [llength $lines] && [lindex $lines $index] < $high} {incr index} {
        for {set piece [expr {$along_min / $::room_bin}]} {$piece <= $along_max / $::room_bin} {incr piece} {
            set ::room_taken($layer,$index,$piece) 1
        }
    }
}
proc mark_room_via {via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        mark_room [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
            [expr {$y + [$box yMax]}]
    }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    mark_room_via $via {*}[$shape getViaXY]
                } else {
                    mark_room [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                mark_room_via $via {*}[$box getViaXY]
            } else {
                mark_room [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
puts "spares: [array size room_taken] track pieces of M3 and M4 taken"

# Count the free tracks of a layer across the window around a point
proc free_tracks {layer x y} {
    set half [expr {$::room_window / 2}]
    if {$::room_horizontal($layer)} {
        lassign [list $y $x] across along
    } else {
        lassign [list $x $y] across along
    }
    set lines $::room_lines($layer)
    set first [expr {[lsearch -integer -sorted -bisect $lines [expr {$across - $half}]] + 1}]
    set free 0
    for {set index $first} {$index < [llength $lines] && [lindex $lines $index] < $across + $half} {incr index} {
        set clear 1
        for {set piece [expr {($along - $half) / $::room_bin}]} {$piece <= ($along + $half) / $::room_bin} {incr piece} {
            if {[info exists ::room_taken($layer,$index,$piece)]} {
                set clear 0
                break
            }
        }
        incr free $clear
    }
    return $free
}

# Offer as centres the bins that hold cells, lie off the keep-out boxes, have room for two clusters within 3 um and
# leave free tracks for a hook-up
set cluster_width 0
foreach {kind count} $mix {
    incr cluster_width [expr {$count * [[master_of $kind] getWidth]}]
}
incr cluster_width [expr {$ties_per_cluster * [[master_of $tie_kind] getWidth]}]
proc centre_candidates {keys span} {
    set candidates {}
    foreach key $keys {
        lassign [split $key ,] bx by
        set x [expr {$bx * $::bin + $::bin / 2}]
        set y [expr {$by * $::bin + $::bin / 2}]
        set room 0
        for {set dx -$span} {$dx <= $span} {incr dx} {
            for {set dy -$span} {$dy <= $span} {incr dy} {
                set near [expr {$bx + $dx}],[expr {$by + $dy}]
                if {[info exists ::bin_fill($near)]} {
                    incr room $::bin_fill($near)
                }
            }
        }
        if {$room < 2 * $::cluster_width} continue
        if {[overlaps_keep_out [expr {$x - $::bin}] [expr {$y - $::bin}] [expr {$x + $::bin}] [expr {$y + $::bin}]]} continue
        if {$::route_room && ([free_tracks M3 $x $y] < $::room_least || [free_tracks M4 $x $y] < $::room_least)} continue
        lappend candidates [list $bx $by]
    }
    return $candidates
}
set route_room [expr {[array size room_taken] > 0}]
set candidates [centre_candidates [lsort -dictionary [array names bin_cells]] 1]
puts "spares: [llength $candidates] candidate centres, cluster width [format %.2f [expr {double($cluster_width) / $dbu}]] um"

# Choose centres by a greedy cover of the cell bins, gains taken lazily
proc disk_offsets {radius} {
    set steps [expr {int(ceil(double($radius) / $::bin))}]
    set offsets {}
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
        for {set dy -$steps} {$dy <= $steps} {incr dy} {
            if {hypot($dx * $::bin, $dy * $::bin) <= $radius} {
                lappend offsets [list $dx $dy]
            }
        }
    }
    return $offsets
}
proc cover_gain {candidate offsets} {
    lassign $candidate bx by
    set gain 0
    foreach offset $offsets {
        set key [expr {$bx + [lindex $offset 0]}],[expr {$by + [lindex $offset 1]}]
        if {[info exists ::uncovered($key)]} {
            incr gain
        }
    }
    return $gain
}
proc greedy_cover {candidates offsets} {
    set queue {}
    set index 0
    foreach candidate $candidates {
        lappend queue [list [cover_gain $candidate $offsets] $index]
        incr index
    }
    set queue [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $queue]]
    set chosen {}
    while {[array size ::uncovered] && [llength $queue]} {
        set queue [lassign $queue top]
        lassign $top - index
        set candidate [lindex $candidates $index]
        set gain [cover_gain $candidate $offsets]
        if {!$gain} continue
        if {[llength $queue] && $gain < [lindex $queue 0 0]} {
            set position [lsearch -integer -decreasing -index 0 -bisect $queue $gain]
            set queue [linsert $queue [expr {$position + 1}] [list $gain $index]]
            continue
        }
        lappend chosen $candidate
        lassign $candidate bx by
        foreach offset $offsets {
            unset -nocomplain ::uncovered([expr {$bx + [lindex $offset 0]}],[expr {$by + [lindex $offset 1]}])
        }
    }
    return $chosen
}
array set uncovered [array get bin_cells]
set centres [greedy_cover $candidates [disk_offsets $cover_radius]]
puts "spares: [llength $centres] cluster centres cover the cells within [expr {$cover_radius / $dbu}] um"

# Open an incremental route before the netlist changes
if {$route} {
    global_route -start_incremental
}

# Build one cluster: its spares widest first on the fill nearest the centre, then its ties
set kinds {}
foreach {kind count} $mix {
    for {set i 0} {$i < $count} {incr i} {
        lappend kinds [list $kind [[master_of $kind] getWidth]]
    }
}
set kinds [lsort -integer -decreasing -index 1 $kinds]
set spares {}
set clusters {}
set removed_fill {}
proc place_cell {name kind centre_x centre_y} {
    set master [master_of $kind]
    set width [$master getWidth]
    set span {}
    foreach window $::search_steps {
        set span [find_span $centre_x $centre_y $width $window]
        if {$span ne ""} break
    }
    if {$span eq ""} {
        error "spares: no fill of [expr {double($width) / $::dbu}] um for $name near\
            ([expr {double($centre_x) / $::dbu}], [expr {double($centre_y) / $::dbu}])"
    }
    lassign $span x y first last sum
    set flavour R
    foreach entry [lrange [dict get $::fill_rows $y] $first [expr {$last - 1}]] {
        set fill_name [lindex $entry 2]
        set ::taken($fill_name) 1
        set fill [$::block findInst $fill_name]
        if {$fill ne "NULL"} {
            regexp {_ASAP7_75t_(\w+)$} [[$fill getMaster] getName] -> flavour
            lappend ::removed_fill $fill_name
            odb::dbInst_destroy $fill
        }
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [dict get $::row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED

    # Fill the site that an odd cell leaves, in the flavour of the fill that it replaces
    if {$sum > $width && $::fill_masters} {
        set fill [odb::dbInst_create $::block [$::db findMaster FILLERxp5_ASAP7_75t_$flavour] ${name}_fill]
        $fill setOrient [dict get $::row_orient $y]
        $fill setLocation [expr {$x + $width}] $y
        $fill setPlacementStatus PLACED
        lappend ::added_fill [$fill getName]
    }
    return $inst
}
proc build_cluster {number centre_x centre_y} {
    set label [format c%02d $number]
    set members {}
    set index 0
    foreach entry $::kinds {
        set kind [lindex $entry 0]
        set name spare_${label}_${kind}_$index
        lappend members [place_cell $name $kind $centre_x $centre_y]
        incr index
    }
    set ties {}
    for {set t 0} {$t < $::ties_per_cluster} {incr t} {
        set name spare_tie_${label}_$t
        set tie [place_cell $name $::tie_kind $centre_x $centre_y]
        set net [odb::dbNet_create $::block spare_low_${label}_$t]
        [$tie findITerm L] connect $net
        lappend ties [list $tie $net 0]
    }

    # Tie each spare's inputs to the nearest tie that has room
    set pins_per_tie [expr {int(ceil(double([llength $members] * 3) / $::ties_per_cluster)) + 4}]
    set radius 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set radius [expr {max($radius, hypot($x - $centre_x, $y - $centre_y))}]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            set iterm
        }]
        set best -1
        set best_distance 0
        for {set t 0} {$t < [llength $ties]} {incr t} {
            lassign [lindex $ties $t] tie net load
            if {$load + [llength $inputs] > $pins_per_tie} continue
            set tie_box [$tie getBBox]
            set distance [expr {abs(([$tie_box xMin] + [$tie_box xMax]) / 2 - $x) + abs([$tie_box yMin] - [$box yMin])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $t
                set best_distance $distance
            }
        }
        lassign [lindex $ties $best] tie net load
        foreach iterm $inputs {
            $iterm connect $net
        }
        lset ties $best 2 [expr {$load + [llength $inputs]}]
        lappend ::spares [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] \
            [$inst getOrient] $label [$tie getName]]
    }
    foreach entry $ties {
        lassign $entry tie net load
        set box [$tie getBBox]
        lappend ::spares [list [$tie getName] [[$tie getMaster] getName] [$box xMin] [$box yMin] \
            [$tie getOrient] $label tie:$load]
    }

    # Keep repair and sizing off the spares and their ties
    foreach inst [concat $members [lmap entry $ties {lindex $entry 0}]] {
        $inst setDoNotTouch 1
    }
    lappend ::clusters [list $label $centre_x $centre_y $radius $members]
    return $radius
}

# Place the clusters from west to east
set number 0
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lassign $centre bx by
    build_cluster $number [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]
    incr number
}

# Measure each cell's distance to the farthest spare of its nearest full cluster, and add clusters for the cells
# still out of reach
proc far_cells {} {
    set far {}
    foreach cell $::cells {
        lassign $cell x y
        set covered 0
        foreach cluster $::clusters {
            lassign $cluster - centre_x centre_y radius members
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            if {$distance - $radius > $::reach} continue
            if {$distance + $radius <= $::reach} {
                set covered 1
                break
            }
            set farthest 0.0
            foreach inst $members {
                set box [$inst getBBox]
                set farthest [expr {max($farthest, hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y))}]
            }
            if {$farthest <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend far $cell
        }
    }
    return $far
}
for {set round 0} {$round < 4} {incr round} {
    set far [far_cells]
    puts "spares: [llength $far] cells beyond [expr {$reach / $dbu}] um of a full cluster"
    if {![llength $far]} break
    array unset uncovered
    foreach cell $far {
        lassign $cell x y
        set uncovered([expr {$x / $bin}],[expr {$y / $bin}]) 1
    }
    foreach cell [lrange $far 0 4] {
        puts [format "spares: out of reach at (%.1f, %.1f)" {*}[lmap value $cell {expr {double($value) / $dbu}}]]
    }

    # Offer the bins around the far cells too, with their room counted over 10 um
    set keys {}
    foreach key [array names uncovered] {
        lassign [split $key ,] bx by
        for {set dx -4} {$dx <= 4} {incr dx} {
            for {set dy -4} {$dy <= 4} {incr dy} {
                dict set keys [expr {$bx + $dx}],[expr {$by + $dy}] 1
            }
        }
    }
    set nearby [centre_candidates [lsort -dictionary [dict keys $keys]] 2]
    set extra [greedy_cover $nearby [disk_offsets [expr {$cover_radius - ($round + 1) * 2 * $dbu}]]]
    foreach centre $extra {
        lassign $centre bx by
        build_cluster $number [expr {$bx * $bin + $bin / 2}] [expr {$by * $bin + $bin / 2}]
        incr number
    }
    puts "spares: round $round added [llength $extra] clusters"
}
if {[llength $far]} {
    error "spares: [llength $far] cells still beyond reach of a full cluster"
}
set radii [lmap cluster $clusters {lindex $cluster 3}]
puts [format "spares: %d clusters, %d spares and ties, %d fill cells taken, cluster radius %.2f to %.2f um" \
    [llength $clusters] [llength $spares] [llength $removed_fill] \
    [expr {[tcl::mathfunc::min {*}$radii] / $dbu}] [expr {[tcl::mathfunc::max {*}$radii] / $dbu}]]
global_connect

# Add M6 straps over the macros of the north row, between the core grid's, where the busiest stretch needs them
# The seven-lane block's header sits farthest from the supply bumps, and its drop at the busiest stretch passes 2%.
# Each new strap copies a core M6 strap half a pitch away, clipped to the macro, with that strap's vias to the
# macro grid's M5 and M7 straps. Signal nets with wires or vias in the way are routed again.
proc add_macro_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech [ord::get_db_tech]
    set m6 [$tech findLayer M6]
    set shift [expr {round(2.7 * $dbu)}]
    set clearance [expr {round(0.1 * $dbu)}]
    set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getBBox] yMin] < $die_middle} continue
        set inst
    }]
    set new_boxes {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set swires [$net getSWires]
        set wire [odb::dbSWire_create $net ROUTED]
        foreach macro $macros {
            set box [$macro getBBox]
            set straps {}
            foreach swire $swires {
                foreach sbox [$swire getWires] {
                    if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} continue
                    set y0 [expr {[$sbox yMin] + $shift}]
                    set y1 [expr {[$sbox yMax] + $shift}]
                    if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax] || $y0 < [$box yMin] || $y1 > [$box yMax]} continue
                    lappend straps [list [$sbox yMin] [$sbox yMax]]
                    set x0 [expr {max([$sbox xMin], [$box xMin])}]
                    set x1 [expr {min([$sbox xMax], [$box xMax])}]
                    odb::dbSBox_create $wire $m6 $x0 $y0 $x1 $y1 STRIPE
                    lappend new_boxes [list $m6 [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
                }
            }
            set vias 0
            foreach swire $swires {
                foreach sbox [$swire getWires] {
                    if {![$sbox isVia]} continue
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    if {$m6 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
                    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                    if {$x <= [$box xMin] || $x >= [$box xMax]} continue
                    foreach strap $straps {
                        lassign $strap strap_y0 strap_y1
                        if {$y < $strap_y0 || $y > $strap_y1} continue
                        odb::dbSBox_create $wire $via $x [expr {$y + $shift}] STRIPE
                        lappend new_boxes [list [$via getBottomLayer] [expr {[$sbox xMin] - $clearance}] \
                            [expr {[$sbox yMin] + $shift - $clearance}] [expr {[$sbox xMax] + $clearance}] \
                            [expr {[$sbox yMax] + $shift + $clearance}]]
                        lappend new_boxes [list [$via getTopLayer] [expr {[$sbox xMin] - $clearance}] \
                            [expr {[$sbox yMin] + $shift - $clearance}] [expr {[$sbox xMax] + $clearance}] \
                            [expr {[$sbox yMax] + $shift + $clearance}]]
                        incr vias
                        break
                    }
                }
            }
            puts "spares: $net_name, [llength $straps] M6 straps and $vias vias over [$macro getName]"
        }
    }

    # Route again every signal net with a wire or via in the new straps' way
    set bucket_size $dbu
    array set buckets {}
    foreach new $new_boxes {
        lassign $new - x0 y0 x1 y1
        for {set b [expr {$y0 / $bucket_size}]} {$b <= $y1 / $bucket_size} {incr b} {
            lappend buckets($b) $new
        }
    }
    set in_way {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set net_wire [$net getWire]
        if {$net_wire eq "NULL"} continue
        set iter [odb::dbWireShapeItr]
        $iter begin $net_wire
        set shape [odb::dbShape]
        set hit 0
        while {!$hit && [$iter next $shape]} {
            set candidates {}
            for {set b [expr {[$shape yMin] / $bucket_size}]} {$b <= [$shape yMax] / $bucket_size} {incr b} {
                if {[info exists buckets($b)]} {
                    lappend candidates {*}$buckets($b)
                }
            }
            if {![llength $candidates]} continue
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [$shape getTechLayer]]
            }
            foreach new $candidates {
                lassign $new new_layer x0 y0 x1 y1
                if {$new_layer ni $layers} continue
                if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} continue
                set hit 1
                break
            }
        }
        if {$hit} {
            lappend in_way $net
        }
    }
    foreach net $in_way {
        odb::dbWire_destroy [$net getWire]
    }
    puts "spares: [llength $new_boxes] new shapes over [llength $macros] macros, [llength $in_way] signal nets routed again"
}
if {$route && [info exists ::env(MACRO_M6_NORTH)] && $::env(MACRO_M6_NORTH)} {
    add_macro_straps
}

# Route the tie nets, then reroute the nets that the router marks, a round at a time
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
if {$route} {
    global_route -end_incremental
    set report $pnr_dir/reports/spares.drc.0.rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
    for {set round 1} {$round <= 3} {incr round} {
        set nets [marked_nets $report]
        puts "spares: route check $round, [llength $nets] nets marked"
        if {![llength $nets]} break
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        set report $pnr_dir/reports/spares.drc.$round.rpt
        detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $report -verbose 1
    }
    file copy -force $report $pnr_dir/reports/spares.drc.rpt
    check_antennas -report_file $pnr_dir/reports/spares.antenna.rpt
}
check_placement

# Check that no cell of the release moved, changed or went
set changed 0
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "spares: $name is gone"
        incr changed
    } elseif {[$inst getLocation] ne [lindex $entry 0] || [[$inst getMaster] getName] ne [lindex $entry 1]} {
        puts "spares: $name moved or changed"
        incr changed
    }
}
if {$changed} {
    error "spares: $changed cells of the release moved, changed or went"
}
puts "spares: every one of [dict size $start_cells] cells of the release kept its place and master"

# Write the list of spares and the fill that they took
set handle [open $pnr_dir/spares.tsv w]
puts $handle "# Spare cells written by flow/spares.tcl: instance, cell, x and y (um), orientation, cluster, tie"
foreach entry $spares {
    lassign $entry name master x y orient label tie
    puts $handle [join [list $name $master [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        $orient $label $tie] \t]
}
close $handle
set handle [open $pnr_dir/spare_clusters.tsv w]
puts $handle "# Spare clusters written by flow/spares.tcl: cluster, centre x and y (um), radius (um), spares"
foreach cluster $clusters {
    lassign $cluster label x y radius members
    puts $handle [join [list $label [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] \
        [format %.3f [expr {$radius / $dbu}]] [llength $members]] \t]
}
close $handle
set handle [open $pnr_dir/spare_fill.txt w]
puts $handle "# Fill cells whose sites the spares took, written by flow/spares.tcl"
puts $handle [join [lsort -dictionary $removed_fill] \n]
close $handle
puts "spares: [llength $added_fill] fill cells of one site added beside odd spares"

# Write the database, DEF and netlist
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER*] $pnr_dir/final.v

# Time the extracted layout
if {$route} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $pnr_dir/final.spef
    read_spef $pnr_dir/final.spef
} else {
    estimate_parasitics -placement
}
report_stage spares
