# Netlist change of an ECO

if {$argc != 3} {
    puts "usage: tclsh derive.tcl PATCHED_NETLIST ROUTED_NETLIST CHANGE_FILE"
    exit 2
}
lassign $argv new_file old_file change_file
set platform $::env(PLATFORM_DIR)
set prefix eco1_

proc give_up {text} {
    puts "derive: $text"
    puts "derive: FAIL"
    exit 1
}

# Strip a cell name to its family: drive, threshold flavour and kit suffix go
proc family {master} {
    if {[regexp {^(.*?)x[0-9p]+[a-zA-Z]*_ASAP7_75t_[A-Z]+$} $master -> base]} {
        return $base
    }
    return $master
}

# Read pin directions and output functions from the kit's RVT libraries
set pin_dir {}
set functions {}
foreach pattern {AO OA SIMPLE INVBUF} {
    set path [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${pattern}_RVT_SS_nldm_*.lib.gz] 0]
    set handle [open $path rb]
    zlib push gunzip $handle
    set text [read $handle]
    close $handle
    set cell ""
    set pin ""
    foreach line [split $text \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set cell [family $name]
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*"?(input|output)"?} $line -> dir]} {
            dict set pin_dir $cell $pin $dir
        } elseif {$pin ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> expression]} {
            dict set functions $cell $pin $expression
        }
    }
}
puts "derive: read [dict size $pin_dir] cell families"

# Sequential cells, clock gates, ties and macros by their pins
foreach cell {DFFHQN SDFH} {
    dict set pin_dir $cell {CLK input D input SI input SE input QN output}
}
foreach cell {ICG ICGx5p33DC} {
    dict set pin_dir $cell {CLK input ENA input SE input GCLK output}
}
dict set pin_dir TIELO {L output}
dict set pin_dir TIEHI {H output}
foreach macro $::env(MACROS) {
    set handle [open $platform/lef/$macro.lef]
    set text [read $handle]
    close $handle
    foreach {- pin dir} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+(INPUT|OUTPUT)} $text] {
        dict set pin_dir $macro [regsub {\[\d+\]$} $pin {}] [string tolower $dir]
    }
}

# Group an output's inputs into sets that can be swapped without changing the function
proc evaluate {expression pins values} {
    set tcl [string map {! "!" * "&&" + "||" ^ "^"} $expression]
    foreach pin $pins value $values {
        set tcl [regsub -all "\\m$pin\\M" $tcl $value]
    }
    expr $tcl
}

proc swap_groups {cell output} {
    global functions pin_dir
    set inputs [lsort [dict keys [dict filter [dict get $pin_dir $cell] value input]]]
    if {![dict exists $functions $cell $output]} {
        return [lmap pin $inputs {list $pin}]
    }
    set expression [dict get $functions $cell $output]
    set count [llength $inputs]
    set table {}
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set values [lmap index [lsort -integer [lmap pin $inputs {lsearch $inputs $pin}]] {expr {($row >> $index) & 1}}]
        lappend table [evaluate $expression $inputs $values]
    }
    set groups {}
    set placed {}
    for {set i 0} {$i < $count} {incr i} {
        if {$i in $placed} continue
        set group [list [lindex $inputs $i]]
        lappend placed $i
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {$j in $placed} continue
            set symmetric 1
            for {set row 0} {$row < (1 << $count)} {incr row} {
                set bit_i [expr {($row >> $i) & 1}]
                set bit_j [expr {($row >> $j) & 1}]
                set swapped [expr {($row & ~((1 << $i) | (1 << $j))) | ($bit_i << $j) | ($bit_j << $i)}]
                if {[lindex $table $row] != [lindex $table $swapped]} {
                    set symmetric 0
                    break
                }
            }
            if {$symmetric} {
                lappend group [lindex $inputs $j]
                lappend placed $j
            }
        }
        lappend groups $group
    }
    return $groups
}

