# TIMING BY CORNER
# The placed lane's reports are written again for this stage, in a folder
# of its own, with the worst paths at each corner beside them.
set ::env(REPORTS_DIR) [file join $::env(REPORTS_DIR) $stage]
source [file join [file dirname [info script]] report.tcl]

set corners [report_file corners.txt]
set channel [open $corners w]
close $channel
foreach corner {ss ff} {
  foreach side {max min} {
    set channel [open $corners a]
    puts $channel "== $corner $side"
    close $channel
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $corners
    report_checks -path_delay $side -scenes $corner -group_path_count 20 -format end -digits 1 >> $corners
  }
}
report_clock_skew -setup > [report_file clock_skew.txt]
report_clock_skew -hold >> [report_file clock_skew.txt]
