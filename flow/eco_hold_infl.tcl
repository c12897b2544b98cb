# The top's fifth ECO round: hold misses that the fourth round leaves, on its
# extracted wires.
#
# The fourth round (flow/eco_skew_infl.tcl) takes the output queue's clock
# and that of four partial-word gates about 60 ps earlier at fast. Scan hops
# from those registers to registers on other leaves lose as much hold: on
# r22's layout, g_queue[1].word[8] into g_partial[1].value[5] (scan input)
# had 32.0 ps at fast, and the next such hop 54.7 ps.
#
# Hold buffers go only where hold misses (a margin of 2 ps, not the stage's
# usual 10): every new cell reroutes the nets of the cells beside it, and
# each rerouted net moves its own timing. The clock tree's wires beside the
# new cells are kept (::eco_keep_clock_wires in flow/eco_close.tcl); in
# r22's first fifth round, clock nets rerouted there lost their non-default
# rules and came out up to 22 ps earlier, which broke hold in the header.
# Setup is repaired afterwards by threshold swaps, which need no reroute
# (flow/eco_skew_vt_infl.tcl). In r23 the round put in two hold buffers (at
# g_partial[1].value[5]'s scan input, and on the hop from
# g_partial[6].value[3] towards g_partial[5].value[1]), rerouted 60 nets
# clean, and hold at fast went from -31.0 to +3.9 ps.

set eco_input $::env(OUT)/final
set eco_stage eco_hold
source flow/eco_open.tcl

# Parasitics: the SPEF, with estimates for the nets that the round adds
proc eco_parasitics {} {
    estimate_parasitics -placement
    read_eco_parasitics
}
eco_parasitics

# A buffer of their own for the test ports
# Sign-off's electrical check wants one buffer or pad between a port and
# everything else. With scan_en free in the flow's SDC (8e42786), hold repair
# put a hold buffer (hold21062) on its port net beside 19 scan enables of
# reg_clk's chain, and r27's sign-off run failed port_buffers on scan_en.
# The earlier rounds' port buffering leaves scan_en and test_mode alone, since
# the SDCs held them constant until then. A test port whose net meets more
# than one load, or a load that is not a buffer, now gets a buffer beside the
# port before hold is repaired.
foreach name {scan_en test_mode} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "eco hold: no port $name" }
    set net [$port getNet]
    set loads [$net getITerms]
    set first_master [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [regexp {^(BUF|HB)} [$first_master getName]]} continue
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name ${name}_port_buffer \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    puts "eco hold: $name ([llength $loads] loads) gets a buffer of its own"
}
eco_parasitics

# From this round on the SDC is constraints/infl.eco.sdc, which also times hold
# from scan_en and test_mode into reg_clk's cells (shift mode's check), so the
# repair below mends misses there too.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 2 -max_buffer_percent 1
set_dont_use $delay_cells

# Cells whose pins the router found without access on this layout
# On r25's layout (r27) the SE pin of g_history[1].u_history.wdata[154], a
# scan flop between two hold buffers, had no access point after the second
# round: the edge round stopped on it, and this round stopped on it twice,
# the second time with the flop's nets rerouted from the start
# (scripts/eco_run.sh). Such a cell, and any that a start of this round adds
# to OUT/eco_access.txt beyond the committed list, is shifted by one site, so
# that the round's legalization places it again with a free site on each side
# (flow/eco_close.tcl pads every cell that moved) and its nets are rerouted.
set seeds {}
if {[file exists flow/eco_access_$level.txt]} {
    foreach line [split [read [set handle [open flow/eco_access_$level.txt]]][close $handle] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        dict set seeds [string trim $line] 1
    }
}
set unreachable [list {g_history\[1\].u_history.wdata\[154\]$_DFF_P_}]
if {[file exists $out/eco_access.txt]} {
    foreach line [split [read [set handle [open $out/eco_access.txt]]][close $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [dict exists $seeds $line] || $line in $unreachable} continue
        lappend unreachable $line
    }
}
set site [[lindex [$block getRows] 0] getSite]
foreach name $unreachable {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco hold: no cell $name" }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - [$site getWidth]}] $y
    puts "eco hold: $name shifted for pin access"
}

set ::eco_keep_clock_wires 1
source flow/eco_close.tcl
