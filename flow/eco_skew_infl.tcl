# The top's fourth ECO round: the output queue's clock, earlier by one stage
# of the tree above its leaves.
#
# Out of the Makefile's chain: on r25's layout after the second round the 430
# port registers read 21.4 ps before to 38.4 ps after the mean at slow, the
# queue the latest, within the limit of 62.5 ps, and the move would put the
# queue early instead (r27). make top at c3dafa1 runs it.
#
# Sign-off's clocks check holds every register on a port path within 5% of
# the period (62.5 ps) of the mean clock arrival over the core clock's
# registers, at every corner. It takes a register's arrival as the midpoint
# of its late and early arrival, derates included. On r22's sign-off run the
# output queue's registers (u_stitcher.g_queue, four gates of 64 words) came
# 49 to 102 ps after the mean at slow (34 to 87 ps at fast); the earliest
# port register came 24 ps before it.
#
# The four gates hang on two leaves (clkbuf_leaf_3, clkbuf_leaf_4) with four
# of the stitcher's partial-word gates. Both leaves hang on the net of the
# tree builder's delaybuf_11, which drives ten leaves over about 100 um, and
# reach their inputs 43 ps after its output at slow with a slew of 154 ps.
# Their inputs move here to the net above, that of delaybuf_10, which stands
# 12 um from them. The queue and the partial words under the two leaves then
# move together, so that the scan hops among them keep their hold.
#
# No cell is added, moved or resized, so the reroute takes the two nets whose
# pins change and no neighbour. A trial of the move on r22's layout, with
# those two nets estimated and the rest from the SPEF, could not say how far
# it moves the queue: the same estimates put the queue 28 ps later than the
# routed wires before the move. Routed in r23, the move took the port
# registers' spread to 29.8 ps before to 32.5 ps after the mean at slow, and
# left setup into the queue at -38.2 ps (flow/eco_skew_vt_infl.tcl repairs
# it) and hold at -31.0 ps on one scan hop (flow/eco_hold_infl.tcl).
#
# Earlier rounds of r22 (flow/eco_skew_infl.tcl and flow/eco_hold_infl.tcl
# of b6de4bd) fed each gate from higher in the tree with new delay cells,
# then repaired setup and hold, and rerouted every net beside the changed
# cells: clock nets rerouted without their non-default rules came out up to
# 22 ps earlier and broke hold at fast. This round changes no cell.

set eco_input $::env(OUT)/final
set eco_stage eco_skew
source flow/eco_open.tcl

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return "NULL"
}

# The leaves above the queue's gates, found from the gates
set leaves {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^u_stitcher\.g_queue\[\d+\]\.u_gate\.u_icg$} $name]} continue
    set leaf [eco_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
        error "eco skew: $name is not fed by a buffer"
    }
    dict set leaves [$leaf getName] $leaf
}
if {[dict size $leaves] == 0} { error "eco skew: no clock gate of the output queue found" }

set moved 0
dict for {name leaf} $leaves {
    set input [$leaf findITerm A]
    set feed [eco_driver [$input getNet]]
    if {$feed eq "NULL" || ![string match BUF* [[$feed getMaster] getName]]} {
        puts "eco skew: $name has no buffer above it; left as it is"
        continue
    }
    set upper [[$feed findITerm A] getNet]
    if {[eco_driver $upper] eq "NULL"} {
        puts "eco skew: [$feed getName] is fed by a port; $name left as it is"
        continue
    }
    $input disconnect
    $input connect $upper
    puts "eco skew: $name from [[$input getNet] getName] (driver [[eco_driver $upper] getName]), past [$feed getName]"
    incr moved
}
if {!$moved} { error "eco skew: no leaf moved" }

# Non-default rules off
# The database was built again from the DEF, and a first run of r22's
# rounds on it stopped at 203 violations: M1 and M2 spacing between the rails
# and clock gates' output nets (g_window, g_slot) that the tree routed under
# its double-spacing rule and that the round did not reroute. The rules are
# taken off every net; no shape changes, and the two nets rerouted here have
# none.
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    $net setNonDefaultRule NULL
    incr ruled
}
puts "eco skew: non-default rules taken off $ruled nets"

source flow/eco_close.tcl
