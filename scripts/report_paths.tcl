# Worst paths of one corner

set netlist $::env(PATHS_NETLIST)
set spef $::env(PATHS_SPEF)
set sdc $::env(PATHS_SDC)
set corner $::env(PATHS_CORNER)
set count 3
set platform $::env(PLATFORM_DIR)

foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        puts "report_paths: $file is missing"
        exit 1
    }
}
if {$corner eq "slow"} {
    set tag SS
    set check max
} elseif {$corner eq "fast"} {
    set tag FF
    set check min
} else {
    puts "report_paths: no corner $corner"
    exit 1
}

# Read the corner's cells, the macros' typical views and the routed block
foreach vt $::env(VT_LIST) {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_${tag}_nldm_*.lib.gz] {
        read_liberty $lib
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
link_design $::env(DESIGN)
set ::clock_tree_built 1

# Load the parasitics before the constraints, which pick each port's reference register on the routed clock tree,
# and again after them, so that no net keeps a model reduced before a later load setting
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Split each path's data delay into cells and wires
# A step that ends on a cell's input pin is the wire before it, and every other step is a cell arc.
set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$count - 1}]]
puts [format "report_paths: %s corner, %s, worst %d paths" $corner [expr {$check eq "max" ? "setup" : "hold"}] $count]
puts "report_paths: slack cell wire launch start end"
foreach path $paths {
    set cell 0.0
    set wire 0.0
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    set previous $launch
    foreach point [lrange $points 1 end] {
        set arrival [get_property $point arrival]
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_port]} {
            set wire [expr {$wire + $arrival - $previous}]
        } else {
            set cell [expr {$cell + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts [format "report_paths: %7.1f %7.1f %6.1f %6.1f %s %s" [get_property $path slack] $cell $wire $launch \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
