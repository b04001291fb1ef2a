# Flat timing of the top with every tile read as its routed netlist and parasitics, at one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
if {![dict exists {slow setup fast hold} $corner]} {
    puts "CORNER must be slow or fast, not '$corner'"
    puts "FAIL flat_timing $corner unmeasured"
    exit 1
}
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {slow max fast min} $corner]
set process [dict get {slow SS fast FF} $corner]

proc unmeasured {reason} {
    puts $reason
    puts "FAIL flat_timing $::corner $::check unmeasured"
    exit 1
}

# inputs
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "cps_top"}]
set tile [expr {[info exists ::env(TILE)] ? $::env(TILE) : "cps_tile"}]
set memory_libs [expr {[info exists ::env(MEMORY_LIBS)] ? $::env(MEMORY_LIBS) : ""}]
set far_tiles [expr {[info exists ::env(FAR_TILES)] ? $::env(FAR_TILES) : {g_tile[6].u_tile g_tile[7].u_tile}}]
set feeder [expr {[info exists ::env(FEEDER)] ? $::env(FEEDER) : "u_feeder.*"}]
set collector [expr {[info exists ::env(COLLECTOR)] ? $::env(COLLECTOR) : "u_collector.*"}]
foreach name {PLATFORM_DIR NETLIST SPEF SDC TILE_NETLIST TILE_SPEF REPORT} {
    if {![info exists ::env($name)]} {
        unmeasured "$name is not set"
    }
    set [string tolower $name] $::env($name)
}
foreach file [list $netlist $spef $sdc $tile_netlist $tile_spef {*}$memory_libs] {
    if {![file readable $file]} {
        unmeasured "missing $file"
    }
}
set work [file dirname $report]
file mkdir $work
set out [open $report w]
puts $out "Flat timing of $top at the $corner corner ($check), each $tile from $tile_netlist and $tile_spef\n"
close $out

# Writes a line to the log and the report.
proc note {line} {
    puts $line
    set out [open $::report a]
    puts $out $line
    close $out
}

# The pins inside a tile that one of its input ports drives.
proc port_loads {path port} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $path/$port] -filter "direction == input"] {
        set name [get_full_name $pin]
        if {[string first $path/ $name] == 0 && $name ne "$path/$port"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] == 0} {
        error "no pin inside $path on $port"
    }
    return $loads
}

set reading {
    # libraries and design
    set families {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib}
                  {SIMPLE 211120 .lib.gz}}
    define_corners $corner
    foreach vt {RVT LVT SLVT} {
        foreach family $families {
            lassign $family name date suffix
            read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
    foreach library $memory_libs {
        read_liberty $library
    }
    read_verilog $tile_netlist
    read_verilog $netlist
    link_design $top

    set tile_paths [lmap cell [get_cells -quiet -filter "ref_name == $tile" *] {get_full_name $cell}]
    if {[llength $tile_paths] == 0} {
        error "no instance of $tile in $netlist"
    }
    note "instances of $tile: [llength $tile_paths]"

    # The parasitics are read once, before the constraints, which need the routed clock tree for the port reference.
    # Reading a file again adds every net's wire capacitance a second time instead of replacing it.
    read_spef $spef
    foreach path $tile_paths {
        read_spef -path $path $tile_spef
    }

    # The mean clock arrival is that of the top's own registers, as the top's sign-off sees it with every tile a
    # macro, so the tiles' clock is cut inside their ports while the constraints are read. Counted with the tiles'
    # registers, the mean lies some 115 ps later, and every result port misses hold.
    set tile_clocks {}
    foreach path $tile_paths {
        lappend tile_clocks {*}[port_loads $path clk]
    }
    set_disable_timing $tile_clocks
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    unset_disable_timing $tile_clocks

    # The tile's own constraints hold scan_en and test_mode low at its ports. The top's case analysis reaches them
    # through its buffers, and the same values are set on the pins inside each tile that the ports drive, so that a
    # tile keeps its mode whatever the top's wiring.
    foreach path $tile_paths {
        foreach port {scan_en test_mode} {
            set_case_analysis 0 [port_loads $path $port]
        }
    }
}
if {[catch $reading message]} {
    unmeasured "cannot read the design: $message"
}

set measuring {
    # Parasitics of every driver. An output that drives no load (an adder's unused carry, an SRAM's unused read bit)
    # has no net in the parasitics, so it is counted apart.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated {}
    set unloaded 0
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend unannotated $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr unloaded
            continue
        }
        lappend unannotated $name
    }
    note "drivers without parasitics: [llength $unannotated], besides $unloaded that drive no load"
    if {[llength $unannotated] > 0} {
        set out [open $report a]
        puts $out [join $unannotated \n]
        close $out
        unmeasured "drivers without parasitics are listed in $report"
    }

    # whole design
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    set failing [sta::endpoint_violation_count $delay]
    note [format "worst %s slack %.1f ps, total negative slack %.1f ps, failing endpoints %d" $check $worst $total \
        $failing]

    # paths between the farthest tiles and the center
    foreach instance $far_tiles {
        set tile_cells [get_cells -quiet $instance/*]
        set feeder_cells [get_cells -quiet $feeder]
        set collector_cells [get_cells -quiet $collector]
        foreach {from to label} [list $tile_cells $collector_cells "$instance to $collector" \
                                      $feeder_cells $tile_cells "$feeder to $instance"] {
            if {[llength $from] == 0 || [llength $to] == 0} {
                note "[format %-44s $label] no cells"
                continue
            }
            set ends [find_timing_paths -path_delay $delay -from $from -to $to]
            if {[llength $ends] == 0} {
                note "[format %-44s $label] no path"
                continue
            }
            set end [lindex $ends 0]
            note [format "%-44s %7.1f ps  %s to %s" $label [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
            report_checks -path_delay $delay -from $from -to $to -fields {input_pin slew capacitance fanout} >> $report
        }
    }

    # worst paths of each group
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {input_pin slew capacitance fanout} >> $report
}
if {[catch $measuring message]} {
    unmeasured "timing failed: $message"
}

set figure [format %+.1f $worst]
if {$worst < 0} {
    note "FAIL flat_timing $corner $check $figure ps"
    exit 1
}
note "PASS flat_timing $corner $check $figure ps"
