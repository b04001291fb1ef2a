# cps_tile ECO: the last setup, hold, slew and capacitance misses, repaired on the routed tile by extracted parasitics
set ::clock_tree_built 1
source flow/cps_tile/setup.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_propagated_clock [all_clocks]

# routed timing, by extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
read_parasitics $build/eco_start.spef
report_stage eco_start

# The cells by name, master and place, fill left out, to tell whether the repair changed anything.
proc cell_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match FILLER* $master]} {
            lappend record [list [$inst getName] $master {*}[$inst getLocation]]
        }
    }
    return [lsort $record]
}

# repair
# Hold below the flow's margin counts as a miss too: sign-off, which times one corner a session, read one port
# path 2.5 ps worse than this session.
set hold_margin 6
set misses [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_margin
    || [sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0}]
if {$misses} {
    set before [cell_record]
    remove_fillers
    global_route -start_incremental
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use $barred_cells
    repair_design
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental

    # Only a changed netlist or placement is routed again.
    if {[cell_record] ne $before} {
        detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
        check_antennas -report_file $build/reports/eco_antennas.txt
    } else {
        puts "eco: the repair changed no cell"
    }

    set fill {}
    foreach flavour {R L SL} {
        lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
    }
    filler_placement $fill
    global_connect
    check_placement
} else {
    puts "eco: no setup, hold, slew or capacitance miss"
}

save_stage eco
write_verilog $build/eco.v

# final timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
read_parasitics $build/eco.spef
report_stage eco
