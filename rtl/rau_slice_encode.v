// One-hot to index
module rau_slice_encode #(
    parameter WIDTH = 64,
    parameter INDEX_WIDTH = 6
) (
    input [WIDTH-1:0] one_hot,
    output reg [INDEX_WIDTH-1:0] index
);

    integer position;

    always @(*) begin
        index = {INDEX_WIDTH{1'b0}};
        for (position = 0; position < WIDTH; position = position + 1)
            if (one_hot[position])
                index = index | position[INDEX_WIDTH-1:0];
    end

endmodule
