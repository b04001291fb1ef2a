# Scan flop swap

# The kit's scan twin of a flop (DFFHQNx2 to SDFHx2), or an empty string for a cell that has none.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        return SDF${edge}${drive}_ASAP7_75t_${vt}
    }
    return ""
}

# Each scan input takes its own flop's output until the chains are stitched after global placement, so that none floats.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne ""} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set master [$db findMaster [scan_twin [[$inst getMaster] getName]]]
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_qn]
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        [$scan findITerm CLK] connect $clock
        [$scan findITerm D] connect $data
        [$scan findITerm QN] connect $output
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $output
    }
    return [llength $flops]
}

# Stitch the scan flops into chains by location, after global placement. The core is cut into as many columns as
# there are chains, each holding an equal share of the flops. A chain runs down the left half of its column and up
# the right half, so that it starts and ends near the scan ports on the north edge. Within a band of rows the order
# runs across and back, to keep every link short.
proc stitch_scan_chains {chains in_port out_port {band 2.7}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band [expr {round($band * $dbu)}]

    set flops {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL"} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set column [lrange $flops $first $last]
        set middle [expr {[llength $column] / 2}]

        # down the left half, up the right half
        set order {}
        foreach half [list [lrange $column 0 [expr {$middle - 1}]] [lrange $column $middle end]] \
                direction {down up} {
            set keyed {}
            foreach flop $half {
                lassign $flop inst x y
                set row [expr {$y / $band}]
                if {$direction eq "down"} {
                    set row [expr {-$row}]
                }
                set across [expr {$row % 2 == 0 ? $x : -$x}]
                lappend keyed [list $inst $row $across]
            }
            foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
                lappend order [lindex $flop 0]
            }
        }

        # scan input port, through its port buffer if it has one
        set net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {[$load isInputSignal] && [string match BUF* [$master getName]]} {
                set net [[[$load getInst] findITerm Y] getNet]
            }
        }
        foreach inst $order {
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $net
            set net [[$inst findITerm QN] getNet]
        }

        # The port's buffer, or its driver in the netlist, takes the last flop's output in place of a constant.
        set port_net [[$block findBTerm "$out_port\[$chain\]"] getNet]
        set driver [[$port_net getFirstOutput] getInst]
        set input [lindex [lmap term [$driver getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }] 0]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        remove_dead_drivers $old

        lappend lengths [llength $order]
    }
    return $lengths
}

# Remove a net that has no load left, with its driving cell, and so on backwards while that leaves more such nets.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        if {[llength $loads] > 0} {
            return
        }
        set output [$net getFirstOutput]
        set next "NULL"
        if {$output ne "NULL"} {
            set driver [$output getInst]
            set inputs [lmap term [$driver getITerms] {expr {[$term isInputSignal] ? [$term getNet] : [continue]}}]
            if {[llength $inputs] == 1} {
                set next [lindex $inputs 0]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}
