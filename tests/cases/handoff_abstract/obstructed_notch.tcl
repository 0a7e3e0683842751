# Abstract with the notch obstructed on M5

lassign $argv good_lef bad_lef
set handle [open $good_lef]
set text [read $handle]
close $handle

# Add the notch to the M5 obstruction, as the abstract had it before
if {![regexp {\n    LAYER M5 ;\n      RECT  0 0 (\S+) (\S+) ;\n      RECT  \S+ 0 (\S+) (\S+) ;\n} $text match notch_x die_y die_x notch_y]} {
    puts "obstructed_notch: no M5 obstruction in $good_lef"
    exit 1
}
set text [string map [list $match "$match      RECT  $notch_x $notch_y $die_x $die_y ;\n"] $text]
set handle [open $bad_lef w]
puts -nonewline $handle $text
close $handle
puts "obstructed_notch: wrote $bad_lef with M5 closed over the notch"
