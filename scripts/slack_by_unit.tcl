# Setup slack by unit

source flow/setup.tcl
set stage $::env(SLACK_STAGE)
set report $::env(SLACK_REPORT)
set path_count 3000
set window 60.0
read_stage $stage
if {[string match 3_* $stage]} {
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
    estimate_parasitics -[expr {[string match 5_* $stage] ? "global_routing" : "placement"}]
}

# Name a register's unit by the first two levels of its hierarchy
proc unit_of {pin} {
    set name [get_full_name [get_property $pin instance]]
    set parts [split [regsub {\$.*$|\[.*$} $name {}] .]
    if {[llength $parts] < 2} {
        return [lindex $parts 0]
    }
    join [lrange $parts 0 end-1] .
}

# Group the worst endpoints by the units of their start and end
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    puts "slack_by_unit: FAIL, no setup paths in $stage"
    exit 1
}
set worst [get_property [lindex $paths 0] slack]
set classes [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    if {$slack > $worst + $window} break
    set key "[unit_of [get_property $path endpoint]] <- [unit_of [get_property $path startpoint]]"
    if {![dict exists $classes $key]} {
        dict set classes $key [list $slack 0 0.0]
    }
    lassign [dict get $classes $key] class_worst count total
    if {$slack < 0} {
        set total [expr {$total + $slack}]
    }
    dict set classes $key [list $class_worst [incr count] $total]
}

# Write the classes, worst first
set handle [open $report w]
puts $handle [format "%-72s %9s %6s %10s" "end unit <- start unit" "worst ps" "ends" "TNS ps"]
foreach key [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::classes $a] 0] < [lindex [dict get $::classes $b] 0] ? -1 : 1}
}}} [dict keys $classes]] {
    lassign [dict get $classes $key] class_worst count total
    puts $handle [format "%-72s %9.1f %6d %10.1f" $key $class_worst $count $total]
}
close $handle
puts "slack_by_unit: $stage worst [format %.1f $worst] ps, [dict size $classes] classes within $window ps, wrote $report"
