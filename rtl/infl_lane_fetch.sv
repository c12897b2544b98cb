// Bank requests, the three-word bit buffer and the bit window of a lane.
// The buffer holds the word under the decode position and the two after it, requested
// in order from the chunk's bank or the next one. Every cycle we cut a 37-bit window at
// the current position out of two buffered words and register it with a valid flag, so
// the decode loop never waits on the shifter.
module infl_lane_fetch (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic start,
    input  logic [9:0] start_word,
    input  logic flush,
    input  logic active,
    input  logic [6:0] chunk,
    input  logic [7:0] pos_low,
    output logic bank_req,
    output logic bank_next,
    output logic [7:0] bank_addr,
    input  logic bank_valid,
    input  logic [127:0] bank_data,
    output logic [36:0] window,
    output logic window_ok,
    output logic idle
);

    localparam int WINDOW_BITS = 37;

    // Pin capture
    logic capture_valid;
    logic [127:0] capture_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= bank_valid;
        end
    end

    always_ff @(posedge clk) begin
        capture_data <= bank_data;
    end

    // Buffer bookkeeping
    logic [9:0] base_word;
    logic [1:0] head_slot;
    logic [1:0] requested;
    logic [1:0] arrived;
    logic [2:0] discard;

    logic [2:0] pending;
    logic advance;
    logic take_word;
    logic drop_word;
    logic issue;
    logic [9:0] want_word;
    logic [9:0] last_word;
    logic beyond;
    logic [9:0] request_word;
    logic [2:0] fill_sum;
    logic [1:0] fill_slot;

    assign pending = 3'(requested) - 3'(arrived) + discard;
    assign advance = (pos_low[7] != base_word[0]) && (arrived != 2'd0);
    assign drop_word = capture_valid && (discard != 3'd0);
    assign take_word = capture_valid && (discard == 3'd0);
    assign want_word = base_word + 10'(requested);
    assign last_word = {chunk + 7'd1, 3'b111};
    assign beyond = 8'(want_word[9:3]) > (8'(chunk) + 8'd1);
    assign issue = active && !start && !flush && (requested != 2'd3) && (pending < 3'd4);
    assign fill_sum = 3'(head_slot) + 3'(arrived);
    assign fill_slot = (fill_sum >= 3'd3) ? 2'(fill_sum - 3'd3) : fill_sum[1:0];

    // Words past the next chunk cannot be read, so we read the next chunk's last word
    // again instead. A code whose leading bits lie inside the chunk and whose rest does
    // not then decodes, whatever the rest, to a code that ends past the chunk, and the
    // decode judges every code by its end. Only a slot that no code reaches is judged by
    // its first bit. Such slots exist only in a table whose one code has a single bit,
    // where that bit alone selects them, and in a distance table with no code.
    assign request_word = beyond ? last_word : want_word;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            base_word <= '0;
            head_slot <= '0;
            requested <= '0;
            arrived <= '0;
            discard <= '0;
        end else if (start || flush) begin
            base_word <= start_word;
            head_slot <= '0;
            requested <= '0;
            arrived <= '0;
            discard <= pending - 3'(capture_valid);
        end else begin
            if (advance) begin
                base_word <= base_word + 10'd1;
                head_slot <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
            end
            requested <= requested + 2'(issue) - 2'(advance);
            arrived <= arrived + 2'(take_word) - 2'(advance);
            discard <= discard - 3'(drop_word);
        end
    end

    // Every word answers a request
    always @(posedge clk) begin
        if (rst_n && capture_valid) begin
            assert (pending != 3'd0)
            else $error("bank word without a request");
        end
    end

    // Requests
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bank_req <= 1'b0;
        end else begin
            bank_req <= issue;
        end
    end

    always_ff @(posedge clk) begin
        bank_next <= request_word[9:3] != chunk;
        bank_addr <= {request_word[9:5], request_word[2:0]};
    end

    // Word slots, one clock gate each
    logic [2:0][127:0] slot_data;

    for (genvar s = 0; s < 3; s++) begin : g_slot
        logic slot_clk;
        logic [127:0] word;

        infl_clock_gate u_gate (
            .clk     (clk),
            .enable  (take_word && (fill_slot == 2'(s))),
            .scan_en (scan_en),
            .gclk    (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            word <= capture_data;
        end

        assign slot_data[s] = word;
    end

    // Window at the current position
    logic word_step;
    logic [2:0] low_sum;
    logic [1:0] low_slot;
    logic [1:0] high_slot;
    logic need_high;
    logic have_words;
    logic [255:0] word_pair;

    assign word_step = pos_low[7] != base_word[0];
    assign low_sum = 3'(head_slot) + 3'(word_step);
    assign low_slot = (low_sum >= 3'd3) ? 2'(low_sum - 3'd3) : low_sum[1:0];
    assign high_slot = (low_slot == 2'd2) ? 2'd0 : low_slot + 2'd1;
    assign need_high = pos_low[6:0] > 7'(128 - WINDOW_BITS);
    assign have_words = (arrived > 2'(word_step)) && (!need_high || (arrived > 2'(word_step) + 2'd1));
    assign word_pair = {slot_data[high_slot], slot_data[low_slot]};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_ok <= 1'b0;
        end else begin
            window_ok <= have_words && !start && !flush;
        end
    end

    always_ff @(posedge clk) begin
        window <= WINDOW_BITS'(word_pair >> pos_low[6:0]);
    end

    assign idle = (pending == 3'd0);

endmodule
