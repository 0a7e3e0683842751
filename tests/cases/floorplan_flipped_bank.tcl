# Floorplan with a turned bank and a stray fill pin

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

# Turn the second bank so that its pins face its neighbour's back
set bank [$block findInst {g_bank\[1\].u_bank.u_macro}]
puts "case: turning [$bank getName] from [$bank getOrient] to MY"
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# Move fill_valid to the west edge
set pin [lindex [[$block findBTerm fill_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {[[$block getDieArea] yMax] / 2}] 84 [expr {[[$block getDieArea] yMax] / 2 + 24}]
puts "case: fill_valid moved to the west edge"

write_def $::env(BAD_DEF)
