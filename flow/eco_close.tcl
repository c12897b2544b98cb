# Close of an ECO round: new and changed cells legalized, their nets and their
# neighbours' rerouted, fill, the final database and its reports (eco_stage)

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# New cells keep a site clear on each side, so that the routed cells around
# them keep their pin access. The padding is set on the database's
# instances, since names with escaped brackets (the SRAMs') fail the lookup
# of set_placement_padding -instances.
set new_cells [lmap inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} continue
    set inst
}]
foreach inst $new_cells { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $new_cells { dpl::set_padding_inst $inst 0 0 }
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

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
# Wires of the cells beside each new or moved cell
# The cells that the ECO placed sit among routed ones, whose pin vias and M2
# stubs then crowd the new pins: the lane's first ECO route began with 1,136
# violations, most of them M1 and M2 spacing (r14), and cleared about half an
# iteration's worth an hour. The nets of every cell within 1 um in the same
# row, or above or below it, are rerouted with the touched ones.
set bins {}
set bin [ord::microns_to_dbu 5.0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
}
set reach_x [ord::microns_to_dbu 1.0]
set reach_y [ord::microns_to_dbu 0.3]
set changed_cells [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    set name
}]
# A round may keep the clock tree's wires beside its new cells
# (::eco_keep_clock_wires): after r22's first fifth round at the top, which
# rerouted the clock nets beside its cells, the header's launch clocks came
# 22 ps earlier at fast and hold failed. The lane's rounds leave it unset.
set keep_clock_wires [expr {[info exists ::eco_keep_clock_wires] && $::eco_keep_clock_wires}]
set neighbour_nets {}
foreach name $changed_cells {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]; set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]; set y1 [expr {[$box yMax] + $reach_y}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} continue
            foreach other [dict get $bins "$bx,$by"] {
                set b [$other getBBox]
                if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                    if {$keep_clock_wires && [$net getSigType] eq "CLOCK"} continue
                    dict set neighbour_nets [$net getName] 1
                }
            }
        }
    }
}
# A net whose pins did not change is rerouted only along its global-route
# guides. A database built again from the DEF (flow/relink_infl.tcl) has none,
# and the incremental global route then gives none to such a net either: in
# r23's first runs after the rebuild, 67 nets whose wires a round had taken
# off (beside new cells, or listed for access) stayed unrouted while the
# router reported no violation, and sign-off's lvs found them open. Such nets
# keep their wires.
set unguided 0
proc eco_reroutable {net} {
    if {[llength [$net getGuides]]} { return 1 }
    incr ::unguided
    return 0
}
set beside 0
foreach name [dict keys $neighbour_nets] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || ![eco_reroutable $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr beside
    incr touched
}
puts "eco: [llength $changed_cells] new or moved cells, $beside nets beside them to reroute"

# Pins without access
# On a routed layout the router can stop on a pin that it finds no access
# point for (DRT-1231), on a net that the ECO did not touch, and by then it has
# taken every wire off. scripts/eco_run.sh then starts the stage again with
# those cells listed in eco_access.txt, and their nets are rerouted too.
if {[file exists $out/eco_access.txt]} {
    foreach name [split [string trim [read [set handle [open $out/eco_access.txt]]][close $handle]] "\n"] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco: no cell $name" }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {![eco_reroutable $net]} continue
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
            $iterm disconnect
            $iterm connect $net
        }
    }
}
puts "eco: $touched nets to reroute; $unguided nets without guides keep their wires"
# The reroute may leave overflow where new cells crowd pins, which the
# detailed router can still clear, so it does not stop here.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

if {$touched} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# Every signal net with two pins or more has wires again
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend unrouted [$net getName]
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wires after the route: [lrange $unrouted 0 9]"
}

# Fill and the final database
filler_placement $fillers
global_connect
check_placement
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc

# Reports on the written SPEF, read for each corner: extract_parasitics in a
# session of three corners left the top's clock at 269 to 389 ps at slow in
# r16's finish report, where the same SPEF in sign-off read 469 to 748 ps flat.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
stage_reports $eco_stage
