# Stage reports and checks

# Run a script and return what it printed
proc capture {script} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $script} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        append text $message
    }
    return $text
}

# Write the timing, area, limit and cell reports of a stage
proc report_stage {stage} {
    set dir $::pnr_dir/reports
    file mkdir $dir
    set slack [capture {
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
    }]
    set handle [open $dir/$stage.slack.rpt w]
    puts -nonewline $handle $slack
    close $handle
    puts "report: $stage\n$slack"
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} > $dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 5 > $dir/$stage.hold.rpt
    report_design_area > $dir/$stage.area.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.limits.rpt
    report_cell_mix $dir/$stage.cells.rpt
}

# Count cells by threshold voltage
proc report_cell_mix {file} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set handle [open $file w]
    dict for {vt count} $counts {
        puts $handle [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    }
    puts $handle [format "all %7d" $total]
    close $handle
}

# Stop the flow on the faults that CI must catch
proc check_stage {} {
    set faults {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Find constraints that match nothing
    foreach line [split $::sdc_messages \n] {
        if {[regexp {not found|does nothing|is empty} $line]} {
            lappend faults "constraint: $line"
        }
    }

    # Find endpoints without a constraint
    set unconstrained [capture {check_setup -verbose -unconstrained_endpoints}]
    foreach line [split $unconstrained \n] {
        if {[string trim $line] ne ""} {
            lappend faults "timing: $line"
        }
    }

    # Keep macros inside the core, on the grid, apart and out of the notch
    set core [$block getCoreArea]
    set grid [expr {max(1, [[$block getTech] getManufacturingGrid])}]
    set keep_out {}
    foreach blockage [$block getBlockages] {
        lappend keep_out [$blockage getBBox]
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro: $name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro: $name leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "macro: $name is off the manufacturing grid"
        }
        foreach other [concat $macros $keep_out] {
            if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
                lappend faults "macro: $name overlaps another macro or a blockage"
            }
        }
        lappend macros $box
    }

    # Check supply pins and both grids
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on its supply net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend faults "supply: $net grid: $message"
        }
    }

    foreach fault [lrange $faults 0 49] {
        puts "check: $fault"
    }
    if {[llength $faults]} {
        error "check: [llength $faults] faults"
    }
    puts "check: constraints, endpoints, macros and supplies clean"
}
