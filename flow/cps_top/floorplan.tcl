# cps_top floorplan: outline, tiles, memories, fences, blockages, scan flops, taps and pins
utl::teeStringBegin
source flow/cps_top/setup.tcl
set setup_messages [utl::teeStringEnd]
# constraints that match nothing stop the flow (flow/common/unmatched.tcl)
source flow/common/unmatched.tcl
stop_on_unmatched_constraints $setup_messages
source flow/common/scan.tcl
source flow/common/save.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The instances of one master as {name instance} pairs, in the order of their names.
proc instances_of {master} {
    set instances {}
    foreach cell [get_cells -filter "ref_name == $master" *] {
        lappend instances [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
    }
    return [lsort -dictionary -index 0 $instances]
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc database_units {value} {
    return [expr {round($value * $::dbu)}]
}

# tiles and memories
set tiles [instances_of cps_tile]
set tables [instances_of fakeram7_64x256]
set records [instances_of fakeram_256x128]
foreach {kind master} {tile cps_tile table fakeram7_64x256 record fakeram_256x128} {
    set master [$db findMaster $master]
    set ${kind}_width [microns [$master getWidth]]
    set ${kind}_height [microns [$master getHeight]]
}
set side_tiles [expr {[llength $tiles] / 2}]

# area once every flop is a scan flop: cells, and memories with tiles
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Macros stand on multiples of 0.432 um, a common step of the sites and of the M3 and M5 tracks, so every
# tile's pins fall on the top's tracks.
set row_height 0.270
set step 0.432

# strips: each side's 847-bit broadcast takes some 52% of the 1,634 M4 and M6 tracks of the north strip, and
# each 449-bit result chain as much of the 866 tracks of the south strip. Both strips are a tenth taller than the
# 40.50 and 21.60 um of the outline at RTL freeze, where the buses took 57%: the routed top's repeaters, hold
# buffers and repair (below) stand mostly in the strips, and taller strips lengthen no bus, where a wider top
# lengthens the broadcast to the end tiles and the result chains from them.
set north_strip 44.82
set south_strip 23.76

# channel between tiles, which holds no rows
set channel 4.32

# keep-out around every macro, and the routing channel at each memory's pin edge: a table has twice the pins of
# a record on half the edge, and the outer column's wires cross the inner one
set halo 1.08
set record_channel 8.64
set table_channel 17.28

# pin band between core and die
set pin_band 2.16

# The tile band is as tall as a tile, or as two tables stacked with their halos if that is more.
set band [expr {max($tile_height, 2 * $table_height + 2 * $halo)}]
set band [expr {$row_height * ceil($band / $row_height - 1e-6)}]

# core: strips and tile band in height, and as wide as 52% utilization of the routed top needs. The routed top
# holds more than the scan netlist's cells. Measured in the routed top of run top-10 (scan netlist 3,102.9 um2 of
# cells, routed 9,149.4 um2, fill left out):
#   bus repeaters       14,486 cells  3,801.7 um2   designed: the broadcast and result repeaters
#   hold buffers         8,420 cells    652.6 um2
#   setup repair         6,516 cells    647.7 um2
#   resized logic                       390.7 um2
#   taps                12,911 cells    376.5 um2
#   port buffers         1,319 cells     98.6 um2
#   clock tree             407 cells     69.5 um2
#   wire repair            116 cells      9.3 um2
#   growth                            6,046.5 um2
# The core is sized for the scan netlist's cells, that growth, and the memories and tiles.
set utilization 0.52
set growth 6046.5
set core_height [expr {$south_strip + $band + $north_strip}]
set routed_area [expr {$cell_area + $growth + $macro_area}]
set core_width [expr {$routed_area / $utilization / $core_height}]
set core_width [expr {2 * $step * round($core_width / (2 * $step))}]
set center [expr {$core_width - 2 * $side_tiles * $tile_width - 2 * ($side_tiles - 1) * $channel}]

# The feeder's launch registers get a fence at the middle of the center, at the top of the tile band under the
# north strip, where their buses go, and as wide as a density of 0.35 needs. At half density global routing
# overflowed where the buses leave the fence. A fence the band's height (run top-10) put launch registers up to
# 150 um below the strip, and the worst broadcast path spent 220 ps in repair buffers on that way before its first
# repeater.
set launch_height 43.20
set launch_area 0.0
foreach cell [get_cells u_feeder.feed_bus_*] {
    set master [$db findMaster [get_property $cell ref_name]]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set launch_area [expr {$launch_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set feeder_width [expr {$step * ceil($launch_area / 0.35 / $launch_height / $step)}]

# Tables fill two columns west of the fence, records four columns east of it, each with its pin channel.
set west_need [expr {$feeder_width / 2 + 2 * ($table_width + $table_channel) + $halo}]
set east_need [expr {$feeder_width / 2 + [llength $records] * ($record_width + $record_channel) + $halo}]
if {max($west_need, $east_need) > $center / 2} {
    error "center of [format %.2f $center] um holds no memories: needs [format %.2f [expr {2 * max($west_need, $east_need)}]] um"
}

set die_width [expr {$core_width + 2 * $pin_band}]
set die_height [expr {$core_height + 2 * $pin_band}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $pin_band $pin_band [expr {$pin_band + $core_width}] [expr {$pin_band + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x\
      [format %.3f $core_height] um, center [format %.3f $center] um, tile band [format %.2f $band] um"
puts "cells [format %.1f $cell_area] um2, memories and tiles [format %.1f $macro_area] um2,\
      routed [format %.1f $routed_area] um2 expected, utilization [format %.1f [expr {100 * $routed_area / $core_width / $core_height}]]%,\
      launch fence [format %.2f $feeder_width] x [format %.2f $launch_height] um"

set core_x0 $pin_band
set core_y0 $pin_band
set core_y1 [expr {$core_y0 + $core_height}]
set middle [expr {$core_x0 + $core_width / 2}]
set center_x0 [expr {$middle - $center / 2}]
set center_x1 [expr {$middle + $center / 2}]
set band_y0 [expr {$core_y0 + $south_strip}]
set band_y1 [expr {$band_y0 + $band}]

# Tile t stands on side t % 2 (west, east) at position t / 2 from the center, as the RTL numbers them. Every tile
# stands R0, its broadcast pins on the north edge and its result pins on the south. The east tiles are not mirrored:
# a mirrored tile's M3 and M5 pins cannot both fall on the top's tracks, and the router found no way into 358 of
# the M5 pins of each mirrored tile even with tracks of their own.
set tile_of {}
foreach tile $tiles {
    lassign $tile name inst
    regexp {\[(\d+)\]} $name -> index
    set position [expr {$index / 2}]
    if {$index % 2 == 0} {
        set x [expr {$center_x0 - ($position + 1) * $tile_width - $position * $channel}]
    } else {
        set x [expr {$center_x1 + $position * ($tile_width + $channel)}]
    }
    place_macro -macro_name $name -location [list $x $band_y0] -orientation R0
    $inst setPlacementStatus FIRM
    dict set tile_of [string range $name 0 [string last . $name]-1] $inst
}

# Tables, mirrored so that their pins face the feeder: the inner column beside the fence, two high.
foreach table $tables {
    lassign $table name inst
    set index [lsearch -exact $tables $table]
    set column [expr {$index / 2}]
    set x [expr {$middle - $feeder_width / 2 - ($column + 1) * ($table_channel + $table_width)}]
    set y [expr {$index % 2 == 0 ? $band_y0 : $band_y1 - $table_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
}

# Records in a row from the fence eastward, at the top of the band near the quad and record pins.
foreach record $records {
    lassign $record name inst
    set index [lsearch -exact $records $record]
    set x [expr {$middle + $feeder_width / 2 + $record_channel + $index * ($record_width + $record_channel)}]
    place_macro -macro_name $name -location [list $x [expr {$band_y1 - $record_height}]] -orientation R0
    $inst setPlacementStatus FIRM
}

# full scan, chains stitched after global placement
puts "scan flops: [swap_scan_flops scan_en]"

# Rows stop a halo short of every macro, and the pieces left in the channels between tiles are dropped.
# Taps also end every row, so short pieces beside the memories keep their taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo -row_min_width $channel

# soft blockages in narrow channels between memories
set memories [concat $tables $records]
foreach first $memories {
    foreach second [lrange $memories [lsearch -exact $memories $first]+1 end] {
        set a [[lindex $first 1] getBBox]
        set b [[lindex $second 1] getBBox]
        set x0 [expr {max([$a xMin], [$b xMin])}]
        set x1 [expr {min([$a xMax], [$b xMax])}]
        set y0 [expr {max([$a yMin], [$b yMin])}]
        set y1 [expr {min([$a yMax], [$b yMax])}]
        if {$y1 > $y0 && $x0 > $x1 && [microns [expr {$x0 - $x1}]] <= $table_channel} {
            set blockage [odb::dbBlockage_create $block $x1 $y0 $x0 $y1]
            $blockage setSoft
        }
        if {$x1 > $x0 && $y0 > $y1 && [microns [expr {$y0 - $y1}]] <= $table_channel} {
            set blockage [odb::dbBlockage_create $block $x0 $y1 $x1 $y0]
            $blockage setSoft
        }
    }
}

# Fence for the launch registers at the middle of the center. Other cells may stand in it too, since the clock
# tree's leaf buffers for these registers must, or their clock wires reach in from outside with slow edges.
set region [odb::dbRegion_create $block feeder_launch]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [database_units [expr {$middle - $feeder_width / 2}]] \
    [database_units [expr {$band_y1 - $launch_height}]] [database_units [expr {$middle + $feeder_width / 2}]] \
    [database_units $band_y1]
foreach cell [get_cells u_feeder.feed_bus_*] {
    $region addInst [sta::sta_to_db_inst $cell]
}

# Each tile's result OR stage gets a fence in the upper half of the south strip under its tile, which leaves the
# lower half to the chain's repeaters. The outermost tiles have none: their results pass into their neighbours' ORs.
set stages {}
foreach cell [get_cells -hierarchical *.u_result_or/*] {
    regexp {^(.*)\.u_result_or/} [get_full_name $cell] -> prefix
    dict lappend stages $prefix [sta::sta_to_db_inst $cell]
}
if {[dict size $stages] == 0} {
    error "no cells of the result OR stages: synthesis must keep the module cps_result_or"
}
dict for {prefix cells} $stages {
    set box [[dict get $tile_of $prefix] getBBox]
    set region [odb::dbRegion_create $block [string map {[ _ ] _ . _} $prefix]_result_or]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [database_units [expr {$core_y0 + $south_strip / 2}]] \
        [$box xMax] [database_units [expr {$band_y0 - $halo}]]
    foreach inst $cells {
        $region addInst $inst
    }
}

# Routing blockages close M1 to M6 over the tiles, so that no bus crosses one. On the tiles' pin layers they
# stop short of the north and south edges, where the pins are.
set pin_layers {}
foreach mterm [[$db findMaster cps_tile] getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
            dict set pin_layers [[$geometry getTechLayer] getName] 1
        }
    }
}
set inset [database_units $row_height]
foreach tile $tiles {
    set box [[lindex $tile 1] getBBox]
    foreach layer {M1 M2 M3 M4 M5 M6} {
        set edge [expr {[dict exists $pin_layers $layer] ? $inset : 0}]
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
            [$box xMin] [expr {[$box yMin] + $edge}] [$box xMax] [expr {[$box yMax] - $edge}]
    }
}

# routing layers: M7 is the top's last signal layer, M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M6-M7

# pins: clk and rst_n at the middle of the north edge, quads and records over the center, results under it,
# APB and scan on the west edge
place_pin -pin_name clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports rst_n] -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names [get_ports {quad_* prim_*}] -region top:$center_x0-$center_x1
set_io_pin_constraint -pin_names [get_ports res_*] -region bottom:$center_x0-$center_x1
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn scan_* test_mode}] -region left:*
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance $pin_band

save_stage floorplan
