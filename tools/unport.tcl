# tclsh tools/unport.tcl NETLIST PORT OUTPUT
# turns an output port of the top into an inner wire, so that a copy of a netlist
# with stitched scan chains can be compared with a reference that lacks the port
lassign $argv source port target

set file [open $source]
set text [read $file]
close $file

# port list of the first module
set start [string first "(" $text]
set end [string first ");" $text $start]
set ports [string range $text $start $end]
regsub -all "\[ \t\n\]*\\\\?$port\[ \t\n\]*,|,\[ \t\n\]*\\\\?$port\[ \t\n\]*(?=\\))" $ports "" ports
set text [string replace $text $start $end $ports]

# declaration
if {![regsub "output(\[ \t\]+\\\[\[0-9\]+:\[0-9\]+\\\])?\[ \t\]+$port\[ \t\]*;" $text "wire\\1 $port;" text]} {
    puts stderr "unport: no output $port in $source"
    exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
