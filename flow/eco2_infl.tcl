# The top's second ECO round, on the routed layout and SPEF of the register
# tree's round after the first (eco_tree/final.odb and .spef, from
# flow/eco_tree_infl.tcl): the repairs that need extracted wires and the
# tree as built, then the same reroute of the touched nets.
#
# On r18, the first round's layout, sign-off read setup -181.0 ps at slow on
# 355 endpoints, the worst into the address of a history SRAM whose clock the
# first round moved one level up; four clock pins over 60 ps at typical, each
# 23 um from its leaf buffer; and 63 slews, the worst behind a hold buffer.

set eco_input $::env(OUT)/eco_tree/final
set eco_stage eco2
source flow/eco_open.tcl

# Delay cells, which the platform bars (*xp*), for the SRAMs' clock feeds
set delay_cells {HB4xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# The clock pin's arrival, the worst slack into the SRAM's other inputs and the
# worst slack of the paths that it launches, at the worst corner
proc sram_timing {name} {
    set in_slack 1e9
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
        if {[string match */clk [get_full_name $pin]]} {
            set arrival [get_property $pin arrival_max_rise]
            continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $in_slack} { set in_slack $slack }
    }
    set out_slack 1e9
    foreach path [find_timing_paths -from [get_cells $name] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
        set out_slack [expr {min($out_slack, [get_property $path slack])}]
    }
    return [list $arrival $in_slack $out_slack]
}

# Parasitics: the SPEF for the finished nets, placement estimates for the
# nets that the round changes. Read from the SPEF alone, with the incremental
# route open, the resizer built changed nets from their global routes and
# stopped on a first-round hold net whose guides reach one of its two loads
# (RSZ-0074, in a trial on r18's layout); with estimates first and the SPEF
# over them it runs. After edits made on the database directly, the estimates
# are made again, since insert_buffer then stopped on EST-0104.
proc eco_parasitics {} {
    estimate_parasitics -placement
    read_eco_parasitics
}
eco_parasitics

# SRAM clocks later where their inputs' setup fails
# The first round feeds each SRAM's clock buffer from one level up, and the
# SRAMs then arrive 30 to 70 ps ahead of the registers' median at slow; the
# history SRAMs' address paths missed by up to 181 ps in r18, while the paths
# that they launch had up to 324 ps. A chain of delay cells ahead of the clock
# buffer takes the arrival later by what the inputs need plus 20 ps, at most
# to the point where the two sides' slacks are equal, and never past the
# registers' latest arrival. The hold that this takes from the inputs is
# repaired below.
set latest 0.0
foreach pin [all_registers -clock_pins] {
    if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lassign [sram_timing $name] arrival in_slack out_slack
    set shift [expr {min(20.0 - $in_slack, ($out_slack - $in_slack) / 2.0, $latest - $arrival)}]
    puts [format "eco2: %s clock %.1f ps, inputs %.1f ps, outputs %.1f ps: shift %.1f ps" $name $arrival $in_slack $out_slack $shift]
    if {$shift < 10.0} continue
    set target [expr {$arrival + $shift}]
    set buffer [[[$inst findITerm clk] getNet] getITerms]
    set clock_buffer ""
    foreach iterm $buffer {
        if {[$iterm isOutputSignal]} { set clock_buffer [$iterm getInst] }
    }
    if {$clock_buffer eq "" || ![string match BUF* [[$clock_buffer getMaster] getName]]} {
        puts "eco2: $name has no clock buffer of its own; left as it is"
        continue
    }
    lassign [$clock_buffer getLocation] bx by
    set location [list [ord::dbu_to_microns $bx] [ord::dbu_to_microns $by]]
    # The largest delay cell that does not pass the target by more than 5 ps,
    # one at a time: each goes in at its largest and steps down in place
    set stage 0
    while {[set now [get_property [get_pins $name/clk] arrival_max_rise]] < $target - 5.0 && $stage < 8} {
        set feed_net [[$clock_buffer findITerm A] getNet]
        set cell_name [regsub -all {[][\\]+} $name _]_clock_delay_$stage
        insert_buffer -buffer_cell [lindex $delay_cells 0] -net [$feed_net getName] -buffer_name $cell_name -location $location
        foreach iterm [[[$clock_buffer findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set delay_inst [$iterm getInst] }
        }
        foreach cell [lrange $delay_cells 1 end] {
            if {[get_property [get_pins $name/clk] arrival_max_rise] <= $target + 5.0} break
            $delay_inst swapMaster [[ord::get_db] findMaster $cell]
        }
        incr stage
    }
    puts [format "eco2: %s clock now %.1f ps after %d delay cells" $name [get_property [get_pins $name/clk] arrival_max_rise] $stage]
}

# Slew and setup on the extracted wires
# The first round left setup to the tree at the top. With the tree now as
# built and the wires extracted, the paths that still miss (the header's
# decode, the stitcher's position adds, the resolver's end kinds) are
# repaired here with 20 ps in hand at slow, by sizing and pin swaps alone.
# Rebuffering builds nets from their global routes, and buffer removal merges
# two nets' routes: on the first round's routes the one stopped on RSZ-0074
# and the other on GRT-0703 (a route that misses its pin), in trials on r18.
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 20 -max_passes 20 -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Clock sinks far from their leaf buffer
# Three leaf nets of r18 each have a few sinks some 23 um from the rest, whose
# wires read 65 to 148 ps of slew at slow (60 to 142 ps at typical, where
# sign-off's limit is 60). Each such group gets its own copy of the leaf
# buffer, at the group's centre and fed from the leaf buffer's input, so that
# its arrival stays with the leaf's.
set far_slew 60.0
set far {}
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $far_slew} {
            dict lappend far [$net getName] $iterm
        }
    }
}
dict for {name sinks} $far {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts "eco2: $name has far sinks but no buffer driver; left as it is"
        continue
    }
    set x 0; set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sx sy
        incr x $sx; incr y $sy
    }
    set copy_name [regsub -all {[][\\]+} [$driver getName] _]_far
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    $copy setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set copy_net [odb::dbNet_create $block ${copy_name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
    }
    puts "eco2: [llength $sinks] far sinks of $name onto $copy_name"
}

# Slew on placement estimates, which the nets made above have alone
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10

# Hold on the extracted wires, then slew again: in r18 a hold buffer drove a
# stitcher net of 48 loads at 0.40 ns, after the round's last slew repair
eco_parasitics
repair_hold 12
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 10

source flow/eco_close.tcl
