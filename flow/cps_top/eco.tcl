# cps_top ECO on the routed database: the trunk's balance and the last setup and hold misses, by extracted
# parasitics; then the final netlist and each corner's parasitics
set ::clock_tree_built 1
source flow/cps_top/setup.tcl
source flow/cps_top/repeaters.tcl
source flow/cps_top/trunk.tcl
source flow/common/save.tcl
source flow/common/report.tcl

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_propagated_clock [all_clocks]

# routed timing, by extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_start.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_start.spef
}
report_stage eco_start

# Places and routes what the steps below changed, fill taken out first.
proc route_changes {script} {
    remove_fillers
    global_route -start_incremental
    uplevel #0 $script
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $::build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    refresh_parasitics extracted
}

# Takes out the delay buffer next to the register head, if the head has one. Returns 1 if one was taken out.
proc remove_register_balance_buffer {} {
    set block [ord::get_db_block]
    set head [$block findInst clk_register_head]
    set input [$head findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clk_balance_* [[$driver getInst] getName]]} {
        return 0
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    unset_dont_touch [get_cells [list clk_register_head [$buffer getName]]]
    $input disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $upstream
    set_dont_touch [get_cells clk_register_head]
    return 1
}

# The trunk's wires read differently extracted than on the global routes, so the balance is taken again. New cells
# on a routed design cannot be extracted before they are routed, so the buffers that the difference asks for go in
# together. The global routes read the trunk long (502.9 ps against 434.2 ps extracted in the first run on the
# outline with taller strips), so the balance there put delay buffers ahead of the register head that the
# extracted trunk does not need. Those come out first: matching them with as many on the trunk raised both
# latencies by some 80 ps, and the 5% derates then cost about 9 ps on every path between a tile and the top's
# registers (that run ended at -11.1 ps).
set difference [trunk_difference $::env(VIEWS)/cps_tile.slow.lib extracted]
set count [expr {abs($difference) < 16 ? 0 : int(round(abs($difference) / 31.0))}]
if {$count > 0} {
    route_changes {
        set removed 0
        while {$difference < 0 && $removed < $count && [remove_register_balance_buffer]} {
            incr removed
        }
        puts "eco: $removed delay buffers taken out ahead of the register head"
        # New buffers are named by the count of those left, so none are added after a removal.
        if {$removed == 0} {
            for {set added 0} {$added < $count} {incr added} {
                add_balance_buffer $difference
            }
        }
    }
    read_constraints
    set_propagated_clock [all_clocks]
    trunk_difference $::env(VIEWS)/cps_tile.slow.lib extracted
}

# Input ports that reach logic with no buffer between. Setup repair at the tree took out rst_n's only buffer, and
# sign-off's electrical check failed on it (run top-11).
proc unbuffered_inputs {} {
    set ports {}
    foreach port [all_inputs] {
        if {[get_name $port] in {clk pclk}} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[get_property $pin direction] eq "input" && ![string match BUF* $master]
                && ![string match HB* $master]} {
                lappend ports $port
                break
            }
        }
    }
    return $ports
}

# The capture registers of the result chains. In run top-11 sign-off read the chains from the west tiles into them
# 10 ps worse than the flow's extraction, and two ended at -6.0 and -4.4 ps, while the collector's registers drive
# the result ports with 145 ps in hand. A delay buffer ahead of their clock pins on each leaf moves their capture
# later. They are port registers, though, and sign-off holds each port register's clock within 5% of the period
# (41.65 ps) of the mean arrival of the clock's registers: with a BUFx2 on every leaf, run top-12 read two leaves 58
# to 70 ps late (28 registers), and the BUFx2's edge at 19 to 22 sinks 62.5 ps at TT against 60. So each leaf gets a
# BUFx3 (at SS 50 ps and a 60 ps edge into 11.5 fF, against 64 ps and 87 ps for a BUFx2), and only where the leaf's
# registers will stay within collector_skew_cap of the mean: a leaf whose registers are already later than the cap
# less collector_delay_guess keeps its clock as it is, and the delayed leaves are measured again once routed.
set collector_skew_cap 30.0
set collector_delay_guess 20.0
set collector_delay_cell BUFx3_ASAP7_75t_R

# {net pins}: the collector's capture registers' clock pins by the leaf net that clocks them.
proc collector_leaves {} {
    set leaves {}
    foreach pin [get_pins -quiet {u_collector.res_used*/CLK u_collector.res_valid*/CLK}] {
        dict lappend leaves [get_name [get_nets -of_objects $pin]] $pin
    }
    return $leaves
}

# The latest clock arrival at the slow corner among pins, less the mean arrival of the clock's registers, in ps.
proc late_of_mean {pins mean} {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin slow}]]
    return [expr {$latest - $mean}]
}

