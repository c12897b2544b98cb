# The top's threshold step after the hold round: setup by threshold swaps on
# the round's extracted wires, on every failing path.
#
# It was written for the paths into the output queue that the port-skew round
# (flow/eco_skew_infl.tcl, out of the chain since r25's layout) made tighter:
# on r22's layout the worst of them started at the stitcher's place[111],
# place[119] and place[123]. An SLVT twin has the same footprint and pins, so
# nothing moves, no wire changes and the SPEF stays valid; only the GDS is
# streamed again (as flow/eco_vt_infl.tcl).
#
# Each failing path's combinational cells go from RVT or LVT to SLVT, as at
# the global route (flow/vt_swap.tcl). repair_timing with threshold swaps
# alone (-sequence vt_swap -match_cell_footprint) served in r23's first run
# of this step, where it swapped four inverters, but on the rerun's layout
# it crashed on its first swap in the global router's callback (signal 11 in
# GlobalRouter::addDirtyNet), with placement estimates under the SPEF or
# without. A swap speeds every path through the cell, so any swapped cell
# that then misses hold at some corner goes back.

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/final.odb $sdc
set block [ord::get_db_block]
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
stage_reports eco_skew_vt_before

set masters_before {}
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Setup by threshold swaps alone, on every failing path (the flow's timing
# with the SPEF read for each corner equalled sign-off's in r18 and r21)
source flow/vt_swap.tcl
vt_swap_failing 8

set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "eco skew vt: a cell was added, $name"
    }
    set before [dict get $masters_before $name]
    set after [[$inst getMaster] getName]
    if {$before eq $after} continue
    if {[[[ord::get_db] findMaster $before] getWidth] != [[$inst getMaster] getWidth]} {
        error "eco skew vt: $name changed footprint, $before to $after"
    }
    dict set swapped $name $before
    puts "eco skew vt: $name $before to $after"
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
    error "eco skew vt: cells were removed"
}

# A swapped cell whose outputs then miss hold goes back
dict for {name cell} $swapped {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\\ {}} $name]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < 0} {
            replace_cell [get_cells [string map {\\ {}} $name]] [lindex [get_lib_cells */$cell] 0]
            dict unset swapped $name
            puts "eco skew vt: $name back to $cell, hold slack [format %.1f $slack] ps"
            break
        }
    }
}
puts "eco skew vt: [dict size $swapped] cells swapped"

check_placement
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
stage_reports eco_skew_vt
