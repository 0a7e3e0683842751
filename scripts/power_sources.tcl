# Supply feed points

# Micro-bump checkerboard, VDD at (bump_x + i * pitch, bump_y + j * pitch) where i + j is even
# Sign-off judges this phase alone, and the chip keeps it. BUMP_X and BUMP_Y move it.
set bump_pitch 40.0
set pad_size 20.0
set bump_x 75.0
set bump_y 17.5
foreach name {bump_x bump_y} {
    if {[info exists ::env([string toupper $name])]} {
        set $name $::env([string toupper $name])
    }
}
set def_file $::env(SOURCES_DEF)
set toml_file $::env(SOURCES_TOML)
set rule_file $::env(SOURCES_RULE)
set target $::env(SOURCES_TARGET)

proc give_up {text} {
    puts "power_sources: $text"
    puts "power_sources: FAIL"
    exit 1
}

# Read the routed layout, unless the session holds one
if {[ord::get_db_block] eq "NULL"} {
    if {![file readable $def_file]} {
        give_up "$def_file is missing"
    }
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
    }
    foreach macro $::env(MACROS) {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
}
set block [ord::get_db_block]
set design [$block getName]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "power_sources: read $def_file"

# Find the notch as the M9 obstruction of the block
set die [$block getDieArea]
set notches {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        lappend notches [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $notches] == 0} {
    give_up "the layout has no M9 obstruction over the notch"
}

