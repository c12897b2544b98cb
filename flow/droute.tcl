# Detailed route of one level

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/groute.odb $sdc

routing_layers $level

# Ports onto the track grid
# The top's clk and rst_n pins were placed at fixed points beside the
# southwest corner, 4.0 and 7.0 um up, which lie between M4 tracks. The router
# cannot reach such a pin (DRT-0421, DRT-0422) and stops on the open net after
# its first pass, so each pin shape moves to the nearest track of its layer.
set block [ord::get_db_block]
set snapped 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set grid [$block findTrackGrid $layer]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
            set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
            set shift 0
            if {[lsearch -exact -integer $tracks $centre] < 0} {
                set best 1e18
                foreach track $tracks {
                    if {abs($track - $centre) < abs($best)} { set best [expr {$track - $centre}] }
                }
                set shift [expr {int($best)}]
            }
            set dx [expr {$horizontal ? 0 : $shift}]
            set dy [expr {$horizontal ? $shift : 0}]
            lappend boxes [list $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] $shift]
        }
        if {![llength [lmap entry $boxes { if {[lindex $entry 5] == 0} continue; set entry }]]} continue
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach entry $boxes {
            lassign $entry layer x0 y0 x1 y1
            odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
        }
        $pin setPlacementStatus $status
        puts "droute: port [$port getName] moved onto a track"
        incr snapped
    }
}
puts "droute: $snapped ports moved onto tracks"
# The top stops after a set number of iterations, so that a first route of it
# lands in the time one run has; what it leaves is counted and reported.
set iterations {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$iterations
check_antennas -report_file $reports/droute_antennas.txt

write_db $out/route.odb

# Reports on extracted parasitics, once the database is saved, read back from
# their SPEF for each corner as sign-off reads them (the in-session annotation
# read the clock far earlier; see flow/finish.tcl)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach corner $corners {
    read_spef -corner $corner $out/route.spef
}
stage_reports droute
