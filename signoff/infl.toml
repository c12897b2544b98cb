# Llobregat-INFL top level, with the four lanes as hardened blocks
include = ["signoff/infl.limits.toml", "signoff/infl_bumps.toml"]
design = "design.json"

# The top's layout holds four lanes and 45,000 cells of its own, so every tool gets three times its usual time
patience = 3

[files]
synth = "build/infl/synth.v"
odb = "build/infl/final.odb"
gds = "build/infl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/infl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/infl.shift.sdc"]

# SRAMs at the top and inside the lanes; the kit's models OR their writes, and fakeram7_128x64 ships none
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# The lane, hardened once and placed four times
[[macro]]
name = "infl_lane"
lef = "build/infl_lane/infl_lane.lef"
gds = "build/infl_lane/final.gds"
lib = { slow = "build/infl_lane/infl_lane_slow.lib", typical = "build/infl_lane/infl_lane_typical.lib", fast = "build/infl_lane/infl_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with outputs tied low; the flow swaps in scan flops, stitches chains 16 to 20 and takes each lane's chains to its four ports"

# Register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port takes byte addresses of 32-bit registers and ignores bits 1:0, and no writable field reaches above bit 14 (JOB_LENGTH is 15 bits), so write data bits 31:15 are ignored as the interface specification's register map says"

# Resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "shift"]
reason = "each reset pin enters two-stage synchronizers only: rst_n in the clk and reg_clk domains, reg_rst_n in both as well; shift leaves scan_en and test_mode free, so the same synchronizers are met there"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "shift"]
reason = "the core's reset, synchronized in clk, enters reg_clk only through the two-stage synchronizer u_regs.u_core_reset_to_reg, in shift as in func since shift leaves test_mode free"

# Register port handshake between reg_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "the four-phase request and acknowledge levels each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_we", "u_regs.held_wdata", "u_regs.core_rdata"]
reason = "held stable while the synchronized request (or acknowledge) is up, and read only then"

[power]
workload = "test=peak"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# Coverage points that no input reaches
[[coverage.exclude]]
module = "infl_header"
text = ["if (resp_drop) begin"]
reason = "DONE waits for every word of the job to arrive, so the header's last reads have returned long before the register round trip of the next START, and no stale word is ever left to drop"

[[coverage.exclude]]
module = "infl_header"
text = ["if (walk_prefix < prefix_end && walk_settled"]
reason = "codes of 11 bits or more fill at most 286/2048 of the literal/length code space and codes of 10 bits or more at most 30/1024 of the distance space, so no quarter of a root table starts among the second-level tables wider than two entries"

[[coverage.exclude]]
module = "infl_header"
text = ["if (bit_count >= 7'd14) begin"]
reason = "the block type is taken only after a 32-bit refill, so at least 22 bits are buffered when the counts are read"

# Exclusions match by text alone, so this one also takes in the block-type wait, which is covered
[[coverage.exclude]]
module = "infl_header"
text = ["if (bit_count >= 7'd3) begin"]
reason = "the first word's 128 bits cover the start bit, block type, counts and all 19 code-length lengths (81 bits at most), and a refill comes whenever 32 bits or fewer are left, so a code-length read never waits"

[[coverage.exclude]]
module = "infl_lane_decode"
text = ["if (pos >= data_end) begin", "ev_kind <= (pos >= data_end) ? EV_STOP_DATA : EV_OWN_END;"]
reason = "the resolver guesses only chunks that start below the data end and restarts a chunk only at a symbol that fitted within the data, so no chunk starts at or past data_end"

# Also takes in the PORT_CLOSE arm of the register port, which is covered
[[coverage.exclude]]
module = "infl_regs"
text = ["default: begin"]
reason = "job_state only ever holds its six named codes, so the two spare codes of the 3-bit enum never occur"

[[coverage.exclude]]
module = "infl_resolver"
text = ["if (!restart_taken) begin"]
reason = "only the chunk that the last verdict resolved can be waiting for its own verdict, so two misses are never ready in the same cycle"

[[coverage.exclude]]
module = "infl_stitcher"
text = ["end else if (pending_kept) begin"]
reason = "a pending chunk only waits behind a valid chunk and a commit is taken only while one of the two is free, so a limit update never finds a pending chunk"
