source [file join $::env(FLOW_SCRIPTS) plan.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SRAM CLOCKS
# Held off the net while the tree is built, and hung on a leaf of their own
# beside their registers afterwards, as in the frozen top.
set ::sram_clock_pins {}
foreach clock_port {core_clk apb_clk} {
  foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
    if {[string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::sram_clock_pins $iterm
    }
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

source [file join $::env(FLOW_SCRIPTS) top_b_wire_rc.tcl]
if {[info exists ::env(PNR_CTS_TCL)]} {
  source $::env(PNR_CTS_TCL)
}

# PLACES
set clock_net [[$block findBTerm core_clk] getNet]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lane_pair"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set pins {}
foreach inst $partitions {
  set box [[$inst findITerm core_clk] getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
}
set first [[lindex $partitions 0] getBBox]
set north_bottom [$first yMax]
set south_top [$first yMin]
set west_right [expr {[$first xMin] - round($plan(channel) * $dbu)}]
set east_channel [expr {([[[lindex $partitions end] getBBox] xMax] + [$core xMax]) / 2}]
set row [expr {round($plan(row_height) * $dbu)}]
set trunk_y [expr {[$core yMax] - 3 * $row}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# TRUNK
# An H in the top rows of the north band: the root below the pin drives a
# buffer midway between the four partitions' clock pins, which drives one
# branch west and one east, each with a repeater halfway, to the midpoint of
# partitions 0 and 1 and of partitions 2 and 3. Every segment is half a
# partition pitch, so the four drops below are reached alike.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set middle_x [expr {round([tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / double([llength $pins]))}]
set west_x [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}]
set east_x [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}]
set root [clock_buffer clock_trunk_root $buffer_master $pin_x $trunk_y $clock_net]
set middle [clock_buffer clock_trunk_middle $buffer_master $middle_x $trunk_y $root]
set west_half [clock_buffer clock_trunk_west1 $buffer_master [expr {($middle_x + $west_x) / 2}] $trunk_y $middle]
set east_half [clock_buffer clock_trunk_east1 $buffer_master [expr {($middle_x + $east_x) / 2}] $trunk_y $middle]
set west [clock_buffer clock_trunk_west $buffer_master $west_x $trunk_y $west_half]
set east [clock_buffer clock_trunk_east $buffer_master $east_x $trunk_y $east_half]

# DROPS
# Each partition's clock pin hangs alone on a buffer right above it.
set index 0
foreach inst $partitions pin $pins {
  lassign $pin x y
  set drop [clock_buffer clock_drop$index $buffer_master $x [expr {$y + 2 * $row}] [expr {$index < 2 ? $west : $east}]]
  set iterm [$inst findITerm core_clk]
  $iterm disconnect
  $iterm connect $drop
  incr index
}

# FEEDS
# The west region and the south band's west half are fed down the west
# region's east edge, and the south band's east half down the plain channel
# east of partition 3, each from a buffer at its top.
set west_feed [clock_buffer clock_feed_west $buffer_master [expr {$west_right - round(7.5 * $dbu)}] \
  [expr {$north_bottom + 2 * $row}] $west]
set east_feed [clock_buffer clock_feed_east $buffer_master $east_channel [expr {$north_bottom + 2 * $row}] $east]

# REGISTER GROUPS
# Every other sink of core_clk joins a group by place: nine slices of the
# north band, the west region north of the SRAMs and around them, and the
# south band's west and east halves. Each group hangs on a tap of its own,
# driven from the nearest trunk net or its feed, and the tree builder makes
# the branch below each tap. Taps stand outside the units' regions, in the
# top rows of the north band, on the west region's east edge or beside a
# region, since legalization moves a cell out of a region that it does not
# belong to.
proc outside_regions {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 10000 : [$box xMax] + 10000}]
      }
    }
  }
  return $x
}

set slice [expr {([$core xMax] - [$core xMin]) / 9}]
set sram_top 0
foreach iterm $::sram_clock_pins {
  set sram_top [expr {max($sram_top, [[[$iterm getInst] getBBox] yMax])}]
}
set groups {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match clock_trunk_* [[$iterm getInst] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  if {$y >= $north_bottom} {
    set group north[expr {min(8, ($x - [$core xMin]) / $slice)}]
  } elseif {$y < $south_top} {
    set group [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? "south_west" : "south_east"}]
  } elseif {$x < $west_right} {
    set group [expr {$y > $sram_top ? "west_north" : "west_srams"}]
  } else {
    error "clock sink [[$iterm getInst] getName] stands between the partitions"
  }
  dict lappend groups $group $iterm
}

set sources [dict create]
foreach net [list $root $middle $west_half $east_half $west $east] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set sources $net [[$iterm getInst] getLocation]
    }
  }
}
set tap_nets {}
dict for {group iterms} $groups {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  switch -glob $group {
    south_west - west_* {
      set source $west_feed
      set x [expr {$west_right - round(7.5 * $dbu)}]
    }
    south_east {
      set source $east_feed
      set x [outside_regions $x $y]
    }
    default {
      set source ""
      set best inf
      dict for {net place} $sources {
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$distance < $best} {
          set best $distance
          set source $net
        }
      }
      set y [expr {$trunk_y - $row}]
    }
  }
  set tap [clock_buffer clock_tap_$group $tap_master $x $y $source]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap
  }
  lappend tap_nets [$tap getName]
  puts [format "Clock tree: tap %s with %d sinks at %.0f %.0f um on %s" $group [llength $iterms] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$source getName]]
}

# The tree builder works on the taps, the nets behind the clock gates and
# the APB clock, and leaves the trunk, drops and feeds as they are.
set gated {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated [$net getName]
    }
  }
}
lappend ::env(CTS_ARGS) -clk_nets [concat $tap_nets $gated [[[$block findBTerm apb_clk] getNet] getName]]
puts "Clock tree: [llength $tap_nets] taps, [llength $gated] gated nets and the APB clock for the tree builder"

if {[info exists ::env(PNR_LEVEL_TCL)] && $::env(PNR_LEVEL_TCL) ne ""} {
  source $::env(PNR_LEVEL_TCL)
}
