// We read the block header through the word port and shift the code lengths into two chains, one length
// a cycle. The tables then leave one word a cycle: four cursors, one for each entry of a word, walk the
// canonical code in step, each in its own quarter of the code space, and take one symbol a cycle from a
// row mask that they fetch through one shared row port. Second-level tables follow the root in code
// order, except that the two-entry tables are packed in pairs behind the wider ones.
module infl_header
    import infl_pkg::*;
(
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic hdr_go,
    input  logic [2:0] hdr_start_pos,
    input  logic [POS_BITS-1:0] hdr_data_end,
    output logic hdr_rd_req,
    output logic [9:0] hdr_rd_word,
    input  logic hdr_rd_valid,
    input  logic [127:0] hdr_rd_data,
    output logic tbl_ll_we,
    output logic tbl_dist_we,
    output logic [7:0] tbl_addr,
    output logic [127:0] tbl_data,
    output logic hdr_done,
    output logic [3:0] hdr_error,
    output logic [POS_BITS-1:0] hdr_first_pos,
    output logic hdr_final
);

    localparam int SLOTS = 2;
    localparam int CURSORS = 4;
    localparam int LL_SYMBOLS = 288;
    localparam int DIST_SYMBOLS = 32;

    typedef enum logic [4:0] {
        S_IDLE,
        S_SKIP,
        S_TYPE,
        S_COUNTS,
        S_CL_READ,
        S_CL_SUM,
        S_CL_ASSIGN,
        S_LENGTHS,
        S_FIXED,
        S_FLUSH,
        S_TABLE,
        S_SETUP,
        S_CHECK,
        S_BASES,
        S_PAIR_INIT,
        S_ROOT_INIT,
        S_ROOT,
        S_SUB_INIT,
        S_PAIRS,
        S_WIDE,
        S_ZERO,
        S_FINISH
    } state_t;

    // Small helpers

    function automatic logic [6:0] rev7(input logic [6:0] v);
        logic [6:0] r;
        for (int i = 0; i < 7; i++) begin
            r[i] = v[6 - i];
        end
        return r;
    endfunction

    function automatic logic [5:0] rev6(input logic [5:0] v);
        logic [5:0] r;
        for (int i = 0; i < 6; i++) begin
            r[i] = v[5 - i];
        end
        return r;
    endfunction

    function automatic logic [4:0] rev5(input logic [4:0] v);
        logic [4:0] r;
        for (int i = 0; i < 5; i++) begin
            r[i] = v[4 - i];
        end
        return r;
    endfunction

    // Lanes above the lowest set bit of a mask
    function automatic logic [31:0] above_lowest(input logic [31:0] mask);
        logic [31:0] seen;
        seen = mask;
        for (int d = 1; d < 32; d = d * 2) begin
            seen = seen | (seen << d);
        end
        return seen << 1;
    endfunction

    function automatic logic [4:0] lane_of(input logic [31:0] onehot);
        logic [4:0] lane;
        lane = '0;
        for (int i = 0; i < 32; i++) begin
            if (onehot[i]) begin
                lane = lane | 5'(i);
            end
        end
        return lane;
    endfunction

    // Next length above len with a nonzero count; 0 when there is none
    function automatic logic [3:0] next_length(input logic [15:0] used, input logic [3:0] len);
        logic [3:0] found;
        found = '0;
        for (int i = 15; i >= 1; i--) begin
            if (used[i] && 4'(i) > len) begin
                found = 4'(i);
            end
        end
        return found;
    endfunction

    function automatic logic [15:0] length_base(input logic [4:0] code);
        logic [15:0] base;
        case (code)
            5'd0: base = 16'd3;
            5'd1: base = 16'd4;
            5'd2: base = 16'd5;
            5'd3: base = 16'd6;
            5'd4: base = 16'd7;
            5'd5: base = 16'd8;
            5'd6: base = 16'd9;
            5'd7: base = 16'd10;
            5'd8: base = 16'd11;
            5'd9: base = 16'd13;
            5'd10: base = 16'd15;
            5'd11: base = 16'd17;
            5'd12: base = 16'd19;
            5'd13: base = 16'd23;
            5'd14: base = 16'd27;
            5'd15: base = 16'd31;
            5'd16: base = 16'd35;
            5'd17: base = 16'd43;
            5'd18: base = 16'd51;
            5'd19: base = 16'd59;
            5'd20: base = 16'd67;
            5'd21: base = 16'd83;
            5'd22: base = 16'd99;
            5'd23: base = 16'd115;
            5'd24: base = 16'd131;
            5'd25: base = 16'd163;
            5'd26: base = 16'd195;
            5'd27: base = 16'd227;
            default: base = 16'd258;
        endcase
        return base;
    endfunction

    function automatic logic [3:0] length_extra(input logic [4:0] code);
        logic [3:0] extra;
        if (code < 5'd8 || code > 5'd27) begin
            extra = 4'd0;
        end else begin
            extra = 4'(code[4:2] - 3'd1);
        end
        return extra;
    endfunction

    // Order of the code-length code lengths in the header
    function automatic logic [4:0] cl_order(input logic [4:0] k);
        logic [4:0] s;
        case (k)
            5'd0: s = 5'd16;
            5'd1: s = 5'd17;
            5'd2: s = 5'd18;
            5'd3: s = 5'd0;
            5'd4: s = 5'd8;
            5'd5: s = 5'd7;
            5'd6: s = 5'd9;
            5'd7: s = 5'd6;
            5'd8: s = 5'd10;
            5'd9: s = 5'd5;
            5'd10: s = 5'd11;
            5'd11: s = 5'd4;
            5'd12: s = 5'd12;
            5'd13: s = 5'd3;
            5'd14: s = 5'd13;
            5'd15: s = 5'd2;
            5'd16: s = 5'd14;
            5'd17: s = 5'd1;
            default: s = 5'd15;
        endcase
        return s;
    endfunction

    state_t state;

    // Word requests and the word buffer

    logic [1:0] pending;
    logic [3:0] discard;
    logic [9:0] req_word;
    logic buf_wr;
    logic buf_rd;
    logic [1:0] buf_fill;
    logic [1:0] chunk;
    logic fetching;
    logic req_fire;
    logic resp_drop;
    logic resp_keep;
    logic [127:0] slot_data [SLOTS];

    assign fetching = (state == S_SKIP) || (state == S_TYPE) || (state == S_COUNTS) || (state == S_CL_READ)
        || (state == S_CL_SUM) || (state == S_CL_ASSIGN) || (state == S_LENGTHS);
    assign req_fire = fetching && !hdr_go && ({1'b0, buf_fill} + {1'b0, pending} < 3'(SLOTS));
    // Words still in flight at a new start belong to the last job; we count them and let them pass
    assign resp_drop = hdr_rd_valid && (discard != 4'd0 || hdr_go);
    assign resp_keep = hdr_rd_valid && discard == 4'd0 && !hdr_go;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending <= '0;
            discard <= '0;
            req_word <= '0;
            hdr_rd_req <= 1'b0;
            hdr_rd_word <= '0;
        end else begin
            hdr_rd_req <= req_fire;
            hdr_rd_word <= req_word;
            if (hdr_go) begin
                discard <= discard + {2'd0, pending} - {3'd0, hdr_rd_valid};
                pending <= '0;
                req_word <= '0;
            end else begin
                if (resp_drop) begin
                    discard <= discard - 4'd1;
                end
                pending <= pending + {1'b0, req_fire} - {1'b0, resp_keep};
                if (req_fire) begin
                    req_word <= req_word + 10'd1;
                end
            end
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic slot_clk;
        logic [127:0] data;

        infl_clock_gate u_gate (
            .clk     (clk),
            .enable  (resp_keep && buf_wr == 1'(s)),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            data <= hdr_rd_data;
        end

        assign slot_data[s] = data;
    end

    // Bit buffer

    logic [63:0] bits;
    logic [6:0] bit_count;
    logic [POS_BITS-1:0] pos;
    logic refill;
    logic [31:0] chunk_data;
    logic [63:0] bits_in;
    logic [63:0] bits_out;
    logic take;
    logic [3:0] take_n;
    logic truncated;

    assign refill = fetching && bit_count <= 7'd32 && buf_fill != 2'd0;
    assign chunk_data = slot_data[buf_rd][32 * chunk +: 32];
    assign bits_in = bits | (refill ? ({32'd0, chunk_data} << bit_count[5:0]) : 64'd0);
    // Shift first and select late: take is the slowest signal here, after the code-length decode
    assign bits_out = bits_in >> take_n;
    assign truncated = ({1'b0, pos} + {15'd0, take_n}) > {1'b0, hdr_data_end};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            buf_wr <= '0;
            buf_rd <= '0;
            buf_fill <= '0;
            chunk <= '0;
            bit_count <= '0;
            bits <= '0;
        end else if (hdr_go) begin
            buf_wr <= '0;
            buf_rd <= '0;
            buf_fill <= '0;
            chunk <= '0;
            bit_count <= '0;
            bits <= '0;
        end else begin
            if (resp_keep) begin
                buf_wr <= !buf_wr;
            end
            if (refill) begin
                chunk <= chunk + 2'd1;
                if (chunk == 2'd3) begin
                    buf_rd <= !buf_rd;
                end
            end
            buf_fill <= buf_fill + {1'b0, resp_keep} - {1'b0, refill && chunk == 2'd3};
            bits <= take ? bits_out : bits_in;
            bit_count <= bit_count + (refill ? 7'd32 : 7'd0) - (take ? {3'd0, take_n} : 7'd0);
        end
    end

    // Code-length code

    logic [18:0][2:0] cl_len;
    logic [18:0][6:0] cl_code;
    logic [7:0][4:0] cl_count;
    logic [7:0][6:0] cl_next;
    logic [11:0] cl_space;
    logic [4:0] cl_index;
    logic [2:0] sum_len;
    logic [18:0] cl_match;
    logic [4:0] cl_sym;
    logic [2:0] cl_bits;

    always_comb begin
        cl_sym = '0;
        cl_bits = '0;
        for (int i = 0; i < 19; i++) begin
            cl_match[i] = (cl_len[i] != 3'd0) && ((bits[6:0] & ~(7'h7f << cl_len[i])) == cl_code[i]);
            if (cl_match[i]) begin
                cl_sym = cl_sym | 5'(i);
                cl_bits = cl_bits | cl_len[i];
            end
        end
    end

    // Code-length symbol

    logic [8:0] nlen;
    logic [5:0] ndist;
    logic [4:0] ncl;
    logic [8:0] total;
    logic [8:0] dec_index;
    logic [3:0] dec_prev;
    logic [2:0] extra_count;
    logic [6:0] extra_value;
    logic [6:0] extra_window;
    logic [7:0] repeat_count;
    logic [3:0] repeat_value;
    logic [3:0] symbol_bits;

    assign total = nlen + {3'd0, ndist};
    assign extra_count = (cl_sym == 5'd16) ? 3'd2 : (cl_sym == 5'd17) ? 3'd3 : (cl_sym == 5'd18) ? 3'd7 : 3'd0;
    assign extra_window = 7'(bits[13:0] >> cl_bits);
    assign extra_value = extra_window & ~(7'h7f << extra_count);
    assign symbol_bits = {1'b0, cl_bits} + {1'b0, extra_count};

    always_comb begin
        repeat_count = 8'd1;
        repeat_value = cl_sym[3:0];
        if (cl_sym == 5'd16) begin
            repeat_count = 8'd3 + {6'd0, extra_value[1:0]};
            repeat_value = dec_prev;
        end else if (cl_sym == 5'd17) begin
            repeat_count = 8'd3 + {5'd0, extra_value[2:0]};
            repeat_value = 4'd0;
        end else if (cl_sym == 5'd18) begin
            repeat_count = 8'd11 + {1'b0, extra_value};
            repeat_value = 4'd0;
        end
    end

    // Length writer: one length a cycle, slots 0 to 287 for literal/length and 288 to 319 for distance

    logic [3:0] wr_value;
    logic [7:0] wr_left;
    logic [8:0] wr_slot;
    logic pad_ll;
    logic pad_dist;
    logic write_now;
    logic write_ll;
    logic write_dist;
    logic write_symbol;
    logic [3:0] write_value;
    logic writer_free;
    logic cmd_issue;
    logic [3:0] cmd_value;
    logic [7:0] cmd_count;
    logic [15:0][8:0] ll_count;
    logic [15:0][5:0] dist_count;
    logic eob_seen;

    // The literal/length chain always takes 288 lengths, so a short HLIT is padded with zeros
    assign pad_ll = wr_slot >= nlen && wr_slot < 9'(LL_SYMBOLS);
    assign pad_dist = state == S_FLUSH && wr_left == 8'd0 && wr_slot >= 9'(LL_SYMBOLS)
        && wr_slot < 9'(LL_SYMBOLS + DIST_SYMBOLS);
    assign write_now = pad_ll || pad_dist || wr_left != 8'd0;
    assign write_symbol = write_now && !pad_ll && !pad_dist;
    assign write_ll = write_now && wr_slot < 9'(LL_SYMBOLS);
    assign write_dist = write_now && !write_ll;
    assign write_value = write_symbol ? wr_value : 4'd0;
    assign writer_free = wr_left == 8'd0 || (wr_left == 8'd1 && !pad_ll);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wr_left <= '0;
            wr_value <= '0;
            wr_slot <= '0;
            eob_seen <= 1'b0;
        end else if (hdr_go) begin
            wr_left <= '0;
            wr_slot <= '0;
            eob_seen <= 1'b0;
        end else begin
            if (cmd_issue) begin
                wr_value <= cmd_value;
                wr_left <= cmd_count;
            end else if (write_symbol) begin
                wr_left <= wr_left - 8'd1;
            end
            if (write_now) begin
                wr_slot <= wr_slot + 9'd1;
            end
            if (write_symbol && wr_slot == 9'd256 && wr_value != 4'd0) begin
                eob_seen <= 1'b1;
            end
        end
    end

    logic [8:0] count_sum;

    assign count_sum = (write_ll ? ll_count[wr_value] : {3'd0, dist_count[wr_value]}) + 9'd1;

    always_ff @(posedge clk) begin
        for (int v = 0; v < 16; v++) begin
            if (hdr_go) begin
                ll_count[v] <= '0;
                dist_count[v] <= '0;
            end else if (write_symbol && wr_value == 4'(v) && v != 0) begin
                if (write_ll) begin
                    ll_count[v] <= count_sum;
                end else begin
                    dist_count[v] <= count_sum[5:0];
                end
            end
        end
    end

    // Length chains: symbol s ends at ll_len[287 - s], distance d at dist_len[31 - d]

    logic [LL_SYMBOLS-1:0][3:0] ll_len;
    logic [DIST_SYMBOLS-1:0][3:0] dist_len;
    logic ll_clk;
    logic dist_clk;

    infl_clock_gate u_ll_gate (
        .clk     (clk),
        .enable  (write_ll),
        .scan_en (scan_en),
        .gclk    (ll_clk)
    );

    infl_clock_gate u_dist_gate (
        .clk     (clk),
        .enable  (write_dist),
        .scan_en (scan_en),
        .gclk    (dist_clk)
    );

    // Every stage inverts, so odd stages hold lengths inverted; the flops only have an inverted output, and this
    // way each stage takes the last one's output without an inverter
    always_ff @(posedge ll_clk) begin
        ll_len <= {~ll_len[LL_SYMBOLS-2:0], write_value};
    end

    always_ff @(posedge dist_clk) begin
        dist_len <= {~dist_len[DIST_SYMBOLS-2:0], write_value};
    end

    // Table setup: code space, quarter starts and the length bounds in root prefixes

    logic table_dist;
    logic [3:0] setup_len;
    logic [15:0] space;
    logic over;
    logic [3:0] found;
    logic [CURSORS-1:0][3:0] start_len;
    logic [CURSORS-1:0][9:0] start_prefix;
    logic [9:0] short_end;
    logic [6:0][9:0] bound;
    logic [3:0] sub_len;
    logic sub_found;
    logic [9:0] half;
    logic [9:0] pair_base;
    logic [9:0] pair_wrap;
    logic [15:0] used;
    logic [8:0] count_sel;
    logic [23:0] space_add;
    logic [23:0] space_next;
    logic [9:0] prefix_next;
    logic [2:0] shift;
    logic [3:0] root_bits;
    logic [9:0] root_size;
    logic [9:0] prefix_end;

    always_comb begin
        used = '0;
        for (int v = 1; v < 16; v++) begin
            used[v] = table_dist ? (dist_count[v] != 6'd0) : (ll_count[v] != 9'd0);
        end
    end

    assign shift = table_dist ? 3'd7 : 3'd6;
    assign root_bits = table_dist ? 4'd8 : 4'd9;
    assign root_size = table_dist ? 10'd256 : 10'd512;
    assign prefix_end = bound[6];
    assign count_sel = table_dist ? {3'd0, dist_count[setup_len]} : ll_count[setup_len];
    assign space_add = {count_sel, 15'd0} >> setup_len;
    assign space_next = {8'd0, space} + space_add;
    assign prefix_next = 10'(space_next[15:0] >> shift);

    function automatic logic [15:0] code_at(input logic [9:0] prefix, input logic is_dist);
        return is_dist ? {prefix[8:0], 7'd0} : {prefix, 6'd0};
    endfunction

    function automatic logic [9:0] quarter_start(input logic [1:0] q, input logic is_dist);
        return is_dist ? {2'd0, q, 6'd0} : {1'b0, q, 7'd0};
    endfunction

    // Walk state shared by the cursors

    logic [6:0] root_step;
    logic [9:0] pair_a;
    logic [9:0] pair_b;
    logic [9:0] pair_a_end;
    logic [7:0] pair_addr;
    logic [9:0] walk_prefix;
    logic [9:0] walk_base;
    logic [2:0] walk_width;
    logic [4:0] walk_step;
    logic [7:0] zero_addr;
    logic zero_busy;
    logic zero_fill;
    logic zero_last;
    logic [1:0] init_index;
    logic building;
    logic fire;
    logic walk_settled;
    logic table_last;
    logic wide_end;
    logic root_last;
    logic pairs_last;
    logic next_ok;
    logic [9:0] walk_prefix_next;
    logic [4:0] walk_offset;
    logic [4:0] walk_offset_next;
    logic [4:0] step_last;
    logic [2:0] offset_shift;

    assign building = (state == S_ROOT) || (state == S_PAIRS) || (state == S_WIDE);
    assign walk_settled = bound[walk_width - 3'd1] > walk_prefix;
    assign step_last = 5'((6'd1 << (walk_width - 3'd2)) - 6'd1);
    assign table_last = walk_step == step_last;
    assign wide_end = table_last && (walk_prefix + 10'd1 == prefix_end);
    assign root_last = table_dist ? (root_step[5:0] == 6'd63) : (root_step == 7'd127);
    assign pairs_last = pair_a + 10'd1 == pair_a_end;
    assign walk_prefix_next = table_last ? walk_prefix + 10'd1 : walk_prefix;
    assign offset_shift = shift - walk_width;
    assign walk_offset = walk_step << offset_shift;
    assign walk_offset_next = table_last ? 5'd0 : 5'(walk_step + 5'd1) << offset_shift;

    always_comb begin
        case (state)
            S_ROOT: next_ok = !root_last;
            S_PAIRS: next_ok = !pairs_last;
            S_WIDE: next_ok = walk_settled && !wide_end;
            default: next_ok = 1'b0;
        endcase
    end

    // Link of the first two-entry table in a quarter, for one cursor a cycle

    logic [9:0] pair_x;
    logic [9:0] pair_k;
    logic [9:0] pair_link;
    logic [9:0] pairs_end;
    logic pair_open;

    assign pair_x = (quarter_start(init_index, table_dist) > short_end) ? quarter_start(init_index, table_dist)
        : short_end;
    assign pair_k = pair_x - short_end;
    assign pair_open = pair_x < bound[0];
    assign pair_link = pair_base + ((pair_k < half) ? pair_k << 2 : ((pair_k - half) << 2) + 10'd2);
    assign pairs_end = bound[0] - 10'd1;

    // Row port: one row of one length a cycle, shared by the cursors that ask for the same row

    logic [3:0] fetch_len [CURSORS];
    logic [3:0] fetch_row [CURSORS];
    logic [3:0] fetch_done;
    logic [3:0] nxt_valid;
    logic [3:0] mask_empty;
    logic [3:0] want;
    logic [3:0] starve;
    logic [3:0] share;
    logic [1:0] grant;
    logic [3:0] port_len;
    logic [3:0] port_row;
    logic [31:0] port_mask;
    logic [8:0] row_hot;
    logic [3:0] port_next_len;
    logic [3:0] last_row;

    assign last_row = table_dist ? 4'd0 : 4'd8;
    assign port_next_len = next_length(used, port_len);

    always_comb begin
        for (int t = 0; t < CURSORS; t++) begin
            want[t] = building && mask_empty[t] && !fetch_done[t];
            starve[t] = want[t] && !nxt_valid[t];
        end
        grant = '0;
        for (int t = CURSORS - 1; t >= 0; t--) begin
            if (want[t]) begin
                grant = 2'(t);
            end
        end
        for (int t = CURSORS - 1; t >= 0; t--) begin
            if (starve[t]) begin
                grant = 2'(t);
            end
        end
        port_len = fetch_len[grant];
        port_row = fetch_row[grant];
        for (int t = 0; t < CURSORS; t++) begin
            share[t] = want[t] && fetch_len[t] == port_len && fetch_row[t] == port_row;
        end
        for (int r = 0; r < 9; r++) begin
            row_hot[r] = !table_dist && port_row == 4'(r);
        end
        for (int l = 0; l < 32; l++) begin
            logic [3:0] lane_len;
            lane_len = table_dist ? dist_len[31 - l] : 4'd0;
            for (int r = 0; r < 9; r++) begin
                lane_len = lane_len | (row_hot[r] ? ll_len[LL_SYMBOLS - 1 - 32 * r - l] : 4'd0);
            end
            // Even lanes sit at odd stages
            port_mask[l] = lane_len == (l % 2 == 0 ? ~port_len : port_len);
        end
    end

    // Cursors

    logic [3:0] slot_full;
    logic [1:0] slot_kind [CURSORS];
    logic [9:0] slot_value [CURSORS];
    logic [3:0] slot_bits [CURSORS];

    assign fire = building && (&slot_full) && (state != S_WIDE || walk_settled);

    for (genvar t = 0; t < CURSORS; t++) begin : g_cursor
        localparam logic [1:0] Q = 2'(t);

        logic [15:0] cur_end;
        logic [8:0] nxt_sym;
        logic [3:0] nxt_len;
        logic [15:0] nxt_end;
        logic [31:0] mask;
        logic [3:0] mask_len;
        logic [3:0] mask_row;
        logic [2:0] link_width;
        logic [9:0] link_base;
        logic full;
        logic [1:0] kind;
        logic [9:0] value;
        logic [3:0] code_bits;
        logic [3:0] next_len;
        logic [3:0] next_row;
        logic done;
        logic held;

        assign slot_full[t] = full;
        assign slot_kind[t] = kind;
        assign slot_value[t] = value;
        assign slot_bits[t] = code_bits;
        assign fetch_len[t] = next_len;
        assign fetch_row[t] = next_row;
        assign fetch_done[t] = done;
        assign nxt_valid[t] = held;

        logic [9:0] prefix;
        logic [6:0] low;
        logic [15:0] aim;
        logic [9:0] limit;
        logic need;
        logic is_link;
        logic in_cur;
        logic in_nxt;
        logic target_ok;
        logic advance;
        logic fill_ok;
        logic fill;
        logic widen;
        logic link_ready;
        logic nxt_free;
        logic [15:0] unit;
        logic [15:0] from_end;
        logic [9:0] link_step;
        logic [9:0] link_next;
        logic [31:0] mask_above;

        // Target of this cursor: the current step while its slot is empty, the next one once it is full

        always_comb begin
            logic [6:0] step;
            step = slot_full[t] ? root_step + 7'd1 : root_step;
            low = '0;
            case (state)
                S_PAIRS: begin
                    if (Q[0]) begin
                        prefix = slot_full[t] ? pair_b + 10'd1 : pair_b;
                    end else begin
                        prefix = slot_full[t] ? pair_a + 10'd1 : pair_a;
                    end
                    if (Q[1]) begin
                        low = table_dist ? 7'd64 : 7'd32;
                    end
                end
                S_WIDE: begin
                    prefix = slot_full[t] ? walk_prefix_next : walk_prefix;
                    low = (table_dist ? {Q, 5'd0} : {1'b0, Q, 4'd0})
                        | {2'd0, slot_full[t] ? walk_offset_next : walk_offset};
                end
                default: begin
                    prefix = table_dist ? {2'd0, Q, step[5:0]} : {1'b0, Q, step};
                end
            endcase
            case (state)
                S_ROOT: limit = short_end;
                S_PAIRS: limit = bound[0];
                default: limit = 10'h3ff;
            endcase
        end

        assign aim = code_at(prefix, table_dist) | {9'd0, low};
        assign need = prefix < limit;
        assign is_link = state == S_ROOT && prefix < prefix_end;
        assign in_cur = aim < cur_end;
        assign in_nxt = aim < nxt_end;
        assign target_ok = !slot_full[t] || next_ok;
        assign link_ready = bound[link_width - 3'd1] > prefix;
        // With the slot taken, a symbol that covers the target stays in nxt until the slot is free again
        assign advance = building && target_ok && need && !in_cur && nxt_valid[t] && (fill_ok || !in_nxt);
        assign widen = building && target_ok && !need && is_link && !link_ready;
        assign fill_ok = building && (!slot_full[t] || (fire && next_ok));
        assign fill = fill_ok && (need ? (in_cur || (nxt_valid[t] && in_nxt)) : (!is_link || link_ready));
        assign nxt_free = !nxt_valid[t] || advance;
        assign unit = 16'd1 << (4'd15 - mask_len);
        assign from_end = (nxt_valid[t] ? nxt_end : cur_end) + unit;
        assign mask_empty[t] = mask == 32'd0;

        // Next link base: pairs go up by a word and wrap to the odd half, wider tables by their size
        assign link_step = (link_width == 3'd1) ? 10'd4 : (10'd1 << link_width);
        always_comb begin
            link_next = link_base + link_step;
            if (link_width == 3'd1) begin
                if (prefix == pairs_end) begin
                    link_next = root_size;
                end else if (link_next == pair_wrap) begin
                    link_next = pair_base + 10'd2;
                end
            end
        end

        assign mask_above = above_lowest(mask);

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                full <= 1'b0;
                held <= 1'b0;
                done <= 1'b1;
                mask <= '0;
            end else begin
                case (state)
                    S_CHECK: begin
                        link_base <= root_size;
                    end
                    S_BASES: begin
                        if (walk_prefix < prefix_end && walk_settled
                            && walk_prefix == quarter_start(Q, table_dist)) begin
                            link_base <= walk_base;
                        end
                    end
                    S_PAIR_INIT: begin
                        if (init_index == Q && pair_open) begin
                            link_base <= pair_link;
                        end
                    end
                    S_ROOT_INIT: begin
                        full <= 1'b0;
                        held <= 1'b0;
                        mask <= '0;
                        link_width <= 3'd1;
                        cur_end <= code_at(start_prefix[t], table_dist);
                        next_len <= start_len[t];
                        next_row <= '0;
                        done <= !(found[t] && start_len[t] <= root_bits);
                    end
                    S_SUB_INIT: begin
                        full <= 1'b0;
                        held <= 1'b0;
                        mask <= '0;
                        cur_end <= code_at(short_end, table_dist);
                        next_len <= sub_len;
                        next_row <= '0;
                        done <= !sub_found;
                    end
                    default: begin
                        if (building) begin
                            // Symbol stream: cur covers the target, nxt follows it, mask holds the rest of a row
                            if (advance) begin
                                cur_end <= nxt_end;
                            end
                            if (nxt_free) begin
                                held <= !mask_empty[t];
                                if (!mask_empty[t]) begin
                                    nxt_sym <= {mask_row, lane_of(mask & ~mask_above)};
                                    nxt_len <= mask_len;
                                    nxt_end <= from_end;
                                    mask <= mask & mask_above;
                                end
                            end
                            if (share[t]) begin
                                mask <= port_mask;
                                mask_len <= port_len;
                                mask_row <= port_row;
                                if (fetch_row[t] == last_row) begin
                                    next_row <= '0;
                                    next_len <= port_next_len;
                                    if (port_next_len == 4'd0 || (state == S_ROOT && port_next_len > root_bits)) begin
                                        done <= 1'b1;
                                    end
                                end else begin
                                    next_row <= fetch_row[t] + 4'd1;
                                end
                            end

                            // Slot for the word
                            if (fill) begin
                                full <= 1'b1;
                                // A fill from cur leaves the slot as it is, since cur was the last symbol put there
                                if (need) begin
                                    if (!in_cur) begin
                                        kind <= 2'd1;
                                        value <= {1'b0, nxt_sym};
                                        code_bits <= (state == S_ROOT) ? nxt_len : nxt_len - root_bits;
                                    end
                                end else if (is_link) begin
                                    kind <= 2'd2;
                                    value <= link_base;
                                    code_bits <= {1'b0, link_width};
                                    link_base <= link_next;
                                end else begin
                                    kind <= 2'd0;
                                end
                            end else if (fire) begin
                                full <= 1'b0;
                            end
                            if (widen) begin
                                link_width <= link_width + 3'd1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Word entries

    function automatic logic [31:0] ll_entry(input logic [1:0] kind, input logic [9:0] value,
                                             input logic [3:0] code_bits);
        ll_entry_t e;
        logic [4:0] code;
        e = '0;
        code = 5'(value - 10'd257);
        if (kind == 2'd2) begin
            e.kind = LL_LINK;
            e.code_bits = code_bits;
            e.value = {6'd0, value};
        end else if (kind == 2'd1) begin
            if (value < 10'd256) begin
                e.kind = LL_LITERAL;
                e.code_bits = code_bits;
                e.value = {8'd0, value[7:0]};
            end else if (value == 10'd256) begin
                e.kind = LL_END;
                e.code_bits = code_bits;
            end else if (value < 10'd286) begin
                e.kind = LL_LENGTH;
                e.code_bits = code_bits;
                e.extra_bits = length_extra(code);
                e.value = length_base(code);
            end else begin
                // Symbols 286 and 287 stay invalid but keep their length, so the lanes
                // can tell whether the whole code lies in the data
                e.code_bits = code_bits;
            end
        end
        return e;
    endfunction

    function automatic logic [15:0] dist_entry(input logic [1:0] kind, input logic [9:0] value,
                                               input logic [3:0] code_bits);
        dist_entry_t e;
        logic [3:0] extra;
        e = '0;
        extra = (value < 10'd4) ? 4'd0 : 4'(value[4:1] - 4'd1);
        if (kind == 2'd2) begin
            e.kind = DIST_LINK;
            e.code_bits = code_bits;
            e.value = value;
        end else if (kind == 2'd1 && value < 10'd30) begin
            e.kind = DIST_SYMBOL;
            e.code_bits = code_bits;
            e.value = {extra, 1'b0, value[4:0]};
        end else if (kind == 2'd1) begin
            // Symbols 30 and 31 likewise
            e.code_bits = code_bits;
        end
        return e;
    endfunction

    logic [127:0] word;
    logic [7:0] word_addr;

    always_comb begin
        word = '0;
        for (int t = 0; t < CURSORS; t++) begin
            logic [1:0] e;
            e = {t[0], t[1]};
            if (table_dist) begin
                word[16 * e +: 16] = dist_entry(slot_kind[t], slot_value[t], slot_bits[t]);
            end else begin
                word[32 * e +: 32] = ll_entry(slot_kind[t], slot_value[t], slot_bits[t]);
            end
        end
        case (state)
            S_ROOT: word_addr = table_dist ? {2'd0, rev6(root_step[5:0])} : {1'b0, rev7(root_step)};
            S_PAIRS: word_addr = pair_addr;
            default: word_addr = 8'((walk_base >> 2) + {5'd0, rev5(walk_step) >> (3'd7 - walk_width)});
        endcase
        if (!fire) begin
            word = '0;
            word_addr = zero_addr;
        end
    end

    // Table write port

    logic emit;
    logic data_clk;

    // Unused second-level words go out as zeros in any cycle that the walk leaves the port free
    assign zero_fill = zero_busy && !fire && (building || state == S_SUB_INIT || state == S_ZERO);
    assign zero_last = zero_addr == (table_dist ? 8'd127 : 8'd255);
    assign emit = fire || zero_fill;

    infl_clock_gate u_data_gate (
        .clk     (clk),
        .enable  (emit),
        .scan_en (scan_en),
        .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
        tbl_data <= word;
        tbl_addr <= word_addr;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tbl_ll_we <= 1'b0;
            tbl_dist_we <= 1'b0;
        end else begin
            tbl_ll_we <= emit && !table_dist;
            tbl_dist_we <= emit && table_dist;
        end
    end

    // Consumption and truncation per state

    always_comb begin
        take = 1'b0;
        take_n = 4'd0;
        case (state)
            S_SKIP: begin
                take_n = {1'b0, hdr_start_pos};
                take = bit_count >= {4'd0, hdr_start_pos};
            end
            S_TYPE: begin
                take_n = 4'd3;
                take = bit_count >= 7'd3 && !truncated;
            end
            S_COUNTS: begin
                take_n = 4'd14;
                take = bit_count >= 7'd14 && !truncated;
            end
            S_CL_READ: begin
                take_n = 4'd3;
                take = bit_count >= 7'd3 && !truncated;
            end
            S_LENGTHS: begin
                take_n = symbol_bits;
                take = bit_count >= 7'd14 && writer_free && dec_index != total && !truncated
                    && !(cl_sym == 5'd16 && dec_index == 9'd0)
                    && ({1'b0, dec_index} + {2'd0, repeat_count} <= {1'b0, total});
            end
            default: begin
            end
        endcase
    end

    always_comb begin
        cmd_issue = 1'b0;
        cmd_value = repeat_value;
        cmd_count = repeat_count;
        if (state == S_LENGTHS) begin
            cmd_issue = take;
        end else if (state == S_FIXED && writer_free) begin
            cmd_issue = 1'b1;
            case (sum_len)
                3'd0: begin
                    cmd_value = 4'd8;
                    cmd_count = 8'd144;
                end
                3'd1: begin
                    cmd_value = 4'd9;
                    cmd_count = 8'd112;
                end
                3'd2: begin
                    cmd_value = 4'd7;
                    cmd_count = 8'd24;
                end
                3'd3: begin
                    cmd_value = 4'd8;
                    cmd_count = 8'd8;
                end
                default: begin
                    cmd_value = 4'd5;
                    cmd_count = 8'd32;
                end
            endcase
        end
    end

    // Sequence

    logic [3:0] fail;
    logic complete;
    logic single;
    logic empty_ok;

    assign complete = space == 16'd32768;
    assign single = space == 16'd16384 && (table_dist ? {3'd0, dist_count[1]} : ll_count[1]) == 9'd1;
    assign empty_ok = table_dist && space == 16'd0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
            table_dist <= 1'b0;
            nlen <= 9'd288;
            ndist <= 6'd32;
            hdr_done <= 1'b0;
            hdr_error <= ERR_NONE;
            hdr_first_pos <= '0;
            hdr_final <= 1'b0;
            pos <= '0;
            fail <= ERR_NONE;
            zero_busy <= 1'b0;
        end else begin
            hdr_done <= 1'b0;
            if (zero_fill) begin
                zero_addr <= zero_addr + 8'd1;
                if (zero_last) begin
                    zero_busy <= 1'b0;
                end
            end
            if (take) begin
                pos <= pos + {14'd0, take_n};
            end
            if (hdr_go) begin
                state <= S_SKIP;
                zero_busy <= 1'b0;
                pos <= '0;
                fail <= ERR_NONE;
                table_dist <= 1'b0;
                cl_index <= '0;
                dec_index <= '0;
                dec_prev <= '0;
                for (int i = 0; i < 19; i++) begin
                    cl_len[i] <= '0;
                end
                for (int i = 0; i < 8; i++) begin
                    cl_count[i] <= '0;
                end
            end else begin
                case (state)
                    S_SKIP: begin
                        if (take) begin
                            state <= S_TYPE;
                        end
                    end
                    S_TYPE: begin
                        if (bit_count >= 7'd3) begin
                            hdr_final <= bits[0];
                            if (truncated) begin
                                fail <= ERR_HEADER_TRUNCATED;
                                state <= S_FINISH;
                            end else if (bits[2:1] == 2'b01) begin
                                nlen <= 9'd288;
                                ndist <= 6'd32;
                                sum_len <= '0;
                                state <= S_FIXED;
                            end else if (bits[2:1] == 2'b10) begin
                                state <= S_COUNTS;
                            end else begin
                                fail <= ERR_BLOCK_TYPE;
                                state <= S_FINISH;
                            end
                        end
                    end
                    S_COUNTS: begin
                        if (bit_count >= 7'd14) begin
                            nlen <= 9'd257 + {4'd0, bits[4:0]};
                            ndist <= 6'd1 + {1'b0, bits[9:5]};
                            ncl <= 5'd4 + {1'b0, bits[13:10]};
                            if (truncated) begin
                                fail <= ERR_HEADER_TRUNCATED;
                                state <= S_FINISH;
                            end else if (bits[4:0] > 5'd29 || bits[9:5] > 5'd29) begin
                                fail <= ERR_BAD_HEADER;
                                state <= S_FINISH;
                            end else begin
                                state <= S_CL_READ;
                            end
                        end
                    end
                    S_CL_READ: begin
                        if (bit_count >= 7'd3) begin
                            if (truncated) begin
                                fail <= ERR_HEADER_TRUNCATED;
                                state <= S_FINISH;
                            end else begin
                                cl_len[cl_order(cl_index)] <= bits[2:0];
                                cl_count[bits[2:0]] <= cl_count[bits[2:0]] + 5'd1;
                                cl_index <= cl_index + 5'd1;
                                if (cl_index + 5'd1 == ncl) begin
                                    sum_len <= 3'd1;
                                    cl_space <= '0;
                                    state <= S_CL_SUM;
                                end
                            end
                        end
                    end
                    S_CL_SUM: begin
                        cl_next[sum_len] <= cl_space[6:0];
                        cl_space <= (cl_space + {7'd0, cl_count[sum_len]}) << 1;
                        sum_len <= sum_len + 3'd1;
                        if (sum_len == 3'd7) begin
                            if ((cl_space + {7'd0, cl_count[sum_len]}) != 12'd128) begin
                                fail <= ERR_BAD_HEADER;
                                state <= S_FINISH;
                            end else begin
                                cl_index <= '0;
                                state <= S_CL_ASSIGN;
                            end
                        end
                    end
                    S_CL_ASSIGN: begin
                        if (cl_len[cl_index] != 3'd0) begin
                            cl_code[cl_index] <= rev7(cl_next[cl_len[cl_index]] << (3'd7 - cl_len[cl_index]));
                            cl_next[cl_len[cl_index]] <= cl_next[cl_len[cl_index]] + 7'd1;
                        end
                        cl_index <= cl_index + 5'd1;
                        if (cl_index == 5'd18) begin
                            state <= S_LENGTHS;
                        end
                    end
                    S_LENGTHS: begin
                        if (dec_index == total) begin
                            state <= S_FLUSH;
                        end else if (bit_count >= 7'd14 && writer_free) begin
                            if (truncated) begin
                                fail <= ERR_HEADER_TRUNCATED;
                                state <= S_FINISH;
                            end else if (!take) begin
                                fail <= ERR_BAD_HEADER;
                                state <= S_FINISH;
                            end else begin
                                dec_index <= dec_index + {1'b0, repeat_count};
                                dec_prev <= repeat_value;
                            end
                        end
                    end
                    S_FIXED: begin
                        if (writer_free) begin
                            sum_len <= sum_len + 3'd1;
                            if (sum_len == 3'd4) begin
                                state <= S_FLUSH;
                            end
                        end
                    end
                    S_FLUSH: begin
                        if (wr_slot == 9'(LL_SYMBOLS + DIST_SYMBOLS)) begin
                            hdr_first_pos <= pos;
                            state <= S_TABLE;
                        end
                    end
                    S_TABLE: begin
                        setup_len <= 4'd1;
                        space <= '0;
                        over <= 1'b0;
                        found <= '0;
                        sub_found <= 1'b0;
                        sub_len <= '0;
                        state <= S_SETUP;
                    end
                    S_SETUP: begin
                        setup_len <= setup_len + 4'd1;
                        if (space_next > 24'd32768) begin
                            over <= 1'b1;
                        end else begin
                            space <= space_next[15:0];
                        end
                        for (int q = 0; q < CURSORS; q++) begin
                            if (!found[q] && space_next > 24'(q * 8192)) begin
                                found[q] <= 1'b1;
                                start_len[q] <= setup_len;
                                start_prefix[q] <= 10'(space >> shift);
                            end
                        end
                        if (setup_len == root_bits) begin
                            short_end <= prefix_next;
                        end
                        if (setup_len > root_bits) begin
                            bound[3'(setup_len - root_bits - 4'd1)] <= prefix_next;
                            if (count_sel != 9'd0 && !sub_found) begin
                                sub_found <= 1'b1;
                                sub_len <= setup_len;
                            end
                        end
                        if (setup_len == 4'd15) begin
                            bound[6] <= prefix_next;
                            state <= S_CHECK;
                        end
                    end
                    S_CHECK: begin
                        if (over || !(complete || single || empty_ok) || (!table_dist && !eob_seen)) begin
                            fail <= ERR_BAD_HEADER;
                            state <= S_FINISH;
                        end else begin
                            half <= (bound[0] - short_end + 10'd1) >> 1;
                            walk_prefix <= bound[0];
                            walk_base <= root_size;
                            walk_width <= 3'd1;
                            state <= S_BASES;
                        end
                    end
                    S_BASES: begin
                        // A dry run over the wider tables finds the link base at each quarter start
                        if (walk_prefix >= prefix_end) begin
                            pair_base <= walk_base;
                            pair_wrap <= walk_base + (half << 2);
                            init_index <= '0;
                            state <= S_PAIR_INIT;
                        end else if (!walk_settled) begin
                            walk_width <= walk_width + 3'd1;
                        end else begin
                            walk_base <= walk_base + (10'd1 << walk_width);
                            walk_prefix <= walk_prefix + 10'd1;
                        end
                    end
                    S_PAIR_INIT: begin
                        init_index <= init_index + 2'd1;
                        if (init_index == 2'd3) begin
                            root_step <= '0;
                            state <= S_ROOT_INIT;
                        end
                    end
                    S_ROOT_INIT: begin
                        zero_addr <= pair_base[9:2] + half[7:0];
                        zero_busy <= 1'b1;
                        state <= S_ROOT;
                    end
                    S_ROOT: begin
                        if (fire) begin
                            root_step <= root_step + 7'd1;
                            if (root_last) begin
                                state <= S_SUB_INIT;
                            end
                        end
                    end
                    S_SUB_INIT: begin
                        pair_a <= short_end;
                        pair_a_end <= short_end + half;
                        pair_b <= short_end + half;
                        pair_addr <= pair_base[9:2];
                        walk_prefix <= bound[0];
                        walk_base <= root_size;
                        walk_width <= 3'd1;
                        walk_step <= '0;
                        if (half != 10'd0) begin
                            state <= S_PAIRS;
                        end else if (bound[0] != prefix_end) begin
                            state <= S_WIDE;
                        end else begin
                            state <= S_ZERO;
                        end
                    end
                    S_PAIRS: begin
                        if (fire) begin
                            pair_a <= pair_a + 10'd1;
                            pair_b <= pair_b + 10'd1;
                            pair_addr <= pair_addr + 8'd1;
                            if (pairs_last && bound[0] != prefix_end) begin
                                state <= S_WIDE;
                            end else if (pairs_last) begin
                                state <= S_ZERO;
                            end
                        end
                    end
                    S_WIDE: begin
                        if (!walk_settled) begin
                            walk_width <= walk_width + 3'd1;
                        end else if (fire) begin
                            if (table_last) begin
                                walk_base <= walk_base + (10'd1 << walk_width);
                                walk_prefix <= walk_prefix + 10'd1;
                                walk_step <= '0;
                                if (wide_end) begin
                                    state <= S_ZERO;
                                end
                            end else begin
                                walk_step <= walk_step + 5'd1;
                            end
                        end
                    end
                    S_ZERO: begin
                        if (!zero_busy || zero_last) begin
                            if (table_dist) begin
                                state <= S_FINISH;
                            end else begin
                                table_dist <= 1'b1;
                                state <= S_TABLE;
                            end
                        end
                    end
                    S_FINISH: begin
                        hdr_done <= 1'b1;
                        hdr_error <= fail;
                        state <= S_IDLE;
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
