// Scale-up response receive

module rau_top_su_rx (
    input  wire         clk,
    input  wire         rst_sync_n,

    input  wire         su_rsp_valid,
    input  wire [575:0] su_rsp_data,
    output reg          su_rsp_credit,

    output wire         rsp_valid,
    output wire [575:0] rsp_message,
    output wire [2:0]   rsp_slice,
    input  wire         rsp_pop
);

    // A response is written into buffer 3 and moves one buffer per cycle
    // towards buffer 0, the head. The credits keep buffer 3 free for every
    // transfer. Reserved bits 63:13 are dropped.
    reg  [3:0]    live;
    wire [3:0]    move;
    wire [2099:0] slots;

    assign move[0] = rsp_pop;

    genvar i;
    generate
        for (i = 1; i < 4; i = i + 1) begin : g_move
            assign move[i] = live[i] & (!live[i-1] | move[i-1]);
        end

        for (i = 0; i < 4; i = i + 1) begin : g_slot
            reg [524:0] data;

            if (i == 3) begin : g_tail
                always @(posedge clk) begin
                    if (su_rsp_valid)
                        data <= {su_rsp_data[575:64], su_rsp_data[12:0]};
                end
            end else begin : g_body
                always @(posedge clk) begin
                    if (move[i+1])
                        data <= slots[525*(i+1) +: 525];
                end
            end

            assign slots[525*i +: 525] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n)
            live <= 4'd0;
        else
            live <= (live & ~move) | {su_rsp_valid, move[3:1]};
    end

    assign rsp_valid = live[0];
    assign rsp_message = {slots[524:13], 51'd0, slots[12:0]};

    // steer by tag slice number
    assign rsp_slice = slots[12:10];

    // return credits per freed buffer
    reg [2:0] owed;
    wire      give = owed != 3'd0;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            owed <= 3'd4;
            su_rsp_credit <= 1'b0;
        end else begin
            owed <= owed + {2'd0, rsp_pop} - {2'd0, give};
            su_rsp_credit <= give;
        end
    end

endmodule
