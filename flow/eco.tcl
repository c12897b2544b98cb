# ECO on the finished layout: incremental repair, and only the touched nets rerouted

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/final.odb $sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics from the finished layout, one set for every corner
if {[file exists $out/final.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $out/final.spef
    }
} else {
    estimate_parasitics -placement
}
stage_reports eco_before

# Each signal net's pins and their cells' places, to find what the repair moves
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set members {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend members [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
        }
        dict set pins [$net getName] [lsort $members]
    }
    return $pins
}

# Repair
remove_fillers
set before [net_pins]
routing_layers $level
global_route -start_incremental

# Port buffers
# Sign-off wants a buffer at every switching port, and at the top the lanes'
# scan pins hung straight on ports 300 um away, which repair cannot buffer
# from a port. A layout that already has them is left as it is.
set buffered 0
foreach inst [$block getInsts] {
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        set buffered 1
        break
    }
}
if {!$buffered} {
    buffer_ports -inputs -outputs
}
repair_design
# At the top, setup is left to the tree: on the routed parasitics of the first
# routable floorplan, repair ran for an hour on 1,011 failing endpoints without
# finishing a pass, and again for 20 minutes when bounded to 300 iterations.
# The worst path starts at a history SRAM clocked 200 ps after the register it
# feeds, which only the tree can mend (r13).
if {$level ne "infl"} {
    repair_timing -setup -max_passes 100
}
repair_hold 5
detailed_placement

# Wires off every net whose pins changed or moved
set touched 0
dict for {name members} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to reroute"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

if {$touched} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# Fill and the final database
filler_placement $fillers
global_connect
check_placement
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
stage_reports eco
