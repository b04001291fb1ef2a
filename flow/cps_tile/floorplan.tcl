# cps_tile floorplan: core, rows, tracks, scan flops, taps and pins
utl::teeStringBegin
source flow/cps_tile/setup.tcl
set setup_messages [utl::teeStringEnd]
source flow/common/scan.tcl
source flow/common/save.tcl

# constraints that match nothing stop the flow (flow/common/unmatched.tcl)
source flow/common/unmatched.tcl
stop_on_unmatched_constraints $setup_messages

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell area once every flop is a scan flop
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Core: 84.24 um wide, so that eight tiles in a row give the top an outline of about 5:1, and as tall as 60%
# utilization of the routed tile needs, in an even number of rows. With the side margins the die is 86.4 um, 200
# steps of the top's 0.432 um macro grid, so the pins of a mirrored tile fall on the top's tracks too.
#
# The routed tile holds more than the scan netlist: the flow adds taps, the clock tree, port buffers, setup repair
# and hold buffers, and resizes cells. Measured in the routed tile of run tile-07 (scan netlist 7,365.0 um2, routed
# 7,858.3 um2, fill left out):
#   hold buffers        2,244 cells   177.3 um2   in 1,585 chains, 578 of which start at an input port or its
#                                                 buffer: the inputs' hold budget is 0 ps, and the top's hold at
#                                                 the broadcast pins has only +41 ps at FF (run top-10), so a
#                                                 larger budget would move these buffers into the top
#   port buffers        1,283 cells    96.4 um2   one at each input and output
#   clock tree            240 cells    68.4 um2
#   taps                1,893 cells    55.2 um2
#   setup repair          754 cells    51.8 um2
#   resized logic                      44.2 um2
#   growth              6.70% of the scan netlist's area
# The core is sized for the scan netlist times that growth, so the routed tile sits at 60%.
set utilization 0.60
set growth 1.067
set site_width 0.054
set row_height 0.270
set sites 1560
set routed_area [expr {$cell_area * $growth}]
set rows [expr {2 * int(ceil($routed_area / $utilization / ($sites * $site_width) / $row_height / 2))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Pin bands on the north and south edges lie outside the core, so no strap or cell reaches the pins. Margins are
# multiples of 1.08 um, on the site, row and M1 track grids.
set side_margin 1.08
set pin_band 2.16
set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $pin_band}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $pin_band [expr {$side_margin + $core_width}] [expr {$pin_band + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, $rows rows, cells [format %.1f $cell_area] um2,\
      routed [format %.1f $routed_area] um2 expected, die [format %.1f [expr {$die_width * $die_height}]] um2"

# full scan, four chains stitched after global placement
puts "scan flops: [swap_scan_flops scan_en]"

# well taps, also as end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# routing layers: M6 is the tile's top layer
set_routing_layers -signal M2-M6 -clock M4-M6

# pins
# The broadcast needs more places than M5 alone has on the north edge. Three tracks between pins on M3 and M5
# give about 1,350 places, and M3 alone about 780, so both layers are used.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_* test_mode bc_wake bc_sel}] \
    -region top:[expr {$middle - 5}]-[expr {$middle + 5}]
set_io_pin_constraint -pin_names [get_ports bc_data*] -region top:*
set_io_pin_constraint -pin_names [get_ports tr_*] -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 3 -min_distance_in_tracks -corner_avoidance $side_margin

save_stage floorplan