proc in_outline {x y} {
    set die $::die
    if {$x < [$die xMin] || $x > [$die xMax] || $y < [$die yMin] || $y > [$die yMax]} {
        return 0
    }
    foreach notch $::notches {
        lassign $notch x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# Collect the straps of a net on one layer as {x0 y0 x1 y1}
proc straps {net layer} {
    set found {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# List the M8-M9 crossings of a rail under each of its pads
proc feed_points {rail parity} {
    set net [$::block findNet $rail]
    if {$net eq "NULL"} {
        give_up "the layout has no net $rail"
    }
    set columns [straps $net M9]
    set rows [straps $net M8]
    if {[llength $columns] == 0 || [llength $rows] == 0} {
        give_up "$rail has no straps on M8 or M9"
    }
    set pitch [expr {round($::bump_pitch * $::dbu)}]
    set half_pad [expr {round($::pad_size * $::dbu / 2)}]
    set origin_x [expr {round($::bump_x * $::dbu)}]
    set origin_y [expr {round($::bump_y * $::dbu)}]
    set die $::die
    set i_first [expr {int(floor(double([$die xMin] - $half_pad - $origin_x) / $pitch))}]
    set i_last [expr {int(ceil(double([$die xMax] + $half_pad - $origin_x) / $pitch))}]
    set j_first [expr {int(floor(double([$die yMin] - $half_pad - $origin_y) / $pitch))}]
    set j_last [expr {int(ceil(double([$die yMax] + $half_pad - $origin_y) / $pitch))}]
    set points {}
    set bumps 0
    set bare {}
    for {set i $i_first} {$i <= $i_last} {incr i} {
        for {set j $j_first} {$j <= $j_last} {incr j} {
            if {(($i + $j) % 2 + 2) % 2 != $parity} continue
            set center_x [expr {$origin_x + $i * $pitch}]
            set center_y [expr {$origin_y + $j * $pitch}]
            set found 0
            foreach column $columns {
                lassign $column cx0 cy0 cx1 cy1
                set x [expr {($cx0 + $cx1) / 2}]
                if {abs($x - $center_x) > $half_pad} continue
                foreach row $rows {
                    lassign $row rx0 ry0 rx1 ry1
                    set y [expr {($ry0 + $ry1) / 2}]
                    if {abs($y - $center_y) > $half_pad} continue
                    if {$x < $rx0 || $x > $rx1 || $y < $cy0 || $y > $cy1} continue
                    if {![in_outline $x $y]} continue
                    lappend points [list $x $y]
                    incr found
                }
            }
            if {$found} {
                incr bumps
            } elseif {[in_outline $center_x $center_y]} {
                lappend bare [format "(%.2f, %.2f)" [expr {$center_x / $::dbu}] [expr {$center_y / $::dbu}]]
            }
        }
    }
    if {[llength $bare]} {
        give_up "no $rail crossing under the pads at [join $bare {, }]"
    }
    set points [lsort -unique $points]
    set ::pads($rail) $bumps
    puts [format "power_sources: %s %d points under %d pads" $rail [llength $points] $bumps]
    return $points
}

# Write the points as sign-off sources
set lines [list \
    "# Generated by scripts/power_sources.tcl (make $target) from $def_file; do not edit" \
    [format "# Micro-bumps every %g um in a checkerboard, VDD at (%g, %g), %g um pads" \
        $bump_pitch $bump_x $bump_y $pad_size] \
    "# The chip's placement rule for this phase is $rule_file, written with this file" \
    "\[power\]"]
foreach {rail parity} {VDD 0 VSS 1} {
    set entries {}
    set feed($rail) [feed_points $rail $parity]
    foreach point $feed($rail) {
        lassign $point x y
        lappend entries [format {["M9", %.3f, %.3f]} [expr {$x / $dbu}] [expr {$y / $dbu}]]
    }
    lappend lines "sources.$rail = \[[join $entries {, }]\]"
}
file mkdir [file dirname $toml_file]
set handle [open $toml_file w]
puts $handle [join $lines "\n"]
close $handle
puts "power_sources: wrote $toml_file"

# Give the lattice phase for each orientation of a placed slice
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set vss_x [expr {$bump_x + $bump_pitch}]
set rule_rows {}
foreach {name def_name mirror_x mirror_y} {R0 N 0 0 MY FN 1 0 MX FS 0 1 R180 S 1 1} {
    set points {}
    foreach x [list $bump_x $vss_x] {
        if {$mirror_x} {
            set x [expr {$width - $x}]
        }
        set y $bump_y
        if {$mirror_y} {
            set y [expr {$height - $y}]
        }
        lappend points [format "(%.3f, %.3f)" $x $y]
    }
    lappend rule_rows [string trimright [format "%-11s  %-8s  %-18s  %-18s" $name $def_name {*}$points]]
}
set rule_line [format "%-11s  %-8s  %-18s  %-18s" [string repeat = 11] [string repeat = 8] \
    [string repeat = 18] [string repeat = 18]]
set count_line [format "%-5s  %-5s  %-14s" [string repeat = 5] [string repeat = 5] [string repeat = 14]]
set count_rows {}
foreach rail {VDD VSS} {
    lappend count_rows [string trimright [format "%-5s  %-5d  %-14d" $rail $pads($rail) [llength $feed($rail)]]]
}
set text [list \
    ".. Generated by scripts/power_sources.tcl (make $target) from $def_file" \
    "   with $toml_file; do not edit." \
    "" \
    "Bump placement rule" \
    "===================" \
    "" \
    [format "The static drop of ``%s`` is signed off at one phase of the chip's\nmicro-bump lattice, and every slice of it on the chip must sit at that phase.\nThe lattice has a %g um pitch, with VDD and VSS in a checkerboard and a\n%g um square pad centred on each bump. In the block's own coordinates,\nwith the origin at the lower-left corner of the die (%.2f by %.2f um),\na VDD bump is centred at (%g, %g) um. The bump at (%g + %g *i*,\n%g + %g *j*) um is VDD where *i* + *j* is even and VSS where it is odd." \
        $design $bump_pitch $pad_size $width $height $bump_x $bump_y $bump_x $bump_pitch $bump_y $bump_pitch] \
    "" \
    "Placement" \
    "---------" \
    "" \
    "Place each slice so that a VDD bump of the chip is centred at the point that\nthe slice's orientation gives below, and a VSS bump at the second point. The\npoints are measured from the lower-left corner of the slice's placed\noutline, in the chip's axes. A mirrored slice sees the mirror image of the\nsigned-off feed, so its drop is the signed-off drop." \
    "" \
    $rule_line \
    [format "%-11s  %-8s  %-18s  %-18s" orientation DEF "VDD bump (um)" "VSS bump (um)"] \
    $rule_line \
    {*}$rule_rows \
    $rule_line \
    "" \
    [format "A slice can move to another legal position by a whole step of the VDD\nlattice, %g um along either axis or %g um along both at once. No other\nphase has been judged. Rotation by 90 or 270 degrees is not possible,\nbecause the rows and routing directions would turn, and pads smaller than\n%g um reach fewer straps and have not been judged." \
        [expr {2 * $bump_pitch}] $bump_pitch $pad_size] \
    "" \
    "Feed points" \
    "-----------" \
    "" \
    "Sign-off holds each rail at its supply at the crossings of its own M8 and\nM9 straps under its pads and inside the L. At this phase they are:" \
    "" \
    $count_line \
    "rail   pads   crossings" \
    $count_line \
    {*}$count_rows \
    $count_line \
]
file mkdir [file dirname $rule_file]
set handle [open $rule_file w]
puts $handle [join $text "\n"]
close $handle
puts "power_sources: wrote $rule_file"