proc delay_collector_clock {} {
    set mean [mean_clock_arrival clk slow]
    set index 0
    dict for {net pins} [collector_leaves] {
        set late [late_of_mean $pins $mean]
        if {$late > $::collector_skew_cap - $::collector_delay_guess} {
            puts [format "eco: leaf %s (%d registers) %+.1f ps of the mean, left as it is" $net [llength $pins] $late]
            continue
        }
        insert_buffer -buffer_cell $::collector_delay_cell -load_pins $pins \
            -buffer_name collector_clock_delay_$index -net_name collector_clock_delay_$index
        incr index
    }
    return $index
}

# Once routed and extracted: the delay buffers whose registers now lie past the cap come out again, their
# registers back on the leaf that fed the buffer. Returns the buffers taken out.
proc collector_delays_past_cap {} {
    set mean [mean_clock_arrival clk slow]
    set past {}
    foreach buffer [get_cells -quiet collector_clock_delay_*] {
        set output [get_pins -of_objects $buffer -filter "direction == output"]
        set sinks [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
        set late [late_of_mean $sinks $mean]
        set edge [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin slew_max_rise}]]
        puts [format "eco: %s: %d registers %+.1f ps of the mean, edge %.1f ps at SS" [get_name $buffer] \
            [llength $sinks] $late $edge]
        if {$late > $::collector_skew_cap} {
            lappend past [get_name $buffer]
        }
    }
    return $past
}

proc remove_delay_buffer {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set upstream [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend sinks $iterm
        }
    }
    foreach iterm [$buffer getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $upstream
    }
    odb::dbNet_destroy $net
}

set unbuffered [unbuffered_inputs]
route_changes {
    foreach port $unbuffered {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects $port] \
            -buffer_name [get_name $port]_port_buffer -net_name [get_name $port]_port_buffered
    }
    puts "eco: [llength $unbuffered] input ports buffered again ([lmap port $unbuffered {get_name $port}])"
    puts "eco: [delay_collector_clock] delay buffers ahead of the collector's capture registers"
}
read_constraints
set_propagated_clock [all_clocks]
set past [collector_delays_past_cap]
if {[llength $past] > 0} {
    route_changes {
        foreach name $past {
            remove_delay_buffer $name
        }
        puts "eco: [llength $past] delay buffers taken out again, past the cap: $past"
    }
    read_constraints
    set_propagated_clock [all_clocks]
    collector_delays_past_cap
}

# Hold buffers on the worst path of each end within 30 ps of missing setup, where that end has 15 ps of hold in hand
# at the fast corner. The earlier stages' estimates put them in, and on the extracted routes some inputs had 54 ps
# of hold to spare behind ten of them while missing setup by 8 ps (run top-08). Hold repair below puts back what
# the extracted routes still ask for.
proc spare_hold_buffers {} {
    set buffers {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 30] {
        if {[get_property [get_property $path endpoint] slack_min] < 15} {
            continue
        }
        foreach point [get_property $path points] {
            set cell [get_cells -of_objects [get_property $point pin]]
            if {[string match hold* [get_name $cell]]} {
                lappend buffers [get_full_name $cell]
            }
        }
    }
    return [lsort -unique $buffers]
}

# Setup repair may use SLVT for the few ends that need it, and aims 30 ps past the flow's extraction, which
# sign-off's read 25 ps worse. Design repair stays out, as at global route: it would buffer some 20,000 nets
# against crosstalk, which no limit asks for.
if {[worst_slack -max] < 30 || [worst_slack -min] < 0} {
    route_changes {
        set spare [spare_hold_buffers]
        puts "eco: [llength $spare] hold buffers taken out"
        if {[llength $spare] > 0} {
            remove_buffers {*}$spare
        }
        unset_dont_use *_ASAP7_75t_SL
        set_dont_use $barred_cells
        repair_timing -setup -setup_margin 30
        unset_dont_touch [repeater_nets]
        repair_timing -hold -hold_margin 3 -setup_margin 30
        set_dont_touch [repeater_nets]
    }
} else {
    puts "eco: no setup or hold miss"
}
check_antennas -report_file $build/reports/eco_antennas.txt

set fill {}
foreach flavour {R L SL} {
    lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
global_connect
check_placement

# final database and netlist, the netlist without fill and taps, which have no logic
save_stage eco
write_verilog -remove_cells {FILLER* TAPCELL*} $build/eco.v

# Final parasitics. The kit has one set of extraction rules, so both corners' files hold the same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build/eco.$corner.spef
    read_spef -corner $corner $build/eco.$corner.spef
}
report_stage eco
