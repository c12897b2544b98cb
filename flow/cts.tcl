# Clock tree of one level, then repair on the built tree

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports
file mkdir $reports

load_design $out/place.odb $sdc
set_dont_use $dont_use

# Clock wires are estimated on M5, where the tree runs; the platform's clock
# figure is for thin layers and nearly triples the resistance.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree while it is built
# The builder would put the SRAMs on a macro tree of their own, clocked well
# ahead of the flops, so they join the register tree's leaves afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $srams} continue
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
}

# Clock gates back where the placer put them
# The builder moves each clock gate onto the root buffer of its own subtree, at
# the centre of the gate's registers. The sync window's 128 entries each spread
# over the whole window, so their gates and root buffers all landed in one
# 20 um square at 93% cell area, where detailed routing stalled at about 1,100
# violations (r11). Each gate goes back to its placed site, its subtree's root
# buffer beside it, and every tree buffer that drives gates moves to the centre
# of the gates it drives.
set gate_sites {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        dict set gate_sites [$inst getName] [$inst getLocation]
    }
}

source flow/clock_$level.tcl

proc pin_centre {pins} {
    set sum_x 0; set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x; incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set gate_drivers {}
set roots_moved 0
dict for {name site} $gate_sites {
    set gate [$block findInst $name]
    lassign $site x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        set root [$pin getInst]
        if {$root eq $gate || ![string match BUF* [[$root getMaster] getName]]} continue
        $root setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        $root setPlacementStatus PLACED
        incr roots_moved
    }
    set feed [[$gate findITerm CLK] getNet]
    foreach pin [$feed getITerms] {
        if {[$pin isOutputSignal]} { dict set gate_drivers [[$pin getInst] getName] $feed }
    }
}
set drivers_moved 0
dict for {name feed} $gate_drivers {
    set driver [$block findInst $name]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set sinks [lmap pin [$feed getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    lassign [pin_centre $sinks] x y
    $driver setLocation $x $y
    incr drivers_moved
}
puts "clock gates: [dict size $gate_sites] back on their placed sites, $roots_moved subtree roots beside them, $drivers_moved gate feeders centred"

# Each SRAM on a leaf buffer of its own beside its clock pin
# The buffer copies the nearest leaf of the register tree (the builder's
# clk_regs; its clk tree holds the clock gates), so the SRAM is clocked at the
# flops' depth. A pin wired straight onto a leaf net lay up to 72 um away and
# had 130 ps of slew. Up to r16 the buffer hung on the leaf's input net, which
# it lengthened by up to 100 um: the nine leaves under the history SRAMs' two
# buffers had 0.41 to 0.47 ns of input slew at sign-off. It is now fed by a
# second buffer beside that net's driver, on the driver's own input, so that
# the SRAM keeps the leaves' depth and the leaf net its length. The lane, whose
# SRAM clock pins passed sign-off's slew limit (r13), keeps the single buffer.
foreach {pin net} $sram_clocks {
    set sram [$pin getInst]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set best 1e18
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_*_[$net getName]_regs [$inst getName]]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $inst
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_[$sram getName]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set shared [[$nearest findITerm A] getNet]
    set driver ""
    foreach iterm [$shared getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$level eq "infl" && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set feed_name clkbuf_sram_[regsub -all {[][\\]+} [$sram getName] _]_feed
        set feed [odb::dbInst_create $block [$nearest getMaster] $feed_name]
        lassign [$driver getLocation] driver_x driver_y
        $feed setLocation [expr {$driver_x + [[$driver getMaster] getWidth]}] $driver_y
        $feed setPlacementStatus PLACED
        [$feed findITerm A] connect [[$driver findITerm A] getNet]
        set feed_net [odb::dbNet_create $block ${feed_name}_net]
        $feed_net setSigType CLOCK
        [$feed findITerm Y] connect $feed_net
        [$buffer findITerm A] connect $feed_net
    } else {
        [$buffer findITerm A] connect $shared
    }
    set leaf [odb::dbNet_create $block clknet_sram_[$sram getName]]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf
    puts "[$sram getName]/clk on [$buffer getName], beside [$nearest getName]"
}

# Long leaves split, at the top
# A leaf net that spans more than 40 um (half the perimeter of its pins' box)
# gets a twin of its buffer, on the same input, for the half of its sinks
# beyond the median across its longer side; again until none is that long. The
# lane keeps its leaves whole: 137 twins in its sync window crowded the global
# router into detours of up to 300 um on clock nets.
proc pin_span {pins} {
    set x0 1e18; set y0 1e18; set x1 -1e18; set y1 -1e18
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    return [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

proc split_long_leaves {max_span} {
    set block [ord::get_db_block]
    set split 0
    set work [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
        }
        if {$driver eq "" || [llength [$net getBTerms]] || [llength $sinks] < 2} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        # Leaves only: no sink is itself a buffer of the tree
        if {[llength [lmap pin $sinks { if {![string match BUF* [[[$pin getInst] getMaster] getName]]} continue; set pin }]]} continue
        lassign [pin_span $sinks] span_x span_y
        if {$span_x + $span_y <= $max_span} continue
        set axis [expr {$span_x >= $span_y ? 1 : 2}]
        set keyed [lsort -integer -index 0 [lmap pin $sinks { list [lindex [$pin getAvgXY] $axis] $pin }]]
        set far [lmap entry [lrange $keyed [expr {[llength $keyed] / 2}] end] { lindex $entry 1 }]
        set sum_x 0; set sum_y 0
        foreach pin $far {
            lassign [$pin getAvgXY] found x y
            incr sum_x $x; incr sum_y $y
        }
        set name [$buffer getName]_split$split
        set twin [odb::dbInst_create $block [$buffer getMaster] $name]
        $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$buffer findITerm A] getNet]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$twin findITerm Y] connect $leaf
        foreach pin $far {
            $pin disconnect
            $pin connect $leaf
        }
        incr split
        lappend work $net $leaf
    }
    puts "clock tree: $split leaves split at $max_span um"
}
if {$level eq "infl"} {
    split_long_leaves 40.0
}

