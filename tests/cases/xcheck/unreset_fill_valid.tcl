# RTL whose reset leaves fill_valid unknown

lassign $argv rtl_list out_dir
file mkdir $out_dir
set handle [open $rtl_list]
set files [read $handle]
close $handle

# Drop the reset of fill_valid from a copy of the fill port that the list names
set source ""
foreach line [split $files \n] {
    if {[string match */pra_fill_port.sv [string trim $line]] || [string trim $line] eq "pra_fill_port.sv"} {
        set source [string trim $line]
    }
}
if {$source eq ""} {
    puts "unreset_fill_valid: $rtl_list names no pra_fill_port.sv"
    exit 1
}
set handle [open $source]
set text [read $handle]
close $handle
if {![regsub {\n\s*fill_valid <= 1'b0;} $text {} text]} {
    puts "unreset_fill_valid: no reset of fill_valid in $source"
    exit 1
}
set copy $out_dir/pra_fill_port.sv
set handle [open $copy w]
puts -nonewline $handle $text
close $handle

# List the copy in place of the original
set handle [open $out_dir/files.f w]
puts -nonewline $handle [string map [list $source $copy] $files]
close $handle
puts "unreset_fill_valid: wrote $copy without the reset of fill_valid, and $out_dir/files.f"
