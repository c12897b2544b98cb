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
# The top stops after a set number of iterations, so that a first route of it
# lands in the time one run has; what it leaves is counted and reported.
set iterations {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
    set iterations [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $reports/droute_drc.rpt -drc_report_iter_step 5 -verbose 1 {*}$iterations
check_antennas -report_file $reports/droute_antennas.txt

write_db $out/route.odb

# Reports on extracted parasitics, once the database is saved
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
stage_reports droute
