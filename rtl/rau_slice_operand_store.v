// Slice operand store
module rau_slice_operand_store (
    input clk,
    input reset_n,

    input access,
    input write,
    input [5:0] address,
    input [255:0] write_data,
    output [255:0] read_data,

    input allocate,
    input release_slot,
    input [5:0] release_index,
    output slot_available,
    output [5:0] allocate_slot
);

    reg [63:0] free_q;
    wire [63:0] free_grant;

    // Pick the lowest free slot
    rau_slice_priority #(
        .WIDTH  (64),
        .LEVELS (6)
    ) u_slot_pick (
        .request (free_q),
        .any     (slot_available),
        .grant   (free_grant)
    );

    rau_slice_encode #(
        .WIDTH       (64),
        .INDEX_WIDTH (6)
    ) u_slot_index (
        .one_hot (free_grant),
        .index   (allocate_slot)
    );

    // Update the free list
    wire [63:0] taken = allocate ? free_grant : 64'b0;
    wire [63:0] returned = {63'b0, release_slot} << release_index;

    always @(posedge clk) begin
        if (!reset_n)
            free_q <= {64{1'b1}};
        else if (allocate || release_slot)
            free_q <= (free_q & ~taken) | returned;
    end

    rau_sram_64x256 u_sram (
        .clk        (clk),
        .enable     (access),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

endmodule
