# Reads one level's hand-off as chip integration would, in one of four sessions (KIND):
#   views    the level's LEF and Liberty with the kit's: every pin in both, and every pin on the level's layers
#   sdc      the level's netlist with one mode's hand-off SDC (MODE): no constraint that matches nothing
#   netlist  port timing of the routed netlist with its parasitics at one corner, as a table (PORTS)
#   model    the same port timing through the level's Liberty model alone, as a table (PORTS)
# compare_ports.py holds the two tables to each other. Every line that this script prints for a check starts with
# ok or FAIL, and it exits 1 after a failure.

set failures 0
proc check {passed text} {
    puts [expr {$passed ? "ok    " : "FAIL  "}]$text
    if {!$passed} {
        incr ::failures
    }
}
proc finish {} {
    if {$::failures > 0} {
        puts "handoff_read $::kind: $::failures failed"
        exit 1
    }
    puts "handoff_read $::kind: 0 failed"
    exit 0
}
proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
    return $::env($name)
}

set kind [need KIND]
set platform [need PLATFORM_DIR]
set level [need LEVEL]
set handoff [need HANDOFF]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]

# the kit's cells at one corner
proc read_kit_liberty {process} {
    set families {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib} \
        {SIMPLE 211120 .lib.gz}}
    foreach vt {RVT LVT SLVT} {
        foreach family $families {
            lassign $family name date suffix
            read_liberty $::platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_${process}_nldm_${date}${suffix}
        }
    }
}

# the kit's technology and cells, and the blocks inside the level
proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach lef $::block_lefs {
        read_lef $lef
    }
}

# A level's layers: the tile routes signals and its grid on M2 to M6; the top routes signals on M2 to M7 and its
# grid up to M9, whose straps are its supply pins.
set signal_layers [dict get {cps_tile {M2 M3 M4 M5 M6} cps_top {M2 M3 M4 M5 M6 M7}} $level]
set supply_layers [dict get {cps_tile {M6} cps_top {M9}} $level]

if {$kind eq "views"} {
    read_kit_lefs
    read_lef $handoff/$level.lef
    read_kit_liberty SS
    foreach library $block_libs {
        read_liberty $library
    }
    foreach corner {slow typical fast} {
        read_liberty $handoff/$level.$corner.lib
    }

    set master [[ord::get_db] findMaster $level]
    check [expr {$master ne "NULL"}] "the LEF holds the macro $level"
    if {$master eq "NULL"} {
        finish
    }
    set lef_signals {}
    set lef_supplies {}
    set off_layer {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
        if {$supply} {
            lappend lef_supplies $name
        } else {
            lappend lef_signals $name
        }
        set allowed [expr {$supply ? $supply_layers : $signal_layers}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $allowed} {
                    lappend off_layer "$name on $layer"
                }
            }
        }
    }
    check [expr {[llength $off_layer] == 0}] \
        "[llength [$master getMTerms]] LEF pins on the level's layers (signals [join $signal_layers {, }],\
         supplies [join $supply_layers {, }])[expr {[llength $off_layer] ? ", not: [lrange [lsort -unique $off_layer] 0 4]" : ""}]"
    check [expr {[llength $lef_supplies] >= 2}] "supply pins in the LEF: [lsort $lef_supplies]"

    # Each corner's model against the LEF: the same signal pins, none missing on either side.
    foreach corner {slow typical fast} {
        set cell [get_lib_cells ${level}_$corner/$level]
        if {[llength $cell] == 0} {
            check 0 "the $corner model holds the cell $level"
            continue
        }
        set liberty_pins {}
        foreach pin [get_lib_pins -of_objects $cell] {
            set name [get_name $pin]
            if {![string match {*\[*\]} $name] && [llength [get_lib_pins -quiet ${level}_$corner/$level/$name\[*\]]] > 0} {
                continue
            }
            lappend liberty_pins $name
        }
        set missing_in_model [lmap name $lef_signals {expr {$name in $liberty_pins ? [continue] : $name}}]
        set missing_in_lef [lmap name $liberty_pins {expr {$name in $lef_signals ? [continue] : $name}}]
        check [expr {[llength $missing_in_model] == 0 && [llength $missing_in_lef] == 0}] \
            "$corner model and LEF: [llength $liberty_pins] and [llength $lef_signals] signal pins,\
             missing in the model [llength $missing_in_model] [lrange $missing_in_model 0 4],\
             missing in the LEF [llength $missing_in_lef] [lrange $missing_in_lef 0 4]"
    }
    finish
}

