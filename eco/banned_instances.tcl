set netlists [lassign $argv banned_file]
if {![llength $netlists]} {
  puts "FAIL banned instances: no netlist given"
  exit 2
}
set file [open $banned_file]
set banned [split [string trim [read $file]] "\n"]
close $file
if {![llength $banned]} {
  puts "FAIL banned instances: $banned_file lists no cell"
  exit 2
}

# INSTANCES
# A cell instance is a line that starts with a cell name and an instance
# name, plain or escaped, ahead of its pin list.
set status 0
foreach netlist $netlists {
  if {![file readable $netlist]} {
    puts "FAIL banned instances: no $netlist"
    set status 1
    continue
  }
  set file [open $netlist]
  set text [read $file]
  close $file
  set instances 0
  set found {}
  foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $text] {
    if {$cell eq "module"} {
      continue
    }
    incr instances
    if {$cell in $banned} {
      lappend found "$cell [string trimleft $name \\]"
    }
  }
  if {$instances == 0} {
    puts "FAIL banned instances: no cell instance read from $netlist"
    set status 1
  } elseif {[llength $found]} {
    foreach entry [lrange $found 0 19] {
      puts "  banned: $entry"
    }
    puts "FAIL banned instances: [llength $found] of $instances in $netlist"
    set status 1
  } else {
    puts "PASS banned instances: none of $instances in $netlist"
  }
}
exit $status
