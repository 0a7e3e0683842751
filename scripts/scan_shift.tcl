# Scan chain trace for the shift simulation

if {$argc ni {3 4}} {
    puts "usage: tclsh scan_shift.tcl NETLIST SIM_NETLIST ARGS_FILE ?ORDER_FILE?"
    exit 2
}
lassign $argv netlist sim_netlist args_file order_file
set chains 8

proc give_up {text} {
    puts "scan_shift: $text"
    puts "scan_shift: FAIL (chains not traced)"
    exit 1
}

if {![file readable $netlist]} {
    give_up "$netlist is missing"
}
set handle [open $netlist]
set text [read $handle]
close $handle
puts "scan_shift: read $netlist ([string length $text] characters)"

# Write the netlist for simulation on the kit's RVT models, which are the only behavioural views it ships.
# The LVT and SLVT cells have the same functions, so only the cell names change.
set sim_text [regsub -all -line {^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)} $text {\1R\3}]
set handle [open $sim_netlist w]
puts -nonewline $handle $sim_text
close $handle
puts "scan_shift: wrote $sim_netlist with every cell on its RVT model"

# Index the instances and the pins on each net
set text [regsub -all {//[^\n]*} $text {}]
set loads {}
set cells {}
set pins {}
set aliases {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)$} $statement -> left right]} {
        dict lappend aliases [string trim $right] [string trim $left]
        continue
    }
    if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> cell name body]} continue
    if {$cell in {module input output inout wire}} continue
    dict set cells $name $cell
    foreach {- pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)} $body] {
        if {$net eq ""} continue
        dict set pins $name $pin $net
        dict lappend loads $net [list $name $pin]
    }
}
puts "scan_shift: indexed [dict size $cells] instances"

# Follow a net through buffers and inverters to the next scan input or scan output
proc next_stop {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
            lappend found [list port $index $inversions]
        }
        if {[dict exists $::aliases $net]} {
            foreach alias [dict get $::aliases $net] {
                lappend pending [list $alias $inversions]
            }
        }
        if {![dict exists $::loads $net]} continue
        foreach load [dict get $::loads $net] {
            lassign $load inst pin
            set cell [dict get $::cells $inst]
            if {$pin eq "SI" && [string match SDFH* $cell]} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $cell]} {
                lappend pending [list [dict get $::pins $inst Y] $inversions]
            } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $cell]} {
                lappend pending [list [dict get $::pins $inst Y] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Follow a clock pin's net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set source ""
        foreach load [dict get $::loads $net] {
            lassign $load inst pin
            set cell [dict get $::cells $inst]
            if {$pin eq "Y" && [regexp {^(BUF|HB|INV|CKINV)} $cell]} {
                set source [dict get $::pins $inst A]
            } elseif {$pin eq "GCLK" && [string match ICG* $cell]} {
                set source [dict get $::pins $inst CLK]
            }
        }
        if {$source eq ""} {
            return $net
        }
        set net $source
    }
    return ""
}

# Set apart the spare flops, named spare* with every input on a spare tie net
proc is_spare_flop {name} {
    if {![string match spare* [string trimleft $name \\]]} {
        return 0
    }
    foreach pin {CLK D SE SI} {
        if {![dict exists $::pins $name $pin] || ![string match spare_low* [dict get $::pins $name $pin]]} {
            return 0
        }
    }
    return 1
}

# Trace each chain from scan_in to scan_out; every SDFH flop inverts, since it has only QN
set scan_flops 0
set spare_flops 0
dict for {name cell} $cells {
    if {![string match SDFH* $cell]} continue
    if {[is_spare_flop $name]} {
        incr spare_flops
    } else {
        incr scan_flops
    }
}
if {$spare_flops} {
    puts "scan_shift: $spare_flops spare flops, off the chains"
}
set failures 0
set chained 0
set arguments {}
for {set index 0} {$index < $chains} {incr index} {
    set net "scan_in\[$index\]"
    set length 0
    set inversions 0
    set first ""
    set last ""
    set end ""
    set order {}
    while {$length <= $scan_flops} {
        set stops [next_stop $net]
        if {[llength $stops] != 1} {
            set end "[llength $stops] branches after [expr {$last eq {} ? $net : $last}]"
            break
        }
        lassign [lindex $stops 0] kind item buffered
        incr inversions $buffered
        if {$kind eq "port"} {
            set end "scan_out\[$item\]"
            break
        }
        incr length
        incr inversions
        if {$first eq ""} {
            set first $item
        }
        set last $item
        lappend order $item
        set net [dict get $pins $item QN]
    }
    set invert [expr {$inversions % 2}]
    if {$end ne "scan_out\[$index\]"} {
        puts "scan_shift: chain $index from scan_in\[$index\] ends at $end after $length flops"
        incr failures
        continue
    }
    incr chained $length
    puts [format "scan_shift: chain %d: %d flops, %s, from %s to %s" $index $length \
        [expr {$invert ? "inverting" : "not inverting"}] $first $last]
    lappend arguments "+chain_length_$index=$length" "+chain_invert_$index=$invert"
    dict set orders $index [list $invert $order]
}
if {$chained != $scan_flops} {
    puts "scan_shift: $chained of $scan_flops scan flops lie on a chain"
    incr failures
}
if {$failures} {
    give_up "$failures tracing faults"
}
set handle [open $args_file w]
puts $handle [join $arguments "\n"]
close $handle
puts "scan_shift: wrote $args_file"

# Write each chain's flops in shift order, with its ports and clock, if asked
if {$order_file ne ""} {
    set handle [open $order_file w]
    puts $handle "Scan chains of $netlist, each flop listed from scan_in to scan_out"
    dict for {index chain} $orders {
        lassign $chain invert order
        set clocks [lsort -unique [lmap flop $order {clock_port [dict get $pins $flop CLK]}]]
        if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk apb_clk}} {
            give_up "chain $index is clocked by [join $clocks {, }]"
        }
        puts $handle ""
        puts $handle "chain $index: scan_in\[$index\] to scan_out\[$index\], clock $clocks, [llength $order] flops,\
            [expr {$invert ? "inverting" : "not inverting"}]"
        set position 0
        foreach flop $order {
            puts $handle [format "%6d %s" [incr position] [string trimleft $flop \\]]
        }
    }
    close $handle
    puts "scan_shift: wrote $order_file"
}
