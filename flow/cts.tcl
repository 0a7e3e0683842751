# Clock tree and timing repair

source flow/setup.tcl
source flow/reports.tcl
read_stage 3_3_place
estimate_parasitics -placement

# Let the tree builder size the clock gates, macro gates included
# A macro clock pin takes 25 fF, which an x1 gate drives with about 290 ps of slew, and an x1 gate needs a buffer
# behind it for the dozen flops that it gates on average.
unset_dont_use {ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Build both trees, with the rule for the trunk given below
# The macro clock pins stay on their gates, which are sinks of the register tree, so they are balanced with the
# registers rather than given a tree of their own.
if {[info exists ::env(CTS_BUFFERS)]} {
    source flow/cts_plan.tcl
} elseif {![run_hook cts_build]} {
    clock_tree_synthesis -apply_ndr none
}
report_cts -out_file $pnr_dir/reports/4_1_cts.tree.rpt

# Route the trunk on M6 and M7, the leaves below them
# A trunk net drives a clock buffer or inverter, and a leaf drives only flops, gates and macros.
# The trunk keeps the minimum width and takes 0.072 um of spacing, more than double the default 0.032 um, against
# crosstalk. A 0.16 um trunk carried twice the capacitance, which a buffer-driven net feels more than the lower
# resistance, and sign-off's extraction, whose rules hold one width a layer, read it as a 0.032 um wire: the flow's
# extraction then put its worst tree pin at 50.5 ps and sign-off's at 46.6 ps. At the minimum width both read 44 ps
# (run 13).
create_ndr -name clock_trunk -spacing {M6:M7 0.072}
set trunk_nets {}
set leaf_nets {}
set pending [lmap port {clk apb_clk} {[[ord::get_db_block] findBTerm $port] getNet}]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set trunk 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            set trunk 1
        }
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            lappend pending [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    if {$trunk} {
        lappend trunk_nets [$net getName]
    } else {
        lappend leaf_nets [$net getName]
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
run_hook clock_layers
puts "cts: [llength $trunk_nets] trunk nets on M6-M7, [llength $leaf_nets] leaf nets on M2-M5"

# Time the built tree, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair the limits that the resized gates broke, then setup at the slow corner
repair_design
repair_timing -setup -sequence size,vt_swap,swap

# Repair hold at both corners, with the delay cells freed
# The delay cells are barred with the other fractional drives, but their pins are ordinary, and they mend the same
# hold misses with 890 cells where buffers alone took 1,131.
unset_dont_use {HB1xp67* HB2xp67* HB3xp67* HB4xp67*}
if {![run_hook repair_hold]} {
    repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement
estimate_parasitics -placement

write_stage 4_cts
report_stage 4_cts
