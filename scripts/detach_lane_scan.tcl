lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel

# SCAN INPUTS OF THE LANES
# Each lane's scan inputs are tied to 0 again, as in the RTL. The chains
# that stitching threads through the lanes are no function of the design,
# and the proof compares each lane at its pins.
set count 0
set start 0
while {[regexp -indices -start $start {\mspb_lane\s+\S+\s*\(} $text instance]} {
  set end [string first ");" $text [lindex $instance 1]]
  set body [string range $text [lindex $instance 0] $end]
  set tied [regsub {\.scan_in\s*\((\{[^\}]*\}|[^()]*)\)} $body {.scan_in(8'h00)} body]
  if {$tied != 1} {
    puts stderr "detach_lane_scan: no scan_in connection in [string range $body 0 40]"
    exit 1
  }
  set text [string replace $text [lindex $instance 0] $end $body]
  set start [expr {[lindex $instance 0] + [string length $body]}]
  incr count
}
if {$count != 8} {
  puts stderr "detach_lane_scan: found $count lanes, not 8"
  exit 1
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
