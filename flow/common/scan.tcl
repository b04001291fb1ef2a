# Scan flop swap

# The kit's scan twin of a flop (DFFHQNx2 to SDFHx2), or an empty string for a cell that has none.
proc scan_twin {master} {
    if {[regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        return SDF${edge}${drive}_ASAP7_75t_${vt}
    }
    return ""
}

# Each scan input takes its own flop's output until the chains are stitched after global placement, so that none floats.
proc swap_scan_flops {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]

    set flops {}
    foreach inst [$block getInsts] {
        if {[scan_twin [[$inst getMaster] getName]] ne ""} {
            lappend flops $inst
        }
    }

    foreach inst $flops {
        set name [$inst getName]
        set master [$db findMaster [scan_twin [[$inst getMaster] getName]]]
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block ${name}_qn]
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        [$scan findITerm CLK] connect $clock
        [$scan findITerm D] connect $data
        [$scan findITerm QN] connect $output
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect $output
    }
    return [llength $flops]
}
