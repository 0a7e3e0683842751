# Abstract read-back check

set tech_lef $::env(ABSTRACT_TECH_LEF)
set lef $::env(ABSTRACT_LEF)
set def_file $::env(ABSTRACT_DEF)
set design $::env(DESIGN)
set pin_reach 0.1
set failures 0

proc give_up {text} {
    puts "handoff_abstract: $text"
    puts "handoff_abstract: FAIL (cannot run)"
    exit 1
}

proc fail {text} {
    puts "handoff_abstract: $text"
    incr ::failures
}

foreach file [list $tech_lef $lef $def_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Take the die and the notch from the routed layout
if {[catch {exec grep -m1 {^DIEAREA} $def_file} line] || ![regexp {\(\s*0\s+0\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)} $line -> die_x die_y]} {
    give_up "no die area in $def_file"
}
if {[catch {exec grep -m1 -A20 {^BLOCKAGES} $def_file} lines]
        || ![regexp {LAYER M1 RECT \(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)} $lines -> notch_x notch_y corner_x corner_y]} {
    give_up "no M1 blockage marks the notch in $def_file"
}
if {$corner_x != $die_x || $corner_y != $die_y} {
    give_up "the M1 blockage ends at ($corner_x, $corner_y), not at the die's corner"
}
if {[catch {exec grep -m1 {^PINS} $def_file} line] || ![regexp {PINS\s+(\d+)} $line -> def_pins]} {
    give_up "no pin count in $def_file"
}
if {[catch {exec grep -m1 {^UNITS DISTANCE MICRONS} $def_file} line] || ![regexp {MICRONS\s+(\d+)} $line -> def_scale]} {
    give_up "no units in $def_file"
}
set def_scale [expr {double($def_scale)}]
lassign [lmap value [list $die_x $die_y $notch_x $notch_y] {expr {$value / $def_scale}}] die_x die_y notch_x notch_y
puts "handoff_abstract: die $die_x by $die_y um, notch from ($notch_x, $notch_y), $def_pins pins in $def_file"

# Read the abstract alone in this session
read_lef $tech_lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    give_up "$lef has no macro $design"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "handoff_abstract: read $lef over $tech_lef"

# Check the class and size
if {[$master getType] ne "BLOCK"} {
    fail "class [$master getType], not BLOCK"
}
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {abs($width - $die_x) > 0.001 || abs($height - $die_y) > 0.001} {
    fail "size $width by $height, not the die's $die_x by $die_y"
}

# Measure how far a box reaches into the notch, 0 if it stays out
proc into_notch {x_min y_min x_max y_max} {
    set x_depth [expr {min($x_max, $::die_x) - max($x_min, $::notch_x)}]
    set y_depth [expr {min($y_max, $::die_y) - max($y_min, $::notch_y)}]
    if {$x_depth <= 0 || $y_depth <= 0} {
        return 0
    }
    expr {min($x_depth, $y_depth)}
}

proc box_of {shape} {
    lmap value [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {expr {$value / $::dbu}}
}

# Count the obstructions over the notch and their cover of the L, layer by layer
set l_area [expr {$die_x * $die_y - ($die_x - $notch_x) * ($die_y - $notch_y)}]
set shapes {}
set covered {}
set over_notch {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    lassign [box_of $box] x_min y_min x_max y_max
    dict incr shapes $layer
    dict incr over_notch $layer [expr {[into_notch $x_min $y_min $x_max $y_max] > 0 ? 1 : 0}]
    set area [expr {(min($x_max, $die_x) - max($x_min, 0)) * (min($y_max, $die_y) - max($y_min, 0))}]
    if {![dict exists $covered $layer]} {
        dict set covered $layer 0.0
    }
    dict set covered $layer [expr {[dict get $covered $layer] + $area}]
}
set has_overlap [expr {"OVERLAP" in [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![dict exists $shapes $layer]} {
        fail "$layer has no obstruction"
    }
}
dict for {layer count} $shapes {
    set notch_count [dict get $over_notch $layer]
    set cover [expr {100.0 * [dict get $covered $layer] / $l_area}]
    puts [format "handoff_abstract: %-7s %d shapes, %d over the notch, %.2f%% of the L covered" $layer $count $notch_count $cover]
    if {$notch_count} {
        fail "$layer has $notch_count obstructions over the notch"
    }
    if {abs($cover - 100.0) > 0.01} {
        fail [format "%s covers %.2f%% of the L" $layer $cover]
    }
}
if {!$has_overlap} {
    puts "handoff_abstract: note: the technology has no OVERLAP layer, so the L outline was dropped on reading"
    if {[info exists ::env(ABSTRACT_OUTLINE)] && $::env(ABSTRACT_OUTLINE)} {
        fail "the outline must be read here"
    }
} elseif {![dict exists $shapes OVERLAP]} {
    fail "the technology has an OVERLAP layer, and the abstract gives no outline on it"
}

# Place every signal pin on an edge of the L
set pins 0
set edges {}
foreach mterm [$master getMTerms] {
    incr pins
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set edge ""
    set depth 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [box_of $box] x_min y_min x_max y_max
            set depth [expr {max($depth, [into_notch $x_min $y_min $x_max $y_max])}]
            if {$edge ne ""} continue
            set layer [[$box getTechLayer] getName]
            set center_x [expr {($x_min + $x_max) / 2}]
            set center_y [expr {($y_min + $y_max) / 2}]
            if {$x_min == 0} {
                set edge west
                set position $center_y
            } elseif {$y_min == 0} {
                set edge south
                set position $center_x
            } elseif {abs($x_max - $notch_x) < 0.0005 && $y_min >= $notch_y} {
                set edge "notch, vertical"
                set position $center_y
            } elseif {abs($y_max - $notch_y) < 0.0005 && $x_min >= $notch_x} {
                set edge "notch, horizontal"
                set position $center_x
            } elseif {abs($x_max - $die_x) < 0.0005 || abs($y_max - $die_y) < 0.0005} {
                set edge "east or north"
                set position 0
            } else {
                continue
            }
            set key [list $edge $layer]
            dict lappend edges $key $position
            set group [lindex [split $name {[}] 0]
            dict set groups $key $group 1
        }
    }
    if {$edge eq ""} {
        fail "pin $name lies on no edge"
    } elseif {[string match fill_* $name] && ![string match notch* $edge]} {
        fail "pin $name is on the $edge edge, not on the notch"
    }
    if {$depth > $pin_reach} {
        fail [format "pin %s reaches %.3f um into the notch" $name $depth]
    } elseif {$depth > 0} {
        puts [format "handoff_abstract: note: pin %s has metal %.3f um into the notch" $name $depth]
    }
}
if {$pins != $def_pins} {
    fail "$pins pins in the abstract against $def_pins in the layout"
}
dict for {key positions} $edges {
    lassign $key edge layer
    set positions [lsort -real $positions]
    puts [format "handoff_abstract: pins %-18s %-3s %3d, %.3f to %.3f um, %s" $edge $layer [llength $positions] \
        [lindex $positions 0] [lindex $positions end] [join [lsort [dict keys [dict get $groups $key]]] " "]]
}

if {$failures} {
    puts "handoff_abstract: FAIL ($failures faults)"
    exit 1
}
puts "handoff_abstract: PASS (no obstruction over the notch, $pins pins on the edges of the L)"
