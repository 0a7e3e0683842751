# Placement repair and legalization

source flow/setup.tcl
source flow/reports.tcl
read_stage 3_2_global
estimate_parasitics -placement

# Upsize flops whose output comes near the data slew limit, one drive step a pass
# Repair never resizes a flop, and an x1 scan flop reaches the limit of 80 ps at the slow corner with about 4.5 fF
# of load. The target keeps 10% of the limit for routing.
set slew_target 72.0
set db [ord::get_db]
for {set pass 1} {$pass <= 3} {incr pass} {
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^SDFHx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
        set slew [get_property [get_pins [$inst getName]/QN] slew_max]
        if {$slew ne "" && $slew > $slew_target} {
            $inst swapMaster [$db findMaster SDFHx[expr {$drive + 1}]_ASAP7_75t_$vt]
            incr upsized
        }
    }
    puts "place: pass $pass, $upsized flops upsized"
    estimate_parasitics -placement
}

# Buffer the inputs, so that no port meets logic directly and every port sees one known load
buffer_ports -inputs

# Let setup repair close every end within its reach, where the build asks for it
# The recovered derivative's first placement stopped at -86.8 ps with 60 ends failing, the repair judging each
# further step not worth its area, and with this setting it met with 16.4 ps to spare.
if {[info exists ::env(REPAIR_CLOSE_REACHABLE)]} {
    run_hook repair_reach
}

# Repair slew, load and fanout
repair_design

# Repair setup by sizes, threshold swaps and pin swaps alone
# Buffering for setup here added 10,600 buffers to mend 108 endpoints in run 06, which sizing alone closed.
repair_timing -setup -sequence size,vt_swap,swap
detailed_placement
check_placement
estimate_parasitics -placement

write_stage 3_3_place
report_stage 3_3_place
run_hook place_reports
