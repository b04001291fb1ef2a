# cps_top power grid: M1 and M2 rails, M7 straps over everything, an M8 and M9 mesh, and grids over the macros
source flow/cps_top/setup.tcl
source flow/common/save.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit's default vias above M6 break the cut spacing rules, so the connections there have a cut pitch of their own.
# M7 straps stand twice as dense as the mesh above, as they alone carry the tiles' current down to their M6 pins.
set strap_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch [expr {$strap_pitch / 2}] -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: the M7 straps land on their M6 supply pins
define_pdn_grid -name tile -macro -cells cps_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# memories: M5 straps across their M4 supply pins, and M6 straps up to the M7 straps
define_pdn_grid -name memory -macro -cells {fakeram.*} -voltage_domains CORE
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.984 -pitch 2.208 -offset 1.0
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch 0.078

pdngen

# Feed points on every second M9 strap, 21.6 um apart along it. An IR estimate of this grid, with 50 mW a tile
# taken at the tile's centre, 3 mW a memory and the top's cells at default activity (0.44 W in all), drops 0.4% of
# 0.7 V with a point every 10.8 um, 1.0% at 21.6 um, 1.2% at 32.4 um and 2.2% at 43.2 um. The top's share is 1.5%,
# and 21.6 um keeps a third of it in hand while the tiles' power is a guess.
set feed_pitch [expr {2 * $strap_pitch}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [expr {double([$wire xMin] + [$wire xMax]) / 2 / $dbu}]
            }
        }
    }
    set sources [open $::env(BUILD)/sources.$net.csv w]
    set index 0
    foreach x [lsort -real $straps] {
        if {$index % 2 == 1} {
            for {set y [expr {[$core yMin] / $dbu + $feed_pitch / 2}]} {$y < [$core yMax] / $dbu} {set y [expr {$y + $feed_pitch}]} {
                puts $sources [format "%.3f, %.3f, 1.6, %.1f" $x $y [expr {$net eq "VDD" ? 0.7 : 0.0}]]
            }
        }
        incr index
    }
    close $sources
}

save_stage pdn
