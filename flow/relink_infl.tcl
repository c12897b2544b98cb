# The top's final database from its final DEF, with the lane's final views
#
# The top's database carries the lane's LEF from its first stage, the early
# view from the lane's finish stage (build/infl_lane/early). The lane's ECO
# then added metal at its east edge, and its final view's obstructions reach
# 111.989 um where the early view's stop at 111.587 um; sign-off compares the
# lane master in the top's database with the final view and found twelve
# layers different (r21). A database object's master cannot be edited once
# read, so the database is built again from the DEF, with the final LEF.
# The DEF holds the placement, the wiring, the non-default rules, the power
# grid and the regions; the global-route guides, which nothing after this
# step uses, are not kept. The DEF is written again without the third ECO
# round's obstructions, and the GDS is streamed from it.

source flow/common.tcl
source flow/reports.tcl
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

read_def $out/final.def
set block [ord::get_db_block]
set lane [[ord::get_db] findMaster infl_lane]
set lef_lib [$lane getLib]
puts "relink: infl_lane from [$lef_lib getName], [llength [$lane getObstructions]] obstruction shapes"
# Every instance and net of the DEF is in the block
set text [read [set handle [open $out/final.def]]][close $handle]
regexp {\nCOMPONENTS (\d+) ;} $text -> components
regexp {\nNETS (\d+) ;} $text -> nets
regexp {\nSPECIALNETS (\d+) ;} $text -> special
incr nets $special
if {[llength [$block getInsts]] != $components || [llength [$block getNets]] != $nets} {
    error "relink: the block has [llength [$block getInsts]] instances and [llength [$block getNets]] nets, the DEF $components and $nets, its special nets included"
}
# The third ECO round's obstructions over the lanes' metal go with it
set removed 0
if {[file exists $out/lane_edge.tcl]} {
    source $out/lane_edge.tcl
    set keep {}
    foreach keepout $edge_keepouts {
        lassign $keepout layer x0 y0 x1 y1
        dict set keep [list $layer [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]] 1
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[dict exists $keep [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
}
puts "relink: $removed obstructions of the third ECO round removed, [llength [$block getObstructions]] left"
write_db $out/final.odb
write_def $out/final.def
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
stage_reports relink
