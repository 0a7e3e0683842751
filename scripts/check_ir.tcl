# Static IR drop of each rail

package require json

if {$argc != 1} {
    puts "usage: tclsh check_ir.tcl REPORT_JSON"
    exit 2
}
set report_file [lindex $argv 0]
set rails {VDD VSS}

proc give_up {text} {
    puts "check_ir: $text"
    puts "check_ir: FAIL (cannot run)"
    exit 1
}

# Take the limit from the locked sign-off limits
set limits_file signoff/portolan_pra.limits.toml
set limit ""
if {[file readable $limits_file]} {
    set handle [open $limits_file]
    regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} [read $handle] -> limit
    close $handle
}
if {$limit eq ""} {
    give_up "no ir_drop_pct in $limits_file"
}
puts "check_ir: limit $limit% of the supply on each rail, from $limits_file"

# Read the sign-off report
if {![file readable $report_file]} {
    give_up "$report_file is missing"
}
set handle [open $report_file]
if {[catch {::json::json2dict [read $handle]} report]} {
    close $handle
    give_up "$report_file is not JSON: $report"
}
close $handle
set design [expr {[dict exists $report name] ? [dict get $report name] : "unnamed"}]
set verdict [expr {[dict exists $report verdict] ? [dict get $report verdict] : "none"}]
puts "check_ir: read $report_file (design $design, verdict $verdict)"
if {![dict exists $report checks ir items]} {
    give_up "the report has no ir check; its power and IR analysis did not run"
}
puts "check_ir: sign-off ir check [dict get $report checks ir status]"

# Show the power that the drop rests on
if {[dict exists $report figures]} {
    foreach figure {power_mw macro_power_mw ir_drop_mv} {
        if {[dict exists $report figures $figure]} {
            puts "check_ir: $figure [dict get $report figures $figure]"
        }
    }
}

# Find each rail's worst drop in the items drop/NET
set drops {}
foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^drop/(\S+)$} $name -> rail]} continue
    if {[regexp {^([0-9.eE+-]+) % } $text -> share] && [string is double -strict $share]} {
        dict set drops $rail $share
        puts "check_ir: $rail $text"
    } else {
        puts "check_ir: $rail has no figure: $text"
    }
}

# Judge every rail
set failures 0
foreach rail [lsort -unique [concat $rails [dict keys $drops]]] {
    if {![dict exists $drops $rail]} {
        puts "check_ir: $rail: no drop was reported"
        incr failures
    } elseif {[dict get $drops $rail] > $limit} {
        puts [format "check_ir: %s: %.3f%%, over %s%%" $rail [dict get $drops $rail] $limit]
        incr failures
    } else {
        puts [format "check_ir: %s: %.3f%%, within %s%%" $rail [dict get $drops $rail] $limit]
    }
}
if {$failures} {
    puts "check_ir: FAIL ($failures rails over the limit or without a figure)"
    exit 1
}
puts "check_ir: PASS"