# Read a flat netlist into instances, their pins and the nets' drivers and loads
proc read_netlist {path} {
    global pin_dir
    set handle [open $path]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    set widths {}
    set insts {}
    set masters {}
    set drivers {}
    set loads {}
    set inputs {}
    set outputs {}
    set aliases {}
    foreach statement [split $text ";"] {
        set statement [string trim $statement]
        if {[regexp {^(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$} $statement -> kind - msb lsb names]} {
            foreach name [split $names ,] {
                set name [string trim [string trimleft [string trim $name] \\]]
                if {$name eq ""} continue
                set bits [expr {$msb eq "" ? [list $name] : [lmap i [range $msb $lsb] {set _ "$name\[$i\]"}]}]
                dict set widths $name $bits
                if {$kind eq "input"} {
                    lappend inputs {*}$bits
                } elseif {$kind eq "output"} {
                    lappend outputs {*}$bits
                }
            }
            continue
        }
        if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
            set left_bits [expand [string trim $left] $widths]
            set right_bits [expand [string trim $right] $widths]
            foreach l $left_bits r $right_bits {
                dict set aliases $l $r
            }
            continue
        }
        if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master name body]} continue
        if {$master in {module endmodule}} continue
        set name [string trimleft $name \\]
        set cell [family $master]
        if {![dict exists $pin_dir $cell]} {
            if {[regexp {^(DECAP|FILLER|TAPCELL)} $cell]} continue
            give_up "no pin directions for $master ($name)"
        }
        dict set masters $name $master
        set pins {}
        foreach {- pin expression} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*((?:\{[^{}]*\})|[^()]*?)\s*\)} $body] {
            if {$expression eq ""} continue
            set bits [expand $expression $widths]
            if {[llength $bits] == 1} {
                set pin_bits [list $pin]
            } else {
                set pin_bits [lmap i [range [expr {[llength $bits] - 1}] 0] {set _ "$pin\[$i\]"}]
            }
            set base_dir [dict get $pin_dir $cell]
            foreach pin_bit $pin_bits net $bits {
                dict set pins $pin_bit $net
                if {[dict exists $base_dir $pin] && [dict get $base_dir $pin] eq "output"} {
                    dict set drivers $net [list $name $pin_bit]
                } else {
                    dict lappend loads $net [list $name $pin_bit]
                }
            }
        }
        dict set insts $name $pins
    }
    # Resolve assignments: the left side reads the right side's net
    foreach {left right} $aliases {
        if {[dict exists $drivers $left]} continue
        dict set drivers $left [list ALIAS $right]
    }
    foreach port $inputs {
        dict set drivers $port [list PORT $port]
    }
    return [dict create insts $insts masters $masters drivers $drivers loads $loads outputs $outputs]
}

proc range {from to} {
    set result {}
    if {$from >= $to} {
        for {set i $from} {$i >= $to} {incr i -1} { lappend result $i }
    } else {
        for {set i $from} {$i <= $to} {incr i} { lappend result $i }
    }
    return $result
}

