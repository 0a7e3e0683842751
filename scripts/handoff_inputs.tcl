# Sign-off run against the layout

package require json

if {$argc != 4} {
    puts "usage: tclsh handoff_inputs.tcl REPORT_JSON DEF GDS STAMP"
    exit 2
}
lassign $argv report_file def_file gds_file stamp_file

proc give_up {text} {
    puts "handoff_inputs: $text"
    puts "handoff_inputs: FAIL (cannot run)"
    exit 1
}

foreach file [list $report_file $def_file $gds_file] {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
}
set handle [open $report_file]
set report [json::json2dict [read $handle]]
close $handle
if {![dict exists $report inputs]} {
    give_up "$report_file lists no inputs"
}

# Compare the hashes that sign-off recorded with the layout's own
set lines [list "verdict [dict get $report verdict] in $report_file"]
set failures 0
foreach file [list $def_file $gds_file] {
    # Take the entry of this very file, since a run with a frozen start records that layout's DEF as well, or else
    # the only entry of its kind
    set recorded ""
    set same_kind {}
    dict for {name hash} [dict get $report inputs] {
        if {[file normalize $name] eq [file normalize $file]} {
            set recorded $hash
        }
        if {[file extension $name] eq [file extension $file]} {
            lappend same_kind $hash
        }
    }
    if {$recorded eq "" && [llength $same_kind] == 1} {
        set recorded [lindex $same_kind 0]
    }
    set actual [lindex [exec sha256sum $file] 0]
    if {$recorded eq ""} {
        puts "handoff_inputs: sign-off recorded no [file extension $file] file"
        incr failures
    } elseif {$recorded ne $actual} {
        puts "handoff_inputs: $file is not the layout that sign-off judged"
        incr failures
    }
    lappend lines "$actual $file"
}
if {$failures} {
    puts "handoff_inputs: FAIL (the sign-off run belongs to another layout)"
    exit 1
}
set handle [open $stamp_file w]
puts $handle [join $lines \n]
close $handle
puts "handoff_inputs: PASS (sign-off judged this DEF and GDS, verdict [dict get $report verdict])"
