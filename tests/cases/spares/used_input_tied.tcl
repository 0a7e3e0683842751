# ECO layout with a used spare's input put back on its tie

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

# Take the first inverter that the change used, from its mapping
set spare ""
set handle [open $::env(SPARES_USED)]
while {[gets $handle line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 1] eq "INVx1"} {
        set spare [$block findInst [lindex $fields 2]]
        break
    }
}
close $handle
if {$spare eq "" || $spare eq "NULL"} {
    puts "used_input_tied: no used INVx1 spare in $::env(SPARES_USED)"
    exit 1
}

# Find its cluster's tie net
regexp {^spare_(c\d+)_} [$spare getName] -> label
set tie [$block findNet spare_low_${label}_0]
if {$tie eq "NULL"} {
    puts "used_input_tied: no tie net spare_low_${label}_0"
    exit 1
}

# Put its input back on the tie
set pin [$spare findITerm A]
set old [[$pin getNet] getName]
$pin disconnect
$pin connect $tie
puts "used_input_tied: [$spare getName]/A moved from $old back to [$tie getName]"

write_def $::env(BAD_DEF)
