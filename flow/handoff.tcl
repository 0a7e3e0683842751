# Block abstract

source flow/setup.tcl
read_db $pnr_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)
set lef $handoff_dir/$design.lef

# Write the pins, and a first obstruction of every used layer
write_abstract_lef -bloat_occupied_layers $lef

# Find the notch by its M1 obstruction, which is flush with its edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %g [expr {double($value) / $dbu}]}]
    }
}
if {![llength $notch]} {
    puts "handoff: no M1 obstruction marks the notch"
    exit 1
}
lassign $notch notch_x notch_y die_x die_y

# Read the layers that the first obstruction covers
set handle [open $lef]
set text [read $handle]
close $handle
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    puts "handoff: the abstract has no obstruction section"
    exit 1
}
lassign $span start end
set layers [regexp -all -inline -line {^\s+LAYER (\S+) ;} [string range $text $start $end]]
set layers [dict values $layers]

# Obstruct the two legs of the L on each of those layers, and leave the notch open
set west_leg "RECT  0 0 $notch_x $die_y ;"
set south_leg "RECT  $notch_x 0 $die_x $notch_y ;"
set obstruction "\n  OBS\n"
foreach layer $layers {
    append obstruction "    LAYER $layer ;\n      $west_leg\n      $south_leg\n"
}
append obstruction "  END\n"

# Give the outline as an L on the OVERLAP layer. It stands in an obstruction section of its own, because a reader
# whose technology has no OVERLAP layer drops the whole section that names it.
append obstruction "  OBS\n    LAYER OVERLAP ;\n"
append obstruction "      POLYGON  0 0 $die_x 0 $die_x $notch_y $notch_x $notch_y $notch_x $die_y 0 $die_y ;\n  END\n"

set text [string replace $text $start $end $obstruction]

# Find the routed metal that reaches past the notch's edges. The decoder gives no patch rectangles of the router,
# so a patch at the edge goes unseen.
proc add_shape {net layer box} {
    lassign $box x_min y_min x_max y_max
    if {$x_max > $::notch_dbu_x && $y_max > $::notch_dbu_y} {
        dict lappend ::outside $net [list $layer {*}[lmap value $box {format %g [expr {double($value) / $::dbu}]}]]
    }
}
set notch_dbu_x [expr {round($notch_x * $dbu)}]
set notch_dbu_y [expr {round($notch_y * $dbu)}]
set outside {}
set decoder [odb::dbWireDecoder]
set path_codes [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set point_codes [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set via_codes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    $decoder begin $wire
    set previous {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in $path_codes} {
            set layer [$decoder getLayer]
            set previous {}
        } elseif {$code in $point_codes} {
            set point [lrange [$decoder getPoint] 0 1]
            set half [expr {[$layer getWidth] / 2}]
            if {[llength $previous]} {
                lassign $previous x_a y_a
                lassign $point x_b y_b
                add_shape [$net getName] [$layer getName] [list [expr {min($x_a, $x_b) - $half}] [expr {min($y_a, $y_b) - $half}] \
                    [expr {max($x_a, $x_b) + $half}] [expr {max($y_a, $y_b) + $half}]]
            }
            set previous $point
        } elseif {$code in $via_codes} {
            set via [expr {$code == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lassign $previous x y
            foreach box [$via getBoxes] {
                add_shape [$net getName] [[$box getTechLayer] getName] \
                    [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            set layer [$decoder getLayer]
        }
    }
}

# Stop if any routed metal reaches into the notch, which belongs to the trade publisher
dict for {net_name shapes} $outside {
    puts "handoff: FAIL, net $net_name has metal in the notch: [lindex [lsort -unique $shapes] 0]"
}
if {[dict size $outside]} {
    exit 1
}
puts "handoff: no routed metal in the notch"
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "handoff: notch from ($notch_x, $notch_y) to ($die_x, $die_y), [llength $layers] layers obstructed over the L alone"
