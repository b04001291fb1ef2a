# The floorplan stages' stop on constraints that match nothing (flow/common/unmatched.tcl), on the timer's messages
# in the file MESSAGES
source flow/common/unmatched.tcl
set file [open $::env(MESSAGES)]
set messages [read $file]
close $file
set unmatched [unmatched_constraints $messages]
foreach line $unmatched {
    puts "unmatched: $line"
}
if {[llength $unmatched] > 0} {
    puts "FAIL unmatched [llength $unmatched]"
    exit 1
}
puts "PASS unmatched 0"
