# Clock tree with a weak leaf buffer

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

# Find the clock buffer with the most loads
set busiest ""
set most 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $most} {
        set most $loads
        set busiest $driver
    }
}
if {$busiest eq ""} {
    puts "weak_leaf_buffer: no clock buffer in $::env(GOOD_DEF)"
    exit 1
}

# Swap it for the weakest buffer, keeping the net and its parasitics
set weak BUFx2_ASAP7_75t_R
puts "weak_leaf_buffer: [$busiest getName] ([[$busiest getMaster] getName], $most loads) becomes $weak"
$busiest swapMaster [[ord::get_db] findMaster $weak]
write_def $::env(BAD_DEF)
