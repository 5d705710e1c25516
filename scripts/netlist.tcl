#!/usr/bin/env tclsh

set scan_data_pin SCD
set reset_pin RESET_B
set data_outputs {Q 0 Q_N 1}
set lockup_cell sg13g2_dllrq_1

proc fail {message} {
    puts stderr "netlist: $message"
    exit 1
}

proc read_text {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc strip_comments {text} {
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\(\*.*?\*\)} $text " " text
    return $text
}

proc net_name {expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\\"} {
        return [string range $expression 1 end]
    }
    regsub -all {\s+} $expression "" expression
    return $expression
}

# Bits of a declaration such as "[3:0] scan_in, scan_en".
proc declared_bits {declaration} {
    set bits {}
    set range {}
    if {[regexp {^\s*(?:wire|reg|logic)?\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)$} $declaration -> msb lsb declaration]} {
        set range [list $msb $lsb]
    }
    foreach name [split $declaration ","] {
        set name [net_name $name]
        regsub {^(wire|reg|logic)} $name "" name
        if {$name eq ""} {
            continue
        }
        if {$range eq {}} {
            lappend bits $name
            continue
        }
        lassign $range msb lsb
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set bit $msb} {1} {incr bit $step} {
            lappend bits "$name\[$bit\]"
            if {$bit == $lsb} {
                break
            }
        }
    }
    return $bits
}

# CELL LIBRARY
# Port directions of every cell, and which cells are plain buffers,
# inverters or tie cells, from the bodies of the kit's cell models.
proc read_cells {path} {
    global cell_outputs cell_inputs cell_kind
    set text [strip_comments [read_text $path]]
    foreach chunk [split [string map {endmodule \x01} $text] \x01] {
        if {![regexp {\mmodule\s+(\w+)\s*\([^;]*\);(.*)$} $chunk -> name body]} {
            continue
        }
        set outputs {}
        set inputs {}
        foreach {match names} [regexp -all -inline {\moutput\s+([^;]*);} $body] {
            lappend outputs {*}[declared_bits $names]
        }
        foreach {match names} [regexp -all -inline {\minput\s+([^;]*);} $body] {
            lappend inputs {*}[declared_bits $names]
        }
        set cell_outputs($name) $outputs
        set cell_inputs($name) $inputs
        regsub -all {specify.*?endspecify} $body "" logic
        set gates [regexp -all -inline {\m(buf|not|and|or|nand|nor|xor|xnor|bufif[01]|notif[01]|\w+)\s*\(} $logic]
        set cell_kind($name) other
        if {[llength $outputs] == 1 && [llength $inputs] == 1 && [llength $gates] == 2} {
            set gate [lindex $gates 1]
            if {$gate eq "buf"} {
                set cell_kind($name) buffer
            } elseif {$gate eq "not"} {
                set cell_kind($name) inverter
            }
        }
        if {[llength $outputs] == 1 && [llength $inputs] == 0 && [llength $gates] == 2
            && [regexp {\mbuf\s*\(\s*\w+\s*,\s*1'b([01])\s*\)} $logic -> level]} {
            set cell_kind($name) [expr {$level ? "tie_high" : "tie_low"}]
        }
    }
    if {[array size cell_outputs] == 0} {
        fail "no cell models in $path"
    }
    set cell_inputs(assign) A
    set cell_outputs(assign) X
    set cell_kind(assign) buffer
}

# NETLIST
# Fills inst_cell, inst_pins, net_loads, net_driver and the port lists of the
# named module. Each assign becomes a buffer. A pin of a block (a module read
# before, see read_block) is split into one pin a bit.
proc read_netlist {path top} {
    global cell_outputs inst_cell inst_pins net_loads net_driver net_range
    global module_inputs module_outputs block_ranges
    foreach name {inst_cell inst_pins net_loads net_driver net_range} {
        array unset $name
    }
    set text [strip_comments [read_text $path]]
    if {![regexp -indices "\\mmodule\\s+\\\\?$top\\M\[^;\]*;" $text header]} {
        fail "no module $top in $path"
    }
    set body_start [expr {[lindex $header 1] + 1}]
    set body_end [string first endmodule $text $body_start]
    if {$body_end < 0} {
        fail "module $top in $path has no end"
    }
    set body [string range $text $body_start [expr {$body_end - 1}]]
    set module_inputs {}
    set module_outputs {}
    set assigns 0
    foreach statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} {
            continue
        }
        if {[regexp {^(input|output)\s+(.*)$} $statement -> direction names]} {
            note_range $names
            lappend module_${direction}s {*}[declared_bits $names]
            continue
        }
        if {[regexp {^(wire|inout|reg|supply[01]|tri)\M(.*)$} $statement -> kind names]} {
            note_range $names
            continue
        }
        if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
            set lefts [expression_bits $left]
            set rights [expression_bits $right]
            if {[llength $lefts] != [llength $rights]} {
                fail "cannot split the assignment $statement"
            }
            foreach target $lefts source $rights {
                if {$source eq "" || $target eq ""} {
                    continue
                }
                set inst "assign[incr assigns]"
                set inst_cell($inst) assign
                set inst_pins($inst) [list A $source X $target]
                lappend net_loads($source) [list $inst A]
                set net_driver($target) [list $inst X]
            }
            continue
        }
        if {![regexp {^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$} $statement -> cell inst connections]} {
            fail "cannot read the statement: [string range $statement 0 120]"
        }
        set inst [net_name $inst]
        set inst_cell($inst) $cell
        set pins {}
        foreach {match pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
            if {[info exists block_ranges($cell)]} {
                set pairs [block_pin_bits $cell $pin $expression]
            } else {
                set pairs [list $pin [net_name $expression]]
            }
            foreach {bit net} $pairs {
                if {$net eq "" || [string index $net 0] eq "\{"} {
                    continue
                }
                lappend pins $bit $net
                if {[info exists cell_outputs($cell)] && $bit in $cell_outputs($cell)} {
                    set net_driver($net) [list $inst $bit]
                } else {
                    lappend net_loads($net) [list $inst $bit]
                }
            }
        }
        set inst_pins($inst) $pins
    }
}

# Ranges of a declaration such as "[3:0] scan_in, scan_out".
proc note_range {declaration} {
    global net_range
    if {![regexp {^\s*(?:wire|reg|logic)?\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)$} $declaration -> msb lsb names]} {
        return
    }
    foreach name [split $names ","] {
        set name [net_name $name]
        if {$name ne ""} {
            set net_range($name) [list $msb $lsb]
        }
    }
}

