# ECO on the finished layout: incremental repair, and only the touched nets rerouted
# (the top's second round is flow/eco2_infl.tcl)

set eco_input $::env(OUT)/finish
set eco_stage eco
source flow/eco_open.tcl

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
read_eco_parasitics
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


source flow/eco_close.tcl
