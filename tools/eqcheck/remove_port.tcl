# Usage: tclsh remove_port.tcl NETLIST COPY TOP PORT
# Writes a copy of a gate netlist in which PORT is no longer a port of module
# TOP but a plain wire, so that its drivers stay and nothing reads it.
lassign $argv netlist copy top port
if {$port eq "" || [llength $argv] != 4} {
    puts stderr "usage: tclsh remove_port.tcl NETLIST COPY TOP PORT"
    exit 2
}

set channel [open $netlist r]
set text [read $channel]
close $channel

# HEADER
set start [string first "module $top" $text]
if {$start < 0} {
    puts stderr "remove_port: module $top not found in $netlist"
    exit 1
}
set open [string first "(" $text $start]
set close [string first ");" $text $open]
set names [lmap name [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ","] { string trim $name }]
set kept [lsearch -all -inline -exact -not $names $port]
if {[llength $kept] != [llength $names] - 1} {
    puts stderr "remove_port: $port is not a port of $top"
    exit 1
}
set text [string replace $text [expr {$open + 1}] [expr {$close - 1}] [join $kept ", "]]

# DECLARATION
set end [string first "endmodule" $text $start]
set body [string range $text $start $end]
set pattern "(\n\\s*)(output|input|inout)(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)[string map {[ \\[ ] \\] . \\. * \\*} $port]\\s*;"
if {[regsub $pattern $body "\\1wire\\3$port;" body] != 1} {
    puts stderr "remove_port: no single declaration of $port in $top"
    exit 1
}

set text [string replace $text $start $end $body]

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
