# Worst register-to-register path of each arithmetic pipeline stage, as a share of the clock period, slow corner

# the specification's period and least share
set period 833.0
set least_pct 70.0

# Registers are named <unit>_s<N>_<signal>. The capture and output registers sit at the tile's pins and take their
# budget from the port delays, so only the arithmetic units are held to the share.
set arithmetic_units {fmul fadd rcp pln srch edge mean pos drv}
set port_units {cap out}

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

# stage of each register's data input
set stage_pins {}
set unknown {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin name] ne "D"} {
        continue
    }
    set register [get_full_name [get_property $pin instance]]
    set leaf [lindex [split $register .] end]
    if {![regexp {^([a-z]+)_s([0-9]+)_} $leaf -> unit number]} {
        continue
    }
    if {$unit in $port_units} {
        continue
    }
    if {$unit ni $arithmetic_units} {
        lappend unknown $register
        continue
    }
    lappend stage_pins $pin
    dict set stage_worst ${unit}_s$number {}
}

if {[llength $unknown] > 0} {
    puts "registers of no known unit: [llength $unknown], such as [lindex $unknown 0]"
    puts "FAIL stages unmeasured"
    exit 1
}
if {[llength $stage_pins] == 0} {
    puts "no stage register in $input"
    puts "FAIL stages unmeasured"
    exit 1
}

# The clock is ideal here, so neither latency nor skew counts: the arrival at D is the stage's own delay.
unset_propagated_clock [all_clocks]
set ends [find_timing_paths -path_delay max -from [all_registers -clock_pins] -to $stage_pins \
    -group_path_count [expr {2 * [llength $stage_pins]}] -endpoint_path_count 1]
foreach end $ends {
    set delay [get_property $end arrival]
    set register [get_full_name [get_property [get_property $end endpoint] instance]]
    regexp {^([a-z]+)_s([0-9]+)_} [lindex [split $register .] end] -> unit number
    set stage ${unit}_s$number
    set worst [dict get $stage_worst $stage]
    if {$worst eq "" || $delay > [lindex $worst 0]} {
        dict set stage_worst $stage [list $delay $register [get_full_name [get_property $end startpoint]]]
    }
}

# stages by unit and number
set stages [lsort -dictionary [dict keys $stage_worst]]

set least ""
set short 0
foreach stage $stages {
    set worst [dict get $stage_worst $stage]
    if {$worst eq ""} {
        puts [format "stage %-8s no register-to-register path" $stage]
        set least 0.0
        incr short
        continue
    }
    lassign $worst delay register start
    set share [expr {100.0 * $delay / $period}]
    puts [format "stage %-8s %6.1f ps %5.1f%%  %s from %s" $stage $delay $share $register $start]
    if {$least eq "" || $share < $least} {
        set least $share
    }
    if {$share < $least_pct} {
        incr short
    }
}
puts "arithmetic stages [llength $stages] (units: $arithmetic_units), under [format %.0f $least_pct]%: $short"

set figure [format %.1f%% $least]
if {$short > 0} {
    puts "FAIL stages $figure"
    exit 1
}
puts "PASS stages $figure"
