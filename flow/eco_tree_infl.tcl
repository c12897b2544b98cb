# The top's register-tree round, after the first ECO round: two links of the
# register tree taken off bank SRAM 2, on the first round's routed layout and
# SPEF (eco1.odb, eco1.spef), and the reroute of the nets that this touches.
# It repairs nothing itself: the second round (flow/eco2_infl.tcl) repairs
# setup, hold and the SRAMs' clock arrival on this round's extracted wires.
# In a first trial the edits ran inside the second round, whose repairs then
# worked on placement estimates for the edited clock nets. Those read
# clkbuf_1_0_1's input at 273.8 ps at slow, against 306.7 ps on the routed
# wires before, although the edits leave that branch's wire about as it was,
# and the round sized delay cells for the history SRAMs' clocks on such
# figures. The trial was stopped.

set eco_input $::env(OUT)/eco1
set eco_stage eco_tree
source flow/eco_open.tcl

# The register tree's crossings of bank SRAM 2
# The tree builder places its buffers by the sinks and takes no account of the
# SRAMs. On r25's layout the tree below clkbuf_0_clk_regs, which stands left of
# bank SRAM 2 (x 297.6 to 314.3 um, y 100.5 to 184.5 um), crossed that SRAM
# three times on its way to the sinks right of it and below it. The router
# took two of those links round the SRAM's north end, on M5, with 154 to
# 158 um of wire for 46 to 53 um between the pins (flow's own odb walk of the
# wires): clkbuf_1_1_0 to clkbuf_1_1_1 (52 ps of wire at slow) and
# clkbuf_3_5_0 to clkbuf_3_5_1 (45 ps). Those two and the extra stage made
# the sinks below clkbuf_3_5_1 the top's latest, up to 702.3 ps at slow
# against 475.5 ps for the earliest, and the header's cl_len registers there
# launch the worst setup path (-59.2 ps) into bit_count, which sits on the
# other branch.
#
# The edits take the links off the SRAM. clkbuf_0_clk_regs moves north, next
# to its feed from the tap (which comes down 96 um to it now), and
# clkbuf_1_1_0 moves over the SRAM's north end, straight above clkbuf_1_1_1:
# the root's net then runs along the rows north of the SRAM and the link
# straight down its east side, and the left-hand branch keeps about the wire
# that it has (131 um from the tap's buffer to clkbuf_1_0_0, 126 after). And
# clkbuf_3_5_1 is fed from clkbuf_2_2_0, which stands on the same side 53 um
# straight north of it, in place of clkbuf_3_5_0, which is taken out: that
# subtree is the latest, and one stage fewer brings it nearer the others.
proc tree_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
        error "eco tree: no clock buffer $name; the tree is not the one this round was written for"
    }
    return $inst
}
proc tree_loads {inst} {
    return [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        [$iterm getInst] getName
    }]
}
set root [tree_cell clkbuf_0_clk_regs]
set link_a [tree_cell clkbuf_1_1_0_clk_regs]
set link_b [tree_cell clkbuf_1_1_1_clk_regs]
set branch [tree_cell clkbuf_2_2_0_clk_regs]
set step [tree_cell clkbuf_3_5_0_clk_regs]
set sub [tree_cell clkbuf_3_5_1_clk_regs]
if {[lsort [tree_loads $root]] ne [lsort [list clkbuf_1_0_0_clk_regs [$link_a getName]]]
    || [tree_loads $link_a] ne [list [$link_b getName]] || [tree_loads $step] ne [list [$sub getName]]
    || [[$step findITerm A] getNet] ne [[$branch findITerm Y] getNet]} {
    error "eco tree: the register tree's links are not as this round expects"
}
set sram [$block findInst {g_bank\[2\].u_bank.u_macro}]
if {$sram eq "NULL"} { error "eco tree: no bank SRAM 2" }
set north [expr {[[$sram getBBox] yMax] + [ord::microns_to_dbu 4.0]}]
lassign [$root getLocation] rx ry
$root setLocation $rx $north
lassign [$link_b getLocation] bx by
$link_a setLocation $bx $north
set branch_net [[$branch findITerm Y] getNet]
set step_net [[$step findITerm Y] getNet]
[$sub findITerm A] disconnect
[$sub findITerm A] connect $branch_net
odb::dbInst_destroy $step
odb::dbNet_destroy $step_net
puts [format "eco tree: clkbuf_0_clk_regs to (%.1f, %.1f) um, clkbuf_1_1_0 to (%.1f, %.1f) um; clkbuf_3_5_1 fed from clkbuf_2_2_0, clkbuf_3_5_0 taken out" \
    [ord::dbu_to_microns $rx] [ord::dbu_to_microns $north] [ord::dbu_to_microns $bx] [ord::dbu_to_microns $north]]

source flow/eco_close.tcl
