// Lowest set bit
module rau_slice_priority #(
    parameter WIDTH = 64,
    parameter LEVELS = 6
) (
    input [WIDTH-1:0] request,
    output any,
    output [WIDTH-1:0] grant
);

    // OR every bit into all bits above it, in LEVELS doubling steps
    wire [WIDTH*(LEVELS+1)-1:0] prefix;

    assign prefix[WIDTH-1:0] = request;

    genvar level;
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : scan
            wire [WIDTH-1:0] below = prefix[level*WIDTH +: WIDTH];
            assign prefix[(level+1)*WIDTH +: WIDTH] = below | (below << (1 << level));
        end
    endgenerate

    wire [WIDTH-1:0] covered = prefix[LEVELS*WIDTH +: WIDTH];

    assign any = covered[WIDTH-1];
    assign grant = request & ~(covered << 1);

endmodule
