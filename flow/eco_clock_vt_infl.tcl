# The top's last ECO step: the flat clock skew, by threshold swaps on the
# clock tree.
#
# The flat check (check-clock-tree) measures skew over every register and
# macro clock pin of infl with the lanes linked in. On r23's layout the lanes'
# latest sink came at 600.0 ps at slow and the top's earliest at 476.2 ps, and
# 845 of the top's 8,769 sinks arrived more than 100 ps before that latest one:
# the output queue's neighbours, the header's slot and data trees, the
# stitcher's window and partial-word gates and about twenty leaves of the
# register tree. The latest sink lies inside a lane, behind the trunk, and the
# top's sinks have setup slack to spare (64 ps or more on the paths that they
# launch), so the early ones are made later, not the lanes earlier.
#
# An RVT twin of an LVT clock buffer has the same footprint and pins, so
# nothing moves, no wire changes and the SPEF stays valid; only the GDS is
# streamed again (as flow/eco_skew_vt_infl.tcl). At slow, a leaf of 30 sinks
# gets about 13 ps later and a lightly loaded buffer about 5 ps.
#
# scripts/clock_floor.py runs the flat check's script on the flow's netlists
# and SPEF and writes, for each corner, the lanes' latest sink less 100 ps
# plus 2 ps of margin, and a ceiling 2 ps under that latest sink, so that the
# top's sinks do not become the latest (CLOCK_FLOOR). Then, while a top sink arrives before
# its corner's floor, the earliest (by its shortfall) takes the LVT clock
# buffer or clock gate nearest to it on its clock path that has not been
# swapped, and that cell becomes RVT. The trunk's cells, which also drive the
# lanes, are left alone. A swap goes back if it takes the worst setup or hold
# slack (any corner) below 5 ps, or below its value at the step's start where
# that is lower, or if a clock pin that the cell drives then has more than
# 50 ps of slew at typical (sign-off's limit is 60 ps), or if the top's
# latest sink then passes the ceiling at some corner.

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
stage_reports eco_clock_vt_before

# Floors from the flat timing, one for each corner of the session
set floors {}
set ceilings {}
set handle [open $::env(CLOCK_FLOOR)]
foreach line [split [read $handle] \n] {
    if {[llength $line] == 3} {
        lassign $line role floor ceiling
        dict set floors $role [expr {$floor * 1e-12}]
        dict set ceilings $role [expr {$ceiling * 1e-12}]
    }
}
close $handle
foreach corner $corners {
    if {![dict exists $floors $corner]} { error "eco clock vt: no floor for $corner in $::env(CLOCK_FLOOR)" }
}

proc driver_cell {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { return "" }
    return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
    if {[string match ICG* [get_property $cell ref_name]]} { return [get_pins [get_full_name $cell]/CLK] }
    return [get_pins [get_full_name $cell]/A]
}

proc clock_cell {cell} {
    set ref [get_property $cell ref_name]
    return [expr {[string match BUF* $ref] || [string match ICG* $ref]}]
}

# The top's own sinks of clk: register and macro clock pins outside the lanes
set sinks {}
foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq "infl_lane"} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend sinks $pin
}

# The trunk: every clock cell above a lane's clock pin
set trunk {}
foreach lane [get_cells -filter "ref_name==infl_lane"] {
    set cell [driver_cell [get_pins [get_full_name $lane]/clk]]
    while {$cell ne "" && [clock_cell $cell]} {
        dict set trunk [get_full_name $cell] 1
        set cell [driver_cell [clock_input $cell]]
    }
}
puts "eco clock vt: [llength $sinks] top sinks of clk, [dict size $trunk] trunk cells left alone"

# Arrival of a sink at each corner (late, rising), in seconds. The arrivals
# are read as the last timing update left them, so every reader below first
# brings the timing up to date: without that, the arrivals after a swap that
# went back were those with the swap, and a first run of this step stopped on
# a layout whose earliest sink was 7.5 ps earlier than it had read.
proc sink_arrivals {pin} {
    set times {}
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$clock ne "clk" || $edge ne "rise"} continue
        dict set times $corner $time
    }
    return $times
}

# The sink with the largest shortfall under its corner's floor
proc earliest_short {} {
    sta::worst_slack_cmd max
    set worst 0.0
    set found {}
    foreach pin $::sinks {
        if {[dict exists $::stuck [get_full_name $pin]]} continue
        dict for {corner time} [sink_arrivals $pin] {
            set short [expr {[dict get $::floors $corner] - $time}]
            if {$short > $worst} {
                set worst $short
                set found [list $pin $corner $time]
            }
        }
    }
    return $found
}

