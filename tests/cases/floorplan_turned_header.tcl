# Eight-lane floorplan with the lone header turned away from the level table

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Turn the header so that its pins face the open strip instead of the level table's channel
set header [$block findInst u_header.u_macro]
if {$header eq "NULL" || [$header getOrient] ne "MX"} {
    puts "case: the layout has no header flipped to MX beside the level table"
    exit 1
}
puts "case: turning [$header getName] from [$header getOrient] to R180"
$header setPlacementStatus PLACED
$header setOrient R180
$header setPlacementStatus FIRM

write_def $::env(BAD_DEF)
