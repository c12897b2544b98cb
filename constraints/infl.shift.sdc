# infl, scan shift

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 150 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock at the shift rate
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test pins
# scan_en and test_mode are left free here, so their paths to every scan flop, clock
# gate and SRAM enable, in the lanes too, are timed against the shift port budget
# below, one shift period from the tester's change to the next edge.

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach sram {fakeram_256x128 fakeram7_256x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Every port gets 40% of the shift period

# Input stream, west edge
set_input_delay {*}$core -max 4000 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 4000 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Output stream, east edge
set_input_delay {*}$core -max 4000 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 4000 [get_ports {out_valid out_data[*] out_keep[*] out_last}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*] out_keep[*] out_last}]

# Register port, south edge
set_input_delay {*}$register -max 4000 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Test ports; chain 20 runs on reg_clk
set core_scan_in [get_ports {scan_en test_mode}]
set core_scan_out {}
for {set n 0} {$n < 20} {incr n} {
    lappend core_scan_in [get_ports "scan_in\[$n\]"]
    lappend core_scan_out [get_ports "scan_out\[$n\]"]
}
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 [get_ports {scan_in[20]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$register -max 4000 [get_ports {scan_out[20]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[20]}]

# Resets
# rst_n is asynchronous at the pin and enters two-stage synchronizers on clk and
# reg_clk: bound its wire to one core period and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# No hold check on the raw core reset; the synchronizers take any arrival.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n feeds a synchronizer in each clock domain, so it gets the core bound too.
set_max_delay -ignore_clock_latency 1250 -from [get_ports reg_rst_n]
# No hold check on the raw register reset, for the same reason.
set_false_path -hold -from [get_ports reg_rst_n]

# Register crossing
# The four-phase handshake holds address, data and read data stable while the
# other side reads them, and its request and acknowledge pass synchronizers, so
# each direction is bounded by the core period instead of being timed as a transfer.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks reg_clk] -to [get_clocks clk]
# Acknowledge and read data back to the register side, under the same bound.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold across the asynchronous crossing means nothing; the handshake keeps data stable.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Same for the way back.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Test pins to chain 20
# The tester steps both shift clocks together, so scan_en reaches the reg_clk scan
# flops within the same shift period as the core's, not under the crossing's bound.
set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
# The tester may change scan_en and test_mode at a shift edge itself, and nothing
# holds them stable around a reg_clk edge, so their hold into reg_clk's cells is
# timed from reg_clk's mean arrival as well. The crossing's hold exception covers
# only the clk reference, and the minimum delay adds no setup check.
set_input_delay {*}$register -min 0 -add_delay [get_ports {scan_en test_mode}]
