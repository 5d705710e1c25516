#!/usr/bin/env tclsh

set scan_data_pin SCD
set reset_pin RESET_B
set data_outputs {Q 0 Q_N 1}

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
# Port directions of every cell, and which cells are plain buffers or
# inverters, from the bodies of the kit's cell models.
proc read_cells {path} {
    global cell_outputs cell_kind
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
    }
    if {[array size cell_outputs] == 0} {
        fail "no cell models in $path"
    }
}

# NETLIST
# Fills inst_cell, inst_pins, net_loads, net_driver and the port lists of the
# named module. Each assign becomes a buffer.
proc read_netlist {path top} {
    global cell_outputs cell_kind inst_cell inst_pins net_loads net_driver
    global module_inputs module_outputs statement_of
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
        if {[regexp {^input\s+(.*)$} $statement -> names]} {
            lappend module_inputs {*}[declared_bits $names]
            continue
        }
        if {[regexp {^output\s+(.*)$} $statement -> names]} {
            lappend module_outputs {*}[declared_bits $names]
            continue
        }
        if {[regexp {^(wire|inout|reg|supply[01]|tri)\M} $statement]} {
            continue
        }
        if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
            set lefts [concat_parts $left]
            set rights [concat_parts $right]
            if {[llength $lefts] != [llength $rights]} {
                fail "cannot split the assignment $statement"
            }
            foreach target $lefts source $rights {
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
            set net [net_name $expression]
            if {$net eq "" || [string index $net 0] eq "\{"} {
                continue
            }
            lappend pins $pin $net
            if {[info exists cell_outputs($cell)] && $pin in $cell_outputs($cell)} {
                set net_driver($net) [list $inst $pin]
            } else {
                lappend net_loads($net) [list $inst $pin]
            }
        }
        set inst_pins($inst) $pins
    }
    if {[info exists cell_kind]} {
        set cell_kind(assign) buffer
    }
}

# Parts of "{a, b[2]}" or of a single name, most significant first.
proc concat_parts {expression} {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        set parts {}
        foreach part [split $inner ","] {
            lappend parts [net_name $part]
        }
        return $parts
    }
    return [list [net_name $expression]]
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

# SCAN CHAINS
# Every scan data pin and scan output reached from a net through buffers and
# inverters, each with the number of inversions on the way (0 or 1).
proc reach {start inverted} {
    global net_loads inst_cell inst_pins cell_kind cell_outputs module_outputs scan_data_pin scan_outputs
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
                set output [expr {$cell eq "assign" ? "X" : [lindex $cell_outputs($cell) 0]}]
                set next [pin_net $inst $output]
                if {$next ne ""} {
                    lappend pending [list $next [expr {$kind eq "inverter" ? !$parity : $parity}]]
                }
            } elseif {$pin eq $scan_data_pin} {
                lappend found [list flop $inst $parity]
            }
        }
    }
    return $found
}

proc describe {found} {
    set names {}
    foreach item $found {
        lappend names [lindex $item 1]
    }
    return [join $names ", "]
}

proc trace_chain {index scan_in scan_out} {
    global data_outputs inst_pins
    set flops_seen [dict create]
    set start "$scan_in\[$index\]"
    set end "$scan_out\[$index\]"
    set flops {}
    set parity 0
    set found [reach $start 0]
    set where "$start"
    while 1 {
        if {[llength $found] == 0} {
            return [list error "chain $index is cut after $where: no scan data pin or $end follows"]
        }
        if {[llength $found] > 1} {
            return [list error "chain $index forks after $where: [describe $found]"]
        }
        lassign [lindex $found 0] type name step
        set parity [expr {$parity ^ $step}]
        if {$type eq "port"} {
            if {$name ne $end} {
                return [list error "chain $index from $start ends on $name"]
            }
            return [list ok [llength $flops] $parity [lindex $flops 0] [lindex $flops end]]
        }
        if {[dict exists $flops_seen $name]} {
            return [list error "chain $index loops back to $name"]
        }
        dict set flops_seen $name 1
        lappend flops $name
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

proc chains_command {arguments} {
    global module_inputs inst_pins
    set options [dict create --scan-in scan_in --scan-out scan_out --svh "" --table ""]
    set netlist [parse_options $arguments options {--cells --top}]
    read_cells [dict get $options --cells]
    set top [dict get $options --top]
    read_netlist $netlist $top
    set scan_in [dict get $options --scan-in]
    set scan_out [dict get $options --scan-out]
    set ::scan_outputs [dict create]
    foreach port $::module_outputs {
        if {[string match "$scan_out\\\[*" $port]} {
            dict set ::scan_outputs $port 1
        }
    }

    set count 0
    while {"$scan_in\[$count\]" in $module_inputs} {
        incr count
    }
    if {$count == 0} {
        fail "$top has no input $scan_in"
    }

    set lengths {}
    set parities {}
    set rows {}
    set errors {}
    set chained 0
    for {set index 0} {$index < $count} {incr index} {
        set result [trace_chain $index $scan_in $scan_out]
        if {[lindex $result 0] eq "error"} {
            lappend errors [lindex $result 1]
            continue
        }
        lassign $result status length parity first last
        lappend lengths $length
        lappend parities $parity
        lappend rows [format "%-6d %7d  %-9s %s -> %s" $index $length [expr {$parity ? "yes" : "no"}] $first $last]
        incr chained $length
    }

    set scan_flops 0
    foreach inst [array names inst_pins] {
        if {[is_scan_flop $inst]} {
            incr scan_flops
        }
    }

    set report [list "netlist $netlist, module $top" \
        "scan flops $scan_flops, on chains $chained" \
        [format "%-6s %7s  %-9s %s" chain length inverted "first -> last"] {*}$rows]
    puts [join $report "\n"]
    if {[llength $errors] > 0} {
        puts stderr [join $errors "\n"]
        exit 1
    }
    if {[dict get $options --table] ne ""} {
        write_text [dict get $options --table] "[join $report "\n"]\n"
    }
    if {[dict get $options --svh] ne ""} {
        set lines [list "`define SCAN_DUT $top"]
        if {"apb_clk" in $module_inputs} {
            lappend lines "`define SCAN_APB_CLOCK"
        }
        lappend lines "localparam int CHAINS = $count;"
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
            if {![info exists cell_kind($cell)] || $cell_kind($cell) eq "other"} {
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

proc parse_options {arguments optionsName required} {
    upvar $optionsName options
    set rest {}
    while {[llength $arguments] > 0} {
        set arguments [lassign $arguments word]
        if {[string match --* $word]} {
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
        fail "usage: netlist.tcl chains --cells CELLS.v --top MODULE \[--svh FILE\] \[--table FILE\] NETLIST
       netlist.tcl drop-reset --cells CELLS.v --register NAME|--port PORT --output FILE NETLIST"
    }
}
