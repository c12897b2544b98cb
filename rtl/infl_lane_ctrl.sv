// Chunk sequencing of a lane: commands from the resolver, the overrun and its queries,
// the chunk's end and the status the resolver reads, and the table write port.
// A chunk runs until its own part and overrun are decided, waits until its tokens up to
// the final limit are in the buffer and then shows done with its end, holding its
// window, until the resolver sends the next command. Status leaves flip-flops and
// changes generation only once head and limit belong to the new command.
module infl_lane_ctrl (
    input  logic clk,
    input  logic rst_n,

    // Commands
    input  logic res_cmd_valid,
    input  logic res_cmd_abort,
    input  logic [1:0] res_cmd_gen,
    input  logic [6:0] res_cmd_chunk,
    input  logic [17:0] res_cmd_pos,
    input  logic res_cmd_exact,
    input  logic [17:0] res_cmd_data_end,

    // Overrun queries and replies
    input  logic res_ovr_ready,
    output logic res_ovr_qry_valid,
    output logic [9:0] res_ovr_qry_offset,
    input  logic res_ovr_rep_valid,
    input  logic [1:0] res_ovr_rep_kind,
    input  logic [8:0] res_ovr_rep_ptr,
    input  logic [1:0] res_ovr_rep_slot,

    // Status
    output logic [1:0] res_gen,
    output logic res_idle,
    output logic [8:0] res_head,
    output logic [8:0] res_limit,
    output logic res_done,
    output logic [1:0] res_end_kind,
    output logic [17:0] res_end_pos,
    output logic [8:0] res_end_limit,
    output logic [8:0] res_end_ptr,
    output logic [1:0] res_end_slot,

    // Table writes
    input  logic tbl_ll_we,
    input  logic tbl_dist_we,
    input  logic [7:0] tbl_addr,
    input  logic [127:0] tbl_data,

    // Lane units
    output logic start,
    output logic [17:0] start_pos,
    output logic flush,
    output logic window_open,
    output logic [6:0] chunk,
    output logic [17:0] chunk_end,
    output logic [17:0] next_end,
    output logic [17:0] data_end,
    output logic fetch_active,
    output logic decode_halt,
    output logic overrun_full,
    input  logic fetch_idle,
    input  logic decode_busy,
    input  logic ev_valid,
    input  logic [2:0] ev_kind,
    input  logic ev_own_end,
    input  logic [17:0] ev_start,
    input  logic [17:0] ev_end,
    input  logic sym_valid,
    input  logic sym_overrun,
    input  logic [9:0] sym_offset,
    input  logic [8:0] sym_ptr,
    input  logic [8:0] alloc_ptr,
    input  logic [8:0] write_ptr,
    input  logic token_quiet,

    // Table macros
    input  logic dec_ll_ce,
    input  logic [7:0] dec_ll_addr,
    input  logic dec_dist_ce,
    input  logic [6:0] dec_dist_addr,
    output logic ll_ce,
    output logic ll_we,
    output logic [7:0] ll_addr,
    output logic [127:0] ll_wdata,
    output logic dist_ce,
    output logic dist_we,
    output logic [6:0] dist_addr,
    output logic [63:0] dist_wdata
);

    localparam logic [2:0] EV_END = 3'd2;
    localparam logic [2:0] EV_ERROR = 3'd3;
    localparam logic [2:0] EV_STOP_DATA = 3'd4;
    localparam logic [2:0] EV_STOP_CROSS = 3'd5;
    localparam logic [2:0] EV_OWN_END = 3'd6;

    localparam logic [1:0] REPLY_HIT = 2'd1;
    localparam logic [1:0] REPLY_MISS = 2'd2;

    localparam logic [1:0] END_LINK = 2'd0;
    localparam logic [1:0] END_MISS = 2'd1;
    localparam logic [1:0] END_JOB = 2'd2;

    localparam int QUEUE_DEPTH = 8;
    localparam int QUEUE_FULL = 5;

    // Pin capture
    logic cmd_valid;
    logic cmd_abort;
    logic [1:0] cmd_gen;
    logic [6:0] cmd_chunk;
    logic [17:0] cmd_pos;
    logic cmd_exact;
    logic [17:0] cmd_data_end;
    logic ready;
    logic reply_valid;
    logic [1:0] reply_kind;
    logic [8:0] reply_ptr;
    logic [1:0] reply_slot;
    logic table_ll_we;
    logic table_dist_we;
    logic [7:0] table_addr;
    logic [127:0] table_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            ready <= 1'b0;
            reply_valid <= 1'b0;
            table_ll_we <= 1'b0;
            table_dist_we <= 1'b0;
        end else begin
            cmd_valid <= res_cmd_valid;
            ready <= res_ovr_ready;
            reply_valid <= res_ovr_rep_valid;
            table_ll_we <= tbl_ll_we;
            table_dist_we <= tbl_dist_we;
        end
    end

    always_ff @(posedge clk) begin
        cmd_abort <= res_cmd_abort;
        cmd_gen <= res_cmd_gen;
        cmd_chunk <= res_cmd_chunk;
        cmd_pos <= res_cmd_pos;
        cmd_exact <= res_cmd_exact;
        cmd_data_end <= res_cmd_data_end;
        reply_kind <= res_ovr_rep_kind;
        reply_ptr <= res_ovr_rep_ptr;
        reply_slot <= res_ovr_rep_slot;
        table_addr <= tbl_addr;
        table_data <= tbl_data;
    end

    assign start = cmd_valid && !cmd_abort;
    assign flush = cmd_valid && cmd_abort;
    assign start_pos = cmd_pos;
    assign window_open = !cmd_exact;

    // Table port
    assign ll_ce = table_ll_we || dec_ll_ce;
    assign ll_we = table_ll_we;
    assign ll_addr = table_ll_we ? table_addr : dec_ll_addr;
    assign ll_wdata = table_data;
    assign dist_ce = table_dist_we || dec_dist_ce;
    assign dist_we = table_dist_we;
    assign dist_addr = table_dist_we ? table_addr[6:0] : dec_dist_addr;
    assign dist_wdata = table_data[63:0];

    // Chunk
    logic [1:0] gen;
    logic [7:0] chunk_after;

    assign chunk_after = 8'(chunk) + 8'd1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gen <= '0;
            chunk <= '0;
            chunk_end <= '0;
            next_end <= '0;
            data_end <= '0;
        end else if (cmd_valid) begin
            gen <= cmd_gen;
            chunk <= cmd_chunk;
            chunk_end <= {8'(cmd_chunk) + 8'd1, 10'd0};
            next_end <= {8'(cmd_chunk) + 8'd2, 10'd0};
            data_end <= cmd_data_end;
        end
    end

    // Chunk phases
    typedef enum logic [2:0] {
        P_IDLE,
        P_RUN,
        P_DRAIN,
        P_DONE,
        P_ABORT
    } phase_t;

    phase_t phase;
    logic settle;
    logic own;
    logic stopped;
    logic decided;
    logic [1:0] end_kind;
    logic [17:0] end_pos;
    logic [8:0] final_ptr;
    logic [8:0] entry_ptr;
    logic [1:0] entry_slot;
    logic [8:0] head;

    // Overrun query queue: queued, sent and waiting, replied
    logic [QUEUE_DEPTH-1:0][9:0] queue_offset;
    logic [QUEUE_DEPTH-1:0][8:0] queue_ptr;
    logic [3:0] queue_tail;
    logic [3:0] queue_send;
    logic [3:0] queue_head;
    logic [3:0] queue_used;
    logic queue_empty;
    logic push_query;
    logic send_query;
    logic take_reply;
    logic reply_hit;
    logic reply_miss;
    logic stop_event;
    logic settled;
    logic drained;

    assign queue_used = queue_tail - queue_head;
    assign queue_empty = queue_tail == queue_head;
    assign push_query = sym_valid && sym_overrun && (phase == P_RUN) && !decided && !cmd_valid;
    assign send_query = ready && (queue_send != queue_tail) && (phase == P_RUN) && !decided && !cmd_valid;
    assign take_reply = reply_valid && (queue_head != queue_send) && (phase == P_RUN) && !decided && !cmd_valid;
    assign reply_hit = take_reply && (reply_kind == REPLY_HIT);
    assign reply_miss = take_reply && (reply_kind == REPLY_MISS);
    assign stop_event = ev_valid && !cmd_valid && (phase == P_RUN) && !decided
        && ((ev_kind == EV_END) || (ev_kind == EV_ERROR) || (ev_kind == EV_STOP_DATA) || (ev_kind == EV_STOP_CROSS));
    assign settled = stopped && !decided && queue_empty && token_quiet && !decode_busy;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_tail <= '0;
            queue_send <= '0;
            queue_head <= '0;
        end else if (cmd_valid) begin
            queue_tail <= '0;
            queue_send <= '0;
            queue_head <= '0;
        end else begin
            queue_tail <= queue_tail + 4'(push_query);
            queue_send <= queue_send + 4'(send_query);
            queue_head <= queue_head + 4'(take_reply);
        end
    end

    always_ff @(posedge clk) begin
        if (push_query) begin
            queue_offset[queue_tail[2:0]] <= sym_offset;
            queue_ptr[queue_tail[2:0]] <= sym_ptr;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_ovr_qry_valid <= 1'b0;
        end else begin
            res_ovr_qry_valid <= send_query;
        end
    end

    always_ff @(posedge clk) begin
        res_ovr_qry_offset <= queue_offset[queue_send[2:0]];
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            overrun_full <= 1'b0;
        end else begin
            overrun_full <= queue_used >= 4'(QUEUE_FULL);
        end
    end

    // Phase sequencing

    // A pass can run past 512 tokens from its head when a restarted chunk's overrun takes a
    // token for each literal, so the pointers are compared with each other and not through
    // the head. The final and bound pointers always lie within the write queue or the query
    // queue of the write pointer, far less than 256 tokens from it.
    logic [8:0] final_gap;

    assign final_gap = write_ptr - final_ptr;
    assign drained = !final_gap[8];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= P_IDLE;
            settle <= 1'b0;
            own <= 1'b0;
            stopped <= 1'b0;
            decided <= 1'b0;
        end else if (start) begin
            phase <= P_RUN;
            settle <= 1'b1;
            own <= 1'b1;
            stopped <= 1'b0;
            decided <= 1'b0;
        end else if (flush) begin
            phase <= P_ABORT;
            settle <= 1'b1;
            stopped <= 1'b0;
            decided <= 1'b0;
        end else begin
            settle <= 1'b0;
            if (ev_valid && (ev_own_end || (ev_kind == EV_OWN_END))) begin
                own <= 1'b0;
            end
            if (stop_event) begin
                stopped <= 1'b1;
            end
            if (reply_hit || reply_miss) begin
                decided <= 1'b1;
            end
            case (phase)
                P_RUN: begin
                    if (decided || settled) begin
                        phase <= P_DRAIN;
                    end
                end
                P_DRAIN: begin
                    if (drained) begin
                        phase <= P_DONE;
                    end
                end
                P_ABORT: begin
                    if (!settle && fetch_idle && !decode_busy) begin
                        phase <= P_IDLE;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    assign decode_halt = flush || reply_hit || reply_miss;
    assign fetch_active = (phase == P_RUN) && !stopped && !decided;

    // Chunk end
    always_ff @(posedge clk) begin
        if (reply_hit) begin
            end_kind <= END_LINK;
            final_ptr <= queue_ptr[queue_head[2:0]];
            entry_ptr <= reply_ptr;
            entry_slot <= reply_slot;
        end else if (reply_miss) begin
            end_kind <= END_MISS;
            end_pos <= {chunk_after, queue_offset[queue_head[2:0]]};
            final_ptr <= queue_ptr[queue_head[2:0]];
        end else if (stop_event) begin
            end_kind <= (ev_kind == EV_STOP_CROSS) ? END_MISS : END_JOB;
            end_pos <= (ev_kind == EV_END) ? ev_end : ev_start;
        end else if ((phase == P_RUN) && settled) begin
            final_ptr <= alloc_ptr;
        end
    end

    // First token of the chunk, known a cycle after the restart of the token queue
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            head <= '0;
        end else if (settle || (phase == P_IDLE)) begin
            head <= alloc_ptr;
        end
    end

    // Committable limit
    logic [8:0] safe_ptr;
    logic [8:0] bound_ptr;
    logic [8:0] limit_ptr;

    logic [8:0] bound_gap;

    assign safe_ptr = queue_empty ? alloc_ptr : queue_ptr[queue_head[2:0]];
    assign bound_ptr = (decided || (phase == P_DRAIN) || (phase == P_DONE)) ? final_ptr : safe_ptr;
    assign bound_gap = bound_ptr - write_ptr;

    always_comb begin
        if ((phase == P_IDLE) || (phase == P_ABORT)) begin
            limit_ptr = head;
        end else if (own && (phase == P_RUN)) begin
            limit_ptr = write_ptr;
        end else if (!bound_gap[8]) begin
            limit_ptr = write_ptr;
        end else begin
            limit_ptr = bound_ptr;
        end
    end

    // Status
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            res_gen <= '0;
            res_idle <= 1'b0;
            res_done <= 1'b0;
        end else if (!settle) begin
            res_gen <= gen;
            res_idle <= phase == P_IDLE;
            res_done <= phase == P_DONE;
        end
    end

    always_ff @(posedge clk) begin
        res_head <= head;
        res_limit <= limit_ptr;
        res_end_kind <= end_kind;
        res_end_pos <= end_pos;
        res_end_limit <= final_ptr;
        res_end_ptr <= entry_ptr;
        res_end_slot <= entry_slot;
    end

endmodule
