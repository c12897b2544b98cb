# infl_lane, for the flow's own stages: the functional constraints with the test
# pins left free. Case analysis would hide scan_en's fanout from repair, so
# the scan enable gets its buffer tree and shift paths get hold repair here;
# sign-off's modes hold the pins again.
source constraints/infl_lane.func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Test pins
# scan_en and test_mode are held in function and change only in shift, where
# sign-off's shift mode times their paths with no exception, against one 10 ns
# period after the 4 ns port budget. Five core cycles after the 0.5 ns budget
# here ask 140 ps more of them than that, while a single cycle would grow a
# needless fast tree to every scan flop.
set_multicycle_path 5 -setup -from [get_ports {scan_en test_mode}]
# Hold stays at the launch edge.
set_multicycle_path 4 -hold -from [get_ports {scan_en test_mode}]
