# =============================================================================
# remove_port.tcl : netlist copy without one output port
# =============================================================================

# Arguments: netlist in, netlist out, top module, port. The port stays as an
# inner net, so that whatever drives it is kept and read by nothing.
lassign $argv source target top port

set file [open $source r]
set text [read $file]
close $file

# Port list of the top
set start [string first "module $top" $text]
if {$start < 0} {
    set start [string first "module \\$top " $text]
}
if {$start < 0} {
    puts stderr "remove_port: no module $top in $source"
    exit 1
}
set stop [string first ";" $text $start]
set header [string range $text $start $stop]
set count [regsub -all "(\[(,\]\\s*)${port}\\s*,\\s*" $header {\1} header]
if {$count == 0} {
    incr count [regsub "\\s*,\\s*${port}(\\s*\\))" $header {\1} header]
}
if {$count != 1} {
    puts stderr "remove_port: port $port is not in the port list of $top"
    exit 1
}

# Declaration of the port, as a wire
set body [string range $text [expr {$stop + 1}] end]
set count [regsub "(^|\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)${port}\\s*;" \
    $body "\\1\\2wire\\3${port};" body]
if {$count != 1} {
    puts stderr "remove_port: no output declaration of $port in $top"
    exit 1
}

set file [open $target w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$header$body
close $file
