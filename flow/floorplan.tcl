# Portolan-PRA floorplan

source flow/setup.tcl
source flow/scan.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design $design
read_constraints
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the L outline for the target utilization
set utilization 0.53
set row_height 0.27
set site_width 0.054
set margin 2.16
set l_area [expr {($cell_area + $macro_area) / $utilization}]

# Solve 1.23 H^2 - 5 m H + 4 m^2 = A, the core L area for W = 1.5 H and a notch of 0.4 W by 0.45 H.
set linear [expr {5.0 * $margin}]
set constant [expr {4.0 * $margin * $margin - $l_area}]
set height [expr {($linear + sqrt($linear * $linear - 4.0 * 1.23 * $constant)) / (2.0 * 1.23)}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]

# Keep the outline of a released slice that this layout replaces
# A drop-in replacement must keep its release's outline and pins, whatever its own netlist's area.
if {[info exists ::env(FLOORPLAN_HEIGHT)]} {
    puts [format "floorplan: height %.3f um from the netlist, %.3f um kept from the release" $height $::env(FLOORPLAN_HEIGHT)]
    set height $::env(FLOORPLAN_HEIGHT)
}
set width [expr {1.5 * $height}]
set notch_x [expr {0.6 * $width}]
set notch_y [expr {$margin + round((0.55 * $height - $margin) / $row_height) * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, notch from (%.3f, %.3f)" $width $height $notch_x $notch_y]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Cut the rows out of the notch and its margin
set cut_x [expr {round(($notch_x - $margin) * $dbu)}]
set cut_y [expr {round(($notch_y - $margin) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $cut_y} continue
    set site [$row getSite]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($cut_x - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# Block the notch on every layer
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block $cut_x $cut_y [lindex $notch 2] [lindex $notch 3]

# Obstruct the notch on every routing layer, flush with its edges, so that no wire of the block enters it
# The fill pins end on the notch's edges, and a pin touching an obstruction is a short. The pins' own layer is
# therefore pulled back from the edge that its pins end on, M4 from the vertical edge and M5 from the horizontal one,
# by two tracks, since the obstruction counts as wide metal and wide metal asks 0.072 um of spacing. Both layers run
# across that edge, so no wire of theirs fits in the gap.
set pullback [expr {round(0.096 * $dbu)}]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set box $notch
    if {[$layer getName] eq "M4"} {
        lset box 0 [expr {[lindex $notch 0] + $pullback}]
    }
    if {[$layer getName] eq "M5"} {
        lset box 1 [expr {[lindex $notch 1] + $pullback}]
    }
    odb::dbObstruction_create $block $layer {*}$box
}

# Find the macros by their masters
set banks {}
set header ""
set level_table ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_128x64"} {
        set level_table $inst
    } elseif {$master eq "fakeregfile_128x64"} {
        if {[regexp {header|hdr} [$inst getName]]} {
            set header $inst
        } else {
            lappend banks $inst
        }
    }
}
set banks [lmap name [lsort -dictionary [lmap bank $banks {$bank getName}]] {$block findInst $name}]
if {[llength $banks] < 6 || $header eq "" || $level_table eq ""} {
    error "floorplan: expected six to eight banks, a header and a level table"
}

# Pair the macros: the banks in lane order, and the header with the last bank when the count is odd
# Header and bank have the same master, so the odd pair mirrors like the others. It goes furthest west, next to
# the walk controller that reads the header, and the bank pairs follow towards the clip. With an even count the
# header stands alone in the south row and faces the level table across a channel.
set pairs {}
set header_alone [expr {[llength $banks] % 2 == 0}]
if {!$header_alone} {
    lappend pairs [list $header [lindex $banks end]]
    set banks [lrange $banks 0 end-1]
}
foreach {west_bank east_bank} $banks {
    lappend pairs [list $west_bank $east_bank]
}

# Size the macro grid: mirrored pairs in two rows around the lane street
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set level_width [expr {[[$level_table getMaster] getWidth] / double($dbu)}]
set level_height [expr {[[$level_table getMaster] getHeight] / double($dbu)}]
set halo 0.54
set channel 15.12
set pair_gap [expr {2 * $halo}]
set pair_width [expr {2 * $bank_width + $channel}]
set pair_count [llength $pairs]
set north_pairs [expr {$pair_count - 1}]

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

# Put the north row flush with the core edge, and the south row too where the strip below it would get no taps.
set top_y [expr {$height - $margin - $bank_height}]
set street [expr {2.0 * ($top_y - $notch_y)}]
set bottom_y [snap [expr {$top_y - $street - $bank_height}] $row_height]
if {$bottom_y - $margin < 20.0} {
    set bottom_y $margin
}
set street [expr {$top_y - $bottom_y - $bank_height}]
set west_x $margin
set leg_east [expr {$notch_x - $margin}]
set grid_east [expr {$west_x + $north_pairs * $pair_width + ($north_pairs - 1) * $pair_gap}]
set south_pair_x [expr {$grid_east - $pair_width}]
set strip_west [expr {$west_x + $level_width}]
set strip_least [expr {2 * $channel}]
if {$header_alone} {
    set strip_west [expr {$strip_west + $channel + $bank_width + $halo}]
    set strip_least $channel
}
set south_open [expr {$south_pair_x - $strip_west}]
puts [format "floorplan: lane street %.2f um, macro grid ends at x %.2f of %.2f, south strip %.2f um open" \
    $street $grid_east $leg_east $south_open]
if {$grid_east > $leg_east || $street < 12.0 || $south_open < $strip_least} {
    error "floorplan: the macro grid does not fit the western leg"
}

# Fill the north row from the west, and put the last pair in the south row under the north row's eastern pair,
# nearest the clip. The south pair is flipped top to bottom, so that both rows have their read data pins on the
# street. Keep one M4 track inside the core, because place_macro moves the pins onto tracks.
set track 0.048
set pair_slots {}
for {set pair 0} {$pair < $north_pairs} {incr pair} {
    lappend pair_slots [list $pair [expr {$top_y - $track}] MY R0]
}
lappend pair_slots [list [expr {$north_pairs - 1}] [expr {$bottom_y + $track}] R180 MX]

# Place the pairs, each pair on its own channel
# Each pair is moved onto the M5 grid so that its pin edges lie on an M5 track. A via dropped there onto a pin ends
# its M4 25 nm short of the bank's supply bars, while one 16 nm inside the edge ended 9 nm short and shorted two nets.
# The channel is a whole number of M5 pitches, so the east bank's pin edge follows the west bank's.
set m5_pitch 0.048
set m5_offset 0.012
foreach pair $pairs slot $pair_slots {
    lassign $slot column y west_orient east_orient
    set x [expr {$west_x + $column * ($pair_width + $pair_gap)}]
    set x [expr {[snap [expr {$x + $bank_width - $m5_offset}] $m5_pitch] + $m5_offset - $bank_width}]
    if {$x < $west_x} {
        set x [expr {$x + $m5_pitch}]
    }
    foreach macro $pair orient [list $west_orient $east_orient] {
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orient
        $macro setPlacementStatus FIRM
        set x [expr {$x + $bank_width + $channel}]
    }
}

# Keep global placement out of the south pair's channel
# The channel is closed to the south and east, so logic placed in it can reach the eastern block only over the east
# bank, where M6 is the one horizontal layer. The planner's registers filled it and overflowed M6 there. The
# blockage is soft, so the banks' own buffers and hold cells can still go in beside the pins.
lassign [lindex $pairs end] west_bank east_bank
set channel_box [list [expr {[[$west_bank getBBox] xMax] + round($halo * $dbu)}] [[$west_bank getBBox] yMin] \
    [expr {[[$east_bank getBBox] xMin] - round($halo * $dbu)}] [[$east_bank getBBox] yMax]]
set channel_blockage [odb::dbBlockage_create $block {*}$channel_box]
$channel_blockage setSoft

# Place the level table at the west edge of the south row, pins east and its top on the street
place_macro -macro_name [$level_table getName] \
    -location [list $west_x [expr {$bottom_y + $bank_height - $level_height + $track}]] -orientation R180
$level_table setPlacementStatus FIRM

# Put a lone header east of the level table, pins west across a channel of the same width, with its top on the
# street and its pin edge on an M5 track
# The header is flipped top to bottom like the south pair, so that its read data pins lie nearest the street.
# Its channel is closed to the south and east like the south pair's, and gets the same soft blockage.
if {$header_alone} {
    set x [expr {[snap [expr {$west_x + $level_width + $channel - $m5_offset}] $m5_pitch] + $m5_offset}]
    place_macro -macro_name [$header getName] -location [list $x [expr {$bottom_y + $track}]] -orientation MX
    $header setPlacementStatus FIRM
    set header_channel [odb::dbBlockage_create $block [expr {[[$level_table getBBox] xMax] + round($halo * $dbu)}] \
        [[$header getBBox] yMin] [expr {[[$header getBBox] xMin] - round($halo * $dbu)}] [[$header getBBox] yMax]]
    $header_channel setSoft
}

# Find ports by name patterns
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    lsort -dictionary $names
}

# Place pins in a row from a start point, each on a track of its layer
proc place_pin_row {ports layer x y dx dy {depth 0.084}} {
    set offset 0.012
    set pitch 0.048
    set size [expr {$dx == 0 ? [list $depth 0.024] : [list 0.024 $depth]}]
    foreach port $ports {
        if {$dx == 0} {
            set y [expr {$offset + round(($y - $offset) / $pitch) * $pitch}]
        } else {
            set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Put the aggressor and update pins on the west edge, centred on the lane street
set pin_pitch 0.192
set pin_depth 0.042
set west_ports [concat [ports_matching agg_*] [ports_matching upd_*]]
set street_middle [expr {$bottom_y + $bank_height + $street / 2.0}]
set west_start [expr {$street_middle - $pin_pitch * [llength $west_ports] / 2.0}]
place_pin_row $west_ports M4 $pin_depth $west_start 0 $pin_pitch

# Put the fill pins on the notch's inner edges, from its corner outwards, six tracks apart and 0.3 um deep
# Both rows turn their wires west into the gcells at the corner, and at four tracks apart two of those gcells ended
# global routing one horizontal track over their share. The notch's obstruction touches the pins' outer ends, so the
# pins reach far enough into the L for the router to land its vias clear of it.
set fill_pitch 0.288
set fill_depth 0.3
set fill_start 2.0
set fill_ports [concat [ports_matching {fill_valid fill_ready fill_last fill_level*}] [ports_matching fill_data*]]
set vertical_count [expr {[llength $fill_ports] / 2}]
place_pin_row [lrange $fill_ports 0 [expr {$vertical_count - 1}]] M4 \
    [expr {$notch_x - $fill_depth / 2}] [expr {$notch_y + $fill_start}] 0 $fill_pitch $fill_depth
place_pin_row [lrange $fill_ports $vertical_count end] M5 \
    [expr {$notch_x + $fill_start}] [expr {$notch_y - $fill_depth / 2}] $fill_pitch 0 $fill_depth

# Keep global placement back from the notch's inner corner, where the build asks for it
# The recovered derivative placed more of its fill logic at the corner, and global routing left one horizontal
# gcell edge there one track over its share, among the wires that both rows of fill pins turn west. A soft
# blockage on the rows south and west of the corner keeps the logic a few microns off, and its buffers can still go
# in beside the pins.
if {[info exists ::env(NOTCH_CORNER_KEEPOUT)]} {
    set keepout $::env(NOTCH_CORNER_KEEPOUT)
    set south_box [list [expr {$notch_x - $keepout}] [expr {$notch_y - $margin - $keepout}] \
        [expr {$notch_x + $keepout}] [expr {$notch_y - $margin}]]
    set west_box [list [expr {$notch_x - $margin - $keepout}] [expr {$notch_y - $margin}] \
        [expr {$notch_x - $margin}] [expr {$notch_y + $keepout}]]
    foreach box [list $south_box $west_box] {
        set corner_blockage [odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]]
        $corner_blockage setSoft
    }
    puts [format "floorplan: soft blockage %.1f um around the notch's inner corner" $keepout]
}

# Put the clock and core reset under the western leg east of the south pair, nearest the centre of the clock
# sinks, and the test pins in the open south strip between the level table and the south pair
# The sinks' centre lies near (97, 58). From the middle of the open strip the first trunk wire ran 80 um.
set clock_x [expr {([[[lindex [lindex $pairs end] 1] getBBox] xMax] / double($dbu) + $leg_east) / 2.0}]
place_pin_row {clk rst_n} M5 $clock_x $pin_depth $pin_pitch 0
set test_ports [concat {scan_en test_mode} [ports_matching scan_in*] [ports_matching scan_out*]]
set test_x [expr {$strip_west + ($south_open - $pin_pitch * [llength $test_ports]) / 2.0}]
place_pin_row $test_ports M5 $test_x $pin_depth $pin_pitch 0

# Put the APB pins under the eastern block
set apb_ports [concat {apb_clk apb_rst_n} [ports_matching apb_p*]]
set east_middle [expr {($notch_x + $width) / 2.0}]
place_pin_row $apb_ports M5 [expr {$east_middle - $pin_pitch * [llength $apb_ports] / 2.0}] $pin_depth $pin_pitch 0

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo -halo_width_y $halo

# Swap in the scan flops
scan_swap

write_stage 1_floorplan
