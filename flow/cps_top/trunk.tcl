# Clock trunk band

# An M6 band along the foot of the north strip, between the outermost tiles' clock pins, gets no global routing
# capacity for signal nets, so it stays free for the balanced clock trunk. A routing blockage there would stop
# pdngen's vias down to the rails, so every session that routes before the trunk sets the band anew.
proc keep_trunk_band {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cps_tile"} {
            set box [[$inst findITerm clk] getBBox]
            lappend pins [$box xMin] [$box xMax]
            set top [[$inst getBBox] yMax]
        }
    }
    set band [list [expr {double([tcl::mathfunc::min {*}$pins]) / $dbu}] [expr {double($top) / $dbu + 1.08}] \
        [expr {double([tcl::mathfunc::max {*}$pins]) / $dbu}] [expr {double($top) / $dbu + 2.36}]]
    set_global_routing_region_adjustment $band -layer M6 -adjustment 1.0
    return $band
}
