// Scale-up response receive

module rau_top_su_rx (
    input  wire         clk,
    input  wire         rst_sync_n,

    input  wire         su_rsp_valid,
    input  wire [575:0] su_rsp_data,
    output wire         su_rsp_credit,

    output wire         rsp_valid,
    output wire [575:0] rsp_message,
    output wire [2:0]   rsp_slice,
    input  wire         rsp_pop
);

    // buffer responses, reserved bits 63:13 dropped
    wire [3:0]   live;
    wire [3:0]   head;
    wire [524:0] stored;

    rau_top_rx_queue #(.WIDTH(525), .DEPTH(4)) u_queue (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .in_valid   (su_rsp_valid),
        .in_data    ({su_rsp_data[575:64], su_rsp_data[12:0]}),
        .credit     (su_rsp_credit),
        .live       (live),
        .head       (head),
        .head_data  (stored),
        .slot_slice (),
        .pop        (rsp_pop)
    );

    assign rsp_valid = (live & head) != 4'd0;
    assign rsp_message = {stored[524:13], 51'd0, stored[12:0]};

    // steer by tag slice number
    assign rsp_slice = stored[12:10];

endmodule
