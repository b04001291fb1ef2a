# cps_tile placement: scan chains, design rule repair and setup repair at the slow corner
source flow/cps_tile/setup.tcl
source flow/common/scan.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set reports $::env(BUILD)/reports
file mkdir $reports

# port buffers
buffer_ports

# constraint gaps
# The timer only warns of an unconstrained endpoint, an unclocked register or a port without a delay, so the flow
# stops on any of them here.
if {![check_setup]} {
    check_setup -verbose > $reports/place_gaps.txt
    error "the constraints leave gaps, listed in $reports/place_gaps.txt"
}

# global placement
# Nets are weighted by timing, but the placer's own sizing and buffering stay off until timing repair.
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven -density 0.70

# scan chains by location
puts "scan chains: [stitch_scan_chains 4 scan_in scan_out]"

# slew, capacitance and fan-out
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement

# supplies
# check_power_grid stops on rails and straps cut off from the supply pins. A cell whose supply pin is on no net
# passes that check, so those are looked for too.
foreach net {VDD VSS} {
    check_power_grid -net $net
}
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$pin getMTerm] getName]
        }
    }
}
if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins on no net, such as [lrange $unconnected 0 4]"
}

# placed timing, before timing repair
estimate_parasitics -placement
report_stage place_drv

# setup repair, SLVT allowed
unset_dont_use *_ASAP7_75t_SL
set_dont_use $barred_cells
repair_timing -setup
detailed_placement

# power recovery
# Slack that the paths do not need goes back to leakage and area, which also takes SLVT cells out again.
estimate_parasitics -placement
repair_timing -recover_power 100
detailed_placement
check_placement

# placed timing
estimate_parasitics -placement
report_stage place

save_stage place
