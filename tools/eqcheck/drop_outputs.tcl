lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# Only the top module's header and declarations change.
if {![regexp -indices "module\\s+\\\\?$top\\s*\\(" $text start]} {
    puts stderr "drop_outputs: no module $top in $source"
    exit 1
}
set open [lindex $start 1]
set close [string first ")" $text $open]
set header [string range $text $open+1 $close-1]
set body [string range $text $close end]
foreach port $ports {
    set names [lmap name [split $header ,] {
        expr {[string trim $name] eq $port ? [continue] : $name}
    }]
    if {[llength $names] == [llength [split $header ,]]} {
        puts stderr "drop_outputs: $top has no port $port"
        exit 1
    }
    set header [join $names ,]

    # The port becomes a plain wire, so its drivers stay connected.
    if {![regsub "\\moutput(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?$port\\s*;)" $body {wire\1} body]} {
        puts stderr "drop_outputs: no output declaration of $port"
        exit 1
    }
}

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 $open]$header$body"
close $channel
