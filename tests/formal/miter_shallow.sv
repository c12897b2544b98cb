// The lane's sync window as infl_lane and infl_lane_ctrl drive it, once with
// clear_open from start && window_open and once from start alone. Replies are compared
// only while no query has reached the window between an exact start (window_open low)
// and the next start or flush, the cycle of that start included.
module miter_shallow (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic cmd_valid,
    input  logic cmd_abort,
    input  logic window_open,
    input  logic rec_valid,
    input  logic rec_overrun,
    input  logic rec_close,
    input  logic [9:0] rec_offset,
    input  logic [8:0] rec_ptr,
    input  logic [1:0] rec_slot,
    input  logic res_win_qry_valid,
    input  logic [9:0] res_win_qry_offset,
    input  logic [1:0] res_win_qry_tag,
    output logic bad
);

    logic started = 1'b0;
    logic reset_n;
    logic clear;
    logic start;
    logic flush;
    logic exact_live = 1'b0;
    logic quiet_so_far = 1'b1;
    logic quiet_now;

    assign reset_n = started && rst_n;
    assign start = cmd_valid && !cmd_abort;
    assign flush = cmd_valid && cmd_abort;
    assign clear = start || flush;
    assign quiet_now = quiet_so_far && !(res_win_qry_valid && (exact_live || (start && !window_open)));

    always_ff @(posedge clk) begin
        started <= 1'b1;
        quiet_so_far <= quiet_now;
        if (!reset_n || flush) exact_live <= 1'b0;
        else if (start) exact_live <= !window_open;
    end

    logic valid [2];
    logic [1:0] kind [2];
    logic [8:0] ptr [2];
    logic [1:0] slot [2];
    logic [1:0] tag [2];

    sync_shallow u_original (
        .clk, .rst_n (reset_n), .scan_en, .clear, .clear_open (start && window_open), .rec_valid, .rec_overrun,
        .rec_close, .rec_offset, .rec_ptr, .rec_slot, .res_win_qry_valid, .res_win_qry_offset, .res_win_qry_tag,
        .res_win_rep_valid (valid[0]), .res_win_rep_kind (kind[0]), .res_win_rep_ptr (ptr[0]),
        .res_win_rep_slot (slot[0]), .res_win_rep_tag (tag[0]));

    sync_shallow u_mutant (
        .clk, .rst_n (reset_n), .scan_en, .clear, .clear_open (start), .rec_valid, .rec_overrun,
        .rec_close, .rec_offset, .rec_ptr, .rec_slot, .res_win_qry_valid, .res_win_qry_offset, .res_win_qry_tag,
        .res_win_rep_valid (valid[1]), .res_win_rep_kind (kind[1]), .res_win_rep_ptr (ptr[1]),
        .res_win_rep_slot (slot[1]), .res_win_rep_tag (tag[1]));

    assign bad = started && quiet_now && ((valid[0] != valid[1]) || (kind[0] != kind[1]) || (tag[0] != tag[1])
        || (valid[0] && ((ptr[0] != ptr[1]) || (slot[0] != slot[1]))));

endmodule
