# Block abstract

source flow/setup.tcl
read_db $pnr_dir/final.odb
set handoff_dir $::env(HANDOFF_DIR)
set lef $handoff_dir/$design.lef

# Write the abstract, every used layer closed over the die
write_abstract_lef -bloat_occupied_layers $lef

# Find the notch by its M1 obstruction, which the pin pullback leaves whole
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1"} {
        set notch [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
}
lassign $notch notch_x notch_y die_x die_y

# Split each layer's obstruction into the two legs of the L and the notch
set handle [open $lef]
set text [read $handle]
close $handle
set die_rect "RECT  0 0 [format %g $die_x] [format %g $die_y] ;"
set shapes [join [list \
    "RECT  0 0 [format %g $notch_x] [format %g $die_y] ;" \
    "RECT  [format %g $notch_x] 0 [format %g $die_x] [format %g $notch_y] ;" \
    "RECT  [format %g $notch_x] [format %g $notch_y] [format %g $die_x] [format %g $die_y] ;"] "\n     "]
set count [regsub -all -- [string map {. \\.} $die_rect] $text $shapes text]
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "handoff: notch from ($notch_x, $notch_y), $count layers split"
