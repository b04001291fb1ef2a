# Clock trunk: the band kept for it during placement, and the trunk itself from the clk pin to the tiles

# An M6 band along the foot of the north strip, between the outermost tiles' clock pins, gets no global routing
# capacity while the cells are placed, so that the placer keeps room there for the balanced clock trunk. A routing
# blockage would stop pdngen's vias down to the rails.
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

# One trunk buffer at x, y (database units), driven by the given net; returns its output net.
proc trunk_buffer {name master x y input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::trunk_cells $name
    lappend ::trunk_nets ${name}_out
    return $output
}

# A balanced branch over tile clock pins in a row: a buffer at the pins' mean drives the two halves, and each
# buffer over two pins drives them itself, so every pin is as far from the branch's first buffer as any other.
proc trunk_branch {name pins y input} {
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set output [trunk_buffer $name $::trunk_cell $x $y $input]
    if {[llength $pins] <= 2} {
        foreach pin $pins {
            [lindex $pin 1] connect $output
        }
        return
    }
    set half [expr {[llength $pins] / 2}]
    trunk_branch ${name}_0 [lrange $pins 0 $half-1] $y $output
    trunk_branch ${name}_1 [lrange $pins $half end] $y $output
}

# The trunk: a root buffer under the clk pin drives a trunk head and a register head side by side. The head sends
# the clock west and east along the foot of the north strip through repeaters at most repeater_span apart, to a
# balanced branch over each side's tiles. The register head's net is the tap of the register tree.
proc build_trunk {repeater_span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::trunk_cells {}
    set ::trunk_nets {}
    set ::trunk_cell BUFx24_ASAP7_75t_R

    set port [$block findBTerm clk]
    set source [$port getNet]
    set box [$port getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]

    set sides {west {} east {}}
    set top 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cps_tile"} {
            set pin [$inst findITerm clk]
            set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0}]
            dict lappend sides [expr {$x < $middle ? "west" : "east"}] [list $x $pin [expr {abs($x - $middle)}]]
            set top [expr {max($top, [[$inst getBBox] yMax])}]
        }
    }

    # Every sink but the tiles leaves the port's net for the register tree.
    set root_y [expr {[$box yMin] - 4.32 * $dbu}]
    set y [expr {$top + 2.7 * $dbu}]
    set sinks [$source getITerms]
    set root [trunk_buffer clk_root BUFx24_ASAP7_75t_R $middle $root_y $source]
    set head [trunk_buffer clk_trunk_head $::trunk_cell [expr {$middle - 2.16 * $dbu}] $root_y $root]
    set registers [trunk_buffer clk_register_head $::trunk_cell [expr {$middle + 2.16 * $dbu}] $root_y $root]
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] getName] ne "cps_tile"} {
            $iterm disconnect
            $iterm connect $registers
        } else {
            $iterm disconnect
        }
    }

    dict for {side pins} $sides {
        set pins [lsort -real -index 2 $pins]
        set sign [expr {$side eq "west" ? -1 : 1}]
        set reach [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 2}]] / [llength $pins]}]
        set hops [expr {int(ceil($reach / ($repeater_span * $dbu)))}]
        set net $head
        for {set hop 1} {$hop < $hops} {incr hop} {
            set x [expr {$middle + $sign * $reach * $hop / $hops}]
            set net [trunk_buffer clk_trunk_${side}_repeater_$hop $::trunk_cell $x $y $net]
        }
        trunk_branch clk_trunk_$side [lsort -real -index 0 $pins] $y $net
    }
    return $registers
}

# Clock arrival at a pin at one scene, midway between early and late, in ps.
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]: $text"
    }
    return [expr {($early + $late) / 2}]
}

# The tile's insertion delay at its clock pin for a given input slew (ps), from the max_clock_tree_path arc of its
# timing view, by linear interpolation over the view's slew index.
proc tile_insertion {view slew} {
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "no max_clock_tree_path in $view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(%s\)[^\n]*\n[^\n]*\n\s*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "no slew index for $template in $view"
    }
    set index [split $index ,]
    set slew [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
    for {set i 1} {$i < [llength $index]} {incr i} {
        set x1 [lindex $index $i]
        if {$slew <= $x1} {
            set x0 [lindex $index $i-1]
            set y0 [lindex $values $i-1]
            set y1 [lindex $values $i]
            return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        }
    }
    return [lindex $values end]
}

# Parasitics for timing: estimated from the placement or the global routes, or extracted from the detailed routes.
proc refresh_parasitics {kind} {
    if {$kind ne "extracted"} {
        estimate_parasitics -$kind
        return
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(BUILD)/balance.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(BUILD)/balance.spef
    }
}

# How much later the tiles' registers, one trunk and one insertion delay behind the port, are clocked than the
# top's registers, in ps. The tile's insertion delay comes from its slow view at the slew that the trunk gives.
proc trunk_difference {view parasitics} {
    refresh_parasitics $parasitics
    set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == cps_tile" *] -filter "name == clk"]
    set trunk 0.0
    set insertion 0.0
    foreach pin $tile_pins {
        set trunk [expr {$trunk + [clock_arrival $pin slow] / [llength $tile_pins]}]
        set slew [get_property $pin slew_max_rise]
        set insertion [expr {$insertion + [tile_insertion $view $slew] / [llength $tile_pins]}]
    }
    set registers [mean_clock_arrival clk slow]
    set difference [expr {$trunk + $insertion - $registers}]
    puts [format "balance: trunk %.1f ps, tile insertion %.1f ps, registers %.1f ps, difference %.1f ps" \
        $trunk $insertion $registers $difference]
    return $difference
}

# One delay buffer of about 31 ps ahead of the register head, for a positive difference, or of the trunk head.
proc add_balance_buffer {difference} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set added 0
    foreach inst [$block getInsts] {
        if {[string match clk_balance_* [$inst getName]]} {
            incr added
        }
    }
    set heads [get_cells {clk_register_head clk_trunk_head}]
    unset_dont_touch $heads
    set head [$block findInst [expr {$difference > 0 ? "clk_register_head" : "clk_trunk_head"}]]
    lassign [$head getLocation] x y
    set input [$head findITerm A]
    set net [$input getNet]
    $input disconnect
    $input connect [trunk_buffer clk_balance_$added BUFx4_ASAP7_75t_R $x [expr {$y - 1.08 * $dbu}] $net]
    set_dont_touch $heads
    set_dont_touch [get_cells clk_balance_*]
}

# Delay buffers go in one at a time until the difference is within half of one.
proc balance_trunk {view parasitics} {
    for {set step 0} {$step < 40} {incr step} {
        set difference [trunk_difference $view $parasitics]
        if {abs($difference) < 16} {
            return
        }
        add_balance_buffer $difference
    }
}
