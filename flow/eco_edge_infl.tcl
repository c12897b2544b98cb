# The top's third ECO round, on the second round's routed layout: the ports
# and the lanes' edges, as sign-off judged them on r21.
#
# Out of the Makefile's chain: on r25's layout after the second round it
# found no port to buffer and none of the 1,733 nets to lane pins on a lane's
# own metal, so it only rerouted the nets of flow/eco_access_infl.txt (r27).
# make top at c3dafa1 runs it; the final DEF is still checked against the
# lanes' metal (scripts/lane_edge_metal.py --expect-none in the Makefile).
#
# - A port whose net reaches a flop beside a buffer gets a buffer of its own.
#   The first round buffers a port that meets logic, and counts a flop or a
#   buffer as no logic; the second round's slew repair then put a buffer on
#   reg_rst_n beside its synchronizer's first flop, and sign-off's electrical
#   check wants one buffer or pad between a port and everything else.
# - A top wire that lies on a lane's own metal is routed again, with the
#   lane's metal under its pin windows (scripts/lane_edge_metal.py, written to
#   OUT/lane_edge.tcl) held as obstructions for this round. In r21 a top M4
#   wire to lane 2's bank_data[88] ran 0.06 um inside the lane over the lane's
#   own M4 wire to its res_win_rep_ptr[6] pin, which sign-off's trace reported
#   as a short (lane_bank_data[344] to res_win_rep_ptr[24]).

set eco_input $::env(OUT)/final
set eco_stage eco_edge
source flow/eco_open.tcl
source $out/lane_edge.tcl

# Ports: a buffer where the port's net reaches logic, or a flop beside other loads
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getName] in {clk reg_clk scan_en test_mode}} continue
    if {[$port getIoType] ne "INPUT"} continue
    set loads [$net getITerms]
    set flops 0
    set logic 0
    foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(DFF|SDF)} [$master getName]]} {
            incr flops
        } elseif {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            set logic 1
        }
    }
    if {!$logic && !($flops && [llength $loads] > 1)} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name edge_port_buffer_$port_buffers \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "eco edge: [$port getName] ([llength $loads] loads, $flops flops) gets a buffer"
    incr port_buffers
}
puts "eco edge: $port_buffers port buffers"

# Top wires on a lane's own metal: wires off, and the lane's metal held
# as obstructions while they are routed again
set edge_count 0
foreach name $edge_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco edge: no net $name" }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    # Its pins are connected again, so that the incremental global route
    # takes the net up as changed
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    incr edge_count
}
set obstructions {}
if {$edge_count} {
    set tech [ord::get_db_tech]
    foreach keepout $edge_keepouts {
        lassign $keepout layer x0 y0 x1 y1
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
}
puts "eco edge: $edge_count nets on a lane's own metal to reroute, [llength $obstructions] obstructions"

# The obstructions stay in the database that the round writes, and the
# rebuild from the DEF (flow/relink_infl.tcl) takes them out. They cannot
# go after the round: flow/eco_close.tcl writes the database before its
# extraction, and a database written after that had each net as one chained
# path and had lost the router's 94,919 patch shapes (43,440 M2 shapes under
# the minimum area in r21's first run of this round).
source flow/eco_close.tcl
