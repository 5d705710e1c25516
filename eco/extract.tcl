foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# PORT BUDGET REFERENCES
# The constraints, read on this corner alone as sign-off reads them, name
# the register clock pin that each clock's budgets count from.
if {[info exists ::env(REFERENCE_OUT)]} {
  foreach lib $::env(REFERENCE_LIBS) {
    read_liberty $lib
  }
  read_spef $::env(EXTRACT_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(REFERENCE_SDC)
  set file [open $::env(REFERENCE_OUT) w]
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    puts $file [list $clock [get_full_name $pin]]
  }
  close $file
}
