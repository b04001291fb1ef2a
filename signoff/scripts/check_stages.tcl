# Worst register-to-register path of each arithmetic pipeline stage, as a share of the clock period, slow corner

# the specification's period and least share
set period 833.0
set least_pct 70.0

# Pipeline registers are named <unit>_s<N>_<signal>. The capture and output registers sit at the tile's pins and
# take their budget from the port delays, so only the arithmetic units are held to the share.
set arithmetic_units {fmul fadd rcp pln srch edge mean pos drv}
set port_units {cap out}

# Arithmetic stages whose registers break the naming rule, by the leaf name's stem: the edge unit's origin
# accumulator and its two step registers (the shifted coefficient, and the subtraction down - right)
set named_stages {edge_origin edge_hold_right edge_hold_diagonal}

# Registers of the arithmetic units that are not pipeline stages: coefficients and operands held from the capture
# or from a stage by a plain load, a delay line of the perspective unit, and selects and load enables decoded from the
# rate and the beat. They are measured and shown, but not held to the share. The tile's own beat counter is listed
# here too. Any other register fails the check, so that no stage goes unmeasured.
set held_stems {edge_hold mean_hold_height_log mean_hold_width_log mean_hold_x mean_hold_y pos_hold_planes_n
                pos_hold_reciprocal_n srch_hold_coverage_n srch_hold_row_n pos_line}
set control_stems {edge_select_down edge_select_right mean_select_down mean_select_right pos_select_held
                   pos_select_multiply pos_select_p1 pos_select_q pos_select_second srch_select_coverage
                   srch_select_entry srch_select_half srch_select_limit srch_select_x0 srch_select_x1 srch_select_y0
                   srch_select_y1 srch_load_decode drv_select_later load master ctl_stage ctl_wake}

set input $::env(INPUT)
set platform $::env(PLATFORM_DIR)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "cps_tile"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/cps_tile.func.sdc"}]

foreach file [list $input $sdc] {
    if {![file exists $file]} {
        puts "missing $file"
        puts "FAIL stages unmeasured"
        exit 1
    }
}

# slow corner, design and constraints
set reading {
    foreach vt {RVT LVT SLVT} {
        foreach family {{AO 211120 .lib.gz} {INVBUF 220122 .lib.gz} {OA 211120 .lib.gz} {SEQ 220123 .lib}
                        {SIMPLE 211120 .lib.gz}} {
            lassign $family name date suffix
            read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${vt}_SS_nldm_${date}${suffix}
        }
    }
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        if {[file extension $input] eq ".def"} {
            read_def $input
        } else {
            read_verilog $input
            link_design $top
        }
    }
    read_sdc $sdc
}
if {[catch $reading message]} {
    puts "cannot read the design: $message"
    puts "FAIL stages unmeasured"
    exit 1
}

# parasitics: extracted where given, else estimated from the placement
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    puts "parasitics from $::env(SPEF)"
} elseif {[file extension $input] eq ".v"} {
    puts "parasitics none: an unplaced netlist"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

set clock_period [get_property [get_clocks clk] period]
if {abs($clock_period - $period) > 0.5} {
    puts "clock clk has a period of $clock_period, not the specification's $period ps"
    puts "FAIL stages unmeasured"
    exit 1
}

# group of each register's data input: a stage held to the share, or a group that is only shown
set stage_pins {}
set shown_pins {}
set unplaced {}
set stage_worst [dict create]
set group_of [dict create]
set held_to_share [dict create]
foreach pin [all_registers -data_pins] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    set register [get_full_name [get_property $pin instance]]
    set leaf [lindex [split $register .] end]
    regexp {^[A-Za-z0-9_]+} $leaf stem
    if {[regexp {^([a-z]+)_s([0-9]+)_} $leaf -> unit number]} {
        if {$unit in $port_units} {
            continue
        }
        if {$unit ni $arithmetic_units} {
            lappend unplaced $register
            continue
        }
        set group ${unit}_s$number
        lappend stage_pins $pin
        dict set held_to_share $group 1
    } elseif {$stem in $named_stages} {
        set group $stem
        lappend stage_pins $pin
        dict set held_to_share $group 1
    } elseif {$stem in $held_stems || $stem in $control_stems} {
        set group $stem
        lappend shown_pins $pin
    } elseif {[regexp {^([a-z]+)_} $stem -> unit] && $unit in $port_units} {
        continue
    } else {
        lappend unplaced $register
        continue
    }
    dict set group_of $register $group
    if {![dict exists $stage_worst $group]} {
        dict set stage_worst $group {}
    }
}

if {[llength $unplaced] > 0} {
    puts "registers in no stage and no listed group: [llength $unplaced], such as [lrange $unplaced 0 4]"
    puts "FAIL stages unmeasured"
    exit 1
}
if {[llength $stage_pins] == 0} {
    puts "no stage register in $input"
    puts "FAIL stages unmeasured"
    exit 1
}
puts "registers: [llength $stage_pins] in stages, [llength $shown_pins] held or control, shown only"

# The clock is ideal here, so neither latency nor skew counts: the arrival at D is the stage's own delay.
unset_propagated_clock [all_clocks]
set end_pins [concat $stage_pins $shown_pins]
set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $end_pins \
    -group_path_count [expr {2 * [llength $end_pins]}] -endpoint_path_count 1]
foreach end $ends {
    set delay [get_property $end arrival]
    set register [get_full_name [get_property [get_property $end endpoint] instance]]
    set stage [dict get $group_of $register]
    set worst [dict get $stage_worst $stage]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
        dict set stage_worst $stage [list $delay $register [get_full_name [get_property $end startpoint]]]
    }
}

# stages by unit and number, then the groups that are only shown
set groups [lsort -dictionary [dict keys $stage_worst]]
set stages [lsort -dictionary [dict keys $held_to_share]]

set least ""
set short 0
foreach stage $stages {
    set worst [dict get $stage_worst $stage]
    if {$worst eq ""} {
        puts [format "stage %-18s no register-to-register path" $stage]
        set least 0.0
        incr short
        continue
    }
    lassign $worst delay register start
    set share [expr {100.0 * $delay / $period}]
    puts [format "stage %-18s %6.1f ps %5.1f%%  %s from %s" $stage $delay $share $register $start]
    if {$least eq "" || $share < $least} {
        set least $share
    }
    if {$share < $least_pct} {
        incr short
    }
}
foreach group $groups {
    if {[dict exists $held_to_share $group]} {
        continue
    }
    set worst [dict get $stage_worst $group]
    if {$worst eq ""} {
        puts [format "shown %-18s no register-to-register path" $group]
        continue
    }
    lassign $worst delay register start
    puts [format "shown %-18s %6.1f ps %5.1f%%  %s from %s" $group $delay [expr {100.0 * $delay / $period}] \
        $register $start]
}
puts "arithmetic stages [llength $stages] (units: $arithmetic_units), under [format %.0f $least_pct]%: $short"

set figure [format %.1f%% $least]
if {$short > 0} {
    puts "FAIL stages $figure"
    exit 1
}
puts "PASS stages $figure"
