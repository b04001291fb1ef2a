# Scan chains of cps_top, stitched by location after global placement

# Scan flops on one clock port, as units in chain order: a synchronizer's first stage is followed at once by its
# second, so that no chain ends on a first stage and a first stage feeds no other flop.
proc scan_units {clock} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDF* [[$inst getMaster] getName]] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
            dict set flops [$inst getName] $inst
        }
    }

    set units {}
    dict for {name inst} $flops {
        if {[regexp {sync\.data_out} $name]} {
            continue
        }
        if {[regexp {^(.*sync)\.stage1(.*)$} $name -> prefix suffix]} {
            set second ${prefix}.data_out$suffix
            if {![dict exists $flops $second]} {
                error "synchronizer $name has no second stage $second"
            }
            lappend units [list $inst [dict get $flops $second]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# Units in columns of the given width from west to east, down one column and up the next.
proc serpentine {units column} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set index [expr {int($x / ($column * $dbu))}]
        lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Cuts the ordered units into pieces of about equal flop counts, only between units.
proc cut_units {units pieces} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set result {}
    set piece {}
    set count 0
    foreach unit $units {
        lappend piece {*}$unit
        incr count [llength $unit]
        if {[llength $result] < $pieces - 1 && $count >= $total * ([llength $result] + 1) / $pieces} {
            lappend result $piece
            set piece {}
        }
    }
    lappend result $piece
    return $result
}

# Each scan input takes the previous flop's output; returns the last flop's output net.
proc link_chain {source flops} {
    set net $source
    foreach inst $flops {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm QN] getNet]
    }
    return $net
}

# Removes a constant driver left without loads, and the tie cell behind it.
proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                return
            }
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                remove_unloaded [$iterm getInst]
            }
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# Chains 0 to 7 run through the top's clk flops into their tile's first chain, chain 8 through the pclk flops to
# its port. The clk flops are cut into eight pieces from west to east, and the tiles are taken in the same order.
# Port buffers stand already, so each chain starts on its input buffer's net and ends on its output buffer's input.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cps_tile"} {
            regexp {\[(\d+)} [$inst getName] -> index
            lassign [$inst getLocation] x y
            lappend tiles [list $x $index $inst]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]

    set pieces [cut_units [serpentine [scan_units clk] 10.0] [llength $tiles]]
    foreach tile $tiles piece $pieces {
        lassign $tile x index inst
        set first [$inst findITerm "scan_in\[0\]"]
        set source [$first getNet]
        $first disconnect
        $first connect [link_chain $source $piece]
        puts "scan chain $index: [llength $piece] flops, then [$inst getName]"
    }

    # The last chain's input has no load in the netlist, so it gets its buffer here.
    set chain [llength $tiles]
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set piece [lindex [cut_units [serpentine [scan_units pclk] 10.0] 1] 0]
    set last [link_chain [$port getNet] $piece]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports "scan_in\[$chain\]"]] \
        -buffer_name scan_in_${chain}_port -net_name scan_in_${chain}_buffered

    # The output buffer of its scan_out port takes the last flop in place of the constant.
    set driver {}
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set buffer_input {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set buffer_input $iterm
        }
    }
    if {$buffer_input eq ""} {
        error "scan_out\[$chain\] is driven by [[$driver getMaster] getName], not by a buffer"
    }
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $last
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            remove_unloaded [$iterm getInst]
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    puts "scan chain $chain: [llength $piece] flops, then scan_out\[$chain\]"
}
