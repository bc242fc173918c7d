// Slice up-link receive

module rau_top_uplink (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         slice_ready,

    input  wire         up_valid,
    input  wire [1:0]   up_class,
    input  wire [223:0] up_data,
    output reg  [3:0]   up_credit,

    output wire         rsp_ready,
    output wire         rsp_line,
    output wire [223:0] rsp_beat,
    input  wire         rsp_pop,

    output wire         snprsp_ready,
    output wire [11:0]  snprsp_data,
    input  wire         snprsp_pop,

    output wire         first_ready,
    output wire [207:0] first_half,
    input  wire         first_pop,

    output wire         other_ready,
    output wire         other_write,
    output wire [223:0] other_beat,
    input  wire         other_pop
);

    localparam [3:0] KIND_RFO_DATA = 4'd1;
    localparam [3:0] OP_WRITE = 4'd11;

    // step a three-beat chain
    function [4:0] step;
        input [2:0] valid;
        input       arrive;
        input       pop;
        reg         move0;
        reg         move1;
        begin
            move0 = valid[1] & (!valid[0] | pop);
            move1 = valid[2] & (!valid[1] | move0);
            step = {move1, move0, (valid[2] & !move1) | arrive, (valid[1] & !move0) | move1, (valid[0] & !pop) | move0};
        end
    endfunction

    // capture the link
    reg         in_valid;
    reg [1:0]   in_class;
    reg [223:0] in_data;

    always @(posedge clk) begin
        if (!rst_sync_n)
            in_valid <= 1'b0;
        else
            in_valid <= up_valid;
    end

    always @(posedge clk) begin
        if (up_valid) begin
            in_class <= up_class;
            in_data <= up_data;
        end
    end

    wire to_rsp = in_valid & (in_class == 2'd0);
    wire to_snprsp = in_valid & (in_class == 2'd1);
    wire to_first = in_valid & (in_class == 2'd2);
    wire to_other = in_valid & (in_class == 2'd3);

    // Host response and other request beats enter at slot 2 and move down
    // one slot per cycle while the slot below is free. The credits keep
    // slot 2 free for every arrival.

    // buffer host responses
    reg [2:0]   rsp_valid;
    reg [223:0] rsp_slot0;
    reg [223:0] rsp_slot1;
    reg [223:0] rsp_slot2;

    // Form both outcomes first, because the pop is decided late.
    wire [4:0] rsp_hold = step(rsp_valid, to_rsp, 1'b0);
    wire [4:0] rsp_leave = step(rsp_valid, to_rsp, 1'b1);
    wire [4:0] rsp_next = rsp_pop ? rsp_leave : rsp_hold;
    wire       rsp_move0 = rsp_next[3];
    wire       rsp_move1 = rsp_next[4];

    assign rsp_line = rsp_slot0[3:0] == KIND_RFO_DATA;
    assign rsp_ready = rsp_valid[0] & (!rsp_line | (rsp_valid[2] & rsp_valid[1]));
    assign rsp_beat = rsp_slot0;

    always @(posedge clk) begin
        if (!rst_sync_n)
            rsp_valid <= 3'd0;
        else
            rsp_valid <= rsp_next[2:0];
    end

    always @(posedge clk) begin
        if (rsp_move0)
            rsp_slot0 <= rsp_slot1;
    end

    always @(posedge clk) begin
        if (rsp_move1)
            rsp_slot1 <= rsp_slot2;
    end

    always @(posedge clk) begin
        if (to_rsp)
            rsp_slot2 <= in_data;
    end

    // buffer snoop responses
    reg        snprsp_full;
    reg [11:0] snprsp_slot;

    assign snprsp_ready = snprsp_full;
    assign snprsp_data = snprsp_slot;

    always @(posedge clk) begin
        if (!rst_sync_n)
            snprsp_full <= 1'b0;
        else
            snprsp_full <= to_snprsp | (snprsp_full & !snprsp_pop);
    end

    always @(posedge clk) begin
        if (to_snprsp)
            snprsp_slot <= in_data[11:0];
    end

    // First-issue requests are offered from the input register while their
    // buffer is empty, so a miss reaches the flit packer in its arrival cycle.
    reg [1:0]   first_valid;
    reg [207:0] first_slot0;
    reg [207:0] first_slot1;

    wire first_queued = first_valid != 2'd0;
    wire first_from_slot = first_pop & first_valid[0];
    wire first_push = to_first & (first_queued | !first_pop);
    wire first_move = first_valid[1] & (!first_valid[0] | first_from_slot);

    assign first_ready = first_valid[0] | (!first_queued & to_first);
    assign first_half = first_valid[0] ? first_slot0 : in_data[207:0];

    always @(posedge clk) begin
        if (!rst_sync_n)
            first_valid <= 2'd0;
        else
            first_valid <= {(first_valid[1] & !first_move) | first_push, (first_valid[0] & !first_from_slot) | first_move};
    end

    always @(posedge clk) begin
        if (first_move)
            first_slot0 <= first_slot1;
    end

    always @(posedge clk) begin
        if (first_push)
            first_slot1 <= in_data[207:0];
    end

    // buffer other requests
    reg [2:0]   other_valid;
    reg [223:0] other_slot0;
    reg [223:0] other_slot1;
    reg [223:0] other_slot2;

    wire [4:0] other_hold = step(other_valid, to_other, 1'b0);
    wire [4:0] other_leave = step(other_valid, to_other, 1'b1);
    wire [4:0] other_next = other_pop ? other_leave : other_hold;
    wire       other_move0 = other_next[3];
    wire       other_move1 = other_next[4];

    assign other_write = other_slot0[4:1] == OP_WRITE;
    assign other_ready = other_valid[0] & (!other_write | (other_valid[2] & other_valid[1]));
    assign other_beat = other_slot0;

    always @(posedge clk) begin
        if (!rst_sync_n)
            other_valid <= 3'd0;
        else
            other_valid <= other_next[2:0];
    end

    always @(posedge clk) begin
        if (other_move0)
            other_slot0 <= other_slot1;
    end

    always @(posedge clk) begin
        if (other_move1)
            other_slot1 <= other_slot2;
    end

    always @(posedge clk) begin
        if (to_other)
            other_slot2 <= in_data;
    end

    // Return credits for freed beats. The grant restarts from the slice's
    // delayed reset copy, so the first pulses reach a slice that is running.
    reg [1:0] rsp_owed;
    reg       snprsp_owed;
    reg [1:0] first_owed;
    reg [1:0] other_owed;

    wire [3:0] give = {other_owed != 2'd0, first_owed != 2'd0, snprsp_owed, rsp_owed != 2'd0};

    always @(posedge clk) begin
        if (!slice_ready) begin
            rsp_owed <= 2'd3;
            snprsp_owed <= 1'b1;
            first_owed <= 2'd2;
            other_owed <= 2'd3;
            up_credit <= 4'd0;
        end else begin
            rsp_owed <= rsp_owed + {1'b0, rsp_pop} - {1'b0, give[0]};
            snprsp_owed <= snprsp_owed ^ snprsp_pop ^ give[1];
            first_owed <= first_owed + {1'b0, first_pop} - {1'b0, give[2]};
            other_owed <= other_owed + {1'b0, other_pop} - {1'b0, give[3]};
            up_credit <= give;
        end
    end

endmodule
