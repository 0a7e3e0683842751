# Power estimate of a layout stage

set platform $::env(PLATFORM_DIR)
set def_file $::env(POWER_DEF)
set saif_file $::env(POWER_SAIF)
set report_file $::env(POWER_REPORT)
set saif_scope portolan_pra_tb/dut
if {[info exists ::env(POWER_SCOPE)]} {
    set saif_scope $::env(POWER_SCOPE)
}
set spef_file ""
if {[info exists ::env(POWER_SPEF)]} {
    set spef_file $::env(POWER_SPEF)
}

proc give_up {text} {
    puts "flow_power: $text"
    puts "flow_power: FAIL (cannot estimate)"
    exit 1
}

foreach file [concat $def_file $saif_file $spef_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}

# Read the typical corner, at which the power goal is judged
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {fakeregfile_128x64 fakeram7_128x64}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach {part date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}_TT_nldm_$date
    }
}
foreach macro $macros {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file readable $library]} {
        give_up "$library is missing"
    }
    read_liberty $library
}
read_def $def_file
puts "flow_power: read $def_file"

# Time the functional mode, with propagated clocks once a tree stands
set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkinv* [$inst getName]]} {
        incr tree_cells
    }
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {$tree_cells > 0}]
set sdc_file constraints/portolan_pra.sdc
if {[info exists ::env(POWER_SDC)]} {
    set sdc_file $::env(POWER_SDC)
}
read_sdc $sdc_file
if {$spef_file ne ""} {
    read_spef $spef_file
    puts "flow_power: wires from $spef_file"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "flow_power: wires estimated from placement"
}
set period [get_property [get_clocks clk] period]

