// Both windows on the same inputs, from a start of zeros with reset in the first cycle.
// A reply's pointer and slot are compared only when the reply is valid, since the
// resolver and the lane ahead read them under valid alone.
module miter (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic clear,
    input  logic clear_open,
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

    always_ff @(posedge clk) started <= 1'b1;
    assign reset_n = started && rst_n;

    logic valid [2];
    logic [1:0] kind [2];
    logic [8:0] ptr [2];
    logic [1:0] slot [2];
    logic [1:0] tag [2];

    sync_original u_original (
        .clk, .rst_n (reset_n), .scan_en, .clear, .clear_open, .rec_valid, .rec_overrun, .rec_close,
        .rec_offset, .rec_ptr, .rec_slot, .res_win_qry_valid, .res_win_qry_offset, .res_win_qry_tag,
        .res_win_rep_valid (valid[0]), .res_win_rep_kind (kind[0]), .res_win_rep_ptr (ptr[0]),
        .res_win_rep_slot (slot[0]), .res_win_rep_tag (tag[0]));

    sync_mutant u_mutant (
        .clk, .rst_n (reset_n), .scan_en, .clear, .clear_open, .rec_valid, .rec_overrun, .rec_close,
        .rec_offset, .rec_ptr, .rec_slot, .res_win_qry_valid, .res_win_qry_offset, .res_win_qry_tag,
        .res_win_rep_valid (valid[1]), .res_win_rep_kind (kind[1]), .res_win_rep_ptr (ptr[1]),
        .res_win_rep_slot (slot[1]), .res_win_rep_tag (tag[1]));

    assign bad = started && ((valid[0] != valid[1]) || (kind[0] != kind[1]) || (tag[0] != tag[1])
        || (valid[0] && ((ptr[0] != ptr[1]) || (slot[0] != slot[1]))));

endmodule
