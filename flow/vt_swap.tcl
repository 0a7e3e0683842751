# Synchronizer stages to SLVT

source flow/setup.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_db $::env(VT_START)
read_constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
file mkdir $pnr_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]

# Find the stage flops of the five synchronizers by name
# Any other stage flop in the design stops the script, since its synchronizer would keep RVT stages.
set synchronizers {u_regs.u_request_sync u_apb_slave.u_ack_sync u_apb_slave.u_core_reset_sync u_core_reset.u_sync
                   u_apb_reset.u_sync}
set stages {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(.*)\.sync_stage[0-9]} $name -> owner]} continue
    if {$owner ni $synchronizers} {
        error "vt_swap: $name is a stage of $owner, which is not one of the five synchronizers"
    }
    if {![[$inst getMaster] isSequential]} {
        error "vt_swap: $name is a [[$inst getMaster] getName], not a flop"
    }
    lappend stages $inst
}
puts "vt_swap: [llength $stages] stage flops in [llength $synchronizers] synchronizers"
foreach owner $synchronizers {
    set count [llength [lsearch -all -glob [lmap inst $stages {$inst getName}] $owner.sync_stage*]]
    if {$count != 2} {
        error "vt_swap: $owner has $count stage flops, 2 expected"
    }
}
if {[llength $stages] != 10} {
    error "vt_swap: [llength $stages] stage flops found, 10 expected"
}

# Measure hold from each first stage into its second at both corners
# The second stage's scan input follows the first stage in two of the chains, so the worst of D and SI is taken.
proc stage_hold {label} {
    foreach owner $::synchronizers {
        set from [get_cells $owner.sync_stage1*]
        set to [get_cells $owner.sync_stage2*]
        foreach corner {slow fast} {
            set path [find_timing_paths -from $from -to $to -path_delay min -corner $corner]
            if {![llength $path]} {
                error "vt_swap: no hold path from the first to the second stage of $owner"
            }
            set pin [get_full_name [get_property $path endpoint]]
            dict set ::hold $owner $corner $label [list [format %.1f [get_property $path slack]] [lindex [split $pin /] end]]
        }
    }
}

# Time the start on release 2.4's parasitics
read_spef $::env(VT_START_SPEF)
stage_hold before

# Note each pin's shapes
proc pin_shapes {inst} {
    set shapes {}
    foreach iterm [$inst getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend shapes [list [[$iterm getMTerm] getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Swap each stage to the SLVT master of its drive
set swaps {}
foreach inst $stages {
    set old [$inst getMaster]
    if {![regexp {^(SDFHx[0-9]+_ASAP7_75t)_R$} [$old getName] -> stem]} {
        error "vt_swap: [$inst getName] is a [$old getName], not an RVT scan flop"
    }
    set new [$db findMaster ${stem}_SL]
    if {$new eq "NULL"} {
        error "vt_swap: no master ${stem}_SL"
    }
    if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
        error "vt_swap: ${stem}_SL differs in size from [$old getName]"
    }
    set before [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [pin_shapes $inst]]
    if {![$inst swapMaster $new]} {
        error "vt_swap: [$inst getName] refused ${stem}_SL"
    }
    set after [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [pin_shapes $inst]]
    if {$after ne $before} {
        error "vt_swap: [$inst getName] moved or changed its pins with ${stem}_SL"
    }
    lappend swaps [list [$inst getName] [$old getName] [$new getName]]
}
stage_hold after

# Print the swaps
puts [format "vt_swap: %-48s %-20s %s" instance "old master" "new master"]
foreach swap $swaps {
    puts [format "vt_swap: %-48s %-20s %s" {*}$swap]
}
set handle [open $pnr_dir/vt_swap.tsv w]
puts $handle "# Stage flops swapped by flow/vt_swap.tcl: instance, old master, new master"
foreach swap $swaps {
    puts $handle [join $swap \t]
}
close $handle

# Write the database, DEF and netlist before extraction, which would change the database
check_placement
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [list $tap_cell FILLER*] $pnr_dir/final.v

# Compare the DEF with the start's line by line
# Only the ten stage lines may differ, and only in the master's name, so no wire, via, fill, pin or place moved.
set start_handle [open $::env(VT_START_DEF)]
set final_handle [open $pnr_dir/final.def]
set expected {}
foreach swap $swaps {
    dict set expected [lindex $swap 0] [lrange $swap 1 2]
}
set lines 0
set differing 0
while {1} {
    set start_end [expr {[gets $start_handle start_line] < 0}]
    set final_end [expr {[gets $final_handle final_line] < 0}]
    if {$start_end || $final_end} {
        if {!($start_end && $final_end)} {
            error "vt_swap: the DEFs differ in length after line $lines"
        }
        break
    }
    incr lines
    if {$start_line eq $final_line} continue
    incr differing
    if {![regexp {^\s*- (\S+) (\S+) } $start_line -> name old] || ![dict exists $expected $name]} {
        error "vt_swap: DEF line $lines changed: $final_line"
    }
    lassign [dict get $expected $name] old_master new_master
    if {$old ne $old_master || [string map [list " $old_master " " $new_master "] $start_line] ne $final_line} {
        error "vt_swap: DEF line $lines of $name changed beyond its master: $final_line"
    }
}
close $start_handle
close $final_handle
if {$differing != [llength $swaps]} {
    error "vt_swap: $differing DEF lines differ, [llength $swaps] expected"
}
puts "vt_swap: $lines DEF lines compared with $::env(VT_START_DEF), only the $differing stage masters differ"

# Time the extracted layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef
stage_hold extracted

# Print hold from the first stage to the second, in ps, on release 2.4's parasitics and on the new extraction
puts [format "vt_swap: %-30s %-6s %6s %-3s %6s %-3s %6s %-3s" "hold into stage 2" corner RVT "" SLVT "" extracted ""]
foreach owner $synchronizers {
    foreach corner {slow fast} {
        set figures [dict get $hold $owner $corner]
        puts [format "vt_swap: %-30s %-6s %6s %-3s %6s %-3s %6s %-3s" $owner $corner {*}[dict get $figures before] \
            {*}[dict get $figures after] {*}[dict get $figures extracted]]
    }
}
report_stage vt_swap
