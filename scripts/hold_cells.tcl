foreach name {NETLIST STDCELL_LIBERTY VIEWS OUT PATTERN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold cells: $name is not set"
    exit 1
  }
}
set out $::env(OUT)
set pattern $::env(PATTERN)
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref

proc fail {reason} {
  puts "FAIL hold cells: $reason"
  exit 1
}

# DESIGN
# Only the connections are used, so one corner serves.
set libraries [list $::env(STDCELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
                 $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $::env(VIEWS)/lane_pair_slow.lib]
foreach file [concat $libraries [list $::env(NETLIST)]] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design driggs_tsc

# PATH ENDS
# A hold cell's output is followed through buffers and inverters, which the
# layout also adds as repeaters, to the first other cell, macro pin or port.
proc repeater {instance} {
  set cell [get_lib_cells -of_objects $instance]
  expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc place {load} {
  lassign $load kind name
  if {$kind eq "port"} {
    if {[string match apb_* $name]} {
      return apb
    }
    return [expr {[string match fbus_* $name] ? "frame_bus" : "other"}]
  }
  set instance [get_cells -of_objects [get_pins $name]]
  if {[get_property $instance ref_name] eq "lane_pair"} {
    return partition
  }
  foreach {prefix group} {u_adc_input. lane_input u_frame_bus. frame_bus u_apb_bridge. apb} {
    if {[string first $prefix $name] == 0} {
      return $group
    }
  }
  return other
}

proc ends {instance} {
  set found {}
  set waiting [list $instance]
  set seen [dict create [get_full_name $instance] 1]
  while {[llength $waiting]} {
    set current [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach output [get_pins -of_objects $current -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set next [get_cells -of_objects $load]
        if {[repeater $next]} {
          if {![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend waiting $next
          }
        } else {
          lappend found [list pin [get_full_name $load]]
        }
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend found [list port [get_full_name $port]]
      }
    }
  }
  return $found
}

# COUNT
set groups {partition lane_input frame_bus apb other}
set titles {partition "links into the partitions" lane_input "lane input registers" frame_bus "frame bus" apb "APB" other "other"}
set prefixes {}
set count [dict create]
set mixed 0
set dangling 0
set others [dict create]
set at_ports [dict create]
file mkdir $out
set listing [open $out/hold_cells.tsv w]
puts $listing "instance\tcell\tgroup\tends"
foreach instance [get_cells *] {
  set name [get_full_name $instance]
  if {![regexp -- $pattern $name -> prefix]} {
    continue
  }
  if {$prefix ni $prefixes} {
    lappend prefixes $prefix
  }
  set places {}
  set loads [ends $instance]
  foreach load $loads {
    set group [place $load]
    if {$group ni $places} {
      lappend places $group
    }
  }
  if {![llength $loads]} {
    incr dangling
    set group other
  } else {
    # A cell whose loads end in several places counts once, in the first of
    # the groups in table order.
    set group [lindex [lmap candidate $groups { if {$candidate ni $places} continue; set candidate }] 0]
    if {[llength $places] > 1} {
      incr mixed
    }
  }
  foreach load $loads {
    if {[lindex $load 0] eq "port" && [place $load] eq $group} {
      dict incr at_ports $group
      break
    }
  }
  if {$group eq "other"} {
    foreach load $loads {
      regexp {^[^.\[/]+} [lindex $load 1] unit
      dict incr others [expr {[string index $unit 0] eq "_" ? "logic" : $unit}]
    }
  }
  dict incr count $group,$prefix
  dict incr count $group,all
  dict incr count all,$prefix
  dict incr count all,all
  puts $listing [join [list $name [get_property $instance ref_name] $group [join [lmap load $loads { lindex $load 1 }] " "]] \t]
}
close $listing
if {![dict exists $count all,all]} {
  fail "no instance matches $pattern in $::env(NETLIST)"
}

# TABLE
set prefixes [lsort $prefixes]
set lines [list "hold cells by path end, $::env(NETLIST)" ""]
lappend lines [format "%-28s %8s[string repeat { %10s} [llength $prefixes]]" "path end" "cells" {*}$prefixes]
foreach group [concat $groups all] {
  set row [list [expr {$group eq "all" ? "all" : [dict get $titles $group]}]]
  foreach prefix [concat all $prefixes] {
    lappend row [expr {[dict exists $count $group,$prefix] ? [dict get $count $group,$prefix] : 0}]
  }
  lappend lines [format "%-28s %8d[string repeat { %10d} [llength $prefixes]]" {*}$row]
}
lappend lines ""
set ranked [lsort -stride 2 -index 1 -integer -decreasing $others]
lappend lines "other, by the unit or port where a load ends (largest eight): [join [lmap {unit number} [lrange $ranked 0 15] { list $unit $number }] {, }]"
lappend lines "cells that end at a port: [join [lmap group $groups { if {![dict exists $at_ports $group]} continue; string cat [dict get $titles $group] " " [dict get $at_ports $group] }] {, }]"
lappend lines "cells whose loads end in more than one group: $mixed (counted in the first)"
lappend lines "cells with no load: $dangling (counted as other)"
set handle [open $out/hold_cells.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
