source [file join $::env(FLOW_SCRIPTS) plan.tcl]

# SHARED PROCS
# The procs of the partition's and the frozen top's stitching scripts (center,
# output_net, port_net, remove_tie_driver, clock_port, falling_edge,
# first_stage, with_falling), read without their own stitching.
foreach script {scan_chains.tcl top_scan_chains.tcl} {
  set file [open [file join $::env(FLOW_SCRIPTS) $script]]
  set command ""
  foreach line [split [read $file] "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      if {[regexp {^\s*proc\s} $command]} {
        uplevel #0 $command
      }
      set command ""
    }
  }
  close $file
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS BY DOMAIN
set core_flops {}
set falling_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $plan(scan_twins)]} {
    continue
  }
  switch [clock_port $inst] {
    core_clk {
      if {[falling_edge $inst]} {
        lappend falling_flops $inst
      } else {
        lappend core_flops $inst
      }
    }
    apb_clk { lappend apb_flops $inst }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}
set ::falling_behind {}
foreach inst $falling_flops {
  set driver NULL
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [lsearch -exact $core_flops $driver] < 0} {
    error "falling-edge flop [$inst getName] is not driven by a rising-edge core flop"
  }
  dict lappend ::falling_behind [$driver getName] $inst
}
puts "Scan: [llength $core_flops] rising-edge and [llength $falling_flops] falling-edge core flops and [llength $apb_flops] APB flops in the top"

# PARTITION SEGMENTS
# Each partition's four chains stay as they are. Chains 0 and 1 of a
# partition run one after the other, as do chains 2 and 3, since their pins
# on the north edge lie next to each other.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set segment_length 812
set pairs {}
foreach name $partitions {
  lappend pairs [list $name 0 1] [list $name 2 3]
}

