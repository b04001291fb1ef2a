# Hand-off constraints and netlists of one level in one mode. The constraints are written as the timer holds them
# after reading the level's SDC on its extracted parasitics, so that every port budget stands as a number and nothing
# is sourced from an installed tool. In the functional mode the netlist is written too, with and without supply pins.
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set level $::env(LEVEL)
set mode $::env(MODE)

set families {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib} {SIMPLE 211120 .lib.gz}}
foreach vt {RVT LVT SLVT} {
    foreach family $families {
        lassign $family name date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}${suffix}
    }
}
foreach library $::env(BLOCK_LIBS) {
    read_liberty $library
}

read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# The port budgets count from the extracted tree's mean arrival, so the constraints come after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $handoff/$level.$mode.sdc

# Fill has no logic and no connection; taps connect only to the supplies, so they stand in the netlist with supply
# pins alone.
if {$mode eq "func"} {
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/$level.v
    write_verilog -include_pwr_gnd -remove_cells {FILLER*} $handoff/$level.pg.v
}
