# Opening of an ECO round: the routed database and its extraction, the reports
# before, and the incremental global route. The round sets eco_input (the
# database and SPEF without their extensions) and eco_stage (its reports' name).

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $eco_input.odb $sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# A database built again from the DEF (flow/relink_infl.tcl) has no global
# connection rules, and the fillers and cells that a round places would stay
# off the supplies: in r23's first runs after the rebuild, sign-off's grid
# check found 4,404,682 filler supply pins on no net.
if {![llength [$block getGlobalConnects]]} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    puts "eco: the database had no global connection rules; VDD and VSS set again"
}

# Parasitics from the routed layout, one set for every corner
proc read_eco_parasitics {} {
    if {[file exists $::eco_input.spef]} {
        foreach corner $::corners {
            read_spef -corner $corner $::eco_input.spef
        }
    } else {
        estimate_parasitics -placement
    }
}
read_eco_parasitics
stage_reports ${eco_stage}_before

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

remove_fillers
set before [net_pins]
routing_layers $level
global_route -start_incremental

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
