# Hand-off views of cps_tile at one corner: timing model and parasitics, and with the slow corner the abstract,
# netlist and constraints
set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

# One corner a session, or the fast model takes the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
set families {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib} {SIMPLE 211120 .lib.gz}}
foreach vt {RVT LVT SLVT} {
    foreach family $families {
        lassign $family name date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${process}_nldm_${date}${suffix}
    }
}

read_db $::env(INPUT_DB)

# The port driver would be counted into every arc of the model, so the views come from the tile's constraints
# without it.
set source [open $::env(SDC)]
set constraints [open $::env(BUILD)/views_$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cps_tile.$corner.spef
read_spef $views/cps_tile.$corner.spef

# The port budgets count from the extracted tree's mean arrival, so the constraints come after the parasitics,
# and the parasitics again after the constraints' loads.
set ::clock_tree_built 1
read_sdc $::env(BUILD)/views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $views/cps_tile.$corner.spef

write_timing_model -library_name cps_tile_$corner $views/cps_tile.$corner.lib

# Every layer that the tile uses is closed over its whole area, so no wire of the top crosses it below M7. The
# netlist leaves out fill and taps, which have no logic.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cps_tile.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $views/cps_tile.v
    write_sdc $views/cps_tile.sdc
}
