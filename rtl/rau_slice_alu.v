// Slice fetch-and-op ALU
module rau_slice_alu (
    input [3:0] opcode,
    input size,
    input [63:0] value,
    input [63:0] operand,
    output [63:0] result
);

    localparam [3:0] OP_ADD = 4'd0;
    localparam [3:0] OP_AND = 4'd1;
    localparam [3:0] OP_OR = 4'd2;
    localparam [3:0] OP_XOR = 4'd3;
    localparam [3:0] OP_SMAX = 4'd4;
    localparam [3:0] OP_SMIN = 4'd5;
    localparam [3:0] OP_UMAX = 4'd6;
    localparam [3:0] OP_UMIN = 4'd7;

    // Zero-extend 32-bit operands and keep their sign bits apart
    wire [63:0] left = size ? value : {32'b0, value[31:0]};
    wire [63:0] right = size ? operand : {32'b0, operand[31:0]};
    wire left_sign = size ? value[63] : value[31];
    wire right_sign = size ? operand[63] : operand[31];

    wire [63:0] sum = left + right;
    wire unsigned_less = left < right;
    wire signed_less = left_sign != right_sign ? left_sign : unsigned_less;

    reg [63:0] full_result;

    always @(*) begin
        case (opcode)
            OP_ADD: full_result = sum;
            OP_AND: full_result = left & right;
            OP_OR: full_result = left | right;
            OP_XOR: full_result = left ^ right;
            OP_SMAX: full_result = signed_less ? right : left;
            OP_SMIN: full_result = signed_less ? left : right;
            OP_UMAX: full_result = unsigned_less ? right : left;
            OP_UMIN: full_result = unsigned_less ? left : right;
            default: full_result = right;
        endcase
    end

    // Wrap 32-bit results
    assign result = size ? full_result : {32'b0, full_result[31:0]};

endmodule
