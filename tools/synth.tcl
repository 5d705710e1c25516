set options [dict merge {params {} blackboxes {} block_libs {} dont_use {} threads 8} $argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# LIBRARIES
# Slow corner only. The macros' views come last, since the first file sets the units.
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [dict get $options block_libs] {
    read_liberty $lib
}
foreach sram $srams {
    read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Without the technology LEF the wire load model of the library counts, which
# doubles the area of a large block.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
}

# CELLS
# The kit's own dont_use cells (the platform's list), the scan flops, which are
# swapped in after the floorplan, and the tri-state drivers, which the design
# has no use for. The frozen build uses every other cell of the kit as
# installed; the late kit update's bans are applied by the ECO alone, and
# by revision B of the top, which passes them in as dont_use.
set_dont_use [concat {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*} \
    [dict get $options dont_use]]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count [dict get $options threads]

# REGISTERS
# Every register of the RTL keeps its name, value and polarity, so that the
# register-by-register checks against the RTL pair them. Set before the outline
# is frozen, as it costs about 5% of cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set read_options [list -top $top]
foreach param [dict get $options params] {
    lappend read_options -parameter $param
}
foreach box [dict get $options blackboxes] {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}[dict get $options files]
link_design

# Clock gates that are always enabled stay only under dont_touch.
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]
if {[llength $gates]} {
    set_dont_touch $gates
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Port budgets count from the mean clock arrival at the registers, which the
# helper expresses only once a tree is built. A zero latency makes gatesyn count
# them from the registers' edge too, in place of the clock's source.
foreach clock [all_clocks] {
    set_clock_latency 0 $clock
}

# Sign-off derates every path by 5% for OCV, so synthesis aims at the derated
# path; without it the CORDIC adders came out 0.55 ns short at the top.
set_layout_estimate -figures {derate 0.05}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_estimate > $out/estimate.txt
report_checks -path_count 4 > $out/paths.txt
write_register_record $out/registers.tsv

# CELL COUNTS
# Black boxes have no area and are counted apart.
set counts [dict create cells 0 buffers 0 inverters 0 ties 0 registers 0 macros 0 blackboxes 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$cell_area eq ""} {
        dict incr counts blackboxes
        continue
    }
    set area [expr {$area + $cell_area}]
    dict incr counts cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts registers
    }
}
set report [open $out/cells.txt w]
puts $report "top $top"
puts $report "params [join [dict get $options params] ,]"
dict for {name value} $counts {
    puts $report "$name $value"
}
puts $report "cells_without_buffers [expr {[dict get $counts cells] - [dict get $counts buffers]}]"
puts $report "area_um2 [format %.1f $area]"
puts $report "worst_slack_ns [format %.3f [worst_slack -max]]"
close $report
