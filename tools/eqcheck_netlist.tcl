# Layout netlist without the scan outputs

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# Drop scan_out from the port list and keep its bits as wires
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
if {![regsub {\s*\mscan_out,} $header {} header]} {
    regsub {,\s*\mscan_out\M} $header {} header
}
set body [string range $text [expr {$header_end + 1}] end]
regsub {\n\s*output\s+\[7:0\]\s+scan_out;} $body "\n wire \[7:0\] scan_out;" body

set handle [open $target w]
puts -nonewline $handle $header$body
close $handle
