# ECO on the finished layout: incremental repair, and only the touched nets rerouted

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/finish.odb $sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Parasitics from the finished layout, one set for every corner
if {[file exists $out/finish.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $out/finish.spef
    }
} else {
    estimate_parasitics -placement
}
stage_reports eco_before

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

# Repair
remove_fillers
set before [net_pins]
routing_layers $level
global_route -start_incremental

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The top's clock tree, on the finished layout's parasitics
if {$level eq "infl"} {
    source flow/eco_clock_infl.tcl
}

# Port buffers
# An output driven by a buffer, inverter or delay cell, or by a flip-flop
# alone, and an input that feeds only those, pass as they are. The rest get a
# buffer each beside the pin: in the lane the token buffer's read data, the
# reset and the first scan output, whose flop also feeds logic; at the top the
# ports into logic and the lanes' pins (30 ports in r16's sign-off). The top
# took buffer_ports up to r16, which crashed OpenROAD in the legalizer
# (pointOffMacro) when tried at global route; one insert_buffer a port serves
# both levels, and repair_design below buffers the long wire behind it.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in {clk reg_clk scan_en test_mode}} continue
    set logic 0
    set iterms [$net getITerms]
    foreach iterm $iterms {
        set master [[$iterm getInst] getMaster]
        if {[$port getIoType] eq "OUTPUT"} {
            if {![$iterm isOutputSignal]} continue
            set ok [expr {[regexp {^(BUF|INV|HB)} [$master getName]] || ([regexp {^(DFF|SDF)} [$master getName]] && [llength $iterms] == 1)}]
        } else {
            set ok [regexp {^(DFF|SDF|BUF|INV|HB)} [$master getName]]
        }
        if {!$ok} { set logic 1 }
    }
    if {!$logic} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name port_buffer_$port_buffers \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr port_buffers
}
puts "eco: $port_buffers port buffers"

if {$level eq "infl"} {
    # One tie cell for each load
    # One TIELO tied the constant table bits and 100 lane inputs across the
    # die: 1.15 ns of slew at sign-off (r16). The tree stage does the same
    # from 290d458 on; a layout from before gets it here.
    foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
        set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
        repair_tie_fanout -separation 1.0 $library/$cell/$port
    }

    # reg_clk's feed laid from its port
    # Up to r16 the feed chain started by the west edge, some 430 um of wire
    # from the port on the south edge (0.55 ns of slew at its first buffer at
    # sign-off), and ran back east to the root. Its buffers move, in order, onto
    # the straight line from the port to the root buffer, so that each keeps
    # its place in the chain and the tree below is untouched.
    set feed {}
    for {set k 0} {[set inst [$block findInst clk_reg_feed_$k]] ne "NULL"} {incr k} {
        lappend feed $inst
    }
    if {[llength $feed]} {
        set root ""
        foreach iterm [[[[lindex $feed end] findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal]} { set root [$iterm getInst] }
        }
        lassign [[$block findBTerm reg_clk] getFirstPinLocation] found port_x port_y
        set core [$block getCoreArea]
        set x0 [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
        set y0 [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
        lassign [$root getLocation] x1 y1
        set steps [expr {[llength $feed] + 1}]
        foreach inst $feed k [lsearch -all $feed *] {
            set f [expr {double($k) / $steps}]
            $inst setLocation [expr {int($x0 + $f * ($x1 - $x0))}] [expr {int($y0 + $f * ($y1 - $y0))}]
            $inst setPlacementStatus PLACED
        }
        puts "eco: [llength $feed] reg_clk feed buffers moved onto the line from the port to [$root getName]"
    }
}

# Dist table's clock buffer off the core's top row
# It sat in the top row beside the SRAM's halo, where the rails reach no M5
# strap for 3.6 um, and the drop there was 0.42% of VSS against 0.4% (r13). It
# moves onto the strap 3.5 um west, one row down.
set sram_buffer [$block findInst clkbuf_sram_u_dist_table.u_macro]
if {$sram_buffer ne "NULL"} {
    lassign [$sram_buffer getLocation] x y
    set site [[lindex [$block getRows] 0] getSite]
    $sram_buffer setLocation [expr {$x - [ord::microns_to_dbu 3.5]}] [expr {$y - [$site getHeight]}]
}

# Repair on the extracted wires first, then on placement estimates
# The finished nets' slews are read from their extracted parasitics: placement
# estimates read the top's routed data nets well under sign-off (210 slews
# over at sign-off in r16, after the tree stage's repair). New nets have no
# parasitics, so a second pass on placement estimates takes them, with a
# margin on slew: sign-off found three slews of 0.33 ns against Liberty's 0.32
# on extracted wires in the lane.
repair_design -slew_margin 15 -cap_margin 10
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 10

# Hold on the extracted wires again, since placement estimates on the routed
# lane asked for 295 hold buffers where its extracted parasitics asked for 16
if {[file exists $out/finish.spef]} {
    foreach corner $corners {
        read_spef -corner $corner $out/finish.spef
    }
}
# At the top, setup is left to the tree: on the routed parasitics of the first
# routable floorplan, repair ran for an hour on 1,011 failing endpoints without
# finishing a pass, and again for 20 minutes when bounded to 300 iterations.
# The worst path starts at a history SRAM clocked 200 ps after the register it
# feeds, which only the tree can mend (r13).
if {$level ne "infl"} {
    repair_timing -setup -max_passes 100
}
# At the top the clock mended above moves the stitcher's gated registers up to
# 150 ps earlier, and its scan paths then want some 3,300 hold buffers, over
# 5% of the cells (RSZ-0060 in the first run of this stage on r16).
repair_hold [expr {$level eq "infl" ? 12 : 5}]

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
                    dict set neighbour_nets [$net getName] 1
                }
            }
        }
    }
}
set beside 0
foreach name [dict keys $neighbour_nets] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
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
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr touched
            }
            $iterm disconnect
            $iterm connect $net
        }
    }
}
puts "eco: $touched nets to reroute"
# The reroute may leave overflow where new cells crowd pins, which the
# detailed router can still clear, so it does not stop here.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

if {$touched} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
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
stage_reports eco
