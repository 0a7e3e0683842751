# Portolan-PRA block setup

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set pnr_dir $::env(PNR_DIR)
set sdc_file $::env(SDC_FILE)
set vt_list $::env(VT_LIST)
set macros $::env(MACROS)

# Read the slow and fast corners, or the one that CORNERS names, each macro's typical view in both
# Hold is repaired at the fast corner and setup at the slow one, so every stage loads both.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
set corner_tags {slow _SS_ fast _FF_}
foreach vt $vt_list {
    set slow_libs [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach lib $slow_libs {
        foreach corner $corners {
            read_liberty -corner $corner [string map [list _SS_ [dict get $corner_tags $corner]] $lib]
        }
    }
}
foreach macro $macros {
    foreach corner $corners {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# Take the taps of the first flavour, and keep them out of the netlists
set tap_flavour [string map {VT ""} [lindex $vt_list 0]]
set tap_cell TAPCELL_ASAP7_75t_$tap_flavour

# Bar the cells that synthesis bars, scan flops aside
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* FAx1* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep the messages of the constraints for the stage checks
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::sdc_file
    set ::sdc_messages [utl::teeStringEnd]
}

# Load a stage with its constraints and wire values
proc read_stage {stage} {
    read_db $::pnr_dir/$stage.odb
    read_constraints
    source $::platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M6-M7
}

# Put every synchronizer stage back on SYNC_STAGE_VT, keeping the drive that repair gave it
# Repair sizes the stages like any flop, and took the core reset synchronizer's stages to LVT and RVT (run 39).
proc keep_sync_stage_flavour {} {
    if {![info exists ::env(SYNC_STAGE_VT)] || $::env(SYNC_STAGE_VT) eq ""} {
        return
    }
    set flavour $::env(SYNC_STAGE_VT)
    set count 0
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*.sync_stage[12]*} [$inst getName]]} continue
        if {![regexp {^((SDFH|DFFHQN)x\d+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base kind vt]} continue
        incr count
        if {$vt eq $flavour} continue
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
        incr swapped
    }
    puts "sync stages: $count stage flops, $swapped put back on $flavour"
}

# Source the tool's own version of a step, if there is one, and tell whether there was
proc run_hook {step} {
    set hook $::env(HOOK_DIR)/$step.tcl
    if {![file exists $hook]} {
        return 0
    }
    uplevel #0 [list source $hook]
    return 1
}

# Move the cells that global placement leaves in a placement blockage to its nearest edge
proc clear_blockages {} {
    set block [ord::get_db_block]
    set moved 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach inst [$block getInsts] {
            if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]
                    || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
            set to_west [expr {[$cell xMax] - [$box xMin]}]
            set to_south [expr {[$cell yMax] - [$box yMin]}]
            lassign [$inst getLocation] x y
            if {$to_west < $to_south} {
                $inst setLocation [expr {$x - $to_west}] $y
            } else {
                $inst setLocation $x [expr {$y - $to_south}]
            }
            incr moved
        }
    }
    puts "placement: $moved cells moved out of blockages"
}

# Save a stage as database, DEF and netlist
proc write_stage {stage} {
    keep_sync_stage_flavour
    write_db $::pnr_dir/$stage.odb
    write_def $::pnr_dir/$stage.def
    write_verilog -remove_cells $::tap_cell $::pnr_dir/$stage.v
}
