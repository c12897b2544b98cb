# infl floorplan: outline, lanes, SRAMs, channels, pins and taps

source flow/common.tcl
set out $::env(OUT)

read_verilog $out/synth.v
link_design infl
read_sdc constraints/infl.func.sdc

source flow/scan_swap.tcl

# Outline
# The four lanes stand in a row along the north core edge with 10 um channels
# between them, and the die is 3:2 around that row.
set block [ord::get_db_block]
set db [ord::get_db]
set lane_master [$db findMaster infl_lane]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]
set channel 10.0
set margin 5.0
set row_height 0.27
# One more micron leaves room for the lanes' places to round up to the M4 pitch.
set die_width [expr {4 * $lane_width + 3 * $channel + 2 * $margin + 1.0}]
set die_height [expr {round($die_width / 1.5 / 0.054) * 0.054}]
set core_top [expr {$margin + floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "outline: die %.2f x %.2f um" $die_width $die_height]

set core [$block getCoreArea]
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set north [ord::dbu_to_microns [$core yMax]]
# Macro edges sit on the M4 pitch; round inward so each stays where it is put.
set track 0.048
proc on_track {value direction} {
    set steps [expr {$value / $::track}]
    return [expr {($direction eq "up" ? ceil($steps) : floor($steps)) * $::track}]
}

# Lanes, west to east, pins facing south
set lane_south [on_track [expr {$north - $lane_height}] down]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "infl_lane"} continue
    regexp {([0-9]+)$} [$inst getName] -> n
    dict set lanes $n $inst
}
# A lane's pins sit on its own M3 and M5 tracks, which repeat every 0.036 and
# 0.048 um from the same offsets at both levels, so each lane's x is a multiple
# of 0.144 um; off that grid the router finds no access to its pins.
set lane_step 0.144
foreach n [lsort -integer [dict keys $lanes]] {
    set x [expr {ceil(($west + $n * ($lane_width + $channel)) / $lane_step) * $lane_step}]
    place_macro -macro_name [[dict get $lanes $n] getName] -location [list $x $lane_south] -orientation R0
}

# Channels between the lanes carry the grid and top wires only
for {set n 1} {$n < 4} {incr n} {
    set x0 [expr {$west + $n * $lane_width + ($n - 1) * $channel}]
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x0] [ord::microns_to_dbu $lane_south] \
        [ord::microns_to_dbu [expr {$x0 + $channel}]] [ord::microns_to_dbu $north]]
}

# Corridor under the lane row: wires only
# The lanes block M1 to M6, so every horizontal wire between lanes runs below
# them: the table broadcast to all four, each lane's 390 nets to the top's
# logic. With cells packed up to the lanes' edge, a single global-route pass
# overflowed 136,038 times, most of it in the row along the lanes' pins (r10).
# A 12 um strip under the row is kept free of cells.
set corridor 12.0
odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu [expr {$lane_south - $corridor}]] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu $lane_south]

# Input banks, one under each lane, 25 um south of its pins
# Each faces west, toward its own lane's middle and the lane before it, which
# also reads it. The gap takes the corridor and room for the bank's pins: at
# 5.5 um a vertical gcell there overflowed 102 times in a single pass.
set bank_gap 25.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram_256x128"} continue
    # Verilog escapes the generate index in the instance name.
    regexp {g_bank\\?\[([0-9])} [$inst getName] -> n
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set lane_x [expr {$west + $n * ($lane_width + $channel)}]
    set x [on_track [expr {$lane_x + ($lane_width - $width) / 2}] up]
    set y [on_track [expr {$lane_south - $bank_gap - $height}] down]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set bank_south $y
}

# History SRAMs along the south edge toward the east, in two facing pairs
# with the stitcher between the pairs; the output registers take the east edge
# beyond them.
# Each pair faces across 32 um: about 1,000 pins of a pair leave through it,
# and 12 um held some 600 vertical tracks.
set pair_gap 32.0
set stitcher_gap 40.0
set output_gap 20.0
set history {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    regexp {g_history\\?\[([0-9])} [$inst getName] -> n
    dict set history $n $inst
}
set history_width [ord::dbu_to_microns [[$db findMaster fakeram7_256x256] getWidth]]
set x [expr {$east - $output_gap - 4 * $history_width - 2 * $pair_gap - $stitcher_gap}]
set y [on_track $south up]
foreach n {0 1 2 3} orientation {MY R0 MY R0} step [list $pair_gap $stitcher_gap $pair_gap 0] {
    place_macro -macro_name [[dict get $history $n] getName] -location [list [on_track $x up] $y] -orientation $orientation
    set x [expr {$x + $history_width + $step}]
}

# Pins
source flow/pins_infl.tcl

# Rows across the lane band
# Of these rows only the channel pieces would be left once the lanes cut them, and
# the channels hold nothing but power, so the rows go before the taps and no end
# cap or filler can land between the lanes. The corridor's rows go too: taps
# left in them sat inside its blockage, which the placement check rejects.
set band_south [ord::microns_to_dbu [expr {$lane_south - $corridor}]]
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $band_south} {
        odb::dbRow_destroy $row
    }
}

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

puts [format "utilization after taps: %.1f%%" [expr {100 * [utilization]}]]
write_db $out/floorplan.odb