# Turn a connection into a list of one-bit nets, most significant first
proc expand {expression widths} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set result {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend result {*}[expand $part $widths]
        }
        return $result
    }
    if {[regexp {^(\d+)'b([01]+)$} $expression -> size value]} {
        return [lmap bit [split $value ""] {set _ "CONST$bit"}]
    }
    set name [string trim [string trimleft $expression \\]]
    if {[regexp {^(.*)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
        return [lmap i [range $msb $lsb] {set _ "$base\[$i\]"}]
    }
    if {[dict exists $widths $name] && [llength [dict get $widths $name]] > 1} {
        return [dict get $widths $name]
    }
    return [list $name]
}

# Name every net by the logic that drives it
set class_ids {}
set class_keys {}
proc intern {key} {
    global class_ids class_keys
    if {![dict exists $class_ids $key]} {
        set id [dict size $class_ids]
        dict set class_ids $key $id
        dict set class_keys $id $key
    }
    dict get $class_ids $key
}

proc classify {side net} {
    global nets_class netlist class_keys
    if {[dict exists $nets_class $side $net]} {
        return [dict get $nets_class $side $net]
    }
    set id [classify_driver $side $net]
    dict set nets_class $side $net $id
    return $id
}

proc classify_driver {side net} {
    global netlist pin_dir
    if {$net in {CONST0 CONST1}} {
        return [intern $net]
    }
    set drivers [dict get $netlist $side drivers]
    if {![dict exists $drivers $net]} {
        return [intern "UNDRIVEN:$side:$net"]
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "PORT"} {
        return [intern "PORT:$pin"]
    }
    if {$inst eq "ALIAS"} {
        return [classify $side $pin]
    }
    set master [dict get $netlist $side masters $inst]
    set cell [family $master]
    set pins [dict get $netlist $side insts $inst]
    switch -regexp -- $cell {
        {^(DFFHQN|SDFH)$} { return [intern "REG:$inst"] }
        {^TIELO$} { return [intern CONST0] }
        {^TIEHI$} { return [intern CONST1] }
        {^(BUF|HB[0-9])$} { return [classify $side [dict get $pins A]] }
        {^(INV|CKINVDC)$} {
            set input [classify $side [dict get $pins A]]
            set key [dict get $::class_keys $input]
            if {[regexp {^INV\((\d+)\)$} $key -> inner]} {
                return $inner
            }
            return [intern "INV($input)"]
        }
        {^(ICG|ICGx5p33DC)$} {
            return [intern "ICG([classify $side [dict get $pins CLK]],[classify $side [dict get $pins ENA]])"]
        }
    }
    if {[string match fake* $cell]} {
        return [intern "MACRO:$inst:$pin"]
    }
    set parts {}
    foreach group [group_of $cell $pin] {
        set members {}
        foreach input $group {
            lappend members [classify $side [dict get $pins $input]]
        }
        lappend parts [join [lsort -integer $members] ,]
    }
    return [intern "$cell.$pin\([join $parts |]\)"]
}

set groups_cache {}
proc group_of {cell pin} {
    global groups_cache
    if {![dict exists $groups_cache $cell $pin]} {
        dict set groups_cache $cell $pin [swap_groups $cell $pin]
    }
    dict get $groups_cache $cell $pin
}

# Read both netlists
set netlist {}
set nets_class {new {} old {}}
foreach side {new old} path [list $new_file $old_file] {
    if {![file readable $path]} {
        give_up "$path is missing"
    }
    dict set netlist $side [read_netlist $path]
    puts "derive: read $path ([dict size [dict get $netlist $side insts]] instances)"
}

# Simulate both netlists on the same random values of registers, ports and macro outputs, one bit a pattern
# Scan is held off, as in functional use. A net's value over every pattern is its signature.
set width 8192
set mask [expr {(1 << $width) - 1}]
set held_low {scan_en test_mode}

proc random_bits {name} {
    global width
    set state [expr {(([zlib crc32 $name] << 32) | [zlib crc32 "$name/"]) | 1}]
    set value 0
    for {set i 0} {$i < $width / 32} {incr i} {
        set state [expr {($state * 6364136223846793005 + 1442695040888963407) & 0xFFFFFFFFFFFFFFFF}]
        set value [expr {($value << 32) | ($state >> 32)}]
    }
    return $value
}

# Turn each output's Liberty function into a procedure on signatures
proc gate_proc {cell pin} {
    global functions
    set name "gate_${cell}_$pin"
    if {[info procs $name] eq ""} {
        if {![dict exists $functions $cell $pin]} {
            give_up "no function for $cell/$pin"
        }
        set expression [dict get $functions $cell $pin]
        set inputs [lsort [regexp -all -inline {[A-Za-z][A-Za-z0-9_]*} $expression]]
        set inputs [lsort -unique $inputs]
        set body [regsub -all {([A-Za-z][A-Za-z0-9_]*)} $expression {$\1}]
        set body [string map {! ~ * & + |} $body]
        proc $name $inputs "expr {($body) & \$::mask}"
        dict set ::gate_inputs $cell $pin $inputs
    }
    return $name
}
set gate_inputs {}

proc signature {side net} {
    upvar #0 sig_$side sig
    if {[info exists sig($net)]} {
        return $sig($net)
    }
    set sig($net) [signature_of $side $net]
}

proc signature_of {side net} {
    global netlist held_low mask
    if {$net eq "CONST0"} { return 0 }
    if {$net eq "CONST1"} { return $mask }
    set drivers [dict get $netlist $side drivers]
    if {![dict exists $drivers $net]} {
        return [random_bits "undriven/$side/$net"]
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "PORT"} {
        if {$pin in $held_low} { return 0 }
        return [random_bits "port/$pin"]
    }
    if {$inst eq "ALIAS"} {
        return [signature $side $pin]
    }
    set cell [family [dict get $netlist $side masters $inst]]
    set pins [dict get $netlist $side insts $inst]
    switch -regexp -- $cell {
        {^(DFFHQN|SDFH)$} { return [random_bits "register/$inst"] }
        {^TIELO$} { return 0 }
        {^TIEHI$} { return $mask }
        {^(BUF|HB[0-9])$} { return [signature $side [dict get $pins A]] }
        {^(INV|CKINVDC)$} { return [expr {~[signature $side [dict get $pins A]] & $mask}] }
        {^ICG$} { return [random_bits "clock/$side/$net"] }
    }
    if {[string match fake* $cell]} {
        return [random_bits "macro/$inst/$pin"]
    }
    set procedure [gate_proc $cell $pin]
    set values {}
    foreach input [dict get $::gate_inputs $cell $pin] {
        lappend values [signature $side [dict get $pins $input]]
    }
    $procedure {*}$values
}

# Follow a clock pin back to its port, gathering the enables of the clock gates on the way
proc clock_of {side net} {
    global netlist mask
    set enable $mask
    set inverted 0
    set gates {}
    while 1 {
        set drivers [dict get $netlist $side drivers]
        if {![dict exists $drivers $net]} {
            return [list "undriven $net" 0 $enable $gates]
        }
        lassign [dict get $drivers $net] inst pin
        if {$inst eq "PORT"} {
            return [list $pin $inverted $enable $gates]
        }
        if {$inst eq "ALIAS"} {
            set net $pin
            continue
        }
        set cell [family [dict get $netlist $side masters $inst]]
        set pins [dict get $netlist $side insts $inst]
        switch -regexp -- $cell {
            {^(BUF|HB[0-9])$} { set net [dict get $pins A] }
            {^(INV|CKINVDC)$} { set net [dict get $pins A]; set inverted [expr {!$inverted}] }
            {^ICG$} {
                set gate [expr {[signature $side [dict get $pins ENA]] | [signature $side [dict get $pins SE]]}]
                set enable [expr {$enable & $gate}]
                lappend gates $inst
                set net [dict get $pins CLK]
            }
            default { return [list "cell $inst" $inverted $enable $gates] }
        }
    }
}

# A signature with few ones or few zeros can stand for several functions, so only a structural match counts there
proc rich {value} {
    global width
    set ones [string length [string map {0 ""} [format %llb $value]]]
    expr {$ones >= 32 && $ones <= $width - 32}
}

# Index the routed netlist's nets by signature and structure, preferring a gate's own output to a buffered copy
set old_by_sig {}
set old_by_class {}
foreach net [dict keys [dict get $netlist old drivers]] {
    set driver [lindex [dict get $netlist old drivers $net] 0]
    set rank 1
    if {$driver ni {PORT ALIAS}} {
        set cell [family [dict get $netlist old masters $driver]]
        if {[regexp {^(ICG)$} $cell]} continue
        if {[regexp {^(BUF|HB[0-9]|INV|CKINVDC)$} $cell]} {
            set rank 2
        }
    }
    set fanout [llength [expr {[dict exists $netlist old loads $net] ? [dict get $netlist old loads $net] : {}}]]
    set entry [list $rank $fanout $net]
    dict lappend old_by_class [classify old $net] $entry
    dict lappend old_by_sig [format %llx [signature old $net]] $entry
}
set copies {}
foreach table {old_by_class old_by_sig} {
    dict for {key entries} [set $table] {
        set sorted [lsort -index 1 -integer [lsort -index 0 -integer $entries]]
        set representative [lindex $sorted 0 2]
        dict set $table $key $representative
        foreach entry $sorted {
            dict set copies $representative [lindex $entry 2] 1
        }
    }
}
puts "derive: [dict size $old_by_class] structures and [dict size $old_by_sig] signatures in the routed netlist"

# Tell whether a net depends on a decoded port, whose rare values random patterns can miss
# Such nets are compared and shared by their structure alone.
set decoded_ports [expr {[info exists ::env(ECO_DECODED)] ? $::env(ECO_DECODED) : {}}]
proc decoded {side net} {
    upvar #0 decoded_$side memo
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set memo($net) 0
    set memo($net) [decoded_of $side $net]
}

proc decoded_of {side net} {
    global netlist decoded_ports
    set drivers [dict get $netlist $side drivers]
    if {![dict exists $drivers $net]} {
        return 0
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "PORT"} {
        foreach pattern $decoded_ports {
            if {[string match $pattern $pin]} {
                return 1
            }
        }
        return 0
    }
    if {$inst eq "ALIAS"} {
        return [decoded $side $pin]
    }
    set cell [family [dict get $netlist $side masters $inst]]
    if {[is_register $cell] || [string match fake* $cell] || [regexp {^(ICG|TIE)} $cell]} {
        return 0
    }
    dict for {cell_pin cell_net} [dict get $netlist $side insts $inst] {
        if {$cell_pin ne $pin && [decoded $side $cell_net]} {
            return 1
        }
    }
    return 0
}

# Tell whether two nets, one of each netlist, carry the same function
proc same_function {new_net old_net} {
    if {[depends_new $new_net]} {
        return 0
    }
    if {[decoded new $new_net] || [decoded old $old_net]} {
        return [expr {[classify new $new_net] == [classify old $old_net]}]
    }
    expr {[signature new $new_net] == [signature old $old_net]}
}

proc is_register {cell} { regexp {^(DFFHQN|SDFH)$} $cell }

# The next state of a register under its clock gates
proc next_state {side inst} {
    global netlist mask
    set pins [dict get $netlist $side insts $inst]
    set data [signature $side [dict get $pins D]]
    lassign [clock_of $side [dict get $pins CLK]] clock inverted enable
    if {$enable == $mask} {
        return $data
    }
    set state [expr {~[signature $side [dict get $pins QN]] & $mask}]
    expr {($enable & $data) | (~$enable & $state & $mask)}
}

# Tell whether two nets of the patched netlist carry the same function
proc new_equal {first second} {
    if {[decoded new $first] || [decoded new $second]} {
        return [expr {[classify new $first] == [classify new $second]}]
    }
    expr {[signature new $first] == [signature new $second]}
}

# Compare every end point: each register's data and clock enable, macro inputs and output ports
set changed {}
set gate_changes {}
set added_flops {}
set ends 0

# Give an old clock gate the enable of a new one, once
proc change_gate {old_gate new_gate} {
    global gate_changes netlist
    set new_enable [dict get $netlist new insts $new_gate ENA]
    if {[dict exists $gate_changes $old_gate]} {
        set earlier [dict get $gate_changes $old_gate]
        if {![new_equal $new_enable [dict get $netlist new insts $earlier ENA]]} {
            give_up "clock gate $old_gate would need two different enables"
        }
        return
    }
    dict set gate_changes $old_gate $new_gate
}

proc compare_clock {inst pin new_net old_net} {
    lassign [clock_of new $new_net] new_clock new_inverted new_enable new_gates
    lassign [clock_of old $old_net] old_clock old_inverted old_enable old_gates
    if {$new_clock ne $old_clock || $new_inverted != $old_inverted} {
        give_up "$inst/$pin changes its clock, which this ECO does not support"
    }
    if {[llength $new_gates] != [llength $old_gates]} {
        return 0
    }
    set same 1
    foreach new_gate $new_gates old_gate $old_gates {
        set new_enable_net [dict get $::netlist new insts $new_gate ENA]
        set old_enable_net [dict get $::netlist old insts $old_gate ENA]
        if {![same_function $new_enable_net $old_enable_net]} {
            change_gate $old_gate $new_gate
        }
    }
    return 1
}

# Registers that only the patched netlist has, and the nets that depend on them
# No routed net can carry such a function, so these nets are never matched by their signatures, where a wide
# comparison of new registers would read as a constant.
dict for {inst -} [dict get $netlist new insts] {
    if {[is_register [family [dict get $netlist new masters $inst]]] && ![dict exists $netlist old insts $inst]} {
        dict set added_flops $inst 1
    }
}
proc depends_new {net} {
    upvar #0 depends_memo memo
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set memo($net) 0
    set memo($net) [depends_new_of $net]
}

proc depends_new_of {net} {
    global netlist added_flops
    set drivers [dict get $netlist new drivers]
    if {![dict exists $drivers $net]} {
        return 0
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "PORT"} {
        return 0
    }
    if {$inst eq "ALIAS"} {
        return [depends_new $pin]
    }
    if {[dict exists $added_flops $inst]} {
        return 1
    }
    set cell [family [dict get $netlist new masters $inst]]
    if {[is_register $cell] || [string match fake* $cell] || [regexp {^(ICG|TIE)} $cell]} {
        return 0
    }
    dict for {cell_pin cell_net} [dict get $netlist new insts $inst] {
        if {$cell_pin ne $pin && [depends_new $cell_net]} {
            return 1
        }
    }
    return 0
}

dict for {inst pins} [dict get $netlist new insts] {
    set cell [family [dict get $netlist new masters $inst]]
    if {[is_register $cell]} {
        incr ends
        if {![dict exists $netlist old insts $inst]} {
            lassign [clock_of new [dict get $pins CLK]] clock inverted enable gates
            if {$clock ne "clk" || $inverted || [llength $gates]} {
                give_up "new register $inst is not on the ungated core clock"
            }
            dict set added_flops $inst 1
            continue
        }
        set old_pins [dict get $netlist old insts $inst]
        set same_gates [compare_clock $inst CLK [dict get $pins CLK] [dict get $old_pins CLK]]
        if {$same_gates} {
            if {![same_function [dict get $pins D] [dict get $old_pins D]]} {
                lappend changed [list $inst D]
            }
        } else {
            # Synthesis grouped the clock gates differently: the register is unchanged when its next state is
            set new_state [next_state new $inst]
            set old_state [next_state old $inst]
            if {[decoded new [dict get $pins D]] || $new_state != $old_state} {
                give_up "$inst changes its clock gating, which this ECO does not support"
            }
        }
    } elseif {[string match fake* $cell]} {
        dict for {pin net} $pins {
            if {[dict get $pin_dir $cell [regsub {\[\d+\]$} $pin {}]] ne "input"} continue
            incr ends
            set old_net [dict get $netlist old insts $inst $pin]
            if {[regexp {clk} $pin]} {
                if {![compare_clock $inst $pin $net $old_net]} {
                    give_up "$inst/$pin changes its clock gating, which this ECO does not support"
                }
            } elseif {![same_function $net $old_net]} {
                lappend changed [list $inst $pin]
            }
        }
    }
}
foreach port [dict get $netlist new outputs] {
    if {[string match scan_out* $port]} continue
    incr ends
    if {![same_function $port $port]} {
        lappend changed [list PORT $port]
    }
}

# Every flip-flop behind a clock gate that changes must want the same new enable
set gated_by {}
dict for {inst pins} [dict get $netlist old insts] {
    if {![is_register [family [dict get $netlist old masters $inst]]]} continue
    set gates [lindex [clock_of old [dict get $pins CLK]] 3]
    foreach gate $gates {
        dict lappend gated_by $gate $inst
    }
}
dict for {old_gate new_gate} $gate_changes {
    set wanted [dict get $netlist new insts $new_gate ENA]
    foreach flop [dict get $gated_by $old_gate] {
        set gates [lindex [clock_of new [dict get $netlist new insts $flop CLK]] 3]
        set found 0
        foreach gate $gates {
            if {[new_equal [dict get $netlist new insts $gate ENA] $wanted]} {
                set found 1
            }
        }
        if {!$found} {
            give_up "clock gate $old_gate also clocks $flop, which keeps another enable"
        }
    }
    lappend changed [list $old_gate ENA $new_gate]
}

set removed_flops {}
dict for {inst -} [dict get $netlist old insts] {
    if {[is_register [family [dict get $netlist old masters $inst]]] && ![dict exists $netlist new insts $inst]} {
        lappend removed_flops $inst
    }
}
if {[llength $removed_flops]} {
    give_up "registers gone from the patched netlist: [lrange $removed_flops 0 9]"
}
puts "derive: $ends end points, [llength $changed] changed, [dict size $added_flops] new registers"
foreach entry $changed {
    puts "derive: changed [join [lrange $entry 0 1] /]"
}

# Build each changed end point's logic from nets of the routed netlist where they exist
set new_cells {}
set new_nets {}
set counter 0
proc realize {net} {
    global netlist old_by_class old_by_sig new_cells new_nets prefix added_flops mask pin_dir
    set id [classify new $net]
    if {[dict exists $old_by_class $id]} {
        return [list old [dict get $old_by_class $id]]
    }
    # Share a new net by its signature only where the signature can tell functions apart
    set value [signature new $net]
    set is_rich [expr {[rich $value] && ![decoded new $net] && ![depends_new $net]}]
    set key [expr {$is_rich ? [format %llx $value] : "structure $id"}]
    if {[dict exists $new_nets $key]} {
        return [list new [dict get $new_nets $key]]
    }
    if {$is_rich} {
        if {[dict exists $old_by_sig $key]} {
            return [list old [dict get $old_by_sig $key]]
        }
        set complement [format %llx [expr {~$value & $mask}]]
        if {[dict exists $old_by_sig $complement]} {
            set name "${prefix}inv_[incr ::counter]"
            set output "${prefix}n_$::counter"
            dict set new_nets $key $output
            dict set new_cells $name [list INVx1_ASAP7_75t_R [list A [list old [dict get $old_by_sig $complement]] \
                Y [list new $output]]]
            return [list new $output]
        }
    }
    lassign [dict get $netlist new drivers $net] inst pin
    if {$inst eq "ALIAS"} {
        return [realize $pin]
    }
    if {$inst eq "PORT"} {
        give_up "input port $pin has no net in the routed netlist"
    }
    set master [dict get $netlist new masters $inst]
    set cell [family $master]
    set pins [dict get $netlist new insts $inst]
    if {[regexp {^(BUF|HB[0-9])$} $cell]} {
        return [realize [dict get $pins A]]
    }
    if {[is_register $cell]} {
        give_up "register $inst has no net for its output"
    }
    set cell_name "$prefix[string trim $inst _\\]"
    if {[dict exists $new_cells $cell_name]} {
        give_up "$inst is already built but its output $net has no net"
    }

    # Give the output a net, then build the inputs
    set output "$prefix[string trim $net _]"
    dict set new_nets $key $output
    set connections [list $pin [list new $output]]
    dict set new_cells $cell_name [list $master {}]
    dict for {cell_pin cell_net} $pins {
        if {[dict get $pin_dir $cell $cell_pin] eq "output"} continue
        lappend connections $cell_pin [realize $cell_net]
    }
    dict set new_cells $cell_name [list $master $connections]
    return [list new $output]
}

# New registers keep the patched netlist's names and drive a net of their own
set flop_nets {}
dict for {inst -} $added_flops {
    set qn [dict get $netlist new insts $inst QN]
    dict set new_nets "structure [classify new $qn]" "$prefix[string trim $qn _]"
    dict set flop_nets $inst "$prefix[string trim $qn _]"
}

set rewired {}
foreach entry $changed {
    lassign $entry inst pin new_gate
    if {$pin eq "ENA"} {
        set net [dict get $netlist new insts $new_gate ENA]
    } elseif {$inst eq "PORT"} {
        set net $pin
    } else {
        set net [dict get $netlist new insts $inst $pin]
    }
    lappend rewired [list $inst $pin [realize $net]]
}
set flop_pins {}
dict for {inst -} $added_flops {
    dict for {pin net} [dict get $netlist new insts $inst] {
        if {$pin in {CLK QN}} continue
        dict set flop_pins $inst $pin [realize $net]
    }
}

# Sweep the routed gates that no longer drive anything
set loads [dict get $netlist old loads]
foreach entry $rewired {
    lassign $entry inst pin target
    if {$inst eq "PORT" || [dict exists $added_flops $inst]} continue
    set net [dict get $netlist old insts $inst $pin]
    dict set loads $net [lsearch -all -inline -not -exact [dict get $loads $net] [list $inst $pin]]
}
dict for {name cell} $new_cells {
    foreach {pin target} [lindex $cell 1] {
        lassign $target kind net
        if {$kind eq "old"} {
            dict lappend loads $net [list $name $pin]
        }
    }
}
foreach entry $rewired {
    lassign $entry inst pin target
    lassign $target kind net
    if {$kind eq "old"} {
        dict lappend loads $net [list $inst $pin]
    }
}
set removed {}
set pending {}
foreach entry $rewired {
    lassign $entry inst pin target
    if {$inst eq "PORT" || [dict exists $added_flops $inst]} continue
    set net [dict get $netlist old insts $inst $pin]
    set driver [lindex [dict get $netlist old drivers $net] 0]
    if {$driver ni {PORT ALIAS}} {
        lappend pending $driver
    }
}
set old_outputs [dict create {*}[concat {*}[lmap port [dict get $netlist old outputs] {list $port 1}]]]
while {[llength $pending]} {
    set next {}
    foreach inst [lsort -unique $pending] {
        if {[dict exists $removed $inst]} continue
        set cell [family [dict get $netlist old masters $inst]]
        if {[is_register $cell] || [string match fake* $cell] || [regexp {^ICG} $cell]} continue
        set live 0
        dict for {pin net} [dict get $netlist old insts $inst] {
            if {[dict get $pin_dir $cell [regsub {\[\d+\]$} $pin {}]] ne "output"} continue
            if {[dict exists $old_outputs $net] || ([dict exists $loads $net] && [llength [dict get $loads $net]])} {
                set live 1
            }
        }
        if {$live} continue
        dict set removed $inst 1
        dict for {pin net} [dict get $netlist old insts $inst] {
            if {[dict get $pin_dir $cell [regsub {\[\d+\]$} $pin {}]] ne "input"} continue
            if {![dict exists $loads $net]} continue
            dict set loads $net [lsearch -all -inline -not -exact [dict get $loads $net] [list $inst $pin]]
            if {![llength [dict get $loads $net]]} {
                set driver [lindex [dict get $netlist old drivers $net] 0]
                if {$driver ni {PORT ALIAS}} {
                    lappend next $driver
                }
            }
        }
    }
    set pending $next
}

# Write the change for the layout stage
set handle [open $change_file w]
puts $handle "# Netlist change, generated by eco/derive.tcl from [file tail $new_file] against [file tail $old_file]"
foreach name [lsort [dict values $new_nets]] {
    puts $handle [list net $name]
}
dict for {inst -} $added_flops {
    set pins [dict get $netlist new insts $inst]
    puts $handle [list flop $inst [dict get $netlist new masters $inst]]
    puts $handle [list connect $inst QN new [dict get $flop_nets $inst]]
    dict for {pin target} [dict get $flop_pins $inst] {
        puts $handle [list connect $inst $pin {*}$target]
    }
}
dict for {name cell} $new_cells {
    lassign $cell master connections
    puts $handle [list cell $name $master]
    foreach {pin target} $connections {
        puts $handle [list connect $name $pin {*}$target]
    }
}
foreach entry $rewired {
    lassign $entry inst pin target
    if {[dict exists $added_flops $inst]} continue
    puts $handle [list reconnect $inst $pin {*}$target]
}

# Name the buffered copies of each routed net that new cells read, so that each cell can take the nearest
set used {}
dict for {name cell} $new_cells {
    foreach {pin target} [lindex $cell 1] {
        lassign $target kind net
        if {$kind eq "old"} {
            dict set used $net 1
        }
    }
}
dict for {inst pins} $flop_pins {
    dict for {pin target} $pins {
        lassign $target kind net
        if {$kind eq "old"} {
            dict set used $net 1
        }
    }
}
foreach net [lsort [dict keys $used]] {
    if {[dict exists $copies $net] && [dict size [dict get $copies $net]] > 1} {
        puts $handle [list copies $net {*}[lsort [dict keys [dict get $copies $net]]]]
    }
}
foreach inst [lsort [dict keys $removed]] {
    puts $handle [list remove $inst [dict get $netlist old masters $inst]]
}
close $handle

puts "derive: [dict size $added_flops] registers and [dict size $new_cells] gates to add,\
    [llength $rewired] pins to reconnect, [dict size $removed] gates to remove"
puts "derive: wrote $change_file"
