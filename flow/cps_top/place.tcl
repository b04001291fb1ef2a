# cps_top placement of the top's own cells around the fixed tiles and memories, scan chains, and design and setup
# repair at the slow corner
source flow/cps_top/setup.tcl
source flow/cps_top/trunk.tcl
source flow/cps_top/scan.tcl
source flow/cps_top/repeaters.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set reports $::env(BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]

# port buffers
buffer_ports

# constraint gaps
# The timer only warns of an unconstrained endpoint, an unclocked register or a port without a delay, so the flow
# stops on any of them here. rst_n and presetn assert asynchronously and are bounded by a maximum delay instead
# of an input delay.
set gaps {}
foreach check {-no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks} {
    if {![check_setup $check]} {
        lappend gaps $check
    }
}
with_output_to_variable text {check_setup -verbose -no_input_delay}
set undelayed {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> name] && $name ni {rst_n presetn}} {
        lappend undelayed $name
    }
}
if {[llength $gaps] > 0 || [llength $undelayed] > 0} {
    check_setup -verbose > $reports/place_gaps.txt
    error "the constraints leave gaps ([join $gaps] [lrange $undelayed 0 4]), listed in $reports/place_gaps.txt"
}

# Broadcast repeaters, BUFx12f on at most 120 um of wire each, over 120 of the north strip's 166 rows. They stay
# where they were put while the other cells are placed, or the placer would bunch them up and take them for inner
# buffers. No repair resizes them, and only hold repair buffers their wires.
set repeaters [build_broadcast_repeaters BUFx12f_ASAP7_75t_L 120.0 120]
global_connect
puts "broadcast repeaters: [llength $repeaters]"
set_dont_touch [get_cells $repeaters]
foreach name $repeaters {
    [$block findInst $name] setPlacementStatus FIRM
}

# global placement
# The cells fill about a twentieth of the free rows, so a high target density keeps each group close to its pins.
keep_trunk_band
global_placement -timing_driven -routability_driven -density 0.70
foreach name $repeaters {
    [$block findInst $name] setPlacementStatus PLACED
}

# scan chains by location
stitch_scan_chains

# Timed placement buffers long nets and keeps the buffers. On the result chains one such buffer stood beside a tile
# pin and drove 180 um as a BUFx2 (run top-07), so they come out first. Left untouched instead, the result nets drew
# the collector's registers off the middle (run top-08).
for {set round 0} {$round < 8} {incr round} {
    set buffers [result_net_buffers]
    if {[llength $buffers] == 0} {
        break
    }
    remove_buffers {*}$buffers
}

# Result repeaters, BUFx12f on at most 100 um of wire each, over 40 of the 44 rows of the south strip below the OR
# stages' fences. The OR gates then drive only their repeaters. They take the strongest size here and stay as they
# are, in their fences under the tiles: repair would rebuild them as new cells that no fence holds.
set repeaters [concat $repeaters [build_result_repeaters BUFx12f_ASAP7_75t_L 100.0 40]]
global_connect
set_dont_touch [get_cells $repeaters]
set_dont_touch [repeater_nets]
set_dont_touch [result_nets]
foreach cell [get_cells -hierarchical *.u_result_or/*] {
    if {[string match OR2x* [get_property $cell ref_name]]} {
        replace_cell $cell OR2x6_ASAP7_75t_L
    }
}
set_dont_touch [get_cells -hierarchical *.u_result_or/*]
puts "bus repeaters: [llength $repeaters]"

# slew, capacitance and fan-out
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
check_placement

# supplies
# check_power_grid stops on rails and straps cut off from the feed points. A cell whose supply pin is on no net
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
estimate_parasitics -placement
report_stage place_drv

# setup repair
repair_timing -setup
detailed_placement
check_placement

# placed timing
estimate_parasitics -placement
report_stage place

save_stage place
