# Fill, the final database and views of one level

source flow/common.tcl
source flow/reports.tcl
set level $::env(LEVEL)
set out $::env(OUT)
set sdc $::env(SDC)
set reports $out/reports

set ::clock_tree_built 1
load_design $out/route.odb $sdc

# Fill
filler_placement $fillers
global_connect
check_placement

# Final database, before extraction drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc

# Parasitics and reports
# Reports on the written SPEF, read for each corner, as sign-off reads it.
# Annotated in the session, the extraction read r16's top at +62.5 ps of setup
# and its clock at 269 to 389 ps at slow; the same SPEF read back, one corner,
# put the top tree's last buffers at 349 to 626 ps, and sign-off found -172.4 ps
# of setup.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
    read_spef -corner $corner $out/final.spef
}
stage_reports final
