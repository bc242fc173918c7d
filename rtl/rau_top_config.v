// Window configuration and decode

module rau_top_config (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        head_valid,
    input  wire [3:0]  opcode,
    input  wire [35:0] page,
    input  wire [63:0] settings,
    input  wire        pop,
    output wire        forward,
    output wire        own,
    output wire        own_error,
    output reg  [9:0]  node,
    output reg  [8:0]  native
);

    localparam [3:0] OP_RFO = 4'd10;
    localparam [3:0] OP_CFG = 4'd15;

    wire is_cfg = opcode == OP_CFG;
    wire is_access = opcode <= OP_RFO;

    // split a configuration packet
    wire [1:0]  cfg_window = settings[1:0];
    wire        cfg_enable = settings[2];
    wire [8:0]  cfg_native = settings[11:3];
    wire [9:0]  cfg_node = settings[21:12];
    wire [5:0]  cfg_size_log2 = settings[27:22];
    wire [35:0] cfg_base = settings[63:28];
    wire        cfg_write = pop & is_cfg;

    // Keep address bit 12+b in the compare when it lies at or above
    // size_log2. Values below 12 give a 4 KB window and values above 47
    // give a window that covers every address.
    wire [35:0] cfg_mask;

    genvar b;
    generate
        for (b = 0; b < 36; b = b + 1) begin : g_mask
            localparam [5:0] BIT = b + 12;
            assign cfg_mask[b] = cfg_size_log2 <= BIT;
        end
    endgenerate

    // hold and match windows
    wire [3:0]  hit;
    wire [39:0] node_all;
    wire [35:0] native_all;

    genvar w;
    generate
        for (w = 0; w < 4; w = w + 1) begin : g_window
            localparam [1:0] INDEX = w;
            reg        enable;
            reg [35:0] base;
            reg [35:0] mask;
            reg [9:0]  window_node;
            reg [8:0]  window_native;
            wire       write = cfg_write & (cfg_window == INDEX);

            always @(posedge clk) begin
                if (!rst_sync_n)
                    enable <= 1'b0;
                else if (write)
                    enable <= cfg_enable;
            end

            always @(posedge clk) begin
                if (write) begin
                    base <= cfg_base;
                    mask <= cfg_mask;
                    window_node <= cfg_node;
                    window_native <= cfg_native;
                end
            end

            assign hit[w] = enable & (((page ^ base) & mask) == 36'd0);
            assign node_all[w*10 +: 10] = window_node;
            assign native_all[w*9 +: 9] = window_native;
        end
    endgenerate

    // take lowest hitting window
    always @(*) begin
        casez (hit)
            4'b???1: node = node_all[9:0];
            4'b??10: node = node_all[19:10];
            4'b?100: node = node_all[29:20];
            default: node = node_all[39:30];
        endcase
    end

    always @(*) begin
        casez (hit)
            4'b???1: native = native_all[8:0];
            4'b??10: native = native_all[17:9];
            4'b?100: native = native_all[26:18];
            default: native = native_all[35:27];
        endcase
    end

    assign forward = head_valid & is_access & (hit != 4'd0);
    assign own = head_valid & !(is_access & (hit != 4'd0));
    assign own_error = !is_cfg;

endmodule
