# Global route of one level, and repair on the routed parasitics

source flow/common.tcl
source flow/reports.tcl
source flow/stages.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/cts.odb $sdc
set_dont_use $dont_use

routing_layers $level

# Capacity held back per layer, from the congestion report
# In the lane's sync window a quarter held back on the vertical layers left
# about one track short per cell, and the router's extra iterations sent clock
# nets round detours of up to 300 um (441 ps of clock-pin slew estimated). At
# the top the same quarter kept it iterating for over 40 minutes.
set adjustments [dict get {
    infl_lane {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25}
    infl {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.15}
} $level]
foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

# Antennas
# The kit's technology LEF has no antenna rules, so there is nothing to repair;
# the check stays to show it.
check_antennas -report_file $reports/groute_antennas.txt

# Repair on the routed parasitics, rerouting what it touches
estimate_parasitics -global_routing
stage_reports groute_before_repair
global_route -start_incremental
repair_design
# At the top, repair_timing on the routed parasitics does not finish: on the
# first routable floorplan it ran for an hour on 1,011 failing endpoints
# without finishing a pass, and again for 20 minutes when bounded to 300
# iterations (r13); on r21's it reported no step in 16 minutes with buffering
# and 21 minutes with sizing alone. There, cells on the failing paths move to
# their SLVT twins instead, which keeps every footprint (flow/vt_swap.tcl).
if {$level ne "infl"} {
    repair_timing -setup -max_passes 200
} else {
    source flow/vt_swap.tcl
    vt_swap_failing 8
}
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt
check_placement

# Hold buffers, legalisation and the reroute put some paths back over at the
# top (-56.7 ps at slow in r21 after the first swap had met setup): a last
# swap on the final estimates, which moves nothing.
if {$level eq "infl"} {
    estimate_parasitics -global_routing
    vt_swap_failing 8
}

# Reports
estimate_parasitics -global_routing
stage_reports groute

write_db $out/groute.odb
