// Window configuration and decode

module rau_top_config (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire         head_valid,
    input  wire [3:0]   head,
    input  wire [243:0] slots,
    input  wire [3:0]   written,
    input  wire [60:0]  arriving,
    input  wire [3:0]   opcode,
    input  wire [63:0]  settings,
    input  wire        own_taken,
    output wire        forward,
    output wire        own,
    output wire        own_error,
    output reg  [9:0]  node,
    output reg  [8:0]  native
);

    localparam [3:0] OP_RFO = 4'd10;
    localparam [3:0] OP_CFG = 4'd15;

    wire is_cfg = opcode == OP_CFG;

    // split a configuration packet
    wire [1:0]  cfg_window = settings[1:0];
    wire        cfg_enable = settings[2];
    wire [8:0]  cfg_native = settings[11:3];
    wire [9:0]  cfg_node = settings[21:12];
    wire [5:0]  cfg_size_log2 = settings[27:22];
    wire [35:0] cfg_base = settings[63:28];
    // A packet leaves the head through the own response queue, so its write
    // does not wait for the down-link grant of requests.
    wire        cfg_write = own_taken & is_cfg;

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

    // hold the windows
    wire [3:0]   enable_all;
    wire [3:0]   write_all;
    wire [143:0] base_all;
    wire [143:0] mask_all;
    wire [39:0]  node_all;
    wire [35:0]  native_all;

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

            assign enable_all[w] = enable;
            assign write_all[w] = write;
            assign base_all[36*w +: 36] = base;
            assign mask_all[36*w +: 36] = mask;
            assign node_all[w*10 +: 10] = window_node;
            assign native_all[w*9 +: 9] = window_native;
        end
    endgenerate

    // Match every buffered request against the windows a cycle ahead, on
    // the buffer contents and window settings after the edge, and pick the
    // head's result from registers, so that the match does not wait for the
    // head select. A slot holds the opcode in bits 3:0 and the page in bits
    // 60:25. The request arriving in this cycle is matched once and its
    // result goes to the slot it is written into.
    //
    // A window written in this cycle gives its new settings after the edge.
    // Each field is compared with the stored windows and, apart, with the
    // packet's settings, and the write picks between the two results last,
    // so that the write, which follows the head's own match through the own
    // response queue, reaches each match through one select rather than
    // through the settings of every compare.
    function [4:0] match;
        input [60:0]  field;
        input         reset_n;
        input [3:0]   enables;
        input [3:0]   writes;
        input [143:0] bases;
        input [143:0] masks;
        input         new_enable;
        input [35:0]  new_base;
        input [35:0]  new_mask;
        integer       window;
        reg           new_hit;
        begin
            match[4] = field[3:0] <= OP_RFO;
            new_hit = new_enable & (((field[60:25] ^ new_base) & new_mask) == 36'd0);
            for (window = 0; window < 4; window = window + 1)
                match[window] = reset_n
                              & (writes[window]
                                 ? new_hit
                                 : enables[window]
                                   & (((field[60:25] ^ bases[36*window +: 36]) & masks[36*window +: 36]) == 36'd0));
        end
    endfunction

    wire [4:0]  arriving_match = match(arriving, rst_sync_n, enable_all, write_all, base_all, mask_all,
                                       cfg_enable, cfg_base, cfg_mask);
    wire [15:0] slot_hit_next;
    wire [3:0]  slot_access_next;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire [4:0] stored_match = match(slots[61*s +: 61], rst_sync_n, enable_all, write_all, base_all,
                                            mask_all, cfg_enable, cfg_base, cfg_mask);
            wire [4:0] next_match = written[s] ? arriving_match : stored_match;

            assign slot_hit_next[4*s +: 4] = next_match[3:0];
            assign slot_access_next[s] = next_match[4];
        end
    endgenerate

    reg [15:0] slot_hit;
    reg [3:0]  slot_access;

    always @(posedge clk) begin
        slot_hit <= slot_hit_next;
        slot_access <= slot_access_next;
    end

    reg     [3:0] hit;
    reg           is_access;
    integer       slot_index;

    always @(*) begin
        hit = 4'd0;
        is_access = 1'b0;
        for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
            hit = hit | (slot_hit[4*slot_index +: 4] & {4{head[slot_index]}});
            is_access = is_access | (slot_access[slot_index] & head[slot_index]);
        end
    end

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
