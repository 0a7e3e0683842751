# Ten-year timing grade

# Pick the corner's role
set grade_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_role $::env(SIGNOFF_ROLE)
}

# Age every corner but the fast one, where fresh silicon sets the hold limit.
if {$grade_role eq "fast"} {
    set cell_late 1.05
    set macro_late 1.10
} else {
    set cell_late 1.113
    set macro_late 1.166
}

# Derate cells and nets
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late $cell_late
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# A derate on a library cell replaces the global one, so the macros' own values carry the aging too.
foreach macro {fakeregfile_128x64 fakeram7_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late $macro_late [get_lib_cells */$macro]
}

# Limit transitions
set_max_transition 80 [current_design]
set_max_transition -clock_path 50 [all_clocks]
