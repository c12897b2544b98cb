# Scan chains stitched by location
# The caller sets scan_chains, a list of {clock_port scan_in_port scan_out_port}
# entries. The flops of each clock domain are ordered along a serpentine over
# horizontal bands and cut into that domain's chains. A synchronizer's second
# stage follows its first, so a first stage feeds nothing but the next stage
# and never ends a chain.
#
# With ::scan_after_tree set (after the clock tree), every chained flop is
# unhooked and the chains are laid again in a nearest-neighbour order that
# stays on one clock leaf where it can. A link between leaves carries the
# derates on both leaves' own paths, which a flop's clock-to-QN at the fast
# corner does not cover, so by location alone 3,272 links in the lane needed a
# hold delay cell, and an order leaf by leaf nearly tripled the scan wiring.

set block [ord::get_db_block]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Serpentine order of {x y item} entries: bands of 10 um, west to east in even
# bands, back in odd ones
proc serpentine_items {entries} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y item
        set band [expr {int($y / 10.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc serpentine {insts} {
    return [serpentine_items [lmap inst $insts { list {*}[location $inst] $inst }]]
}

# Clock arrivals at the flops, fast corner, in ps
proc clock_arrivals {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set corner [expr {"fast" in $::corners ? "fast" : [lindex $::corners 0]}]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
            lassign $key clock at edge
            if {$edge ne "rise" || ($at ne $corner && [llength $::corners] > 1)} continue
            dict set arrivals [string map {\\ ""} [get_full_name [$pin instance]]] [expr {$time * 1e12}]
        }
    }
    return $arrivals
}

# Nearest neighbour, hold-aware
# From the southwest flop on, each step takes the nearest free flop, but one on
# another clock leaf counts 10 um further away unless it is clocked at least
# 15 ps earlier: that link would need a hold delay cell, since the derates act
# on the two leaves' own paths. Flops sit in 10 um bins, searched in rings
# until no nearer one can remain.
proc hold_aware_order {insts arrivals} {
    set bin 10.0
    set early_ps 15.0
    set penalty 10.0
    set bins {}
    set facts {}
    set start ""
    set start_key 1e18
    foreach inst $insts {
        lassign [location $inst] x y
        set name [string map {\\ ""} [$inst getName]]
        set time [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : 0.0}]
        dict set facts $inst [list $x $y $time [[$inst findITerm CLK] getNet]]
        dict lappend bins "[expr {int($x / $bin)}],[expr {int($y / $bin)}]" $inst
        if {$x + $y < $start_key} {
            set start $inst
            set start_key [expr {$x + $y}]
        }
    }
    set missing [llength [lmap inst $insts { if {[lindex [dict get $facts $inst] 2] != 0.0} continue; set inst }]]
    if {$missing} { puts "scan: $missing flops without a clock arrival, taken as 0 ps" }
    set current $start
    set order {}
    set risky_links 0
    while {1} {
        lassign [dict get $facts $current] x y time leaf
        set key "[expr {int($x / $bin)}],[expr {int($y / $bin)}]"
        set members [dict get $bins $key]
        dict set bins $key [lreplace $members [set at [lsearch -exact $members $current]] $at]
        lappend order $current
        if {[llength $order] == [llength $insts]} break

        set column [expr {int($x / $bin)}]
        set row [expr {int($y / $bin)}]
        set best ""
        set best_cost 1e18
        for {set ring 0} {$ring < 1000} {incr ring} {
            if {$best ne "" && $best_cost <= ($ring - 1) * $bin} break
            for {set dx -$ring} {$dx <= $ring} {incr dx} {
                for {set dy -$ring} {$dy <= $ring} {incr dy} {
                    if {max(abs($dx), abs($dy)) != $ring} continue
                    set key "[expr {$column + $dx}],[expr {$row + $dy}]"
                    if {![dict exists $bins $key]} continue
                    foreach candidate [dict get $bins $key] {
                        lassign [dict get $facts $candidate] cx cy ctime cleaf
                        set risky [expr {$cleaf ne $leaf && $ctime - $time > -$early_ps}]
                        set cost [expr {abs($cx - $x) + abs($cy - $y) + ($risky ? $penalty : 0.0)}]
                        if {$cost < $best_cost} {
                            set best $candidate
                            set best_cost $cost
                        }
                    }
                }
            }
        }
        lassign [dict get $facts $best] cx cy ctime cleaf
        if {$cleaf ne $leaf && $ctime - $time > -$early_ps} { incr risky_links }
        set current $best
    }
    puts "scan: [llength $insts] flops in hold-aware order, $risky_links links at risk of hold"
    return $order
}

