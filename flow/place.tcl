# Global placement of one level, scan stitching and the placed reports

source flow/common.tcl
source flow/geometry.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set reports $out/reports
file mkdir $reports

load_design $out/pdn.odb $::env(SDC)
set_dont_use $dont_use

# Placement without pins, then chains and pins from the cells' places
global_placement -skip_io -density $::env(DENSITY)
set anchored {}
if {[file exists flow/anchor_$level.tcl]} {
    source flow/anchor_$level.tcl
    set anchored [anchor_token_registers]
}
source flow/scan_$level.tcl
source flow/pins_$level.tcl

# Timing-driven placement
global_placement -timing_driven -density $::env(DENSITY)
if {[llength $anchored]} {
    release_anchors $anchored
}

# Electrical and setup repair; SLVT is kept for the paths that need it
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -max_passes 200
detailed_placement

# Reports
estimate_parasitics -placement
set utilization [expr {100 * [utilization]}]
set wns [sta::format_time [sta::worst_slack_cmd max] 1]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set summary [open $reports/place_summary.txt w]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary "setup_wns_ps $wns"
puts $summary "setup_tns_ps $tns"
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_worst_endpoints.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $reports/place_worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area
puts [format "placed: utilization %.1f%%, worst setup slack %s ps, total %s ps" $utilization $wns $tns]

write_geometry $reports/place_geometry.csv
write_db $out/place.odb
