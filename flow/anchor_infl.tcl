# Token read registers of the top, each held at the end of the bus it serves
#
# The plan registers the token read data twice: one stage beside each lane
# (tok_data_lane_q) and one beside the stitcher (tok_data_stitch_q), so the
# wire across the die has a cycle of its own. The placer does not know that
# intent. At global route of r20 both stages of lane 0 sat within 10 um of
# each other beside the lane, and the 230 um to the stitcher's arrival logic
# fell into the next cycle: the worst setup path (-154.7 ps at slow) began at
# tok_data_stitch_q[25] with 210 ps in two buffers and an inverter on that wire.
#
# After the first global placement, each lane-side register goes to its lane's
# read data pin and each stitcher-side register to the middle of the cells it
# feeds, buffers and inverters looked through. Both stay fixed through the
# timing-driven placement, so the logic around them settles against them and
# the scan chains are stitched to their final places; they are released before
# repair and legalisation.

proc anchor_pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc anchor_signal_loads {net} {
    set loads {}
    if {$net eq "NULL"} { return $loads }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Loads of a register's output, looking through single-input buffers and inverters
proc anchor_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [anchor_signal_loads [$iterm getNet]] {
            set cell [$load getInst]
            set master [[$cell getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend sinks {*}[anchor_signal_loads [$output getNet]]
                    }
                }
            } else {
                lappend sinks $load
            }
        }
    }
    return $sinks
}

# The first place below (x, y) that no placement blockage or macro covers
proc anchor_clear_below {x y} {
    set block [ord::get_db_block]
    set boxes {}
    foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach box $boxes {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set y [expr {[$box yMin] - [ord::microns_to_dbu 0.5]}]
                set moved 1
            }
        }
    }
    return $y
}

proc anchor_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus FIRM
}

proc anchor_token_registers {} {
    set block [ord::get_db_block]
    set anchored {}
    set lane_count 0
    set stitch_count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {tok_data_lane_q*} $name]} {
            # Beside the lane: at the x of the read data pin that feeds it
            set driver NULL
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "D"} continue
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver $other }
                }
            }
            if {$driver eq "NULL"} { error "anchor: no driver for $name" }
            lassign [anchor_pin_xy $driver] x y
            anchor_place $inst $x [anchor_clear_below $x $y]
            incr lane_count
            lappend anchored $inst
        } elseif {[string match {tok_data_stitch_q*} $name]} {
            # Beside the stitcher: in the middle of the cells that it feeds
            set sinks [anchor_sinks $inst]
            if {[llength $sinks] == 0} { error "anchor: no loads for $name" }
            set sx 0.0
            set sy 0.0
            foreach sink $sinks {
                lassign [anchor_pin_xy $sink] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            anchor_place $inst [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
            incr stitch_count
            lappend anchored $inst
        }
    }
    if {$lane_count == 0 || $stitch_count == 0} {
        error "anchor: found $lane_count lane-side and $stitch_count stitcher-side token registers"
    }
    puts "anchor: $lane_count lane-side and $stitch_count stitcher-side token registers held"
    return $anchored
}

proc release_anchors {anchored} {
    foreach inst $anchored {
        $inst setPlacementStatus PLACED
    }
}
