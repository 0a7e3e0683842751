# Macro and block power for the hand-off

package require json

if {$argc != 3} {
    puts "usage: tclsh handoff_power.tcl SIGNOFF_DIR LIMITS_FILE REPORT"
    exit 2
}
lassign $argv signoff_dir limits_file report_file

proc give_up {text} {
    puts "handoff_power: $text"
    puts "handoff_power: FAIL (cannot run)"
    exit 1
}

proc read_text {file} {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Read sign-off's verdict, its power check and its figures
set report [json::json2dict [read_text $signoff_dir/report.json]]
set figures [dict get $report figures]
foreach name {power_mw macro_power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw workload_ns} {
    if {![dict exists $figures $name]} {
        give_up "report.json has no figure $name"
    }
}
set power_check [dict get $report checks power]
if {[dict get $power_check status] ne "pass"} {
    give_up "sign-off's power check did not pass ([dict get $power_check status])"
}
set run_text ""
foreach item [dict get $power_check items] {
    if {[dict get $item name] eq "total"} {
        set run_text [dict get $item text]
    }
}
if {![regexp {on the run (\S+), mode (\S+), corner (\S+)} $run_text -> workload mode corner]} {
    give_up "the power check does not name its run, mode and corner: $run_text"
}
puts "handoff_power: read $signoff_dir/report.json (verdict [dict get $report verdict], $workload, mode $mode, corner $corner)"

# Take the estimate that sign-off adds to each macro
set limits [read_text $limits_file]
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> entries]} {
    give_up "$limits_file gives no macro_mw"
}
set estimates {}
foreach entry [split $entries ,] {
    if {[regexp {^\s*(\S+)\s*=\s*([0-9.]+)\s*$} $entry -> macro value]} {
        dict set estimates $macro $value
    }
}

# Read each instance's power from Liberty and the workload's activity
set handle [open $signoff_dir/power/instances.tsv]
gets $handle header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    give_up "power/instances.tsv has the header '$header'"
}
set instance_total 0.0
set macros {}
while {[gets $handle line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage total
    if {![string is double -strict $total]} {
        give_up "power/instances.tsv: unparsed line '$line'"
    }
    set instance_total [expr {$instance_total + $total}]
    if {[dict exists $estimates $cell]} {
        lappend macros [list $instance $cell [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
    }
}
close $handle
if {![llength $macros]} {
    give_up "power/instances.tsv lists no macro"
}

# Read the supply and the power that the drop analysis charged to each rail
set rails {}
foreach rail {VDD VSS} {
    set log [read_text $signoff_dir/ir/$rail.log]
    if {![regexp {Total power\s*:\s*(\S+) W} $log -> watts] || ![regexp {Supply voltage\s*:\s*(\S+) V} $log -> volts]} {
        give_up "ir/$rail.log gives no total power or supply voltage"
    }
    dict set rails $rail [list [expr {1e3 * $watts}] $volts]
}
set supply [lindex [dict get $rails VDD] 1]

# Check that the figures add up
set liberty_sum 0.0
set estimate_sum 0.0
foreach macro $macros {
    set liberty_sum [expr {$liberty_sum + [lindex $macro end]}]
    set estimate_sum [expr {$estimate_sum + [dict get $estimates [lindex $macro 1]]}]
}
set block_mw [dict get $figures power_mw]
set macro_mw [dict get $figures macro_power_mw]
set faults {}
if {abs($liberty_sum + $estimate_sum - $macro_mw) > 0.01} {
    lappend faults [format "the macros' Liberty power %.3f mW and estimates %.3f mW do not give sign-off's macro power %.3f mW" \
        $liberty_sum $estimate_sum $macro_mw]
}
if {abs(1e3 * $instance_total + $estimate_sum - $block_mw) > 0.01} {
    lappend faults [format "the instances' %.3f mW and the estimates %.3f mW do not give sign-off's total %.3f mW" \
        [expr {1e3 * $instance_total}] $estimate_sum $block_mw]
}
dict for {rail values} $rails {
    if {abs([lindex $values 0] - $block_mw) > 0.05 * $block_mw} {
        lappend faults [format "the drop analysis charged %s with %.1f mW against the total %.3f mW" $rail [lindex $values 0] $block_mw]
    }
}

# Write the report
set handle [open $report_file w]
puts $handle "Portolan-PRA power on the sustained workload"
puts $handle ""
puts $handle "Sign-off run $signoff_dir, verdict [dict get $report verdict]"
puts $handle [format "Workload %s, mode %s, corner %s at %.2f V, %.1f ns of simulation" $workload $mode $corner $supply [dict get $figures workload_ns]]
puts $handle ""
puts $handle "Macros (mW): the Liberty part from the activity of the workload, and the estimate that sign-off adds to each"
puts $handle ""
puts $handle [format "%-28s %-20s %9s %9s %9s %9s %9s %9s" instance cell internal switching leakage Liberty estimate total]
foreach macro [lsort -dictionary -index 0 $macros] {
    lassign $macro instance cell internal switching leakage total
    set estimate [dict get $estimates $cell]
    puts $handle [format "%-28s %-20s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $instance $cell $internal $switching $leakage \
        $total $estimate [expr {$total + $estimate}]]
}
puts $handle [format "%-28s %-20s %9s %9s %9s %9.3f %9.3f %9.3f" "[llength $macros] macros" "" "" "" "" $liberty_sum $estimate_sum \
    [expr {$liberty_sum + $estimate_sum}]]
puts $handle ""
puts $handle "Block (mW)"
puts $handle ""
puts $handle [format "%-40s %9.3f" "total, estimates included" $block_mw]
puts $handle [format "%-40s %9.3f" "standard cells and macros by Liberty" [expr {1e3 * $instance_total}]]
puts $handle [format "%-40s %9.3f" "macro estimates" $estimate_sum]
puts $handle ""
puts $handle "By kind, estimates left out"
foreach {name label} {internal_power_mw internal switching_power_mw switching leakage_power_mw leakage} {
    puts $handle [format "%-40s %9.3f" "  $label" [dict get $figures $name]]
}
puts $handle "By group, estimates included"
foreach {name label} {clock_power_mw "clock network" sequential_power_mw sequential combinational_power_mw combinational \
        macro_power_mw macros} {
    if {[dict exists $figures $name]} {
        puts $handle [format "%-40s %9.3f" "  $label" [dict get $figures $name]]
    }
}
puts $handle ""
puts $handle "Rails, as the drop analysis charged them"
puts $handle ""
puts $handle [format "%-6s %-10s %12s %12s" rail level "power (mW)" "current (mA)"]
dict for {rail values} $rails {
    lassign $values watts volts
    set level [expr {$volts > 0 ? [format "%.2f V" $volts] : "ground"}]
    puts $handle [format "%-6s %-10s %12.1f %12.1f" $rail $level $watts [expr {$watts / $supply}]]
}
puts $handle ""
puts $handle "Sign-off reports power, not current. Each rail's current above is the power that its drop analysis\
charged, divided by the supply voltage, and VSS returns the current that VDD brings. Sign-off gives no split\
of the power by rail beyond that."
close $handle
puts "handoff_power: wrote $report_file"

if {[llength $faults]} {
    foreach fault $faults {
        puts "handoff_power: $fault"
    }
    puts "handoff_power: FAIL (the figures of sign-off do not add up)"
    exit 1
}
puts [format "handoff_power: PASS (macros %.3f mW by Liberty and %.3f mW estimated, block %.3f mW)" $liberty_sum $estimate_sum $block_mw]
