// The lane's decode loop: one table lookup every two cycles.
// In the read cycle the selected table entry is registered together with the number of
// bits it consumes. In the execute cycle that count picks the next index out of the bit
// window and drives both tables' address pins, while the position add, extra bits and
// symbol values are registered beside it. Each finished symbol is checked against the
// data end and, in the overrun, the next chunk's end one cycle later, while the next
// lookup is already in flight.
module infl_lane_decode
    import infl_pkg::LL_ROOT_BITS, infl_pkg::DIST_ROOT_BITS, infl_pkg::LL_LITERAL, infl_pkg::LL_LENGTH,
        infl_pkg::LL_END, infl_pkg::LL_LINK, infl_pkg::DIST_SYMBOL, infl_pkg::DIST_LINK,
        infl_pkg::ll_entry_t, infl_pkg::dist_entry_t;
(
    input  logic clk,
    input  logic rst_n,
    input  logic start,
    input  logic [17:0] start_pos,
    input  logic halt,
    input  logic hold,
    input  logic [17:0] chunk_end,
    input  logic [17:0] next_end,
    input  logic [17:0] data_end,
    input  logic [36:0] window,
    input  logic window_ok,
    output logic [7:0] pos_low,
    output logic ll_ce,
    output logic [7:0] ll_addr,
    input  logic [127:0] ll_rdata,
    output logic dist_ce,
    output logic [6:0] dist_addr,
    input  logic [63:0] dist_rdata,
    output logic ev_valid,
    output logic [2:0] ev_kind,
    output logic ev_overrun,
    output logic ev_own_end,
    output logic [17:0] ev_start,
    output logic [17:0] ev_end,
    output logic [7:0] ev_literal,
    output logic [8:0] ev_length,
    output logic [15:0] ev_distance,
    output logic busy
);

    // Event kinds
    localparam logic [2:0] EV_LITERAL = 3'd0;
    localparam logic [2:0] EV_MATCH = 3'd1;
    localparam logic [2:0] EV_END = 3'd2;
    localparam logic [2:0] EV_ERROR = 3'd3;
    localparam logic [2:0] EV_STOP_DATA = 3'd4;
    localparam logic [2:0] EV_STOP_CROSS = 3'd5;
    localparam logic [2:0] EV_OWN_END = 3'd6;

    // Registered entry kinds
    localparam logic [2:0] K_BAD = 3'd0;
    localparam logic [2:0] K_LITERAL = 3'd1;
    localparam logic [2:0] K_LENGTH = 3'd2;
    localparam logic [2:0] K_END = 3'd3;
    localparam logic [2:0] K_LINK = 3'd4;
    localparam logic [2:0] K_DIST = 3'd5;
    localparam logic [2:0] K_DIST_LINK = 3'd6;

    typedef enum logic [2:0] {
        S_IDLE,
        S_START,
        S_PRIME,
        S_READ,
        S_EXEC,
        S_LAST
    } state_t;

    state_t state;

    // Distance bases
    function automatic logic [14:0] distance_base(input logic [4:0] symbol);
        logic [14:0] base;
        case (symbol)
            5'd0: base = 15'd1;
            5'd1: base = 15'd2;
            5'd2: base = 15'd3;
            5'd3: base = 15'd4;
            5'd4: base = 15'd5;
            5'd5: base = 15'd7;
            5'd6: base = 15'd9;
            5'd7: base = 15'd13;
            5'd8: base = 15'd17;
            5'd9: base = 15'd25;
            5'd10: base = 15'd33;
            5'd11: base = 15'd49;
            5'd12: base = 15'd65;
            5'd13: base = 15'd97;
            5'd14: base = 15'd129;
            5'd15: base = 15'd193;
            5'd16: base = 15'd257;
            5'd17: base = 15'd385;
            5'd18: base = 15'd513;
            5'd19: base = 15'd769;
            5'd20: base = 15'd1025;
            5'd21: base = 15'd1537;
            5'd22: base = 15'd2049;
            5'd23: base = 15'd3073;
            5'd24: base = 15'd4097;
            5'd25: base = 15'd6145;
            5'd26: base = 15'd8193;
            5'd27: base = 15'd12289;
            5'd28: base = 15'd16385;
            5'd29: base = 15'd24577;
            default: base = 15'd0;
        endcase
        return base;
    endfunction

    // Registered entry
    logic [17:0] pos;
    logic [2:0] e_kind;
    logic [4:0] e_shift;
    logic [3:0] e_code;
    logic [3:0] e_extra;
    logic [9:0] e_value;
    logic [2:0] e_value_carry;
    logic [6:0] e_mask;
    logic e_continue;
    logic e_next_dist;
    logic e_link;

    // Loop state
    logic expect_dist;
    logic [1:0] entry_select;
    logic own;
    logic [17:0] symbol_start;
    logic [17:0] code_start;
    logic [8:0] length_value;

    // Symbol waiting for its fit check
    localparam logic [1:0] P_LITERAL = 2'd0;
    localparam logic [1:0] P_MATCH = 2'd1;
    localparam logic [1:0] P_END = 2'd2;
    localparam logic [1:0] P_ERROR = 2'd3;

    logic pend_valid;
    logic [1:0] pend_kind;
    logic [17:0] pend_start;
    logic [17:0] pend_end;
    logic [17:0] pend_error_pos;
    logic pend_by_end;
    logic [7:0] pend_literal;
    logic [8:0] pend_length;
    logic [15:0] pend_distance;

    // Entry select and decode
    // Only the low ten value bits are ever needed: a link base, a length base or a byte
    /* verilator lint_off UNUSEDSIGNAL */
    ll_entry_t ll_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    dist_entry_t dist_entry;
    logic [2:0] r_kind;
    logic [4:0] r_shift;
    logic [3:0] r_code;
    logic [3:0] r_extra;
    logic [9:0] r_value;
    logic [6:0] r_mask;

    assign ll_entry = ll_rdata[32*entry_select +: 32];
    assign dist_entry = dist_rdata[16*entry_select +: 16];

    always_comb begin
        if (!expect_dist) begin
            r_code = ll_entry.code_bits;
            r_extra = ll_entry.extra_bits;
            r_value = ll_entry.value[9:0];
            case (ll_entry.kind)
                LL_LITERAL: r_kind = K_LITERAL;
                LL_LENGTH: r_kind = K_LENGTH;
                LL_END: r_kind = K_END;
                LL_LINK: r_kind = K_LINK;
                default: r_kind = K_BAD;
            endcase
        end else begin
            r_code = dist_entry.code_bits;
            r_extra = dist_entry.value[9:6];
            r_value = dist_entry.value;
            case (dist_entry.kind)
                DIST_SYMBOL: r_kind = (dist_entry.value[4:0] >= 5'd30) ? K_BAD : K_DIST;
                DIST_LINK: r_kind = K_DIST_LINK;
                default: r_kind = K_BAD;
            endcase
        end
    end

    always_comb begin
        case (r_kind)
            K_LINK: r_shift = 5'(LL_ROOT_BITS);
            K_DIST_LINK: r_shift = 5'(DIST_ROOT_BITS);
            K_LENGTH: r_shift = 5'(r_code) + 5'(r_extra);
            K_DIST: r_shift = 5'(r_code) + 5'(r_extra);
            default: r_shift = 5'(r_code);
        endcase
    end

    assign r_mask = 7'((8'd1 << r_code) - 8'd1);

    // Next index: the critical path starts at the entry register. The link add is split
    // at bit 7, with the upper part incremented a cycle early, so only seven bits ripple.
    logic [8:0] shifted_index;
    logic [9:0] root_index;
    logic [6:0] link_bits;
    logic [7:0] link_low;
    logic [9:0] link_index;
    logic [9:0] next_index;
    logic prime_go;
    logic exec_go;

    assign shifted_index = 9'(window >> e_shift);
    assign root_index = e_next_dist ? {2'b00, shifted_index[7:0]} : {1'b0, shifted_index};
    assign link_bits = (expect_dist ? window[14:8] : window[15:9]) & e_mask;
    assign link_low = {1'b0, e_value[6:0]} + {1'b0, link_bits};
    assign link_index = {link_low[7] ? e_value_carry : e_value[9:7], link_low[6:0]};
    assign prime_go = (state == S_PRIME) && window_ok && !hold;
    assign exec_go = (state == S_EXEC) && e_continue && window_ok && !hold;

    always_comb begin
        if (state == S_PRIME) begin
            next_index = {1'b0, window[8:0]};
        end else if (e_link) begin
            next_index = link_index;
        end else begin
            next_index = root_index;
        end
    end

    assign ll_ce = prime_go || (exec_go && !e_next_dist);
    assign dist_ce = exec_go && e_next_dist;
    assign ll_addr = next_index[9:2];
    assign dist_addr = next_index[8:2];

    // Symbol values beside the loop
    logic [12:0] extra_field;
    logic [12:0] extra_value;
    logic [17:0] pos_next;
    logic [8:0] length_next;
    logic [15:0] distance_next;

    assign extra_field = 13'(window >> e_code);
    assign extra_value = extra_field & 13'((14'd1 << e_extra) - 14'd1);
    assign pos_next = pos + 18'(e_shift);
    assign length_next = e_value[8:0] + 9'(extra_value[4:0]);
    assign distance_next = 16'(distance_base(e_value[4:0])) + 16'(extra_value);

    // Fit check of the waiting symbol
    logic check_active;
    logic past_data;
    logic past_next;
    logic check_stop;
    logic terminal;
    logic reaches_end;

    assign check_active = pend_valid && ((state == S_READ) || (state == S_LAST));
    assign terminal = (pend_kind == P_END) || (pend_kind == P_ERROR);
    // An invalid code fits where its last bit does, like any symbol, and only a slot that
    // no code reaches (no code bits) is judged by its first bit
    assign past_data = pend_by_end ? (pend_end > data_end) : (pend_error_pos >= data_end);
    assign past_next = !own && (pend_by_end ? (pend_end > next_end) : (pend_error_pos >= next_end));
    assign check_stop = check_active && (past_data || past_next || terminal);
    assign reaches_end = own && !terminal && (pend_end >= chunk_end);

    // Loop sequencing
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= S_IDLE;
        end else if (start) begin
            state <= S_START;
        end else if (halt) begin
            state <= S_IDLE;
        end else begin
            case (state)
                S_START: begin
                    if (pos >= data_end) begin
                        state <= S_IDLE;
                    end else begin
                        state <= S_PRIME;
                    end
                end
                S_PRIME: begin
                    if (prime_go) begin
                        state <= S_READ;
                    end
                end
                S_READ: begin
                    if (check_stop) begin
                        state <= S_IDLE;
                    end else begin
                        state <= S_EXEC;
                    end
                end
                S_EXEC: begin
                    if (!e_continue) begin
                        state <= S_LAST;
                    end else if (exec_go) begin
                        state <= S_READ;
                    end
                end
                S_LAST: begin
                    state <= S_IDLE;
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Entry register
    always_ff @(posedge clk) begin
        if (state == S_READ) begin
            e_kind <= r_kind;
            e_shift <= r_shift;
            e_code <= r_code;
            e_extra <= r_extra;
            e_value <= r_value;
            e_value_carry <= r_value[9:7] + 3'd1;
            e_mask <= r_mask;
            e_continue <= (r_kind != K_BAD) && (r_kind != K_END);
            e_next_dist <= (r_kind == K_LENGTH) || (r_kind == K_DIST_LINK);
            e_link <= (r_kind == K_LINK) || (r_kind == K_DIST_LINK);
        end
    end

    // Position, symbol start and the table being read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pos <= '0;
            symbol_start <= '0;
            code_start <= '0;
            expect_dist <= 1'b0;
            entry_select <= '0;
        end else if (start) begin
            pos <= start_pos;
            symbol_start <= start_pos;
            code_start <= start_pos;
            expect_dist <= 1'b0;
        end else if (prime_go) begin
            expect_dist <= 1'b0;
            entry_select <= next_index[1:0];
        end else if (exec_go) begin
            pos <= pos_next;
            expect_dist <= e_next_dist;
            entry_select <= next_index[1:0];
            if ((e_kind == K_LITERAL) || (e_kind == K_DIST)) begin
                symbol_start <= pos_next;
                code_start <= pos_next;
            end else if (e_kind == K_LENGTH) begin
                code_start <= pos_next;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (exec_go && (e_kind == K_LENGTH)) begin
            length_value <= length_next;
        end
    end

    // Finished symbol
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pend_valid <= 1'b0;
        end else if (start || halt) begin
            pend_valid <= 1'b0;
        end else if ((state == S_EXEC) && !e_continue) begin
            pend_valid <= 1'b1;
        end else if (exec_go) begin
            pend_valid <= (e_kind == K_LITERAL) || (e_kind == K_DIST);
        end else if (check_active) begin
            pend_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if ((state == S_EXEC) && (exec_go || !e_continue)) begin
            pend_start <= symbol_start;
            pend_end <= pos_next;
            pend_error_pos <= code_start;
            pend_by_end <= (e_kind != K_BAD) || (e_code != 4'd0);
            pend_literal <= e_value[7:0];
            pend_length <= length_value;
            pend_distance <= distance_next;
            case (e_kind)
                K_LITERAL: pend_kind <= P_LITERAL;
                K_DIST: pend_kind <= P_MATCH;
                K_END: pend_kind <= P_END;
                default: pend_kind <= P_ERROR;
            endcase
        end
    end

    // Own part of the chunk
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            own <= 1'b0;
        end else if (start) begin
            own <= 1'b1;
        end else if ((state == S_START) && (pos < data_end) && (pos >= chunk_end)) begin
            own <= 1'b0;
        end else if (check_active && !check_stop && reaches_end) begin
            own <= 1'b0;
        end
    end

    // Events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ev_valid <= 1'b0;
        end else if (start || halt) begin
            ev_valid <= 1'b0;
        end else if (state == S_START) begin
            ev_valid <= (pos >= data_end) || (pos >= chunk_end);
        end else begin
            ev_valid <= check_active;
        end
    end

    always_ff @(posedge clk) begin
        ev_overrun <= !own;
        ev_own_end <= 1'b0;
        ev_start <= pend_start;
        ev_end <= pend_end;
        ev_literal <= pend_literal;
        ev_length <= pend_length;
        ev_distance <= pend_distance;
        if (state == S_START) begin
            ev_start <= pos;
            ev_end <= pos;
            ev_kind <= (pos >= data_end) ? EV_STOP_DATA : EV_OWN_END;
        end else if (past_data) begin
            ev_kind <= EV_STOP_DATA;
        end else if (past_next) begin
            ev_kind <= EV_STOP_CROSS;
        end else begin
            ev_own_end <= reaches_end;
            case (pend_kind)
                P_LITERAL: ev_kind <= EV_LITERAL;
                P_MATCH: ev_kind <= EV_MATCH;
                P_END: ev_kind <= EV_END;
                default: begin
                    ev_kind <= EV_ERROR;
                    ev_start <= pend_error_pos;
                end
            endcase
        end
    end

    assign pos_low = pos[7:0];
    assign busy = (state != S_IDLE) || pend_valid || ev_valid;

endmodule
