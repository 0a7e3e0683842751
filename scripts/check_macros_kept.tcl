# Macro places against a reference layout

set def_file $::env(MACROS_DEF)
set reference_file $::env(MACROS_REFERENCE)

proc give_up {text} {
    puts "check_macros_kept: $text"
    puts "check_macros_kept: FAIL (cannot run)"
    exit 1
}

# Read each macro's place, orientation and status from a DEF
proc macro_places {file} {
    if {![file readable $file]} {
        give_up "$file is missing"
    }
    set places {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*-\s+(\S+)\s+(fakeram\S*|fakeregfile\S*)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
                $line -> name master status x y orientation]} {
            dict set places $name [list $master $x $y $orientation $status]
        }
    }
    close $handle
    return $places
}

set found [macro_places $def_file]
set reference [macro_places $reference_file]
puts "check_macros_kept: [dict size $found] macros in $def_file, [dict size $reference] in $reference_file"
if {[dict size $reference] == 0} {
    give_up "no macro in $reference_file"
}

# Compare master, place, orientation and status
set misses 0
foreach name [lsort [dict keys $reference]] {
    if {![dict exists $found $name]} {
        puts "check_macros_kept: $name is missing"
        incr misses
        continue
    }
    if {[dict get $found $name] ne [dict get $reference $name]} {
        puts "check_macros_kept: $name is [dict get $found $name], was [dict get $reference $name]"
        incr misses
    }
}
foreach name [dict keys $found] {
    if {![dict exists $reference $name]} {
        puts "check_macros_kept: $name is new"
        incr misses
    }
}

if {$misses} {
    puts "check_macros_kept: FAIL ($misses macros differ)"
    exit 1
}
puts "check_macros_kept: PASS ([dict size $reference] macros in their places and orientations)"
