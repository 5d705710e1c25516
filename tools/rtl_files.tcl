package require json

set level [lindex $argv 0]

# The design file given, else the level's own, else the top's if it names the
# level or holds it.
set candidates [list designs/$level.json design.json]
if {[llength $argv] > 1} {
    set candidates [list [lindex $argv 1]]
}
foreach candidate $candidates {
    if {![file exists $candidate]} {
        continue
    }
    set channel [open $candidate]
    set design [json::json2dict [read $channel]]
    close $channel
    set files [dict get $design files]
    if {[dict get $design top] eq $level || [lsearch -glob $files */$level.sv] >= 0} {
        puts [join $files " "]
        exit 0
    }
}

# No design file yet: every RTL file, wrappers first.
puts stderr "rtl_files: no design file lists $level, so every file in rtl/ is read"
set wrappers {rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/sram_256x16.sv rtl/sram_256x32.sv}
set rest [lsort [glob rtl/*.sv]]
puts [join [concat $wrappers [lmap file $rest {expr {$file in $wrappers ? [continue] : $file}}]] " "]
