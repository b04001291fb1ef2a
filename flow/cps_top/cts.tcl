# cps_top clock trees: the clk trunk to the tiles, the register trees of clk and pclk, the memories on the register
# tree, then setup and hold repair behind the trees
source flow/cps_top/setup.tcl
source flow/cps_top/repeaters.tcl
source flow/cps_top/trunk.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set reports $::env(BUILD)/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder would give the memories a macro tree of their own, clocked well before the registers that
# they talk to, so they leave the clock while the trees are built and join the register tree after.
set memories {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend memories $pin
        $pin disconnect
    }
}

# trunk
# Repeaters stand at most 120 um apart, where BUFx24 still gives sharp edges on M6.
set register_tap [build_trunk 120.0]
detailed_placement
foreach name $::trunk_cells {
    [$block findInst $name] setPlacementStatus FIRM
}

# The trunk's nets are routed at twice the spacing, against coupling; wider wires would only add capacitance.
create_ndr -name clock_trunk -spacing *2
foreach name $::trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}

# register trees: clk's behind its register head, pclk's from its port
# The kit's value for clock wires is 51 ohm/um; M5's 19 comes nearer the M6 and M7 that clock nets are routed on.
# Skew is bounded, or the builder spends it on timing and the registers drift from the mean that the balance aims at.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [list [$register_tap getName] [[[$block findBTerm pclk] getNet] getName]] \
    -max_skew 30 -sink_clustering_size 24
puts "trunk: [llength $::trunk_cells] buffers"

# Each memory gets a leaf buffer of its own beside its clock pin, driven from the same level of clk's register
# tree as the leaf that passes nearest to the pin, so that it is clocked with those registers and loads no leaf.
proc in_register_tree {inst tap} {
    for {set level 0} {$level < 40} {incr level} {
        set net [[$inst findITerm A] getNet]
        if {$net eq $tap} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set places {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend places [[$iterm getInst] getLocation]
        }
    }
    if {[llength $places] > 0 && $driver ne "" && [in_register_tree $driver $register_tap]} {
        lappend leaves [list $driver $places]
    }
}
set index 0
foreach pin $memories {
    set box [$pin getBBox]
    set best ""
    foreach leaf $leaves {
        foreach place [lindex $leaf 1] {
            lassign $place x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best eq "" || $distance < $best_distance} {
                set best [lindex $leaf 0]
                set best_distance $distance
            }
        }
    }
    set name [[$pin getInst] getName]
    set leaf [odb::dbInst_create $block [$best getMaster] clk_memory_$index]
    incr index
    $leaf setLocation [$box xMin] [$box yMin]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block [$leaf getName]_out]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    $pin connect $net
    puts "$name clocked by [$leaf getName], beside the leaf [$best getName]"
}
global_connect
detailed_placement

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Balance: the tiles' registers, one trunk and one insertion delay behind the port, are clocked with the top's
# registers.
balance_trunk $::env(VIEWS)/cps_tile.slow.lib placement
detailed_placement
set_dont_touch [get_cells $::trunk_cells]

# Port budgets count from the registers' mean arrival, which the balance has moved.
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt
report_stage cts_tree

# setup repair at the slow corner
repair_timing -setup
detailed_placement

# Hold is repaired at the fast corner with 6 ps in hand for what routing and extraction take.
estimate_parasitics -placement
unset_dont_touch [repeater_nets]
repair_timing -hold -hold_margin 6
set_dont_touch [repeater_nets]
detailed_placement
check_placement

# timing behind the trees
estimate_parasitics -placement
report_stage cts

save_stage cts