proc range_bits {name msb lsb} {
    set bits {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {1} {incr bit $step} {
        lappend bits "$name\[$bit\]"
        if {$bit == $lsb} {
            break
        }
    }
    return $bits
}

# Bits of a connection, most significant first. A bit of a constant is an
# empty name.
proc expression_bits {expression} {
    global net_range
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set bits {}
        foreach part [split $inner ","] {
            lappend bits {*}[expression_bits $part]
        }
        return $bits
    }
    if {[regexp {^(\d+)\s*'[sS]?[bBoOdDhH]} $expression -> width]} {
        return [lrepeat $width ""]
    }
    if {[string index $expression 0] ne "\\"
        && [regexp {^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$} $expression -> name msb lsb]} {
        return [range_bits $name $msb $lsb]
    }
    set name [net_name $expression]
    if {[info exists net_range($name)]} {
        return [range_bits $name {*}$net_range($name)]
    }
    return [list $name]
}

proc block_pin_bits {cell pin expression} {
    global block_ranges
    set bits [expression_bits $expression]
    if {![dict exists $block_ranges($cell) $pin]} {
        if {[llength $bits] != 1} {
            fail "pin $pin of $cell takes one bit, not [llength $bits]"
        }
        return [list $pin [lindex $bits 0]]
    }
    set pins [range_bits $pin {*}[dict get $block_ranges($cell) $pin]]
    if {[llength $pins] != [llength $bits]} {
        fail "pin $pin of $cell takes [llength $pins] bits, not [llength $bits]"
    }
    set pairs {}
    foreach bit $pins net $bits {
        lappend pairs $bit $net
    }
    return $pairs
}

proc pin_net {inst pin} {
    global inst_pins
    if {[dict exists $inst_pins($inst) $pin]} {
        return [dict get $inst_pins($inst) $pin]
    }
    return ""
}

proc is_scan_flop {inst} {
    global inst_pins scan_data_pin
    return [dict exists $inst_pins($inst) $scan_data_pin]
}

# CLOCKS
# The input port behind a clock net, through buffers, inverters and clock
# gates, and the number of inversions on the way (0 or 1).
proc clock_of_net {net} {
    global net_driver inst_cell cell_kind cell_inputs input_ports clock_memo
    set path {}
    set inversions 0
    for {set step 0} {$step < 1000} {incr step} {
        if {[info exists clock_memo($net)]} {
            lassign $clock_memo($net) port rest
            set inversions [expr {$inversions ^ $rest}]
            break
        }
        if {[dict exists $input_ports $net]} {
            set port $net
            break
        }
        if {![info exists net_driver($net)]} {
            return [list "" "nothing drives $net"]
        }
        set inst [lindex $net_driver($net) 0]
        set cell $inst_cell($inst)
        set kind [expr {[info exists cell_kind($cell)] ? $cell_kind($cell) : "other"}]
        lappend path $net $inversions
        if {$kind eq "buffer" || $kind eq "inverter"} {
            set net [pin_net $inst [lindex $cell_inputs($cell) 0]]
            if {$kind eq "inverter"} {
                set inversions [expr {!$inversions}]
            }
        } elseif {[lindex $net_driver($net) 1] eq "GCLK"} {
            set net [pin_net $inst CLK]
        } else {
            return [list "" "$net comes from $inst ($cell)"]
        }
    }
    if {$step == 1000} {
        return [list "" "the clock loops at $net"]
    }
    foreach {seen before} $path {
        set clock_memo($seen) [list $port [expr {$inversions ^ $before}]]
    }
    return [list $port $inversions]
}

# Whether a flop's Q or Q_N reaches the data input of another flop through
# buffers and inverters only.
proc drives_data {from to} {
    global net_loads inst_cell cell_kind cell_outputs data_outputs
    set pending {}
    foreach {pin inversion} $data_outputs {
        set net [pin_net $from $pin]
        if {$net ne ""} {
            lappend pending $net
        }
    }
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net] || ![info exists net_loads($net)]} {
            continue
        }
        dict set seen $net 1
        foreach load $net_loads($net) {
            lassign $load inst pin
            if {$inst eq $to && $pin eq "D"} {
                return 1
            }
            set cell $inst_cell($inst)
            if {[info exists cell_kind($cell)] && $cell_kind($cell) in {buffer inverter}} {
                lappend pending [pin_net $inst [lindex $cell_outputs($cell) 0]]
            }
        }
    }
    return 0
}

