# Hand-off views of cps_top at one corner: timing model and parasitics, and with the slow corner the abstract,
# netlist and constraints
set platform $::env(PLATFORM_DIR)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
file mkdir $handoff

# One corner a session, or the fast model takes the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
set families {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib} {SIMPLE 211120 .lib.gz}}
foreach vt {RVT LVT SLVT} {
    foreach family $families {
        lassign $family name date suffix
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${process}_nldm_${date}${suffix}
    }
}

# The memories have a typical view alone, which the constraints derate at every corner.
foreach library $::env(MEMORY_LIBS) {
    read_liberty $library
}
read_liberty $::env(VIEWS)/cps_tile.$corner.lib

read_db $::env(INPUT_DB)

# The port driver would be counted into every arc of the model, so the views come from the top's constraints
# without it.
set source [open $::env(SDC)]
set unloaded $handoff/views_$corner.sdc
set constraints [open $unloaded w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $constraints $line
    }
}
close $source
close $constraints

# parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/cps_top.$corner.spef
read_spef $handoff/cps_top.$corner.spef

# The port budgets count from the extracted tree's mean arrival, so the constraints come after the parasitics,
# and the parasitics again after the constraints' loads.
set ::clock_tree_built 1
read_sdc $unloaded
set_propagated_clock [all_clocks]
read_spef $handoff/cps_top.$corner.spef

write_timing_model -library_name cps_top_$corner $handoff/cps_top.$corner.lib

# Every layer in use is closed over the whole die, M1 to M7 for signals and M8 and M9 for the grid, and the M9
# straps are written as the supply pins that the chip lands on. The netlist leaves out fill and taps, which have
# no logic.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/cps_top.lef
    write_verilog -remove_cells {FILLER* TAPCELL*} $handoff/cps_top.v
    write_sdc $handoff/cps_top.sdc

    # pins against ports
    set ports [llength [[ord::get_db_block] getBTerms]]
    set lef [open $handoff/cps_top.lef]
    set pins [regexp -all -line {^\s*PIN\s} [read $lef]]
    close $lef
    puts "views: $pins pins in the abstract for $ports ports"
    if {$pins != $ports} {
        error "views: the abstract has $pins pins, and the top has $ports ports"
    }
}