# The flop whose D a first stage feeds, straight or through one inverter or
# buffer. Synthesis names a second stage after the net it drives (the top's
# u_regs.reg_side_rst_n follows u_regs.u_reg_reset_sync.stage1), so the name
# alone found no partner there and the reg_clk chain ended on a first stage (r15).
proc stage_fed_by {inst} {
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} { return "" }
    set nets [list $output]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$cell getMaster] getName]]} continue
        set next [[$cell findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
    }
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            set flop [$iterm getInst]
            if {$flop ne $inst && [string match SDFH* [[$flop getMaster] getName]]} { return $flop }
        }
    }
    return ""
}

# Put each synchronizer's second stage right after its first
proc pair_synchronizers {insts} {
    set names {}
    foreach inst $insts { dict set names [$inst getName] $inst }
    set second {}
    foreach inst $insts {
        set name [$inst getName]
        if {[string match *stage1* $name]} {
            set partner [string map {stage1 stage2} $name]
            if {[dict exists $names $partner]} {
                dict set second $name [dict get $names $partner]
            } else {
                set found [stage_fed_by $inst]
                if {$found ne "" && [dict exists $names [$found getName]]} { dict set second $name $found }
            }
        }
    }
    set partners [dict values $second]
    set ordered {}
    foreach inst $insts {
        if {$inst in $partners} continue
        lappend ordered $inst
        if {[dict exists $second [$inst getName]]} { lappend ordered [dict get $second [$inst getName]] }
    }
    return $ordered
}

proc scan_output_net {inst} {
    return [[$inst findITerm QN] getNet]
}

# Move an output port from its tie to a new driver, and sweep what fed it
proc drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getITerms]] > 1 || [llength [$old getBTerms]]} return
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        # Only the tie buffer that synthesis left on the port is swept
        if {[$inst findITerm A] eq "NULL"} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $old
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
            set tie [[lindex [$input getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
        }
    }
}

# Flops by clock domain; after the tree, the chained ones too, unhooked
set restitch [info exists ::scan_after_tree]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_in_pin [$inst findITerm SI]
    if {[$scan_in_pin getNet] ne "NULL"} {
        if {!$restitch} continue
        $scan_in_pin disconnect
    }
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
}

# Chains
if {$restitch} {
    set arrivals [clock_arrivals]
}
set chains_by_clock {}
foreach chain $scan_chains {
    dict lappend chains_by_clock [lindex $chain 0] $chain
}
dict for {clock chains} $chains_by_clock {
    if {![dict exists $domains $clock]} { error "scan: no flops on $clock" }
    set flops [dict get $domains $clock]
    set flops [pair_synchronizers [expr {$restitch ? [hold_aware_order $flops $arrivals] : [serpentine $flops]}]]
    set count [llength $chains]
    set total [llength $flops]
    set first 0
    for {set n 0} {$n < $count} {incr n} {
        lassign [lindex $chains $n] clock scan_in scan_out
        set last [expr {($n + 1) * $total / $count - 1}]
        if {$n < $count - 1 && [string match *stage1* [[lindex $flops $last] getName]]} { incr last }
        set members [lrange $flops $first $last]
        set previous [[$block findBTerm $scan_in] getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [scan_output_net $flop]
        }
        drive_port $block $scan_out $previous
        puts "scan chain $scan_in -> $scan_out on $clock: [llength $members] flops"
        set first [expr {$last + 1}]
    }
    dict unset domains $clock
}
dict for {clock flops} $domains {
    puts "scan: [llength $flops] flops on '$clock' left off every chain"
}

# Buffers left driving nothing once the old chains are unhooked
if {$restitch} {
    set swept 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
            if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            incr swept
            set found 1
        }
    }
    puts "scan: $swept buffers swept from the old chains"
}
