// Lowest set bit
module rau_slice_priority #(
    parameter WIDTH = 64,
    parameter INDEX_WIDTH = 6
) (
    input [WIDTH-1:0] request,
    output any,
    output [WIDTH-1:0] grant,
    output reg [INDEX_WIDTH-1:0] index
);

    // OR every bit into all bits above it, in INDEX_WIDTH doubling steps
    wire [WIDTH*(INDEX_WIDTH+1)-1:0] prefix;

    assign prefix[WIDTH-1:0] = request;

    genvar level;
    generate
        for (level = 0; level < INDEX_WIDTH; level = level + 1) begin : scan
            wire [WIDTH-1:0] below = prefix[level*WIDTH +: WIDTH];
            assign prefix[(level+1)*WIDTH +: WIDTH] = below | (below << (1 << level));
        end
    endgenerate

    wire [WIDTH-1:0] covered = prefix[INDEX_WIDTH*WIDTH +: WIDTH];

    assign any = covered[WIDTH-1];
    assign grant = request & ~(covered << 1);

    // Encode the grant
    integer position;

    always @(*) begin
        index = {INDEX_WIDTH{1'b0}};
        for (position = 0; position < WIDTH; position = position + 1)
            if (grant[position])
                index = index | position[INDEX_WIDTH-1:0];
    end

endmodule
