// Indexed select

module rau_top_select #(
    parameter WIDTH = 224,
    parameter INDEX_BITS = 3
) (
    input  wire [(1<<INDEX_BITS)*WIDTH-1:0] in,
    input  wire [INDEX_BITS-1:0]            index,
    output wire [WIDTH-1:0]                 out
);

    localparam COUNT = 1 << INDEX_BITS;

    // Node n selects between nodes 2n and 2n+1. The inputs are nodes COUNT
    // to 2*COUNT-1, and node 1 is the root.
    wire [2*COUNT*WIDTH-1:WIDTH] node;

    genvar n;
    generate
        for (n = 0; n < COUNT; n = n + 1) begin : g_leaf
            assign node[(COUNT+n)*WIDTH +: WIDTH] = in[n*WIDTH +: WIDTH];
        end

        for (n = 1; n < COUNT; n = n + 1) begin : g_node
            localparam BIT = INDEX_BITS - $clog2(n + 1);
            assign node[n*WIDTH +: WIDTH] = index[BIT] ? node[(2*n+1)*WIDTH +: WIDTH] : node[2*n*WIDTH +: WIDTH];
        end
    endgenerate

    assign out = node[WIDTH +: WIDTH];

endmodule
