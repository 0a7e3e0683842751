# Spare layout with one spare input on a functional net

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

# Take the first cluster's NAND2 spare
set spare ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_c00_NAND2x1_\d+$} [$inst getName]]} {
        set spare $inst
    }
}
if {$spare eq ""} {
    puts "input_moved: no NAND2x1 spare in cluster c00 of $::env(GOOD_DEF)"
    exit 1
}
set box [$spare getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# Find the nearest logic cell whose output drives a signal net
set nearest ""
set nearest_distance Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare* [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"
            || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
    set other [$inst getBBox]
    set distance [expr {hypot(([$other xMin] + [$other xMax]) / 2 - $x, ([$other yMin] + [$other yMax]) / 2 - $y)}]
    if {$distance >= $nearest_distance} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set nearest $net
            set nearest_distance $distance
        }
    }
}

# Move input A from its tie net to that net
set pin [$spare findITerm A]
set tie_net [[$pin getNet] getName]
$pin disconnect
$pin connect $nearest
puts "input_moved: [$spare getName]/A moved from $tie_net to [$nearest getName]"

write_def $::env(BAD_DEF)
