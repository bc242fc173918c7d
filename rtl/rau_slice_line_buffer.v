// Slice line-copy pool
module rau_slice_line_buffer (
    input clk,
    input reset_n,

    input [41:0] lookup_line,
    output hit,
    output [5:0] hit_index,
    output hit_held,
    output free_any,
    output [5:0] free_index,

    input reserve,
    input [9:0] reserve_node,
    input mark_writing,
    input mark_held,
    input [5:0] held_index,
    input release_copy,
    input [5:0] release_index,

    output reg [9:0] hit_node,

    output recall_want,
    output reg [41:0] recall_line,
    input mark_recalled,

    input access,
    input write,
    input [5:0] index,
    input [511:0] write_data,
    output [511:0] read_data
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] RESERVED = 2'd1;
    localparam [1:0] HELD = 2'd2;
    localparam [1:0] WRITING = 2'd3;

    wire [63:0] hits;
    wire [63:0] free;
    wire [63:0] held;
    wire [63:0] recallable;
    wire [63:0] free_grant;
    wire [63:0] recall_grant;
    wire [64*42-1:0] line_flat;
    wire [64*10-1:0] node_flat;

    // Pick the lowest free copy
    rau_slice_priority #(
        .WIDTH  (64),
        .LEVELS (6)
    ) u_free_pick (
        .request (free),
        .any     (free_any),
        .grant   (free_grant)
    );

    rau_slice_encode #(
        .WIDTH       (64),
        .INDEX_WIDTH (6)
    ) u_free_index (
        .one_hot (free_grant),
        .index   (free_index)
    );

    // Decode the update ports once for all copies
    wire [63:0] held_select = {63'b0, mark_held} << held_index;
    wire [63:0] release_select = {63'b0, release_copy} << release_index;

    // Keep each copy's state, line and node
    genvar copy;
    generate
        for (copy = 0; copy < 64; copy = copy + 1) begin : line_copy
            reg [1:0] state_q;
            reg recalled_q;
            reg [41:0] line_q;
            reg [9:0] node_q;

            wire reserve_here = reserve && free_grant[copy];

            always @(posedge clk) begin
                if (!reset_n)
                    state_q <= FREE;
                else if (reserve_here)
                    state_q <= RESERVED;
                else if (mark_writing && hits[copy])
                    state_q <= WRITING;
                else if (held_select[copy])
                    state_q <= HELD;
                else if (release_select[copy])
                    state_q <= FREE;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    recalled_q <= 1'b0;
                else if (reserve_here)
                    recalled_q <= 1'b0;
                else if (mark_recalled && recall_grant[copy])
                    recalled_q <= 1'b1;
            end

            always @(posedge clk) begin
                if (reserve_here) begin
                    line_q <= lookup_line;
                    node_q <= reserve_node;
                end
            end

            assign hits[copy] = state_q != FREE && line_q == lookup_line;
            assign free[copy] = state_q == FREE;
            assign held[copy] = state_q == HELD;
            assign recallable[copy] = state_q == HELD && !recalled_q;
            assign line_flat[copy*42 +: 42] = line_q;
            assign node_flat[copy*10 +: 10] = node_q;
        end
    endgenerate

    // Encode the hit, at most one copy holds a line
    integer position;

    rau_slice_encode #(
        .WIDTH       (64),
        .INDEX_WIDTH (6)
    ) u_hit_index (
        .one_hot (hits),
        .index   (hit_index)
    );

    always @(*) begin
        hit_node = 10'd0;
        for (position = 0; position < 64; position = position + 1)
            if (hits[position])
                hit_node = hit_node | node_flat[position*10 +: 10];
    end

    assign hit = |hits;
    assign hit_held = |(hits & held);

    // Count free copies for the recall threshold
    reg [6:0] free_count_q;

    always @(posedge clk) begin
        if (!reset_n)
            free_count_q <= 7'd64;
        else
            free_count_q <= free_count_q - {6'b0, reserve} + {6'b0, release_copy};
    end

    // Recall held copies in index order while four or fewer are free
    wire recall_any;
    integer candidate;

    rau_slice_priority #(
        .WIDTH  (64),
        .LEVELS (6)
    ) u_recall_pick (
        .request (recallable),
        .any     (recall_any),
        .grant   (recall_grant)
    );

    assign recall_want = recall_any && free_count_q <= 7'd4;

    always @(*) begin
        recall_line = 42'd0;
        for (candidate = 0; candidate < 64; candidate = candidate + 1)
            if (recall_grant[candidate])
                recall_line = recall_line | line_flat[candidate*42 +: 42];
    end

    // Store words 0 to 3 in the low SRAM and 4 to 7 in the high one
    rau_sram_64x256 u_low_sram (
        .clk        (clk),
        .enable     (access),
        .write      (write),
        .address    (index),
        .write_data (write_data[255:0]),
        .read_data  (read_data[255:0])
    );

    rau_sram_64x256 u_high_sram (
        .clk        (clk),
        .enable     (access),
        .write      (write),
        .address    (index),
        .write_data (write_data[511:256]),
        .read_data  (read_data[511:256])
    );

endmodule