# Builder's delay buffers and SRAM feeds against the top's median
# The builder balances its gate tree before the gates go back to their placed
# sites, so its delay buffers leave the stitcher's gated registers late and the
# SRAMs on their single feeds early. We apply the ECO's rule here too: a delay
# buffer goes where every sink below it is later than the median by more than
# its own delay, and an early SRAM gets delay buffers ahead of its feed.
proc tree_arrival {pin} {
    dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
        lassign $key clock corner edge
        if {$clock eq "clk" && $corner eq "slow" && $edge eq "rise"} { return [expr {$time * 1e12}] }
    }
    return ""
}

proc tree_top_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] getName] eq "infl_lane"} continue
        set time [tree_arrival $pin]
        if {$time ne ""} { dict set arrivals [$inst getName] $time }
    }
    return $arrivals
}

proc tree_sinks_below {inst} {
    set found {}
    set work [list $inst]
    while {[llength $work]} {
        set cell [lindex $work 0]
        set work [lrange $work 1 end]
        foreach name {Y GCLK} {
            set out [$cell findITerm $name]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
            foreach iterm [[$out getNet] getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
                    lappend work $load
                } else {
                    lappend found [$load getName]
                }
            }
        }
    }
    return $found
}

if {$level eq "infl"} {
    estimate_parasitics -placement
    set arrivals [tree_top_arrivals]
    set times [lsort -real [dict values $arrivals]]
    set median [lindex $times [expr {[llength $times] / 2}]]
    puts [format "tree balance: %d top sinks %.1f to %.1f ps, median %.1f at slow" \
        [llength $times] [lindex $times 0] [lindex $times end] $median]

    set delay_buffers {}
    foreach inst [$block getInsts] {
        if {![string match delaybuf_*_clk [$inst getName]]} continue
        lappend delay_buffers [list [tree_arrival [get_pins [$inst getName]/A]] $inst]
    }
    set saved {}
    set removed {}
    foreach entry [lsort -real -index 0 $delay_buffers] {
        set inst [lindex $entry 1]
        set name [$inst getName]
        set delay [expr {[tree_arrival [get_pins $name/Y]] - [tree_arrival [get_pins $name/A]]}]
        # Dummy loads of the builder have no arrival of their own
        set sinks [lmap sink [tree_sinks_below $inst] { if {![dict exists $arrivals $sink]} continue; set sink }]
        if {![llength $sinks]} continue
        set earliest 1e9
        foreach sink $sinks {
            set time [expr {[dict get $arrivals $sink] - ([dict exists $saved $sink] ? [dict get $saved $sink] : 0.0)}]
            set earliest [expr {min($earliest, $time)}]
        }
        if {$earliest - $median < $delay} continue
        foreach sink $sinks {
            dict set saved $sink [expr {([dict exists $saved $sink] ? [dict get $saved $sink] : 0.0) + $delay}]
        }
        lappend removed $name
    }
    foreach name $removed {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    puts "tree balance: [llength $removed] of [llength $delay_buffers] builder delay buffers out ($removed)"

    # SRAMs, in rounds, since each buffer's delay depends on its wire
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set arrivals [tree_top_arrivals]
        set added 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match clkbuf_sram_* $name] || [string match *_feed $name]} continue
            set sram [lindex [tree_sinks_below $inst] 0]
            set count [expr {int(($median - [dict get $arrivals $sram]) / 20.0)}]
            if {$count < 1} continue
            # Ahead of the feed, or of the buffer itself where it hangs on a leaf net
            set head $inst
            foreach iterm [[[$inst findITerm A] getNet] getITerms] {
                if {[$iterm isOutputSignal] && [string match *_feed [[$iterm getInst] getName]]} { set head [$iterm getInst] }
            }
            puts [format "tree balance: %s at %.1f ps, %d delay buffers ahead of %s" \
                $sram [dict get $arrivals $sram] $count [$head getName]]
            for {set k 0} {$k < $count} {incr k} {
                delay_before $head
            }
            incr added $count
        }
        if {!$added} break
    }
    global_connect
    estimate_parasitics -placement
    set times [lsort -real [dict values [tree_top_arrivals]]]
    puts [format "tree balance: %d top sinks now %.1f to %.1f ps at slow" [llength $times] [lindex $times 0] [lindex $times end]]
}

# One tie cell for each load at the top
# Synthesis left one TIELO for the constant table bits of all four lanes, a
# net of some 450 um with 1.16 ns of slew (r15); the resizer leaves tie nets
# alone.
if {$level eq "infl"} {
    foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation 1.0 $library/$cell/$port
    }
}

# Chains again, hold-aware
set ::scan_after_tree 1
source flow/scan_$level.tcl

global_connect
detailed_placement

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
clock_figures $reports/cts_tree_clock.txt

# Repair
repair_design
repair_timing -setup -max_passes 200
repair_hold 40
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
stage_reports cts

write_db $out/cts.odb