# SCAN CHAINS
# Every scan data pin, block scan input, lockup latch and scan output reached
# from a net through buffers and inverters, each with the number of
# inversions on the way (0 or 1).
proc reach {start inverted} {
    global net_loads inst_cell inst_pins cell_kind cell_outputs scan_data_pin scan_outputs
    global block_chains scan_in_pattern lockup_cell
    set found {}
    set seen [dict create]
    set pending [list [list $start $inverted]]
    while {[llength $pending] > 0} {
        set pending [lassign $pending item]
        lassign $item net parity
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[dict exists $scan_outputs $net]} {
            lappend found [list port $net $parity]
        }
        if {![info exists net_loads($net)]} {
            continue
        }
        foreach load $net_loads($net) {
            lassign $load inst pin
            set cell $inst_cell($inst)
            set kind [expr {[info exists cell_kind($cell)] ? $cell_kind($cell) : "other"}]
            if {$kind eq "buffer" || $kind eq "inverter"} {
                set next [pin_net $inst [lindex $cell_outputs($cell) 0]]
                if {$next ne ""} {
                    lappend pending [list $next [expr {$kind eq "inverter" ? !$parity : $parity}]]
                }
            } elseif {$pin eq $scan_data_pin} {
                lappend found [list flop $inst $parity]
            } elseif {[info exists block_chains($cell)] && [regexp $scan_in_pattern $pin -> index]} {
                lappend found [list block $inst $parity $index]
            } elseif {$cell eq $lockup_cell && $pin eq "D" && [feeds_scan [pin_net $inst Q]]} {
                lappend found [list latch $inst $parity]
            }
        }
    }
    return $found
}

# Whether a latch output reaches a scan data pin, a block scan input, another
# lockup latch or a scan output. A latch whose output reaches none of them is
# functional logic and not part of a chain.
proc feeds_scan {start} {
    global net_loads inst_cell cell_kind cell_outputs scan_data_pin scan_outputs
    global block_chains scan_in_pattern lockup_cell
    set pending [list $start]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        if {[dict exists $scan_outputs $net]} {
            return 1
        }
        if {![info exists net_loads($net)]} {
            continue
        }
        foreach load $net_loads($net) {
            lassign $load inst pin
            set cell $inst_cell($inst)
            set kind [expr {[info exists cell_kind($cell)] ? $cell_kind($cell) : "other"}]
            if {$kind eq "buffer" || $kind eq "inverter"} {
                lappend pending [pin_net $inst [lindex $cell_outputs($cell) 0]]
            } elseif {$pin eq $scan_data_pin || ($cell eq $lockup_cell && $pin eq "D")
                      || ([info exists block_chains($cell)] && [regexp $scan_in_pattern $pin])} {
                return 1
            }
        }
    }
    return 0
}

