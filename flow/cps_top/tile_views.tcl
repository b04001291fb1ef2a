# Early views of cps_tile for the top: its abstract and one corner's timing model, from a tile database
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

# The port driver would be counted into every arc of the model, so the model is written from the tile's
# constraints without it.
set source [open $::env(SDC)]
set constraints [open $views/cps_tile.$corner.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints
read_sdc $views/cps_tile.$corner.sdc

source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name cps_tile_$corner $views/cps_tile.$corner.lib

# Every layer that the tile uses is closed over its whole area, so no wire of the top crosses it below M7.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/cps_tile.lef
}
