# Portolan-PRA scan insertion

# Replace each flop by its scan twin under the same name
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
        set name [$inst getName]
        set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] "${name}__scan"]
        foreach pin {CLK D QN} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$twin findITerm $pin] connect $net
            }
        }
        [$twin findITerm SE] connect $scan_en
        odb::dbInst_destroy $inst
        $twin rename $name
        incr swapped
    }

    # Put the test enable of inferred clock gates on scan_en
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICGx* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SE]
        if {[$pin getNet] ne $scan_en} {
            $pin disconnect
            $pin connect $scan_en
            incr gates
        }
    }
    remove_unloaded_ties
    puts "scan: $swapped flops swapped, $gates clock gates moved to scan_en"
}

# Remove tie cells whose loads have all gone
proc remove_unloaded_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Follow a net back through buffers, inverters and clock gates to a port or another cell
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICGx* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return $driver
        }
    }
    return ""
}

# Name the clock port that reaches a flop
proc clock_domain {flop} {
    set source [net_source [[$flop findITerm CLK] getNet]]
    if {$source eq "" || [catch {$source getIoType}]} {
        return ""
    }
    $source getName
}

# Tell a synchronizer's first stage by its D: an asynchronous reset pin or a flop of the other clock
proc sync_first_stage {flop domain} {
    set source [net_source [[$flop findITerm D] getNet]]
    if {$source eq ""} {
        return 0
    }
    if {![catch {$source getIoType}]} {
        return [expr {[$source getName] in {rst_n apb_rst_n}}]
    }
    if {[string match SDFH* [[$source getMaster] getName]]} {
        return [expr {[clock_domain $source] ne $domain}]
    }
    return 0
}

# Sort flops into bands of y, up or down, with x running back and forth from band to band
proc serpentine {entries band downward} {
    set banded {}
    foreach entry $entries {
        lappend banded [list [expr {[lindex $entry 2] / $band}] {*}$entry]
    }
    set order [expr {$downward ? "-decreasing" : "-increasing"}]
    set result {}
    set eastward 1
    set current ""
    set members {}
    foreach entry [concat [lsort -integer $order -index 0 $banded] [list {end}]] {
        if {[lindex $entry 0] ne $current} {
            if {[llength $members]} {
                set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
                lappend result {*}[lmap item [lsort -integer $direction -index 2 $members] {lrange $item 1 end}]
                set eastward [expr {!$eastward}]
            }
            set current [lindex $entry 0]
            set members {}
        }
        lappend members $entry
    }
    return $result
}

# Stitch seven clk chains and one apb_clk chain, each through a vertical stripe
proc scan_stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_flops {}
    set apb_flops {}
    set first_stages {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set domain [clock_domain $inst]
        set location [$inst getLocation]
        set entry [list $inst {*}$location]
        if {$domain eq "clk"} {
            lappend core_flops $entry
        } elseif {$domain eq "apb_clk"} {
            lappend apb_flops $entry
        } else {
            error "scan: [$inst getName] is clocked by neither clk nor apb_clk"
        }
        if {[sync_first_stage $inst $domain]} {
            lappend first_stages $inst
        }
    }

    # Cut the core flops into seven stripes of equal count by x
    set core_flops [lsort -integer -index 1 $core_flops]
    set stripe_size [expr {int(ceil([llength $core_flops] / 7.0))}]
    set chains {}
    for {set stripe 0} {$stripe < 7} {incr stripe} {
        lappend chains [lrange $core_flops [expr {$stripe * $stripe_size}] [expr {($stripe + 1) * $stripe_size - 1}]]
    }
    lappend chains $apb_flops

    # Order each chain up the stripe's west half and down its east half, in a serpentine of bands four rows high.
    # A plain sort by y zigzags across the half-stripe, 3.9 um a link against 1.4 um, and every link loads a QN.
    set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set ordered {}
    foreach chain $chains {
        set xs [lsort -integer [lmap entry $chain {lindex $entry 1}]]
        set middle [lindex $xs [expr {[llength $xs] / 2}]]
        set up {}
        set down {}
        foreach entry $chain {
            if {[lindex $entry 1] < $middle} {
                lappend up $entry
            } else {
                lappend down $entry
            }
        }
        set flops [lmap entry [concat [serpentine $up $band 0] [serpentine $down $band 1]] {lindex $entry 0}]

        # Move a synchronizer's first stage off the end of the chain
        while {[llength $flops] > 1 && [lindex $flops end] in $first_stages} {
            set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
        }
        lappend ordered $flops
    }

    # Connect scan_in, the flops and scan_out
    set index 0
    foreach flops $ordered {
        set in_term [$block findBTerm "scan_in\[$index\]"]
        set net [$in_term getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_term connect $net
        }
        set link_length 0
        set previous ""
        foreach flop $flops {
            if {$previous ne ""} {
                lassign [$previous getLocation] x0 y0
                lassign [$flop getLocation] x1 y1
                incr link_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $flop
            set si [$flop findITerm SI]
            $si disconnect
            $si connect $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                [$flop findITerm QN] connect $net
            }
        }
        drive_scan_out $index $net
        puts [format "scan: chain %d, %d flops, %.1f um a link, from %s to %s" $index [llength $flops] \
            [expr {$link_length / double($dbu) / max(1, [llength $flops] - 1)}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
        incr index
    }
    remove_unloaded_ties
}

# Drive a scan output from a chain's last flop through a buffer
proc drive_scan_out {index net} {
    set block [ord::get_db_block]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]]} {
            set buffer $driver
        } else {
            odb::dbInst_destroy $driver
        }
    }
    if {$buffer eq ""} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $out_net
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
}