proc describe {found} {
    set names {}
    foreach item $found {
        lassign $item type name parity index
        lappend names [expr {$type eq "block" ? "$name chain $index" : $name}]
    }
    return [join $names ", "]
}

# Whether a net is held high by a constant or a tie cell, through buffers
# and inverters.
proc tied_high {net} {
    global net_driver inst_cell cell_kind cell_inputs
    set level 1
    for {set step 0} {$step < 100} {incr step} {
        if {[regexp {^\d*'[bBhHdDoO]([01])$} $net -> value]} {
            return [expr {$value == $level}]
        }
        if {![info exists net_driver($net)]} {
            return 0
        }
        set inst [lindex $net_driver($net) 0]
        set cell $inst_cell($inst)
        set kind [expr {[info exists cell_kind($cell)] ? $cell_kind($cell) : "other"}]
        switch -- $kind {
            tie_high {
                return $level
            }
            tie_low {
                return [expr {!$level}]
            }
            inverter {
                set level [expr {!$level}]
            }
            buffer {}
            default {
                return 0
            }
        }
        set net [pin_net $inst [lindex $cell_inputs($cell) 0]]
    }
    return 0
}

# A lockup latch takes the bit that the domain before it launched at a
# rising edge, opens while that clock is low and holds the bit over the next
# rising edge, where the next domain takes it. It therefore adds no shift
# cycle, as long as its GATE_N is that launching clock, not inverted, and its
# reset is off.
proc lockup_fault {latch launch before} {
    lassign [clock_of_net [pin_net $latch GATE_N]] clock inversions
    if {$clock eq ""} {
        return "lockup latch $latch has no clock on GATE_N ($inversions)"
    }
    if {$clock ne $launch} {
        return "lockup latch $latch takes GATE_N from $clock, but $before before it launches on $launch"
    }
    if {$inversions} {
        return "lockup latch $latch takes GATE_N inverted from $clock, so it is open while $clock is high"
    }
    set reset [pin_net $latch RESET_B]
    if {![tied_high $reset]} {
        return "lockup latch $latch has RESET_B on [expr {$reset eq "" ? "nothing" : $reset}], which is not tied high"
    }
    return ""
}

# Takes the chain of the caller into the clock of its next stage (a flop or
# a block's first flop, named head). Returns the fault, or nothing.
proc change_clock {index next_clock edge head} {
    upvar 1 clock clock clocks clocks latch latch last_stage last_stage
    if {$latch ne "" && $edge eq "falling"} {
        return "chain $index: falling-edge flop $head follows lockup latch $latch"
    }
    if {$clock ne "" && $next_clock ne $clock && $latch eq ""} {
        return "chain $index changes from $clock to $next_clock without a lockup latch after $last_stage"
    }
    if {$next_clock ne $clock} {
        lappend clocks $next_clock
        set clock $next_clock
    }
    set latch ""
    return ""
}

# Falling-edge flops may lead a chain, follow each other, or follow the
# rising-edge flop that drives their data input. In that last case the pair
# takes one bit a cycle (the falling-edge flop takes its partner's new bit
# half a cycle later), so it shifts as one stage, and the partner's capture
# reaches the falling-edge flop through its data input. Behind any other
# rising-edge flop, that flop's capture would be lost at the first unload
# shift. A chain ending on a falling-edge flop would hold its last bit into
# the next cycle and is refused too.
#
# A chain changes clock only through a lockup latch (lockup_fault). The
# latch is open in the low phase, when a falling-edge flop behind it would
# take the bit launched in the same cycle, so none may follow it.
proc trace_chain {index scan_in scan_out} {
    global data_outputs inst_cell block_chains on_chain
    set start "$scan_in\[$index\]"
    set end "$scan_out\[$index\]"
    set flops {}
    set through {}
    set clocks {}
    set clock ""
    set latch ""
    set latches 0
    set length 0
    set shift 0
    set falling 0
    set parity 0
    set last_edge ""
    set last_flop ""
    set last_own 0
    set last_stage ""
    set first_flop ""
    set first_edge ""
    set found [reach $start 0]
    set where $start
    while 1 {
        if {[llength $found] == 0} {
            return [list error "chain $index is cut after $where: no scan data pin or $end follows"]
        }
        if {[llength $found] > 1} {
            return [list error "chain $index forks after $where: [describe $found]"]
        }
        lassign [lindex $found 0] type name step block_index
        set parity [expr {$parity ^ $step}]
        if {$type eq "port"} {
            if {$name ne $end} {
                return [list error "chain $index from $start ends on $name"]
            }
            if {$latch ne ""} {
                return [list error "chain $index ends on lockup latch $latch"]
            }
            if {$last_edge eq "falling"} {
                return [list error "chain $index ends on falling-edge flop $last_flop"]
            }
            return [list ok [dict create length $length shift $shift falling $falling parity $parity \
                clock [lindex $clocks 0] clocks $clocks latches $latches flops $flops through $through \
                first_flop $first_flop first_edge $first_edge last_flop $last_flop]]
        }

        if {$type eq "latch"} {
            if {[dict exists $on_chain $name]} {
                return [list error "chain $index loops back to $name"]
            }
            dict set on_chain $name $index
            if {$last_stage eq ""} {
                return [list error "chain $index: lockup latch $name follows no flop"]
            }
            if {$latch ne ""} {
                return [list error "chain $index: lockup latch $name follows lockup latch $latch"]
            }
            set fault [lockup_fault $name $clock $last_stage]
            if {$fault ne ""} {
                return [list error "chain $index: $fault"]
            }
            set latch $name
            incr latches
            set where $name
            set found [reach [pin_net $name Q] 0]
            continue
        }

        if {$type eq "block"} {
            set key "$name chain $block_index"
            if {[dict exists $on_chain $key]} {
                return [list error "chain $index passes $key, which chain [dict get $on_chain $key] has passed"]
            }
            dict set on_chain $key $index
            set segment [lindex $block_chains($inst_cell($name)) $block_index]
            set segment_clocks {}
            foreach port [dict get $segment clocks] {
                lassign [clock_of_net [pin_net $name $port]] segment_clock inversions
                if {$segment_clock eq ""} {
                    return [list error "chain $index: clock pin of $name has no clock ($inversions)"]
                }
                if {$inversions} {
                    return [list error "chain $index: the clock of $name arrives inverted from $segment_clock"]
                }
                lappend segment_clocks $segment_clock
            }
            set head "$name/[dict get $segment first_flop]"
            set fault [change_clock $index [lindex $segment_clocks 0] [dict get $segment first_edge] $head]
            if {$fault ne ""} {
                return [list error $fault]
            }
            if {[dict get $segment first_edge] eq "falling" && $last_edge eq "rising"} {
                return [list error "chain $index: falling-edge flop $head follows rising-edge flop $last_flop across the block's pins"]
            }
            foreach segment_clock [lrange $segment_clocks 1 end] {
                if {$segment_clock ne $clock} {
                    lappend clocks $segment_clock
                    set clock $segment_clock
                }
            }
            if {$first_flop eq ""} {
                set first_flop $head
                set first_edge [dict get $segment first_edge]
            }
            lappend through "$name/$block_index"
            incr length [dict get $segment length]
            incr shift [dict get $segment shift]
            incr falling [dict get $segment falling]
            incr latches [dict get $segment latches]
            set parity [expr {$parity ^ [dict get $segment parity]}]
            set last_edge rising
            set last_flop "$name/[dict get $segment last_flop]"
            set last_own 0
            set last_stage $key
            set where $key
            set net [pin_net $name "$scan_out\[$block_index\]"]
            set found {}
            if {$net ne ""} {
                set found [reach $net 0]
            }
            continue
        }

        if {[dict exists $on_chain $name]} {
            return [list error "chain $index loops back to $name"]
        }
        dict set on_chain $name $index
        lassign [clock_of_net [pin_net $name CLK]] flop_clock inversions
        if {$flop_clock eq ""} {
            return [list error "chain $index: $name has no clock ($inversions)"]
        }
        set edge [expr {$inversions ? "falling" : "rising"}]
        set fault [change_clock $index $flop_clock $edge $name]
        if {$fault ne ""} {
            return [list error $fault]
        }
        if {$first_flop eq ""} {
            set first_flop $name
            set first_edge $edge
        }
        if {$edge eq "falling" && $last_edge eq "rising"} {
            if {!$last_own} {
                return [list error "chain $index: falling-edge flop $name follows rising-edge flop $last_flop across the block's pins"]
            }
            if {![drives_data $last_flop $name]} {
                return [list error "chain $index: falling-edge flop $name follows rising-edge flop $last_flop, which does not drive its data input"]
            }
        } else {
            incr shift
        }
        if {$edge eq "falling"} {
            incr falling
        }
        lappend flops $name
        incr length
        set last_edge $edge
        set last_flop $name
        set last_own 1
        set last_stage $name
        set where $name
        set found {}
        foreach {pin inversion} $data_outputs {
            set net [pin_net $name $pin]
            if {$net ne ""} {
                lappend found {*}[reach $net $inversion]
            }
        }
    }
}

# Traces every chain of the module read last. Returns the report lines, the
# errors and the traced chains. With order "listed", chain k passes chain k
# of every block in through, in that order. With order "free", the chains may
# pass the chains of those blocks in any order and grouping.
proc trace_module {netlist top scan_in scan_out through {order listed}} {
    global module_inputs module_outputs inst_pins inst_cell block_chains on_chain
    global scan_outputs input_ports clock_memo scan_in_pattern
    array unset clock_memo
    set on_chain [dict create]
    set scan_outputs [dict create]
    foreach port $module_outputs {
        if {[string match "$scan_out\\\[*" $port]} {
            dict set scan_outputs $port 1
        }
    }
    set input_ports [dict create]
    foreach port $module_inputs {
        dict set input_ports $port 1
    }
    set scan_in_pattern "^[regsub -all {\W} $scan_in {\\&}]\\\[(\\d+)\\\]$"

    set count 0
    while {"$scan_in\[$count\]" in $module_inputs} {
        incr count
    }
    if {$count == 0} {
        fail "$top has no input $scan_in"
    }

    set chains {}
    set errors {}
    for {set index 0} {$index < $count} {incr index} {
        lassign [trace_chain $index $scan_in $scan_out] status result
        if {$status eq "error"} {
            lappend errors $result
            lappend chains {}
            continue
        }
        lappend chains $result
        if {[dict get $result length] == 0} {
            lappend errors "chain $index holds no flop"
        }
    }

    # Table rows. The latch column is shown only where a chain has latches,
    # so that the table of a netlist without them keeps its old form.
    set clock_width 9
    set latched 0
    foreach chain $chains {
        if {$chain eq {}} {
            continue
        }
        set clock_width [expr {max($clock_width, [string length [join [dict get $chain clocks] >]])}]
        if {[dict get $chain latches] > 0} {
            set latched 1
        }
    }
    set row_format "%-6d %6d %6d %8d  %-9s %-${clock_width}s[expr {$latched ? { %7d} : {}}] %5d"
    set header_format "%-6s %6s %6s %8s  %-9s %-${clock_width}s[expr {$latched ? { %7s} : {}}] %5s  %s"
    set rows {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        set result [lindex $chains $index]
        if {$result eq {}} {
            continue
        }
        set flops [dict get $result flops]
        set values [list $index [dict get $result length] [dict get $result shift] [dict get $result falling] \
            [expr {[dict get $result parity] ? "yes" : "no"}] [join [dict get $result clocks] >]]
        if {$latched} {
            lappend values [dict get $result latches]
        }
        set row [format $row_format {*}$values [llength $flops]]
        if {[llength $flops] > 0} {
            append row "  [lindex $flops 0] -> [lindex $flops end]"
        }
        if {[llength [dict get $result through]] > 0} {
            append row "  after [join [dict get $result through] { }]"
        }
        lappend rows $row
    }

    # Every scan flop and every chain of every block on a chain, once every
    # chain was traced to its end
    set traced [expr {[llength $errors] == 0}]
    set scan_flops 0
    set missing {}
    set blocks {}
    foreach inst [lsort [array names inst_pins]] {
        if {[is_scan_flop $inst]} {
            incr scan_flops
            if {![dict exists $on_chain $inst]} {
                lappend missing $inst
            }
        } elseif {[info exists block_chains($inst_cell($inst))]} {
            lappend blocks $inst
            for {set chain 0} {$chain < [llength $block_chains($inst_cell($inst))]} {incr chain} {
                if {$traced && ![dict exists $on_chain "$inst chain $chain"]} {
                    lappend errors "chain $chain of $inst is on no chain of $top"
                }
            }
        }
    }
    if {$traced && [llength $missing] > 0} {
        lappend errors "[llength $missing] scan flops are on no chain: [join [lrange $missing 0 4] {, }]"
    }

    # Chain k through chain k of each listed block, in the listed order, or
    # through chains of the listed blocks only, in any order. Unused and
    # twice-used chains of blocks were refused above.
    foreach inst $through {
        if {$inst ni $blocks} {
            fail "$inst is no block instance of $top"
        }
    }
    if {[llength $through] > 0 && $order eq "free"} {
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            if {$chain eq {}} {
                continue
            }
            foreach passed [dict get $chain through] {
                regexp {^(.*)/(\d+)$} $passed -> inst block_index
                if {$inst ni $through} {
                    lappend errors "chain $index passes $inst chain $block_index, and $inst is not one of [join $through {, }]"
                }
            }
        }
    } elseif {[llength $through] > 0} {
        for {set index 0} {$index < [llength $chains]} {incr index} {
            set chain [lindex $chains $index]
            if {$chain eq {}} {
                continue
            }
            set first [lindex $through 0]
            set expected {}
            if {$index < [llength $block_chains($inst_cell($first))]} {
                set expected [lmap inst $through {string cat $inst / $index}]
            }
            if {[dict get $chain through] ne $expected} {
                set passed [expr {[llength [dict get $chain through]] ? [join [dict get $chain through] " "] : "no block"}]
                set wanted [expr {[llength $expected] ? [join $expected " "] : "no block"}]
                lappend errors "chain $index passes $passed, not $wanted"
            }
        }
    }

    set chained [expr {$scan_flops - [llength $missing]}]
    set report [list "netlist $netlist, module $top" \
        "scan flops $scan_flops, on chains $chained"]
    foreach inst $blocks {
        set lengths [lmap chain $block_chains($inst_cell($inst)) {dict get $chain length}]
        lappend report "block $inst ($inst_cell($inst)), chains of [join $lengths {, }] flops"
    }
    set headers [list chain flops shift falling inverted clock]
    if {$latched} {
        lappend headers latches
    }
    lappend report [format $header_format {*}$headers own "first -> last of its own flops"] {*}$rows
    return [list $report $errors $chains $count]
}

# Reads a block's netlist and traces its chains, which the netlist above
# then takes as segments of its own.
proc read_block {path scan_in scan_out} {
    global block_chains block_ranges cell_outputs cell_inputs cell_kind module_inputs module_outputs net_range
    if {![regexp {\mmodule\s+\\?([\w$]+)} [strip_comments [read_text $path]] -> block]} {
        fail "no module in $path"
    }
    read_netlist $path $block
    lassign [trace_module $path $block $scan_in $scan_out {}] report errors chains
    puts [join $report "\n"]
    if {[llength $errors] > 0} {
        fail "in $block: [join $errors "\n"]"
    }
    set block_chains($block) $chains
    set cell_outputs($block) $module_outputs
    set cell_inputs($block) $module_inputs
    set cell_kind($block) other
    set block_ranges($block) [dict create]
    foreach port [concat $module_inputs $module_outputs] {
        regsub {\[\d+\]$} $port "" port
        if {[info exists net_range($port)]} {
            dict set block_ranges($block) $port $net_range($port)
        }
    }
    return $report
}

proc chains_command {arguments} {
    global module_inputs
    set options [dict create --scan-in scan_in --scan-out scan_out --svh "" --table "" --block {} --through {} --segments {}]
    set netlist [parse_options $arguments options {--cells --top} {--block}]
    read_cells [dict get $options --cells]
    set scan_in [dict get $options --scan-in]
    set scan_out [dict get $options --scan-out]
    set report {}
    foreach block [dict get $options --block] {
        lappend report {*}[read_block $block $scan_in $scan_out] ""
    }

    set top [dict get $options --top]
    read_netlist $netlist $top
    set through [dict get $options --through]
    set order listed
    if {[llength [dict get $options --segments]] > 0} {
        if {[llength $through] > 0} {
            fail "--through and --segments exclude each other"
        }
        set through [dict get $options --segments]
        set order free
    }
    lassign [trace_module $netlist $top $scan_in $scan_out $through $order] lines errors chains count
    lappend report {*}$lines
    puts [join $lines "\n"]
    if {[llength $errors] > 0} {
        puts stderr [join $errors "\n"]
        exit 1
    }
    if {[dict get $options --table] ne ""} {
        write_text [dict get $options --table] "[join $report "\n"]\n"
    }
    if {[dict get $options --svh] ne ""} {
        set flops [lmap chain $chains {dict get $chain length}]
        set lengths [lmap chain $chains {dict get $chain shift}]
        set parities [lmap chain $chains {dict get $chain parity}]
        set lines [list "`define SCAN_DUT $top"]
        if {"apb_clk" in $module_inputs} {
            lappend lines "`define SCAN_APB_CLOCK"
        }
        lappend lines "localparam int CHAINS = $count;"
        lappend lines "localparam int CHAIN_FLOPS \[CHAINS\] = '{[join $flops {, }]};"
        lappend lines "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
        lappend lines "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $parities {, }]};"
        write_text [dict get $options --svh] "[join $lines "\n"]\n"
    }
}

# BAD COPIES
# Ties the reset pin of one flop inactive. The flop is named by the start of
# its instance name (--register), or is the one behind an output port
# (--port), followed back through buffers and inverters.
proc drop_reset_command {arguments} {
    global net_driver inst_cell inst_pins cell_kind reset_pin
    set options [dict create]
    set netlist [parse_options $arguments options {--cells --output}]
    read_cells [dict get $options --cells]
    set text [read_text $netlist]
    if {![regexp {\mmodule\s+\\?([\w$]+)} [strip_comments $text] -> top]} {
        fail "no module in $netlist"
    }
    read_netlist $netlist $top
    if {[dict exists $options --register]} {
        set register [dict get $options --register]
        set matches {}
        foreach inst [array names inst_pins] {
            if {[string first $register $inst] == 0 && [pin_net $inst $reset_pin] ne ""
                && ![string is wordchar [string index $inst [string length $register]]]} {
                lappend matches $inst
            }
        }
        if {[llength $matches] != 1} {
            fail "[llength $matches] flops with $reset_pin are named $register: [join $matches {, }]"
        }
        set inst [lindex $matches 0]
        set target $register
    } elseif {[dict exists $options --port]} {
        set net [dict get $options --port]
        set target "the flop behind $net"
        while 1 {
            if {![info exists net_driver($net)]} {
                fail "nothing drives $net"
            }
            set inst [lindex $net_driver($net) 0]
            set cell $inst_cell($inst)
            if {[pin_net $inst $reset_pin] ne ""} {
                break
            }
            if {![info exists cell_kind($cell)] || $cell_kind($cell) ni {buffer inverter}} {
                fail "$net comes from $inst ($cell), which has no $reset_pin"
            }
            set net [pin_net $inst A]
        }
    } else {
        fail "--register or --port is needed"
    }
    set quoted [regsub -all {[][\\$.^*+?(){}|]} $inst {\\&}]
    if {![regexp -indices "(\\s\\\\?$quoted\\s*\\()" $text match]} {
        fail "cannot find $inst in the text"
    }
    set start [lindex $match 0]
    set end [string first ";" $text $start]
    set statement [string range $text $start $end]
    if {[regsub "\\.$reset_pin\\s*\\(\[^()\]*\\)" $statement ".$reset_pin\(1'b1\)" changed] != 1} {
        fail "cannot change $reset_pin of $inst"
    }
    write_text [dict get $options --output] "[string range $text 0 [expr {$start - 1}]]$changed[string range $text [expr {$end + 1}] end]"
    puts "$inst ($inst_cell($inst)): $reset_pin of $target tied to 1"
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc parse_options {arguments optionsName required {repeatable {}}} {
    upvar $optionsName options
    set rest {}
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments word]
        if {$word in $repeatable} {
            set arguments [lassign $arguments value]
            dict lappend options $word $value
        } elseif {[string match --* $word]} {
            set arguments [lassign $arguments value]
            dict set options $word $value
        } else {
            lappend rest $word
        }
    }
    foreach option $required {
        if {![dict exists $options $option]} {
            fail "$option is needed"
        }
    }
    if {[llength $rest] != 1} {
        fail "one netlist is needed"
    }
    return [lindex $rest 0]
}

switch -- [lindex $argv 0] {
    chains {
        chains_command [lrange $argv 1 end]
    }
    drop-reset {
        drop_reset_command [lrange $argv 1 end]
    }
    default {
        fail "usage: netlist.tcl chains --cells CELLS.v --top MODULE \[--block BLOCK.v\]...
                     \[--through \"INSTANCE...\" | --segments \"INSTANCE...\"\]
                     \[--svh FILE\] \[--table FILE\] NETLIST
       netlist.tcl drop-reset --cells CELLS.v --register NAME|--port PORT --output FILE NETLIST"
    }
}
