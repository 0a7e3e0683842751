# ECO 2 netlist whose HALT flop is never reset

lassign $argv netlist copy
set handle [open $netlist]
set text [read $handle]
close $handle

# Find the gate that clears the next state of HALT in reset
if {![regexp -indices {\n\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s+\S+\s*\([^;]*\.Y\(eco2_halt_d\)\);} $text range]} {
    puts "unreset_halt: no gate drives eco2_halt_d in $netlist"
    exit 1
}
set gate [string range $text {*}$range]

# Tie its reset input high, the one input that is neither the next state nor a spare tie
set reset_pins {}
foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9]+)\(([^()]*)\)} $gate] {
    if {$pin ne "Y" && $net ne "eco2_halt_next" && ![string match spare_low* $net]} {
        lappend reset_pins $pin $net
    }
}
if {[llength $reset_pins] != 2} {
    puts "unreset_halt: expected one reset input on the gate, found: $reset_pins"
    exit 1
}
lassign $reset_pins pin net
set cut [string map [list ".$pin\($net\)" ".$pin\(1'b1\)"] $gate]
set text [string replace $text {*}$range $cut]

set handle [open $copy w]
puts -nonewline $handle $text
close $handle
puts "unreset_halt: wrote $copy with input $pin of the gate that drives eco2_halt_d tied high in place of $net"
