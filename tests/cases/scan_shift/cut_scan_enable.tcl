# Netlist with one scan flop cut off from scan_en

lassign $argv good_netlist bad_netlist
set handle [open $good_netlist]
set text [read $handle]
close $handle

# Tie the scan enable of the first scan flop low, so that it captures D while its chain shifts
set pattern {(\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SE\()(\\\S+ |[^()\s]+)(\s*\))}
if {![regexp $pattern $text -> - flop net]} {
    puts "cut_scan_enable: no scan flop in $good_netlist"
    exit 1
}
regsub $pattern $text "\\11'b0\\4" text
puts "cut_scan_enable: $flop takes SE from 1'b0 in place of [string trim $net]"
set handle [open $bad_netlist w]
puts -nonewline $handle $text
close $handle
