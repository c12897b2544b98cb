# infl clock trees
# The stock builder takes the top's own flops and clock gates on clk, and all of
# reg_clk. An own trunk then carries clk from the southwest corner to a point
# under the middle of the lane row, where equal branches go to the four lanes
# and a tap feeds the top's tree, delayed to match the lanes' own insertion.

set block [ord::get_db_block]
set clock_net [$block findNet clk]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Lanes off clk while the top's tree is built
set lane_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "infl_lane"} {
        lappend lane_pins $iterm
    }
}
foreach pin $lane_pins {
    $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -sink_clustering_enable \
    -sink_clustering_max_diameter 25 -balance_levels

# What the stock tree hung on the port
set tree_roots [$clock_net getITerms]
foreach root $tree_roots {
    $root disconnect
}

proc clock_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::buffer_master $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# Trunk: east along the south edge, then north to the middle of the lane row
set lane_x {}
foreach pin $lane_pins {
    lassign [$pin getAvgXY] found x y
    lappend lane_x [ord::dbu_to_microns $x]
    set lane_y [ord::dbu_to_microns $y]
}
set lane_x [lsort -real $lane_x]
set middle_x [expr {([lindex $lane_x 1] + [lindex $lane_x 2]) / 2}]
# The split and the tap stand just south of the 12 um corridor under the lanes,
# which has no rows.
set middle_y [expr {$lane_y - 13.2}]
set trunk_points [list {6.0 6.0} [list [expr {$middle_x / 2}] 6.0] [list $middle_x 6.0] \
    [list $middle_x [expr {$middle_y / 2}]] [list $middle_x $middle_y]]
set net $clock_net
set trunk_nets [list $clock_net]
set n 0
foreach point $trunk_points {
    set net [clock_buffer clk_trunk_$n {*}$point $net]
    lappend trunk_nets $net
    incr n
}
set center $net

# Lane branches: one split at the middle, one between each pair of lanes, and
# one buffer under each lane's clock pin, so that every lane sees the same
# three stages and a short last wire. With the pair's buffer driving two lane
# pins some 140 um apart, the leaf splitting below cut the pair nets and the
# lanes' pins spread from 312 to 379 ps at global route (r15).
set branch_net [clock_buffer clk_lanes_split $middle_x $middle_y $center]
lappend trunk_nets $branch_net
foreach side {west east} pair [list [lrange $lane_x 0 1] [lrange $lane_x 2 3]] {
    set x [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
    set pair_net [clock_buffer clk_lanes_$side $x $middle_y $branch_net]
    lappend trunk_nets $pair_net
    foreach pin $lane_pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        set pin_x [ord::dbu_to_microns $pin_x]
        if {abs($pin_x - $x) < 70.0} {
            set lane_name [[$pin getInst] getName]
            set lane_net [clock_buffer clk_lane_[string map {. _} $lane_name] $pin_x $middle_y $pair_net]
            lappend trunk_nets $lane_net
            $pin connect $lane_net
        }
    }
}

# The top's tree from a tap at the middle
set tap_net [clock_buffer clk_top_tap $middle_x $middle_y $center]
lappend trunk_nets $tap_net
foreach root $tree_roots {
    $root connect $tap_net
}

# The builder placed each tree's feed from the port, a chain of single buffers,
# near the southwest corner. Fed from the tap, those wires would run back and
# forth across the die (290 ps in one stage at the fast corner), so each
# buffer of such a chain moves to the tap, up to the first that branches.
foreach root $tree_roots {
    set inst [$root getInst]
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $loads] != 1} break
        $inst setLocation [ord::microns_to_dbu $middle_x] [ord::microns_to_dbu $middle_y]
        set inst [[lindex $loads 0] getInst]
    }
}
global_connect
detailed_placement

# Tap delay: the top's registers meet the lanes' at the typical corner
# Each lane's arrival counts its own insertion from its view, at the middle of
# the view's earliest and latest clock-tree paths, so that mean meets mean. The
# latest path alone (r15) set the top's registers about 22 ps late at typical,
# and flat timing of r15 put the top's median 63 ps after the lanes' middle at
# slow. Buffers go ahead of the tap, or ahead of the lane split if the top is
# the later side.
proc block_mid_insertion {pin corner} {
    set cell [get_name [[$pin instance] cell]]
    if {![info exists ::block_mids($cell,$corner)]} {
        set ::block_mids($cell,$corner) 0.0
        foreach view $::env(BLOCK_LIBS) {
            if {![string match */${cell}_$corner.lib $view]} continue
            set text [read [set handle [open $view]]][close $handle]
            if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> latest]
                || ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"} $text -> earliest]} {
                error "no clock-tree paths in $view"
            }
            set ::block_mids($cell,$corner) [expr {($latest + $earliest) / 2.0}]
        }
    }
    return $::block_mids($cell,$corner)
}

