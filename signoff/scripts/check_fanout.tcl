# Pipeline register fan-out of a tile database or netlist, counted through buffers and inverters

# the specification's limit
set limit 24
set shown 10

set input $::env(INPUT)
set platform $::env(PLATFORM_DIR)
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "cps_tile"}]

if {![file exists $input]} {
    puts "missing $input"
    puts "FAIL fanout unmeasured"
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
    puts "FAIL fanout unmeasured"
    exit 1
}
set block [ord::get_db_block]

# Scan inputs and enables are left out, as the scan stitching is not a pipeline load, and so are clock pins.
proc sinks {net visited} {
    upvar $visited seen
    if {[info exists seen($net)]} {
        return 0
    }
    set seen($net) 1

    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || $pin in {CLK SE SI}} {
            continue
        }
        if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    incr count [sinks [$output getNet] seen]
                }
            }
        } else {
            incr count
        }
    }
    return $count
}

# every register's outputs
set counts {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    array unset visited
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr count [sinks [$iterm getNet] visited]
        }
    }
    lappend counts [list [string map {\\ {}} [$inst getName]] $count]
}

if {[llength $counts] == 0} {
    puts "no register in $input"
    puts "FAIL fanout unmeasured"
    exit 1
}

# worst registers
set counts [lsort -integer -decreasing -index 1 [lsort -index 0 $counts]]
foreach entry [lrange $counts 0 [expr {$shown - 1}]] {
    lassign $entry name count
    puts [format "register %-70s %4d sinks" $name $count]
}

set over 0
foreach entry $counts {
    if {[lindex $entry 1] > $limit} {
        incr over
    }
}
puts "registers [llength $counts], over $limit sinks: $over"

set worst [lindex $counts 0 1]
if {$worst > $limit} {
    puts "FAIL fanout $worst"
    exit 1
}
puts "PASS fanout $worst"
