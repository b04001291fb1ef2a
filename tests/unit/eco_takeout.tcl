# The top ECO's take-out step, exercised on the top's final database.
#
# The ECO (flow/cps_top/eco.tcl) puts a delay buffer ahead of each leaf of the collector's capture registers, and once
# routed and extracted takes out every buffer whose registers lie more than collector_skew_cap after the mean clock
# arrival of the clock's registers. In the flow no buffer has gone past the cap, so that step had never acted. Here its
# two procedures, read from eco.tcl itself, act on the final database with the cap lowered to TAKEOUT_CAP (ps):
#   1. at the flow's own cap, no buffer is past it (as the ECO's log says);
#   2. at TAKEOUT_CAP, at least one is, and each one taken out leaves its registers on the leaf net that fed the
#      buffer, the buffer and its output net gone, and no other instance touched;
#   3. with placement parasitics before and after, each such register group is clocked earlier by at least
#      MIN_GAIN ps (the buffer's delay);
#   4. the same structural check, given one more buffer destroyed without its registers reconnected (a bad take-out),
#      reports it. The test fails unless the bad case is caught.
# No routing is done: the ECO routes the change with route_changes, which this test does not run.
# Inputs: INPUT_DB (the ECO's database), SPEF_SLOW and SPEF_FAST (its parasitics), and the top's usual environment.
set ::clock_tree_built 1
source flow/cps_top/setup.tcl
source flow/cps_top/trunk.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set takeout_cap [expr {[info exists ::env(TAKEOUT_CAP)] ? $::env(TAKEOUT_CAP) : 20.0}]
set min_gain 10.0
set failures {}
proc fail {text} {
    puts "FAIL $text"
    lappend ::failures $text
}

# The definitions that the take-out step uses, read from the ECO script without running its steps.
proc source_definitions {file procs variables} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set command ""
    set found {}
    foreach line [split $text "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        set words [string trim $command]
        set command ""
        if {$words eq "" || [string index $words 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)} $words -> head name]} {
            continue
        }
        if {($head eq "proc" && $name in $procs) || ($head eq "set" && $name in $variables)} {
            uplevel #0 $words
            lappend found $name
        }
    }
    foreach name [concat $procs $variables] {
        if {$name ni $found} {
            error "$file defines no $name"
        }
    }
}
source_definitions flow/cps_top/eco.tcl {collector_leaves late_of_mean collector_delays_past_cap remove_delay_buffer} \
    {collector_skew_cap collector_delay_guess collector_delay_cell}

set block [ord::get_db_block]
set buffers [lsort [lmap cell [get_cells -quiet collector_clock_delay_*] {get_full_name $cell}]]
puts [format "test: %d delay buffers in the database; the flow's cap %.1f ps, the test's %.1f ps" \
    [llength $buffers] $collector_skew_cap $takeout_cap]
if {[llength $buffers] < 2} {
    fail "fewer than two collector delay buffers in the database: nothing to take out"
}

# 1. the flow's cap
set past [collector_delays_past_cap]
if {[llength $past] != 0} {
    fail "at the flow's cap of $collector_skew_cap ps, [llength $past] buffers are past it: $past"
} else {
    puts "PASS at the flow's cap, no delay buffer is past it"
}

# 2. the test's cap
set collector_skew_cap $takeout_cap
set past [collector_delays_past_cap]
puts "test: past $takeout_cap ps: $past"
if {[llength $past] == 0} {
    fail "no delay buffer past $takeout_cap ps, so the take-out step is not exercised"
}

# {buffer {upstream net} {output net} {sink instance and terminal names} {sink pins for the timer}} for each buffer
# to take out, read before any change
proc describe {name} {
    set buffer [$::block findInst $name]
    set upstream [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $buffer} {
            lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        }
    }
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set pins [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    return [list $name [$upstream getName] [$net getName] $sinks $pins]
}

# Faults of a take-out: the buffer or its output net still there, or a register not on the upstream net.
proc takeout_faults {record} {
    lassign $record name upstream output sinks
    set faults {}
    if {[$::block findInst $name] ne "NULL"} {
        lappend faults "$name still placed"
    }
    if {[$::block findNet $output] ne "NULL"} {
        lappend faults "net $output still there"
    }
    foreach sink $sinks {
        lassign $sink inst term
        set iterm [[$::block findInst $inst] findITerm $term]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend faults "$inst/$term left unconnected"
        } elseif {[$net getName] ne $upstream} {
            lappend faults "$inst/$term on [$net getName], not on $upstream"
        }
    }
    return $faults
}

# 3. clock arrival of each group under placement parasitics, before and after
proc group_late {record} {
    set mean [mean_clock_arrival clk slow]
    return [late_of_mean [lindex $record 4] $mean]
}

set records [lmap name $past {describe $name}]
estimate_parasitics -placement
set before [lmap record $records {group_late $record}]
set instances [llength [$block getInsts]]

foreach name $past {
    remove_delay_buffer $name
}
estimate_parasitics -placement
foreach record $records late $before {
    set faults [takeout_faults $record]
    if {[llength $faults] > 0} {
        fail "[lindex $record 0]: [join $faults {; }]"
        continue
    }
    set after [group_late $record]
    puts [format "test: %s taken out: %d registers back on %s, %+.1f ps of the mean before, %+.1f ps after (placement parasitics)" \
        [lindex $record 0] [llength [lindex $record 3]] [lindex $record 1] $late $after]
    if {$late - $after < $min_gain} {
        fail [format "%s: its registers are clocked only %.1f ps earlier without it" [lindex $record 0] [expr {$late - $after}]]
    }
}
set removed [expr {$instances - [llength [$block getInsts]]}]
if {$removed != [llength $past]} {
    fail "$removed instances gone for [llength $past] buffers taken out"
} elseif {[llength $records] > 0} {
    puts "PASS [llength $past] delay buffers taken out, their registers on the upstream leaves, nothing else removed"
}

# 4. a bad take-out: one more buffer destroyed, its registers left as they were
set left [lsort [lmap cell [get_cells -quiet collector_clock_delay_*] {get_full_name $cell}]]
if {[llength $left] == 0} {
    fail "no buffer left for the bad take-out"
} else {
    set record [describe [lindex $left 0]]
    set buffer [$block findInst [lindex $record 0]]
    foreach iterm [$buffer getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    set faults [takeout_faults $record]
    if {[llength $faults] == 0} {
        fail "the bad take-out of [lindex $record 0] was not caught"
    } else {
        puts "PASS the bad take-out of [lindex $record 0] is caught: [lindex $faults 0] ([llength $faults] faults)"
    }
}

if {[llength $failures] > 0} {
    puts "FAIL eco take-out: [llength $failures] failures"
    exit 1
}
puts "PASS eco take-out"