# Read the workload's toggle counts, keyed by the dotted name below the design's scope
# Each net line gives the time at 0 and at 1 and the count of transitions over the whole run.
set handle [open $saif_file]
set scope_path {}
set kinds {}
set toggles [dict create]
set duration 0
set timescale 1
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(DURATION\s+(\d+)} $line -> duration]} continue
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)} $line -> scale unit]} {
        set timescale [expr {$scale * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
        continue
    }
    if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend scope_path [string map {\\ {}} $name]
        lappend kinds instance
        continue
    }
    if {[string match "(NET*" $line]} {
        lappend kinds net
        continue
    }
    if {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)\s+\(TX\s+(\d+)\)\s+\(TC\s+(\d+)\)} $line -> name t0 t1 tx tc]} {
        set path [join $scope_path /]
        if {[string match $saif_scope/* $path/]} {
            set local [string range $path/ [string length $saif_scope/] end]
            set key [string map {/ .} $local][string map {\\ {}} $name]
            dict set toggles $key [list $tc $t0 $t1]
        }
        continue
    }
    if {$line eq ")"} {
        if {[lindex $kinds end] eq "instance"} {
            set scope_path [lrange $scope_path 0 end-1]
        }
        set kinds [lrange $kinds 0 end-1]
    }
}
close $handle
if {$duration == 0 || [dict size $toggles] == 0} {
    give_up "$saif_file has no nets under $saif_scope"
}
# Count the cycles at the period that the workload ran at, which a grade's estimate gives apart from its own
set saif_period $period
if {[info exists ::env(POWER_SAIF_PERIOD_PS)]} {
    set saif_period $::env(POWER_SAIF_PERIOD_PS)
}
set cycles [expr {$duration * $timescale / ($saif_period * 1e-12)}]
puts [format "flow_power: %d nets under %s, %.0f cycles of clk" [dict size $toggles] $saif_scope $cycles]

# Set a pin's toggles per clk cycle and its time at 1
proc annotate {pin key invert} {
    lassign [dict get $::toggles $key] tc t0 t1
    set high [expr {($t0 + $t1) > 0 ? double($invert ? $t0 : $t1) / ($t0 + $t1) : 0.0}]
    set_power_activity -pins $pin -activity [expr {$tc / $::cycles}] -duty $high -clock [get_clocks clk]
}

# Annotate the data inputs
set ports 0
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in {clk apb_clk}} continue
    if {[dict exists $toggles $name]} {
        lassign [dict get $toggles $name] tc t0 t1
        set_power_activity -input_ports $port -activity [expr {$tc / $cycles}] \
            -duty [expr {($t0 + $t1) > 0 ? double($t1) / ($t0 + $t1) : 0.0}] -clock [get_clocks clk]
        incr ports
    }
}

# Annotate register outputs by the register's RTL name, and macro outputs by their pins
set registers 0
set missed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set key [string map {\\ {}} $name].[[$iterm getMTerm] getName]
            if {[dict exists $toggles $key]} {
                annotate [get_pins $name/[[$iterm getMTerm] getName]] $key 0
            }
        }
        continue
    }
    if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
    set key [lindex [split [string map {\\ {}} $name] \$] 0]
    if {![dict exists $toggles $key]} {
        lappend missed $name
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        annotate [get_pins $name/$pin_name] $key [expr {$pin_name eq "QN"}]
    }
    incr registers
}
set flops [expr {$registers + [llength $missed]}]
puts "flow_power: $ports input ports and $registers of $flops registers annotated"
foreach name [lrange $missed 0 9] {
    puts "flow_power: no activity for register $name"
}
if {$flops == 0 || $registers < 0.9 * $flops} {
    give_up "the activity names $registers of $flops registers, under 90%"
}

# Walk each clock from its port through buffers, inverters and gates, and sort the cells of the tree
# A gated branch toggles only while its gate is open, so every pin below a gate takes the clock's rate times the
# share of cycles in which the enable is high. The enables take their rate from the annotated registers.
proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Read every gate's enable first, since each new annotation makes the next query propagate the whole design again
set enables [dict create]
set pending [lmap port {clk apb_clk} {[$block findBTerm $port] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [tree_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            dict set enables [$inst getName] [lindex [get_property [get_pins [$inst getName]/ENA] activity] 1]
        } elseif {![regexp {^(BUF|INV|CKINV)} $master]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
        }
    }
}

# Annotate each gated branch
set tree_buffers {}
set clock_gates {}
set gated_pins 0
set pending {}
foreach port {clk apb_clk} {
    lappend pending [list [[$block findBTerm $port] getNet] 1.0 [expr {$port eq "clk" ? 1.0 : $period / 10000.0}]]
}
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net open rate
    foreach iterm [tree_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$open < 1.0} {
            set_power_activity -pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
                -activity [expr {2.0 * $rate * $open}] -duty [expr {0.5 * $open}] -clock [get_clocks clk]
            incr gated_pins
        }
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend tree_buffers $inst
            set next $open
        } elseif {[regexp {^ICG} $master]} {
            lappend clock_gates $inst
            set next [expr {$open * [dict get $enables [$inst getName]]}]
        } else {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {$next < 1.0} {
            set_power_activity -pins [get_pins [$inst getName]/[[$output getMTerm] getName]] \
                -activity [expr {2.0 * $rate * $next}] -duty [expr {0.5 * $next}] -clock [get_clocks clk]
        }
        lappend pending [list [$output getNet] $next $rate]
    }
}
puts "flow_power: [llength $tree_buffers] tree buffers, [llength $clock_gates] clock gates, $gated_pins gated clock pins"

# Sum the power by kind of cell and by unit
set groups {}
foreach inst $tree_buffers {
    dict set groups [$inst getName] "clock tree"
}
foreach inst $clock_gates {
    dict set groups [$inst getName] "clock gates"
}
set kinds {"clock tree" "clock gates" "registers" "logic" "macros"}
set totals [dict create]
set units [dict create]
foreach kind [concat $kinds all] {
    dict set totals $kind {0.0 0.0 0.0 0}
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER)} $cell]} continue
    if {[dict exists $groups $name]} {
        set kind [dict get $groups $name]
    } elseif {$cell in $macros} {
        set kind macros
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
        set kind registers
    } else {
        set kind logic
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    foreach group [list $kind all] {
        lassign [dict get $totals $group] sum_internal sum_switching sum_leakage count
        dict set totals $group [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
            [expr {$sum_leakage + $leakage}] [incr count]]
    }
    if {$kind ni {logic registers}} {
        set unit $kind
    } elseif {[string first . $name] > 0} {
        set unit [lindex [split [string map {\\ {}} $name] .] 0]
    } else {
        set unit "top level"
    }
    set sum [expr {$internal + $switching + $leakage}]
    if {[dict exists $units $unit]} {
        set sum [expr {$sum + [dict get $units $unit]}]
    }
    dict set units $unit $sum
}

# Write the tables in mW
set lines {}
lappend lines "Power of [file tail $def_file] on the workload's activity, typical corner, in mW"
lappend lines ""
lappend lines [format "%-12s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
foreach kind [concat $kinds all] {
    lassign [dict get $totals $kind] internal switching leakage count
    lappend lines [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" $kind $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {($internal + $switching + $leakage) * 1e3}]]
}
lassign [dict get $totals all] internal switching leakage
set all [expr {$internal + $switching + $leakage}]
lassign [dict get $totals "clock tree"] internal switching leakage
set tree [expr {$internal + $switching + $leakage}]
lassign [dict get $totals "clock gates"] internal switching leakage
set gates [expr {$internal + $switching + $leakage}]
lassign [dict get $totals macros] internal switching leakage
set macro_power [expr {$internal + $switching + $leakage}]
lappend lines ""
lappend lines [format "clock tree and gates: %.3f mW, %.1f%% of the cells' power without the macros" \
    [expr {($tree + $gates) * 1e3}] [expr {100.0 * ($tree + $gates) / max($all - $macro_power, 1e-12)}]]
lappend lines [format "cells without the macros: %.3f mW" [expr {($all - $macro_power) * 1e3}]]
lappend lines ""
lappend lines [format "%-24s %9s" unit total]
foreach unit [lsort [dict keys $units]] {
    lappend lines [format "%-24s %9.3f" $unit [expr {[dict get $units $unit] * 1e3}]]
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
puts "flow_power: wrote $report_file"

# Keep the tool's own group table beside it
report_power -digits 5 > [file rootname $report_file].groups.rpt
