// Remote atomic slice
module rau_slice #(
    parameter ENTRIES = 37
) (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out,
    input dn_valid,
    input [1:0] dn_class,
    input [223:0] dn_data,
    output [3:0] dn_credit,
    output up_valid,
    output [1:0] up_class,
    output [223:0] up_data,
    input [3:0] up_credit,
    output idle_req
);

    // Tie scan_out low until scan insertion
    assign scan_out = 4'b0;

    // Register the reset once more inside the slice
    reg reset_n_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
    end

    wire request_valid;
    wire [207:0] request_data;
    wire [41:0] request_line;
    wire [41:0] copy_line;
    wire copy_writeback;
    wire request_pop;
    wire writeback_valid;
    wire [41:0] writeback_line;
    wire [41:0] writeback_line_next;
    wire [9:0] writeback_tag;
    wire [511:0] writeback_data;
    wire writeback_pop;
    wire snoop_valid;
    wire snoop_valid_next;
    wire [41:0] snoop_line_next;
    wire [9:0] snoop_tag;
    wire snoop_pop;
    wire response_valid;
    wire [3:0] response_opcode;
    wire [5:0] response_entry;
    wire [63:0] response_value;
    wire [511:0] response_data;
    wire response_pop;
    wire rx_empty;
    wire snoop_answer_valid;
    wire [11:0] snoop_answer_data;
    wire snoop_answer_taken;
    wire issue_load;
    wire issue_fill;
    wire [207:0] issue_data;
    wire issue_ready;
    wire notice_load;
    wire notice_fill;
    wire [59:0] notice_data;
    wire notice_busy;
    wire reply_load;
    wire reply_line;
    wire [575:0] reply_data;
    wire reply_busy;
    wire remote_load;
    wire remote_line;
    wire [639:0] remote_data;
    wire remote_busy;
    wire tx_idle;

    rau_slice_link_rx u_link_rx (
        .clk                 (clk),
        .reset_n             (reset_n_q),
        .dn_valid            (dn_valid),
        .dn_class            (dn_class),
        .dn_data             (dn_data),
        .dn_credit           (dn_credit),
        .request_valid       (request_valid),
        .request_data        (request_data),
        .request_line        (request_line),
        .copy_line           (copy_line),
        .copy_writeback      (copy_writeback),
        .request_pop         (request_pop),
        .writeback_valid     (writeback_valid),
        .writeback_line      (writeback_line),
        .writeback_line_next (writeback_line_next),
        .writeback_tag       (writeback_tag),
        .writeback_data      (writeback_data),
        .writeback_pop       (writeback_pop),
        .snoop_valid         (snoop_valid),
        .snoop_valid_next    (snoop_valid_next),
        .snoop_line_next     (snoop_line_next),
        .snoop_tag           (snoop_tag),
        .snoop_pop           (snoop_pop),
        .response_valid      (response_valid),
        .response_opcode     (response_opcode),
        .response_entry      (response_entry),
        .response_value      (response_value),
        .response_data       (response_data),
        .response_pop        (response_pop),
        .empty               (rx_empty)
    );

    rau_slice_control #(
        .ENTRIES (ENTRIES)
    ) u_control (
        .clk                 (clk),
        .reset_n             (reset_n_q),
        .request_valid       (request_valid),
        .request_data        (request_data),
        .request_line        (request_line),
        .request_pop         (request_pop),
        .writeback_valid     (writeback_valid),
        .copy_line           (copy_line),
        .copy_writeback      (copy_writeback),
        .writeback_line      (writeback_line),
        .writeback_line_next (writeback_line_next),
        .writeback_tag       (writeback_tag),
        .writeback_data      (writeback_data),
        .writeback_pop       (writeback_pop),
        .snoop_valid         (snoop_valid),
        .snoop_valid_next    (snoop_valid_next),
        .snoop_line_next     (snoop_line_next),
        .snoop_tag           (snoop_tag),
        .snoop_pop           (snoop_pop),
        .response_valid      (response_valid),
        .response_opcode     (response_opcode),
        .response_entry      (response_entry),
        .response_value      (response_value),
        .response_data       (response_data),
        .response_pop        (response_pop),
        .rx_empty            (rx_empty),
        .snoop_answer_valid  (snoop_answer_valid),
        .snoop_answer_data   (snoop_answer_data),
        .snoop_answer_taken  (snoop_answer_taken),
        .issue_load          (issue_load),
        .issue_fill          (issue_fill),
        .issue_data          (issue_data),
        .issue_ready         (issue_ready),
        .notice_load         (notice_load),
        .notice_fill         (notice_fill),
        .notice_data         (notice_data),
        .notice_busy         (notice_busy),
        .reply_load          (reply_load),
        .reply_line          (reply_line),
        .reply_data          (reply_data),
        .reply_busy          (reply_busy),
        .remote_load         (remote_load),
        .remote_line         (remote_line),
        .remote_data         (remote_data),
        .remote_busy         (remote_busy),
        .tx_idle             (tx_idle),
        .idle_req            (idle_req)
    );

    rau_slice_link_tx u_link_tx (
        .clk                (clk),
        .reset_n            (reset_n_q),
        .up_credit          (up_credit),
        .up_valid           (up_valid),
        .up_class           (up_class),
        .up_data            (up_data),
        .snoop_answer_valid (snoop_answer_valid),
        .snoop_answer_data  (snoop_answer_data),
        .snoop_answer_taken (snoop_answer_taken),
        .issue_load         (issue_load),
        .issue_fill         (issue_fill),
        .issue_data         (issue_data),
        .issue_ready        (issue_ready),
        .notice_load        (notice_load),
        .notice_fill        (notice_fill),
        .notice_data        (notice_data),
        .notice_busy        (notice_busy),
        .reply_load         (reply_load),
        .reply_line         (reply_line),
        .reply_data         (reply_data),
        .reply_busy         (reply_busy),
        .remote_load        (remote_load),
        .remote_line        (remote_line),
        .remote_data        (remote_data),
        .remote_busy        (remote_busy),
        .idle               (tx_idle)
    );

endmodule
