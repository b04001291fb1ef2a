# Holds a placed cps_top and its flow settings to the floorplan and scan targets

# the specification's targets for the top
set utilization_target 52.0
set utilization_tolerance 2.0
set channel_limit 12.0
set north_pins {clk rst_n quad_* prim_*}
set south_pins {res_*}
set west_pins {apb_* pclk presetn scan_* test_mode}
set middle_pins {clk rst_n}
set middle_reach 5.0
# ASAP7's flops with an asynchronous reset have no scan twin, so these stay out of the chains: the two reset
# synchronizers, and the crossing's flops that their domain's reset clears at once
set asynchronous_flops {DFFASRHQN*}
set unscanned_names {u_reset.u_sync.* u_preset.u_sync.* u_apb_target.xfer_req* u_command.xfer_ack*
                     u_command.crossing_ready* u_command.crossing_bank* u_command.bank_request*}

set failures 0

proc check {passed text} {
    puts [expr {$passed ? "ok    " : "FAIL  "}]$text
    if {!$passed} {
        incr ::failures
    }
}

proc note {text} {
    puts "note  $text"
}

proc listed {names} {
    if {[llength $names] == 0} {
        return ""
    }
    return ", not: [join [lrange $names 0 4]]"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [regsub {\[\d+\]$} $name {}]]} {
            return 1
        }
    }
    return 0
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MEMORY_LEFS) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# flow settings and limits
set flow_text ""
foreach file [lsort [glob $::env(FLOW)/*.tcl]] {
    set channel [open $file]
    append flow_text [read $channel] \n
    close $channel
}
set channel [open $::env(LIMITS)]
set limits_text [read $channel]
close $channel
regexp {top_layer\s*=\s*"(M\d+)"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d+)"} $limits_text -> supply_layer

set setting ""
regexp -line {^set utilization (\S+)} $flow_text -> setting
check [expr {$setting ne "" && abs(100 * $setting - $utilization_target) < 1e-6}] \
    "flow utilization setting [expr {$setting eq "" ? "missing" : 100 * $setting}]%, target $utilization_target%"
set signal_top ""
regexp {set_routing_layers -signal M\d+-(M\d+)} $flow_text -> signal_top
check [expr {$signal_top eq $top_layer}] "flow signal layers up to $signal_top, top layer $top_layer"
set pin_layer ""
regexp {define_pdn_grid -name core [^\n]*-pins (M\d+)} $flow_text -> pin_layer
check [expr {$pin_layer eq $supply_layer}] "flow supply pin layer $pin_layer, top supply layer $supply_layer"
set halo 0
regexp -line {^set halo (\S+)} $flow_text -> halo

# instances by kind
set tiles {}
set memories {}
set cells {}
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
        lappend unplaced [plain [$inst getName]]
    }
    if {[$master getName] eq "cps_tile"} {
        lappend tiles $inst
    } elseif {[$master isBlock]} {
        lappend memories $inst
    } else {
        lappend cells $inst
    }
}
check [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced instances[listed $unplaced]"
set loose {}
foreach inst [concat $tiles $memories] {
    if {![$inst isFixed]} {
        lappend loose [plain [$inst getName]]
    }
}
check [expr {[llength $loose] == 0}] "[llength $tiles] tiles and [llength $memories] memories fixed[listed $loose]"

# utilization: cells, taps and macros over the core
set area 0.0
foreach inst [concat $tiles $memories $cells] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100 * $area / $core_area}]
check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    "utilization [format %.1f $utilization]% of a [format %.2f [microns [$core dx]]] x [format %.2f [microns [$core dy]]] um\
     core, target $utilization_target +/- $utilization_tolerance%"

# tiles: sides, orientations and channels
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west {}
set east {}
foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box xMax] <= $middle} {
        lappend west [list [$box xMin] $inst]
    } else {
        lappend east [list [$box xMin] $inst]
    }
}
check [expr {[llength $west] == [llength $east] && [llength $west] > 0}] \
    "[llength $west] tiles west and [llength $east] east of the middle"
set wrong {}
foreach pair [concat $west $east] {
    if {[[lindex $pair 1] getOrient] ne "R0"} {
        lappend wrong [plain [[lindex $pair 1] getName]]
    }
}
check [expr {[llength $wrong] == 0}] "every tile R0, broadcast pins north and result pins south[listed $wrong]"
set widest 0.0
foreach side [list $west $east] {
    set row [lsort -integer -index 0 $side]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set gap [microns [expr {[[[lindex $row $i 1] getBBox] xMin] - [[[lindex $row $i-1 1] getBBox] xMax]}]]
        set widest [expr {max($widest, $gap)}]
    }
}
check [expr {$widest <= $channel_limit}] "widest channel between tiles [format %.2f $widest] um, limit $channel_limit um"
set inner_west [tcl::mathfunc::max {*}[lmap pair $west {[[lindex $pair 1] getBBox] xMax}]]
set inner_east [tcl::mathfunc::min {*}[lmap pair $east {[[lindex $pair 1] getBBox] xMin}]]

# memories: each pin edge toward the feeder's launch registers
set launch {}
foreach inst $cells {
    if {[string match {u_feeder.feed_bus_*} [plain [$inst getName]]]} {
        lappend launch [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
    }
}
if {[llength $launch] > 0} {
    set feeder [expr {([tcl::mathfunc::min {*}$launch] + [tcl::mathfunc::max {*}$launch]) / 2}]
    set center_middle [expr {($inner_west + $inner_east) / 2}]
    check [expr {abs([microns [expr {$feeder - $center_middle}]]) <= $middle_reach}] \
        "launch registers centred [format %.2f [microns [expr {$feeder - $center_middle}]]] um from the middle of the center"
    set wrong {}
    foreach inst $memories {
        set box [$inst getBBox]
        set expected [expr {[$box xMax] <= $feeder ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            lappend wrong [plain [$inst getName]]
        }
    }
    check [expr {[llength $wrong] == 0}] "[llength $memories] memories with their pin edge toward the feeder[listed $wrong]"
} else {
    check 0 "no launch registers u_feeder.feed_bus_* found"
}

# keep-outs: no cell within the halo of a macro
set halo_units [expr {round($halo * $dbu) - 1}]
set close {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro [concat $tiles $memories] {
        set other [$macro getBBox]
        if {[$box xMax] > [$other xMin] - $halo_units && [$box xMin] < [$other xMax] + $halo_units
                && [$box yMax] > [$other yMin] - $halo_units && [$box yMin] < [$other yMax] + $halo_units} {
            lappend close [plain [$inst getName]]
            break
        }
    }
}
check [expr {$halo > 0 && [llength $close] == 0}] "no cell within the $halo um halo of a macro[listed $close]"

# Result OR stages under their own tiles. Buffers that repair adds on the chains may stand elsewhere.
set tile_of {}
foreach inst $tiles {
    dict set tile_of [regsub {\.u_tile$} [plain [$inst getName]] {}] $inst
}
set stages 0
set astray {}
foreach inst $cells {
    if {[regexp {^(.*)\.u_result_or/} [plain [$inst getName]] -> prefix]
            && ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        incr stages
        set box [$inst getBBox]
        set tile [[dict get $tile_of $prefix] getBBox]
        if {[$box xMin] < [$tile xMin] || [$box xMax] > [$tile xMax] || [$box yMax] > [$tile yMin]} {
            lappend astray [plain [$inst getName]]
        }
    }
}
check [expr {$stages > 0 && [llength $astray] == 0}] "$stages result OR cells under their tiles[listed $astray]"

# pins
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc side_of {bterm} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $::die_box x0 y0 x1 y1
    set distances [dict create west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
    return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
foreach {side patterns} [list north $north_pins south $south_pins west $west_pins] {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        if {[matches $name $patterns]} {
            incr count
            if {[side_of $bterm] ne $side} {
                lappend wrong $name
            }
        }
    }
    check [expr {$count > 0 && [llength $wrong] == 0}] "$count pins [join $patterns] on the $side edge[listed $wrong]"
}
foreach {side patterns} [list north $north_pins south $south_pins] {
    set wide {}
    foreach bterm [$block getBTerms] {
        set name [plain [$bterm getName]]
        set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
        if {[matches $name $patterns] && ($x < $inner_west || $x > $inner_east)} {
            lappend wide $name
        }
    }
    check [expr {[llength $wide] == 0}] "$side pins over the center region[listed $wide]"
}
set far {}
foreach bterm [$block getBTerms] {
    set name [plain [$bterm getName]]
    set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
    if {[matches $name $middle_pins] && abs([microns [expr {$x - $middle}]]) > $middle_reach} {
        lappend far $name
    }
}
check [expr {[llength $far] == 0}] "clock and reset pins within $middle_reach um of the middle[listed $far]"

# routing layers
set top_number [string range $top_layer 1 end]
set supply_number [string range $supply_layer 1 end]
set high {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[[$bterm getNet] isSpecial]} {
                dict set supply_pin_layers $layer 1
            } elseif {[string range $layer 1 end] > $top_number} {
                lappend high [plain [$bterm getName]]
            }
        }
    }
}
check [expr {[llength $high] == 0}] "no signal pin above $top_layer[listed $high]"
check [expr {[dict keys $supply_pin_layers] eq [list $supply_layer]}] \
    "supply pins on [dict keys $supply_pin_layers], top supply layer $supply_layer"
set wire_layers {}
set supply_layers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    dict set supply_layers [[$wire getTechLayer] getName] 1
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        # every layer that the decoder passes, up to its end of the wire (opcode 12)
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != 12} {
            if {$opcode <= 3 || $opcode == 6 || $opcode == 7} {
                dict set wire_layers [[$decoder getLayer] getName] 1
            }
        }
    }
}
if {[dict size $wire_layers] == 0} {
    note "no signal wires yet"
} else {
    set high [lmap layer [dict keys $wire_layers] {expr {[string range $layer 1 end] > $top_number ? $layer : [continue]}}]
    check [expr {[llength $high] == 0}] "signal wires on [lsort [dict keys $wire_layers]], top layer $top_layer"
}
set high [lmap layer [dict keys $supply_layers] {expr {[string range $layer 1 end] > $supply_number ? $layer : [continue]}}]
check [expr {[llength $high] == 0 && [dict exists $supply_layers $supply_layer]}] \
    "supply wires on [lsort [dict keys $supply_layers]], top supply layer $supply_layer"

# Routing blockages close M1 to M6 over every tile, from the top or from the tile's own view.
set open {}
foreach inst $tiles {
    set box [$inst getBBox]
    foreach number {1 2 3 4 5 6} {
        set layer [$tech findLayer M$number]
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[$shape getTechLayer] eq $layer && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
                    && [$shape getDY] >= [$box getDY] - 2 * $dbu} {
                set covered 1
            }
        }
        foreach geometry [[$inst getMaster] getObstructions] {
            if {[$geometry getTechLayer] eq $layer && [$geometry getDX] >= [[$inst getMaster] getWidth]
                    && [$geometry getDY] >= [[$inst getMaster] getHeight] - 2 * $dbu} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend open "[plain [$inst getName]]:M$number"
        }
    }
}
check [expr {[llength $open] == 0}] "M1 to M6 closed over every tile[listed $open]"

# scan: every flop a scan flop but the listed asynchronous ones
set scan 0
set unscanned 0
set plain_flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {[string match SDF* $master]} {
        incr scan
    } elseif {[matches $master $asynchronous_flops] && [matches $name $unscanned_names]} {
        incr unscanned
    } elseif {[string match DFF* $master]} {
        lappend plain_flops $name
    }
}
check [expr {$scan > 0 && [llength $plain_flops] == 0}] \
    "$scan scan flops, $unscanned listed asynchronous flops, [llength $plain_flops] other flops without scan[listed $plain_flops]"

# Chains: each scan input through its flops to the chain's end, a tile's first chain or a scan output, across the
# buffers that repair put on the links. A synchronizer's first stage is followed at once by its second, and no chain
# ends on one.
proc reach {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list port [plain [$bterm getName]]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" && [string match SDF* $master]} {
                    lappend found [list flop $inst]
                } elseif {$master eq "cps_tile" && $pin eq "scan_in\[0\]"} {
                    lappend found [list tile [plain [$inst getName]]]
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}
set chained 0
set chain_faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set ends {}
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set found [reach $net]
        set flop [lsearch -inline -index 0 $found flop]
        if {$flop eq ""} {
            set ends [lmap item $found {lindex $item 1}]
            break
        }
        set inst [lindex $flop 1]
        lappend flops [plain [$inst getName]]
        set net [[$inst findITerm QN] getNet]
    }
    incr chained [llength $flops]
    if {[llength $flops] == 0 || [llength $ends] != 1} {
        lappend chain_faults "chain $chain: [llength $flops] flops, ends on [expr {[llength $ends] ? $ends : "nothing"}]"
        continue
    }
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set name [lindex $flops $i]
        if {[regexp {^(.*sync)\.stage1} $name -> prefix]} {
            set after [lindex $flops $i+1]
            if {![string match "${prefix}.data_out*" $after]} {
                lappend chain_faults "chain $chain: $name is followed by [expr {$after eq "" ? "the chain's end" : $after}]"
            }
        }
    }
    note "chain $chain: [llength $flops] flops, then [join $ends]"
}
check [expr {$chain > 0 && [llength $chain_faults] == 0 && $chained == $scan}] \
    "$chain chains hold $chained of $scan scan flops, synchronizer stages in order[listed $chain_faults]"

if {$failures > 0} {
    puts "check_floorplan_top: $failures failed"
    exit 1
}
puts "check_floorplan_top: all passed"
