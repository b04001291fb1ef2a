# Repeaters of the broadcast and result buses

# Each bit of a side's broadcast bus becomes a chain of repeaters along the north strip: one beside each tile's
# pin, from the center outward, and enough between the launch register and the first tile that no stage drives
# more than span microns of wire, counted from the launch registers at the middle of the die. Each repeater then
# drives one tile pin and the wire to the next tile. A bit's repeaters stand over its pins in one of the strip's
# first rows, the bits dealt out over that many rows, so that the bus spreads over the strip's height rather than
# crowding the tiles' pin edge. Returns the repeaters' names.
proc build_broadcast_repeaters {master span rows} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set cell [$db findMaster $master]
    set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2.0}]
    set core [$block getCoreArea]
    set row [expr {round(0.27 * $dbu)}]
    set site [expr {round(0.054 * $dbu)}]

    set sides {west {} east {}}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cps_tile"} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
            dict lappend sides [expr {$x < $middle ? "west" : "east"}] [list [expr {abs($x - $middle)}] $inst]
        }
    }

    set repeaters {}
    dict for {side tiles} $sides {
        set tiles [lmap tile [lsort -real -index 0 $tiles] {lindex $tile 1}]
        foreach mterm [[[lindex $tiles 0] getMaster] getMTerms] {
            set name [$mterm getName]
            if {![string match bc_data* $name]} {
                continue
            }
            regexp {\[(\d+)\]} $name -> bit
            set pins [lmap tile $tiles {$tile findITerm $name}]
            set source [[lindex $pins 0] getNet]
            if {$source eq "NULL"} {
                continue
            }
            set driver [$source getFirstOutput]
            if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                continue
            }

            # repeaters ahead of the first tile, then one at each tile
            set places {}
            set first [lindex $pins 0]
            set x1 [expr {([[$first getBBox] xMin] + [[$first getBBox] xMax]) / 2.0}]
            set strip [expr {[[[lindex $tiles 0] getBBox] yMax] + 1.08 * $dbu - [$core yMin]}]
            set y1 [expr {[$core yMin] + $row * (int(ceil($strip / $row)) + $bit % $rows)}]
            set hops [expr {max(1, int(ceil(abs($x1 - $middle) / ($span * $dbu))))}]
            for {set hop 1} {$hop < $hops} {incr hop} {
                lappend places [list [expr {$middle + ($x1 - $middle) * $hop / $hops}] $y1 ""]
            }
            foreach pin $pins {
                set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0}]
                lappend places [list $x $y1 $pin]
            }

            foreach pin $pins {
                $pin disconnect
            }
            set net $source
            set index 0
            foreach place $places {
                lassign $place x y pin
                set repeater bc_${side}_repeater_${bit}_$index
                set inst [odb::dbInst_create $block $cell $repeater]
                $inst setLocation [expr {[$core xMin] + $site * round(($x - [$core xMin]) / $site)}] [expr {round($y)}]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                set net [odb::dbNet_create $block ${repeater}_out]
                [$inst findITerm Y] connect $net
                if {$pin ne ""} {
                    $pin connect $net
                }
                lappend repeaters $repeater
                incr index
            }
        }
    }
    return $repeaters
}

# Repeaters on the result chains, after global placement: every net from a tile's result pin or from an OR stage
# to the next stage or the collector, 20 um long or more, gets a repeater beside its driver, which is weak, and
# more along its way, at most span microns apart. Each such net's repeaters stand in one of the south strip's
# first rows, the nets dealt out over that many rows, below the OR stages' fences. Returns the repeaters' names.
proc build_result_repeaters {master span rows} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set row [expr {round(0.27 * $dbu)}]
    set chain 0
    set cell [[ord::get_db] findMaster $master]

    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq "cps_tile"} {
            foreach iterm [$inst getITerms] {
                if {[string match tr_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        } elseif {[string match *u_result_or/* $name]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend nets [$iterm getNet]
                }
            }
        }
    }

    set repeaters {}
    set index 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {$driver eq "NULL" || [llength $loads] != 1} {
            continue
        }
        set load [lindex $loads 0]
        lassign [$driver getAvgXY] found x0 y0
        lassign [$load getAvgXY] found x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length < 20 * $dbu} {
            continue
        }
        set hops [expr {int(ceil($length / ($span * $dbu)))}]
        set y [expr {[$core yMin] + $row * ($chain % $rows)}]
        incr chain
        $load disconnect
        set source $net
        for {set hop 0} {$hop < $hops} {incr hop} {
            set repeater result_repeater_$index
            incr index
            set inst [odb::dbInst_create $block $cell $repeater]
            $inst setLocation [expr {round($x0 + ($x1 - $x0) * $hop / $hops)}] $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $source
            set source [odb::dbNet_create $block ${repeater}_out]
            [$inst findITerm Y] connect $source
            lappend repeaters $repeater
        }
        $load connect $source
    }
    return $repeaters
}

# The nets from the tiles' result pins and from the OR stages, which the result repeaters split
proc result_nets {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == cps_tile" *] -filter "name =~ tr_*"]
    set outputs [get_pins -of_objects [get_cells -hierarchical *.u_result_or/*] -filter "direction == output"]
    return [get_nets -of_objects [concat $pins $outputs]]
}

# Buffers on those nets
proc result_net_buffers {} {
    set buffers {}
    foreach pin [get_pins -of_objects [result_nets] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            lappend buffers [get_full_name $cell]
        }
    }
    return [lsort -unique $buffers]
}

# The nets that the bus repeaters drive, which setup repair leaves alone and hold repair may delay.
proc repeater_nets {} {
    return [get_nets -of_objects [get_pins -of_objects [get_cells {bc_*_repeater_* result_repeater_*}] \
        -filter "direction == output"]]
}
