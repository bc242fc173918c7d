// Slice hash

module rau_top_hash (
    input  wire [41:0] line,
    output wire [2:0]  slice
);

    // fold line address groups
    wire [20:0] fold7 = line[20:0] ^ line[41:21];
    wire [8:0]  fold3 = fold7[8:0] ^ fold7[17:9];

    assign slice = fold3[2:0] ^ fold3[5:3] ^ fold3[8:6] ^ fold7[20:18];

endmodule
