# cps_top global route, with the overflow of the north and south strips and timing on the routed layers
source flow/cps_top/setup.tcl
source flow/cps_top/trunk.tcl
source flow/common/save.tcl

set reports $::env(BUILD)/reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The route is kept with its overflow, so that the strips' figures below are seen in every run.
keep_trunk_band
global_route -allow_congestion

# Tracks taken (wires and blockages), capacity and overflow for each layer of one stretch of the die, from the
# gcells whose centres lie in it.
proc report_strip {name y0 y1 file} {
    set grid [$::block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set die [$::block getDieArea]
    lappend xs [$die xMax]
    lappend ys [$die yMax]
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
    }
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
report_strip north $top [$core yMax] $file
report_strip south [$core yMin] $bottom $file
report_strip band $bottom $top $file
close $file

# timing on the layers of the routes, before timing repair
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} > $reports/groute_setup.txt
report_worst_slack -max
report_tns -max

save_stage groute
