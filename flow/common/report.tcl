# Stage reports

# Paths at the slow corner for setup and the fast corner for hold, limits and cells into the reports folder, and the
# slack, area and SLVT share into the log.
proc report_stage {name} {
    set reports $::env(BUILD)/reports
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
        > $reports/${name}_setup.txt
    report_checks -path_delay min -corner fast -group_path_count 10 > $reports/${name}_hold.txt
    report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/${name}_electrical.txt
    report_cell_usage > $reports/${name}_cells.txt

    puts "$name timing, setup at the slow corner and hold at the fast one:"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_design_area

    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            incr cells
            if {[string match *_ASAP7_75t_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    puts [format "%s slvt: %d of %d cells, %.1f%%" $name $slvt $cells [expr {100.0 * $slvt / $cells}]]
}
