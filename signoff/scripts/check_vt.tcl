# Threshold-voltage flavours of one partition's cells, against the specification's SLVT share

set limit_pct 35.0

set input $::env(INPUT)
set platform $::env(PLATFORM_DIR)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "cps_tile"}]

if {![file exists $input]} {
    puts "missing $input"
    puts "FAIL slvt unmeasured"
    exit 1
}

# design: a database as it stands, or a netlist or DEF over the kit's LEF
set reading {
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
            suppress_message ORD 2011
            read_verilog $input
            link_design $top
        }
    }
}
if {[catch $reading message]} {
    puts "cannot read $input: $message"
    puts "FAIL slvt unmeasured"
    exit 1
}
set block [ord::get_db_block]

# Taps, fillers, decaps and macros are left out: the share is of the logic cells.
set counts [dict create R 0 L 0 SL 0]
set cells 0
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr counts $flavour
    incr cells
}

puts "partition [$block getName]: $cells cells, $left_out physical-only cells and macros left out"
foreach flavour {R L SL} {
    set count [dict get $counts $flavour]
    set share [expr {$cells > 0 ? 100.0 * $count / $cells : 0.0}]
    puts [format "%-3s %7d cells %6.2f%%" $flavour $count $share]
}

if {[llength $unknown] > 0} {
    puts "cells of no known flavour: [llength $unknown], such as [lindex [lsort -unique $unknown] 0]"
    puts "FAIL slvt unmeasured"
    exit 1
}
if {$cells == 0} {
    puts "no logic cell in $input"
    puts "FAIL slvt unmeasured"
    exit 1
}

set share [format %.2f%% [expr {100.0 * [dict get $counts SL] / $cells}]]
if {100.0 * [dict get $counts SL] / $cells > $limit_pct} {
    puts "FAIL slvt $share"
    exit 1
}
puts "PASS slvt $share"