# the level's routed netlist at one corner, for the sdc and netlist sessions
proc read_netlist {process corner} {
    read_kit_lefs
    read_kit_liberty $process
    foreach library $::block_libs {
        read_liberty $library
    }
    read_verilog $::handoff/$::level.v
    link_design $::level
    if {$corner ne ""} {
        read_spef $::handoff/$::level.$corner.spef
    }
}

# One mode a session, since a second SDC would define the clocks anew.
if {$kind eq "sdc"} {
    read_netlist SS slow
    set ::clock_tree_built 1
    foreach mode [need MODE] {
        set file $handoff/$level.$mode.sdc
        check [file exists $file] "hand-off SDC $level.$mode.sdc"
        if {![file exists $file]} {
            continue
        }
        set text [read [open $file]]
        check [expr {![regexp -line {^\s*source\s} $text]}] "$level.$mode.sdc sources nothing"
        utl::teeStringBegin
        set failed [catch {read_sdc $file} message]
        set messages [utl::teeStringEnd]
        check [expr {!$failed}] "$level.$mode.sdc reads[expr {$failed ? ": $message" : ""}]"
        set unmatched [regexp -all -inline -line {^\[WARNING STA-(?:[0-9]+\] .* not found\..*|047[1-3]\] .*)$} $messages]
        set warnings [regexp -all -line {^\[WARNING } $messages]
        check [expr {[llength $unmatched] == 0}] \
            "$level.$mode.sdc: [llength $unmatched] constraints that match nothing [lrange $unmatched 0 2]"
        check [expr {$warnings == 0}] "$level.$mode.sdc: $warnings warnings"
    }
    finish
}

# Port timing under one set of constraints that both the netlist and the model take: each clk port timed against
# an ideal clk edge at the port, inputs with 0 ps input delay and a 20 ps edge, outputs with 0 ps output delay and
# 5 fF. The model's tables hold a point at 20 ps, so its arcs need no interpolation in the input edge. Only the
# functional ports timed against clk are compared: the top's APB ports are timed against pclk, and their budgets are
# the crossing's; rst_n is asynchronous and meets a reset synchronizer; the scan ports carry nothing in this mode.
if {$kind in {netlist model}} {
    set corner [need CORNER]
    set process [dict get {slow SS typical TT fast FF} $corner]
    if {$kind eq "netlist"} {
        read_netlist $process $corner
    } else {
        read_kit_lefs
        read_lef $handoff/$level.lef
        read_kit_liberty $process
        foreach library $block_libs {
            read_liberty $library
        }
        read_liberty $handoff/$level.$corner.lib
        read_verilog [need WRAPPER]
        link_design ${level}_wrapper
    }
    set ::clock_tree_built 1
    create_clock -name clk -period 833 [get_ports clk]
    if {[llength [get_ports -quiet pclk]] > 0} {
        create_clock -name pclk -period 5000 [get_ports pclk]
    }
    set_propagated_clock [all_clocks]
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    # The on-chip variation of the level's constraints, on both sides. The model's setup and hold arcs were
    # written under it; its delay arcs, clock to output, take it from the constraints of whoever reads the model,
    # as the top does for the tile.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.05 -net_delay
    if {[llength [get_lib_cells -quiet */fakeram*]] > 0} {
        set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
        set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
    }
    set clocked {}
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in {clk pclk rst_n presetn scan_en test_mode} || [string match apb_* $name]
            || [string match scan_* $name]} {
            continue
        }
        lappend clocked $port
    }
    set inputs [lmap port $clocked {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
    set outputs [lmap port $clocked {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
    set_input_delay 0 -clock clk $inputs
    set_input_transition 20 $inputs
    set_output_delay 0 -clock clk $outputs
    set_load 5 $outputs

    set table [open [need PORTS] w]
    puts $table "port\tdirection\tsetup_slack_ps\thold_slack_ps"
    set unmeasured 0
    foreach port [concat $inputs $outputs] {
        set name [get_name $port]
        set direction [get_property $port direction]
        set slacks {}
        foreach delay {max min} {
            if {$direction eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            if {[llength $paths] == 0} {
                lappend slacks none
            } else {
                lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
            }
        }
        if {"none" in $slacks} {
            incr unmeasured
        }
        puts $table "$name\t$direction\t[join $slacks \t]"
    }
    close $table
    puts "ports: [llength $inputs] inputs and [llength $outputs] outputs timed at $corner, $unmeasured without\
          a path in one check"
    finish
}

puts "FAIL  KIND must be views, sdc, netlist or model, not '$kind'"
exit 1
