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
# step uses, are not kept.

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
write_db $out/final.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
stage_reports relink
