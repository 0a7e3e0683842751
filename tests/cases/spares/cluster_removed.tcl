# Spare layout with one cluster removed

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each cluster's centre from its spares
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(c\d+)_} [$inst getName] -> label]} continue
    set box [$inst getBBox]
    if {![info exists count($label)]} {
        set sum_x($label) 0.0
        set sum_y($label) 0.0
        set count($label) 0
    }
    set sum_x($label) [expr {$sum_x($label) + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y($label) [expr {$sum_y($label) + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count($label)
}
if {[array size count] < 2} {
    puts "cluster_removed: fewer than two clusters in $::env(GOOD_DEF)"
    exit 1
}

# Take the cluster farthest from its nearest neighbour, so that the cells around it lose their only cover
set chosen ""
set chosen_gap 0.0
foreach label [lsort -dictionary [array names count]] {
    set x [expr {$sum_x($label) / $count($label)}]
    set y [expr {$sum_y($label) / $count($label)}]
    set gap Inf
    foreach other [array names count] {
        if {$other eq $label} continue
        set gap [expr {min($gap, hypot($x - $sum_x($other) / $count($other), $y - $sum_y($other) / $count($other)))}]
    }
    if {$gap > $chosen_gap} {
        set chosen $label
        set chosen_gap $gap
    }
}

# Destroy its spares, ties and the fill beside them
set removed 0
foreach inst [$block getInsts] {
    if {[regexp "^spare_(tie_)?${chosen}_" [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts [format "cluster_removed: removing cluster %s (%d cells), %.1f um from its nearest neighbour" $chosen $removed \
    [expr {$chosen_gap / $dbu}]]

write_def $::env(BAD_DEF)
