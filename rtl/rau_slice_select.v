// Indexed word select
module rau_slice_select #(
    parameter WIDTH = 8,
    parameter INDEX_WIDTH = 6
) (
    input [WIDTH*(1<<INDEX_WIDTH)-1:0] words,
    input [INDEX_WIDTH-1:0] index,
    output [WIDTH-1:0] word
);

    // Halve the candidates once per index bit, lowest bit first
    wire [WIDTH*((2<<INDEX_WIDTH)-1)-1:0] tree;

    assign tree[WIDTH*(1<<INDEX_WIDTH)-1:0] = words;

    genvar level;
    genvar position;
    generate
        for (level = 0; level < INDEX_WIDTH; level = level + 1) begin : stage
            localparam integer INPUTS = (1 << INDEX_WIDTH) >> level;
            localparam integer BASE_IN = ((2 << INDEX_WIDTH) - 2 * INPUTS) * WIDTH;
            localparam integer BASE_OUT = ((2 << INDEX_WIDTH) - INPUTS) * WIDTH;
            for (position = 0; position < INPUTS / 2; position = position + 1) begin : pair
                assign tree[BASE_OUT + position*WIDTH +: WIDTH] =
                    index[level] ? tree[BASE_IN + (2*position+1)*WIDTH +: WIDTH]
                                 : tree[BASE_IN + 2*position*WIDTH +: WIDTH];
            end
        end
    endgenerate

    assign word = tree[WIDTH*((2<<INDEX_WIDTH)-2) +: WIDTH];

endmodule
