lassign $argv source target top
set ports [lrange $argv 3 end]

set channel [open $source]
set text [read $channel]
close $channel

# The ports leave the module's header and become wires, so that their
# drivers stay in the netlist.
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]
foreach port $ports {
  regsub -all "\\m$port\\M\\s*,\\s*" $header "" header
  regsub -all ",\\s*\\m$port\\M(\\s*\\))" $header {\1} header
}
set text [string replace $text $header_start $header_end $header]
foreach port $ports {
  if {![regsub -all "output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port\\s*;" $text "wire\\1 $port;" text]} {
    puts stderr "remove_ports.tcl: no output $port in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