proc mean_arrival {pins corner} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin $pins {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key clock at edge
            if {$clock ne "clk" || $at ne $corner || $edge ne "rise"} continue
            set sum [expr {$sum + $time * 1e12 + [block_mid_insertion $pin $corner]}]
            incr count
        }
    }
    if {!$count} { error "no clk arrival at [llength $pins] pins" }
    return [expr {$sum / $count}]
}

proc delay_before {inst} {
    set pin [$inst findITerm A]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK] }
    set input [$pin getNet]
    $pin disconnect
    lassign [$inst getLocation] x y
    set net [clock_buffer clk_delay_$::delays [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $input]
    incr ::delays
    $pin connect $net
    lappend ::trunk_nets $net
}

set_propagated_clock [all_clocks]
set delays 0
set stage 12.0
set lane_sinks {}
set top_sinks {}
foreach pin [all_registers -clock_pins] {
    if {[get_name [[$pin instance] cell]] eq "infl_lane"} {
        lappend lane_sinks $pin
    } elseif {"clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend top_sinks $pin
    }
}

# Branches of the top's tree balanced at the tap
# The builder's register tree runs several levels deeper than its clock-gate
# tree, about 250 ps later at the slow corner. Each earlier branch gets delay
# buffers ahead of it until its registers' mean arrival at typical is within
# one buffer of the latest branch's.
proc branch_root {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set below ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[$net getName] eq [$::tap_net getName]} { return $below }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set below [$driver getInst]
        set iterm [$below findITerm A]
        if {$iterm eq "NULL"} { set iterm [$below findITerm CLK] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

set branches {}
foreach pin $top_sinks {
    set root [branch_root $pin]
    if {$root ne ""} { dict lappend branches $root $pin }
}
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means {}
    dict for {root pins} $branches {
        dict set means $root [mean_arrival $pins typical]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    dict for {root mean} $means {
        puts [format "branch %s: %d registers, mean arrival %.1f ps, %.1f ps before the latest" \
            [$root getName] [llength [dict get $branches $root]] $mean [expr {$latest - $mean}]]
        set count [expr {int(($latest - $mean) / $stage)}]
        for {set k 0} {$k < $count} {incr k} {
            delay_before $root
        }
        incr added $count
    }
    if {!$added} break
}
global_connect
detailed_placement

set previous ""
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set gap [expr {[mean_arrival $lane_sinks typical] - [mean_arrival $top_sinks typical]}]
    puts [format "tap balance: lanes minus top %.1f ps with %d delay buffers" $gap $delays]
    if {$previous ne "" && $added} {
        set stage [expr {max(4.0, abs($previous - $gap) / $added)}]
    }
    set added [expr {int(round(abs($gap) / $stage))}]
    if {!$added} break
    set target [$block findInst [expr {$gap > 0 ? "clk_top_tap" : "clk_lanes_split"}]]
    for {set k 0} {$k < $added} {incr k} {
        delay_before $target
    }
    set previous $gap
}
global_connect
detailed_placement

# Trunk wires at double spacing and the layers' own width
# The kit's deck bars widths that are even multiples of the minimum on M4 to M7
# (W.3) and bends in wide wires (AUX.3), and the router left Rect Only markers
# on the double-width M5: the trunk at double width and spacing broke all three
# (r15). Double spacing alone keeps the trunk's neighbours away.
set ndr_spacings {}
foreach name {M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend ndr_spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -spacing $ndr_spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# reg_clk's feed: a buffer every 100 um from its port to the builder's root
# The resizer's clock-net repair buffered the port's long wire but left the
# netlist in a state that the next repair could not read, so the chain is laid
# here. It starts inside the core edge next to the port, which is on the south
# edge with the register port. Up to r16 it started by the west edge as if the
# port were there, and the port's wire of about 430 um gave 0.53 ns of slew at
# the first buffer (r15).
set reg_net [$block findNet reg_clk]
set reg_loads [$reg_net getITerms]
set sum_x 0.0; set sum_y 0.0
foreach load $reg_loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
}
set root_x [expr {$sum_x / [llength $reg_loads]}]
set root_y [expr {$sum_y / [llength $reg_loads]}]
foreach load $reg_loads { $load disconnect }
lassign [[$block findBTerm reg_clk] getFirstPinLocation] found port_x port_y
set core [$block getCoreArea]
set x [ord::dbu_to_microns [expr {min(max($port_x, [$core xMin]), [$core xMax])}]]
set y [ord::dbu_to_microns [expr {min(max($port_y, [$core yMin]), [$core yMax])}]]
set net [clock_buffer clk_reg_feed_0 $x $y $reg_net]
set steps [expr {int(ceil((abs($root_x - $x) + abs($root_y - $y)) / 100.0))}]
for {set k 1} {$k < $steps} {incr k} {
    set f [expr {double($k) / $steps}]
    set net [clock_buffer clk_reg_feed_$k [expr {$x + $f * ($root_x - $x)}] [expr {$y + $f * ($root_y - $y)}] $net]
}
foreach load $reg_loads { $load connect $net }
puts [format "reg_clk feed: %d buffers to the root at (%.1f, %.1f)" $steps $root_x $root_y]
global_connect
detailed_placement
