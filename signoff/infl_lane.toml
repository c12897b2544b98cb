# Llobregat-INFL lane partition
include = "signoff/infl_lane.limits.toml"
design = "designs/infl_lane.json"

[files]
synth = "build/infl_lane/synth.v"
odb = "build/infl_lane/final.odb"
gds = "build/infl_lane/final.gds"

# Lane port budgets, the block's own: every input is captured by a flip-flop
# next to its pin and every output leaves a flip-flop or the token buffer's
# read data, so each side starts with 40% of the period
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/infl_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/infl_lane.shift.sdc"]

# SRAMs; the kit's models OR their writes, and fakeram7_128x64 ships none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The history SRAMs are the top's, named here for the bench, which runs the whole design
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with outputs tied low; the flow swaps in scan flops and stitches four chains after global placement"

# Yosys turns the distance-base function into a 32-entry ROM, folds the
# address register e_value into its read port and puts 15 unnamed flops behind
# it, one cycle ahead of pend_distance's adder
[[retimed]]
registers = ["u_decode.e_value"]
reason = "memory_dff merges the distance-base ROM's address register (u_decode.e_value) into its read port and memory_map places 15 data flip-flops after the ROM, which feed only u_decode.pend_distance"

[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "infl_lane_decode"
text = ["if (pos >= data_end) begin", "ev_kind <= (pos >= data_end) ? EV_STOP_DATA : EV_OWN_END;"]
reason = "the resolver guesses only chunks that start below the data end and restarts a chunk only at a symbol that fitted within the data, so no chunk starts at or past data_end"
