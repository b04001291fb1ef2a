# cps_top global route behind the clock trees: the strips' overflow, and repair by global-route parasitics
set ::clock_tree_built 1
source flow/cps_top/setup.tcl
source flow/cps_top/repeaters.tcl
source flow/cps_top/trunk.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set reports $::env(BUILD)/reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_propagated_clock [all_clocks]

# global route
# M2 holds the cells' pin access, so it keeps room in hand. The layers above need none: a reserve of 0.1 on them
# left 113 tracks of overflow at the strips' pin rows, against 18 without. What overflow is left stays for the
# detailed router, and is reported by strip below. Clock nets keep to M6 and M7, whose low resistance took the
# trunk's delay to the farthest tile from 587 to 471 ps against M4 to M7.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3-M7 0.0
global_route -congestion_report_file $reports/groute_congestion.rpt -allow_congestion

# Tracks taken (wires and blockages), capacity and overflow for each layer of one stretch of the die, from the
# gcells whose centres lie in it.
proc report_strip {name y0 y1 file} {
    set grid [$::block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$::block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
    set total 0
    foreach layer {M2 M3 M4 M5 M6 M7} {
        set tech_layer [$::tech findLayer $layer]
        set capacity 0
        set usage 0
        set overflow 0
        set worst 0.0
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
            if {$y < $y0 || $y > $y1} {
                continue
            }
            for {set i 0} {$i < [llength $xs] - 1} {incr i} {
                set cell_capacity [$grid getCapacity $tech_layer $i $j]
                set cell_usage [$grid getUsage $tech_layer $i $j]
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                set overflow [expr {$overflow + max(0, $cell_usage - $cell_capacity)}]
                if {$cell_capacity > 0} {
                    set worst [expr {max($worst, double($cell_usage) / $cell_capacity)}]
                }
            }
        }
        set line [format "%-6s %-3s taken %8.0f of %8.0f tracks, %5.1f%%, worst gcell %5.1f%%, overflow %.0f" $name $layer \
            $usage $capacity [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0}] [expr {100 * $worst}] $overflow]
        puts $line
        puts $file $line
        set total [expr {$total + $overflow}]
    }
    return $total
}

# strips above and below the tiles, and the tile band between them, over the whole width
set bottom [[$block getDieArea] yMax]
set top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cps_tile"} {
        set bottom [expr {min($bottom, [[$inst getBBox] yMin])}]
        set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
}
set core [$block getCoreArea]
set file [open $reports/groute_strips.txt w]
set overflow [report_strip north $top [$core yMax] $file]
set overflow [expr {$overflow + [report_strip south [$core yMin] $bottom $file]}]
set overflow [expr {$overflow + [report_strip band $bottom $top $file]}]
close $file
puts "global route overflow: [format %.0f $overflow] tracks"

# timing on the routes' layers, before repair
estimate_parasitics -global_routing
report_stage groute_start

# The trunk's and the register tree's wires read longer on the routes than on the placement, so the balance is
# taken again before repair.
global_route -start_incremental
balance_trunk $::env(VIEWS)/cps_tile.slow.lib global_routing
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# Setup and hold repair on global-route parasitics. SLVT waits for the ECO: allowed here, repair made 37% of the
# cells SLVT. Design repair stays out: the placement's limits still hold, and here it buffers some 20,000 nets
# against crosstalk, which no limit asks for.
repair_timing -setup
unset_dont_touch [repeater_nets]
repair_timing -hold -hold_margin 6
set_dont_touch [repeater_nets]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_incremental.rpt
check_placement

# antennas
repair_antennas

estimate_parasitics -global_routing
report_stage groute

save_stage groute