# Earliest and latest top sink at each corner
proc spans {} {
    sta::worst_slack_cmd max
    set spans {}
    foreach pin $::sinks {
        dict for {corner time} [sink_arrivals $pin] {
            if {![dict exists $spans $corner]} { dict set spans $corner [list $time $time] }
            lassign [dict get $spans $corner] low high
            dict set spans $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
        }
    }
    return $spans
}

# The corners where the top's latest sink passes its ceiling
proc over_ceiling {} {
    set over {}
    dict for {corner range} [spans] {
        if {[lindex $range 1] > [dict get $::ceilings $corner]} { lappend over $corner }
    }
    return $over
}

proc span {} {
    set text {}
    dict for {corner range} [spans] {
        lappend text [format "%s %.1f to %.1f ps" $corner [expr {[lindex $range 0] * 1e12}] [expr {[lindex $range 1] * 1e12}]]
    }
    return [join $text ", "]
}

proc typical_slew {cell} {
    set worst 0.0
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set slew [[lindex [$pin vertices] 0] slew_scenes_string rise [sta::find_scene typical] max 0 1]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set keep_setup [expr {min([sta::worst_slack_cmd max], 5e-12)}]
set keep_hold [expr {min([sta::worst_slack_cmd min], 5e-12)}]
puts "eco clock vt: top sinks before: [span]"
puts [format "eco clock vt: swaps keep setup above %.1f ps and hold above %.1f ps" [expr {$keep_setup * 1e12}] [expr {$keep_hold * 1e12}]]

# A cell that went back on slew or the ceiling stays as it is. One that went
# back on setup or hold is tried again once the worst setup or hold slack has
# moved since (later swaps move the capture clocks too: on r23's layout the
# worst setup slack rose from 3.8 to 15.7 ps during the step, and a leaf that
# had gone back at 3.7 ps then fitted). A sink left with no cell to swap is
# looked at again after the next swap that stays and moves either slack.
proc may_try {name} {
    if {[dict exists $::swapped $name]} { return 0 }
    if {![dict exists $::blocked $name]} { return 1 }
    lassign [dict get $::blocked $name] kind setup hold
    if {$kind ne "timing"} { return 0 }
    return [expr {abs([sta::worst_slack_cmd max] - $setup) > 0.05e-12 || abs([sta::worst_slack_cmd min] - $hold) > 0.05e-12}]
}

set swapped {}
set blocked {}
set stuck {}

# Top sinks over their corner's ceiling
# A top sink already over the ceiling would send every swap below back. On
# r25's layout (r27) the second round's clock shift put history SRAM 0's clock
# pin at 602.9 ps at slow in the flow's timing, over the flat insertion limit
# of 600 ps. Each sink over its ceiling at some corner is brought under it
# first: the clock cells on its path below the trunk (buffers, clock gates
# and the SRAM feeds' delay cells), from the sink up, take their next faster
# threshold (RVT to LVT, LVT to SLVT; same footprint, no wire moves), one at a
# time, while the sink is still over. A swap goes back if it takes the worst
# setup or hold slack below the bounds above. A corner whose latest sink is
# still over its ceiling afterwards keeps that latest sink as its ceiling for
# the swaps below, so that they can still go in, and says so: the flat check
# then fails on insertion.
proc faster_twin {ref} {
    if {[regexp {^(.*)_R$} $ref -> base]} { return ${base}_L }
    if {[regexp {^(.*)_L$} $ref -> base]} { return ${base}_SL }
    return ""
}
proc lowered_cell {cell} {
    set ref [get_property $cell ref_name]
    return [expr {[string match BUF* $ref] || [string match ICG* $ref] || [string match HB* $ref]}]
}
proc over_corners {pin} {
    set over {}
    dict for {corner time} [sink_arrivals $pin] {
        if {$time > [dict get $::ceilings $corner]} { lappend over $corner }
    }
    return $over
}
sta::worst_slack_cmd max
set over_sinks [lmap pin $sinks { if {![llength [over_corners $pin]]} continue; set pin }]
puts "eco clock vt: [llength $over_sinks] top sinks over their ceiling before the swaps"
set lowered 0
foreach pin $over_sinks {
    set cell [driver_cell $pin]
    while {$cell ne "" && [lowered_cell $cell]} {
        set name [get_full_name $cell]
        if {[dict exists $trunk $name]} break
        sta::worst_slack_cmd max
        if {![llength [over_corners $pin]]} break
        set before [get_property $cell ref_name]
        set after [faster_twin $before]
        if {$after ne "" && ![dict exists $swapped $name] && [llength [get_lib_cells -quiet */$after]]} {
            replace_cell $cell [lindex [get_lib_cells */$after] 0]
            set setup [sta::worst_slack_cmd max]
            set hold [sta::worst_slack_cmd min]
            if {$setup < $keep_setup || $hold < $keep_hold} {
                replace_cell $cell [lindex [get_lib_cells */$before] 0]
                puts [format "eco clock vt: %s back to %s (setup %.1f ps, hold %.1f ps)" $name $before [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
            } else {
                dict set swapped $name [list $before [sta::sta_to_db_inst $cell]]
                incr lowered
                puts [format "eco clock vt: %s %s to %s, for %s over its ceiling; setup %.1f ps, hold %.1f ps" $name $before $after \
                    [get_full_name $pin] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
            }
        }
        set cell [driver_cell [clock_input $cell]]
    }
}
sta::worst_slack_cmd max
dict for {corner range} [spans] {
    set latest [lindex $range 1]
    if {$latest > [dict get $ceilings $corner]} {
        puts [format "eco clock vt: the top's latest sink at %s is still %.1f ps, over the ceiling of %.1f ps; the swaps below keep it as their ceiling" \
            $corner [expr {$latest * 1e12}] [expr {[dict get $ceilings $corner] * 1e12}]]
        dict set ceilings $corner $latest
    }
}
puts "eco clock vt: $lowered cells to a faster threshold for sinks over their ceiling"
set tries 0
while {[llength [set short [earliest_short]]]} {
    lassign $short pin corner time
    if {[incr tries] > 2000} { error "eco clock vt: no end after 2000 tries" }
    set pick ""
    set cell [driver_cell $pin]
    while {$cell ne "" && [clock_cell $cell]} {
        set name [get_full_name $cell]
        if {[dict exists $trunk $name]} break
        if {[string match *_L [get_property $cell ref_name]] && [may_try $name]} {
            set pick $cell
            break
        }
        set cell [driver_cell [clock_input $cell]]
    }
    if {$pick eq ""} {
        dict set stuck [get_full_name $pin] 1
        puts [format "eco clock vt: %s at %.1f ps (%s) has no clock cell left to swap" [get_full_name $pin] [expr {$time * 1e12}] $corner]
        continue
    }
    set name [get_full_name $pick]
    set before [get_property $pick ref_name]
    set after [regsub {_L$} $before _R]
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $pick [lindex [get_lib_cells */$after] 0]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set slew [typical_slew $pick]
    set over [over_ceiling]
    if {$setup < $keep_setup || $hold < $keep_hold || $slew > 50.0 || [llength $over]} {
        replace_cell $pick [lindex [get_lib_cells */$before] 0]
        set kind [expr {$slew > 50.0 || [llength $over] ? "lasting" : "timing"}]
        dict set blocked $name [list $kind $setup_before $hold_before]
        puts [format "eco clock vt: %s back to %s (setup %.1f ps, hold %.1f ps, slew %.1f ps, over the ceiling at {%s})" \
            $name $before [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slew $over]
        continue
    }
    dict set swapped $name [list $before [sta::sta_to_db_inst $pick]]
    dict unset blocked $name
    if {abs($setup - $setup_before) > 0.05e-12 || abs($hold - $hold_before) > 0.05e-12} { set stuck {} }
    puts [format "eco clock vt: %s %s to %s, for %s at %.1f ps (%s); setup %.1f ps, hold %.1f ps" $name $before $after \
        [get_full_name $pin] [expr {$time * 1e12}] $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
}
puts "eco clock vt: [dict size $swapped] cells swapped, [dict size $blocked] left as they were after a trial, [dict size $stuck] sinks left short ($tries tries)"
puts "eco clock vt: top sinks after: [span]"

# Only masters of one footprint changed
dict for {name entry} $swapped {
    lassign $entry before inst
    if {[[[ord::get_db] findMaster $before] getWidth] != [[$inst getMaster] getWidth]} {
        error "eco clock vt: $name changed footprint"
    }
}

check_placement
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
stage_reports eco_clock_vt
