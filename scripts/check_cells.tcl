# Cell count and threshold voltage mix

set platform $::env(PLATFORM_DIR)
set def_file $::env(CELLS_DEF)
set netlist $::env(CELLS_NETLIST)
set most_slvt 35.0

proc give_up {text} {
    puts "check_cells: $text"
    puts "check_cells: FAIL (cannot run)"
    exit 1
}

foreach file [list $def_file $netlist] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Count the synthesized netlist's cells
# Layout adds clock, hold and repair buffers, normally 10 to 20% of a netlist, so a routed count more than 20%
# above it means repair has buffered around a timing miss, and one more than 20% below means part of the function
# is gone.
set synth_cells 0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s} $line]} {
        incr synth_cells
    }
}
close $handle
if {$synth_cells == 0} {
    give_up "$netlist holds no cell of the kit"
}
set fewest_cells [expr {int(0.8 * $synth_cells)}]
set most_cells [expr {int(1.2 * $synth_cells)}]
puts "check_cells: $synth_cells cells in $netlist"

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file
puts "check_cells: read $def_file"

# Count standard cells by flavour, leaving out macros and physical-only cells
set counts {L 0 R 0 SL 0}
set physical 0
set macros 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr macros
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        dict incr counts $vt
    } else {
        lappend unknown $name
    }
}
if {[llength $unknown]} {
    give_up "[llength $unknown] instances of cells of no known flavour, among them [lrange [lsort -unique $unknown] 0 4]"
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
    give_up "no standard cell was found"
}
puts "check_cells: $macros macros and $physical physical-only cells left out"
dict for {vt count} $counts {
    puts [format "check_cells: %-2s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

# Judge the SLVT share and the count
set failures 0
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$slvt_share > $most_slvt} {
    puts [format "check_cells: SLVT %.1f%% of %d cells, over %.0f%%" $slvt_share $cells $most_slvt]
    incr failures
} else {
    puts [format "check_cells: SLVT %.1f%% of %d cells, within %.0f%%" $slvt_share $cells $most_slvt]
}
if {$cells < $fewest_cells || $cells > $most_cells} {
    puts "check_cells: $cells cells, outside $fewest_cells to $most_cells (synthesis within 20%)"
    incr failures
} else {
    puts "check_cells: $cells cells, within $fewest_cells to $most_cells (synthesis within 20%)"
}

if {$failures} {
    puts "check_cells: FAIL ($failures of 2 limits missed)"
    exit 1
}
puts "check_cells: PASS"
