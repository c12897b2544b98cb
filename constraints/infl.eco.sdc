# infl, for the top's ECO rounds from the hold round on: the flow's constraints
# (test pins free) with hold from scan_en and test_mode into reg_clk's cells
# timed from reg_clk's mean arrival as well, as in sign-off's shift mode. The
# tester may change both pins at a shift edge of both clocks, and the register
# crossing's hold exception covers only the clk reference. The minimum delay
# adds no setup check; the flow SDC's multicycle keeps this hold at the edge
# at which the pin changes.
source constraints/infl.flow.sdc
set_input_delay {*}$register -min 0 -add_delay [get_ports {scan_en test_mode}]
