# Clock tree slew check

if {$argc != 4} {
    puts "usage: tclsh check_clock_slew.tcl DEF SLOW_SPEF FAST_SPEF LOG_DIR"
    exit 2
}
lassign $argv def_file slow_spef fast_spef log_dir
set script_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}

# Take the limit from the design's locked sign-off limits
set limits_file signoff/$::env(DESIGN).limits.toml
if {[info exists ::env(CHECKS_LIMITS)]} {
    set limits_file $::env(CHECKS_LIMITS)
}
set limit ""
if {[file readable $limits_file]} {
    set handle [open $limits_file]
    regexp -line {^\s*clock_slew_ps\s*=\s*([0-9.]+)} [read $handle] -> limit
    close $handle
}
if {$limit eq ""} {
    puts "check_clock_slew: no clock_slew_ps in $limits_file"
    puts "check_clock_slew: FAIL (cannot run)"
    exit 1
}
puts "check_clock_slew: limit $limit ps at every clock tree pin, from $limits_file"

# Time the layout with its own constraints, a grade's where the build gives them
set sdc_file constraints/portolan_pra.sdc
if {[info exists ::env(SDC_FILE)]} {
    set sdc_file $::env(SDC_FILE)
}
puts "check_clock_slew: constraints $sdc_file"

# Time each corner and mode in its own session, all four at once on one thread each
file mkdir $log_dir
set running 0
set sessions {}
foreach {corner spef} [list SS $slow_spef FF $fast_spef] {
    foreach mode {func shift} {
        set session "$corner $mode"
        set ::env(CLOCK_SLEW_DEF) $def_file
        set ::env(CLOCK_SLEW_SPEF) $spef
        set ::env(CLOCK_SLEW_CORNER) $corner
        set ::env(CLOCK_SLEW_MODE) $mode
        set ::env(CLOCK_SLEW_LIMIT) $limit
        set ::env(CLOCK_SLEW_SDC) $sdc_file
        set log [open $log_dir/${corner}_$mode.log w]
        set pipe [open |[list openroad -no_splash -exit -threads 1 $script_dir/check_clock_slew_sta.tcl 2>@1] r]
        fconfigure $pipe -blocking 0 -buffering line
        dict set sessions $session [dict create log $log result "" status running]
        fileevent $pipe readable [list follow $pipe $session]
        incr running
        puts "check_clock_slew: started $session"
    }
}

proc follow {pipe session} {
    set log [dict get $::sessions $session log]
    while {[gets $pipe line] >= 0} {
        puts $log $line
        if {[string match "check_clock_slew *" $line]} {
            puts $line
        }
        if {[regexp {RESULT (.*)$} $line -> result]} {
            dict set ::sessions $session result $result
        }
    }
    if {![eof $pipe]} return
    fconfigure $pipe -blocking 1
    set status ok
    if {[catch {close $pipe} message]} {
        set status failed
    }
    close $log
    dict set ::sessions $session status $status
    incr ::running -1
}

while {$running > 0} {
    vwait running
}

# Summarize and judge
set failures 0
puts [format "%-6s %-6s %7s %9s  %s" corner mode pins worst_ps pin]
dict for {session entry} $sessions {
    set result [dict get $entry result]
    if {![regexp {^pins (\d+) worst ([0-9.]+) at (\S+) over (\d+)$} $result -> pins worst pin over]} {
        puts [format "%-6s %-6s   not measured, see %s" {*}$session $log_dir/[join $session _].log]
        incr failures
        continue
    }
    puts [format "%-6s %-6s %7d %9.1f  %s" {*}$session $pins $worst $pin]
    if {$over > 0 || [dict get $entry status] ne "ok"} {
        incr failures
    }
}
if {$failures} {
    puts "check_clock_slew: FAIL ($failures of [dict size $sessions] corner and mode runs over $limit ps or not measured)"
    exit 1
}
puts "check_clock_slew: PASS (every clock tree pin within $limit ps at both corners in both modes)"