# The RTL threads chains 0 to 3 through the partitions in turn. Those links
# are cut, and each partition chain is wired again below.
foreach name $partitions {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[string match {scan_in*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# ROUTE ORDER
# The top's core flops are ordered along one route round the die: up the
# west region, east along the north band, down the channel east of
# partition 3 and west along the south band. Each band is walked in columns
# whose direction alternates, so that hops stay short.
set first_partition [[$block findInst [lindex $partitions 0]] getBBox]
set ::north_edge [$first_partition yMax]
set ::south_edge [$first_partition yMin]
set ::column [expr {round(60.0 * $dbu)}]
set ::core [$block getCoreArea]

proc route_key {inst} {
  lassign [center $inst] x y
  if {$y >= $::north_edge} {
    set index [expr {($x - [$::core xMin]) / $::column}]
    set offset [expr {$index % 2 ? $::north_edge * 2 - $y : $y}]
    return [list 1 $index $offset]
  } elseif {$y < $::south_edge} {
    set index [expr {([$::core xMax] - $x) / $::column}]
    set offset [expr {$index % 2 ? -$y : $y}]
    return [list 2 $index $offset]
  } else {
    set index [expr {$y / $::column}]
    set offset [expr {$index % 2 ? -$x : $x}]
    return [list 0 $index $offset]
  }
}

set keyed {}
foreach inst $core_flops {
  lappend keyed [concat [route_key $inst] [list $inst]]
}
set route [lmap entry [lsort -command {apply {{a b} {
  foreach i {0 1 2} {
    set difference [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$difference != 0} {
      return [expr {$difference < 0 ? -1 : 1}]
    }
  }
  return 0
}}} $keyed] {lindex $entry 3}]

# CHAIN SHARES
# Eight chains of equal length: each takes two partition segments and a
# stretch of the route, counted with the falling-edge flops that follow its
# flops. Chain 7 also holds the 88 APB flops, so its stretch is the shorter
# one at the start of the route, by the APB pins.
proc weight {inst} {
  expr {1 + ([dict exists $::falling_behind [$inst getName]] ? [llength [dict get $::falling_behind [$inst getName]]] : 0)}
}
set total [expr {[llength $core_flops] + [llength $falling_flops] + [llength $apb_flops] + 16 * $segment_length}]
set target [expr {int(ceil($total / 8.0))}]
set stretches {}
set stretch {}
set count 0
set quota [expr {$target - [llength $apb_flops] - 2 * $segment_length}]
foreach inst $route {
  lappend stretch $inst
  incr count [weight $inst]
  if {$count >= $quota && [llength $stretches] < 7} {
    lappend stretches $stretch
    set stretch {}
    set count 0
    set quota [expr {$target - 2 * $segment_length}]
  }
}
lappend stretches $stretch
if {[llength $stretches] != 8} {
  error "the route gave [llength $stretches] stretches, not 8"
}

# Chain 7 takes the first stretch and partition 0's chains 2 and 3. The
# other chains take the later stretches in route order with the partition
# segments from west to east.
set chain_parts [dict create 7 [list [lindex $stretches 0] [lindex $pairs 1]]]
set segment_order [concat [lrange $pairs 0 0] [lrange $pairs 2 end]]
for {set chain 0} {$chain < 7} {incr chain} {
  dict set chain_parts $chain [list [lindex $stretches $chain+1] [lindex $segment_order $chain]]
}

# WIRING
# A chain is wired from its scan input through its partition segments and
# its stretch of top flops to its scan output. The stretch starts at the end
# nearer the partition's last scan output.
proc connect_input {element net} {
  lassign $element kind object pin
  if {$kind eq "flop"} {
    set iterm [$object findITerm SCD]
  } else {
    set iterm [$object findITerm $pin]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc element_output {element} {
  lassign $element kind object pin
  if {$kind eq "flop"} {
    return [output_net $object Q]
  }
  return [output_net $object $pin]
}

proc distance {inst x y} {
  lassign [center $inst] inst_x inst_y
  expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

proc pin_center {inst pin} {
  set box [[$inst findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A lockup latch holds the last bit of one clock domain for half a cycle,
# so that the next domain's first flop takes it on its next edge whatever
# the skew between the two clocks. It is clocked by the domain it follows
# and placed beside that domain's last flop.
proc lockup_latch {name clock_port near} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm GATE_N] connect [[$block findBTerm $clock_port] getNet]
  lassign [center $near] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $latch
}

proc finish_chain {chain previous last} {
  set block [ord::get_db_block]
  set out [port_net "scan_out\[$chain\]"]
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_tie_driver $driver
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out
  lassign [center $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Orders a list of flops with each falling-edge flop right behind its
# driver, and returns it as chain elements. The list ends on no falling-edge
# flop, no synchronizer's first stage and no flop behind a clock gate: the
# last flop drives the scan output, whose register the port skew counts, and
# a gated branch is not balanced with the others.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc may_end {inst ungated} {
  set name [$inst getName]
  expr {![first_stage $inst] && !($ungated && [gated $inst]) && ![dict exists $::falling_behind $name]
        && $name ni [concat {*}[lmap entry [dict values $::falling_behind] {lmap flop $entry {$flop getName}}]]}
}

# Where every flop of the list is gated (the APB flops), the gate is let be.
proc flop_elements {flops} {
  set order [with_falling $flops]
  foreach ungated {1 0} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0 && ![may_end [lindex $order $index] $ungated]} {incr index -1} {}
    if {$index >= 0} {
      break
    }
  }
  if {$index < 0} {
    error "no flop may end a chain among [llength $order] flops"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lmap inst $order {list flop $inst {}}
}

set apb_route [lmap entry [lsort -integer -index 0 [lmap inst $apb_flops {
  lassign [center $inst] x y
  list [expr {-$y}] $inst
}]] {lindex $entry 1}]
set apb_half [expr {[llength $apb_route] / 2}]

set report {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [dict get $chain_parts $chain] stretch pair
  lassign $pair partition first second
  set partition_inst [$block findInst $partition]
  lassign [pin_center $partition_inst "scan_out\[$second\]"] exit_x exit_y
  if {[distance [lindex $stretch end] $exit_x $exit_y] < [distance [lindex $stretch 0] $exit_x $exit_y]} {
    set stretch [lreverse $stretch]
  }
  set elements {}
  if {$chain == 7} {
    lappend elements {*}[flop_elements [lrange $apb_route 0 $apb_half-1]]
    lappend elements [list latch [lockup_latch scan_lockup_apb apb_clk [lindex $apb_route $apb_half-1]] {}]
  }
  lappend elements [list segment $partition_inst "scan_in\[$first\]"] [list segment_out $partition_inst "scan_out\[$first\]"]
  lappend elements [list segment $partition_inst "scan_in\[$second\]"] [list segment_out $partition_inst "scan_out\[$second\]"]
  lappend elements {*}[flop_elements $stretch]
  if {$chain == 7} {
    set last_core [lindex $elements end 1]
    lappend elements [list latch [lockup_latch scan_lockup_core core_clk $last_core] {}]
    lappend elements {*}[flop_elements [lrange $apb_route $apb_half end]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  set flops 0
  set last NULL
  foreach element $elements {
    lassign $element kind object pin
    switch $kind {
      flop {
        connect_input $element $previous
        set previous [output_net $object Q]
        set last $object
        incr flops
      }
      latch {
        connect_input [list latch $object D] $previous
        set previous [output_net $object Q]
        set last $object
      }
      segment {
        connect_input $element $previous
      }
      segment_out {
        set previous [output_net $object $pin]
        incr flops $segment_length
      }
    }
  }
  finish_chain $chain $previous $last
  lappend report [format "Scan: chain %d holds %s chains %d and %d and %d flops of the top, about %d flops, ends on %s" \
    $chain $partition $first $second [expr {$flops - 2 * $segment_length}] $flops [$last getName]]
}
puts [join $report "\n"]
