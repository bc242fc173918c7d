// Host channel receive

module rau_top_host_rx (
    input  wire         clk,
    input  wire         rst_sync_n,

    input  wire         host_req_valid,
    input  wire [191:0] host_req_data,
    output wire         host_req_credit,

    input  wire         host_wb_valid,
    input  wire [575:0] host_wb_data,
    output wire         host_wb_credit,

    input  wire         host_snp_valid,
    input  wire [63:0]  host_snp_data,
    output wire         host_snp_credit,

    output wire         req_valid,
    output wire [191:0] req_message,
    output wire [2:0]   req_slice,
    output wire         req_clear,
    output wire         req_before_snp,
    input  wire         req_pop,

    output wire         wb_valid,
    output wire [575:0] wb_message,
    output wire [2:0]   wb_slice,
    output wire         wb_before_snp,
    input  wire         wb_pop,

    output wire         snp_valid,
    output wire [63:0]  snp_message,
    output wire [2:0]   snp_slice,
    input  wire         snp_pop
);

    // buffer the three channels
    wire [3:0]   req_live;
    wire [1:0]   req_head;
    wire [755:0] req_slots;
    wire [1:0]   wb_live;
    wire         wb_head;
    wire [1127:0] wb_slots;
    wire [1:0]   snp_live;
    wire         snp_head;
    wire [103:0] snp_slots;

    rau_top_rx_queue #(.WIDTH(189), .INDEX_BITS(2)) u_req_queue (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .in_valid   (host_req_valid),
        .in_data    ({host_req_data[191:8], host_req_data[4:0]}),
        .credit     (host_req_credit),
        .live       (req_live),
        .head       (req_head),
        .slot_data  (req_slots),
        .pop        (req_pop)
    );

    rau_top_rx_queue #(.WIDTH(564), .INDEX_BITS(1)) u_wb_queue (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .in_valid   (host_wb_valid),
        .in_data    ({host_wb_data[575:64], host_wb_data[51:0]}),
        .credit     (host_wb_credit),
        .live       (wb_live),
        .head       (wb_head),
        .slot_data  (wb_slots),
        .pop        (wb_pop)
    );

    rau_top_rx_queue #(.WIDTH(52), .INDEX_BITS(1)) u_snp_queue (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .in_valid   (host_snp_valid),
        .in_data    (host_snp_data[51:0]),
        .credit     (host_snp_credit),
        .live       (snp_live),
        .head       (snp_head),
        .slot_data  (snp_slots),
        .pop        (snp_pop)
    );

    // hash every buffered line
    wire [11:0] req_slices;
    wire [5:0]  wb_slices;
    wire [5:0]  snp_slices;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_req_hash
            rau_top_hash u_hash (
                .line  (req_slots[189*i+19 +: 42]),
                .slice (req_slices[3*i +: 3])
            );
        end

        for (i = 0; i < 2; i = i + 1) begin : g_line_hash
            rau_top_hash u_wb_hash (
                .line  (wb_slots[564*i +: 42]),
                .slice (wb_slices[3*i +: 3])
            );

            rau_top_hash u_snp_hash (
                .line  (snp_slots[52*i +: 42]),
                .slice (snp_slices[3*i +: 3])
            );
        end
    endgenerate

    // present the heads
    wire [188:0] req_stored;
    wire [563:0] wb_stored;
    wire [51:0]  snp_stored;

    rau_top_select #(.WIDTH(189), .INDEX_BITS(2)) u_req_head (
        .in    (req_slots),
        .index (req_head),
        .out   (req_stored)
    );

    rau_top_select #(.WIDTH(564), .INDEX_BITS(1)) u_wb_head (
        .in    (wb_slots),
        .index (wb_head),
        .out   (wb_stored)
    );

    rau_top_select #(.WIDTH(52), .INDEX_BITS(1)) u_snp_head (
        .in    (snp_slots),
        .index (snp_head),
        .out   (snp_stored)
    );

    assign req_valid = req_live[req_head];
    assign req_message = {req_stored[188:5], 3'd0, req_stored[4:0]};
    assign req_slice = req_slices[3*req_head +: 3];

    assign wb_valid = wb_live[wb_head];
    assign wb_message = {wb_stored[563:52], 12'd0, wb_stored[51:0]};
    assign wb_slice = wb_slices[3*wb_head +: 3];

    assign snp_valid = snp_live[snp_head];
    assign snp_message = {12'd0, snp_stored};
    assign snp_slice = snp_slices[3*snp_head +: 3];

    // mark freshly written buffers
    reg [3:0] req_seen;
    reg [1:0] wb_seen;
    reg [1:0] snp_seen;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            req_seen <= 4'd0;
            wb_seen <= 2'd0;
            snp_seen <= 2'd0;
        end else begin
            req_seen <= req_live;
            wb_seen <= wb_live;
            snp_seen <= snp_live;
        end
    end

    wire [3:0] req_fresh = req_live & ~req_seen;
    wire [1:0] wb_fresh = wb_live & ~wb_seen;
    wire [1:0] snp_fresh = snp_live & ~snp_seen;

    // Order the channels against each other. Bit a,b is set when buffer a
    // holds an older message than buffer b of the other channel. Messages
    // that arrive in one cycle count as snoop first, then writeback, then
    // request, which is the order in which the slice takes them.
    reg  [7:0] req_wb_order;
    reg  [7:0] req_snp_order;
    reg  [3:0] wb_snp_order;
    wire [7:0] req_before_wb_all;
    wire [7:0] req_before_snp_all;
    wire [3:0] wb_before_snp_all;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_req_order
            for (j = 0; j < 2; j = j + 1) begin : g_other
                assign req_before_wb_all[2*i+j] = !req_fresh[i] & (wb_fresh[j] | req_wb_order[2*i+j]);
                assign req_before_snp_all[2*i+j] = !req_fresh[i] & (snp_fresh[j] | req_snp_order[2*i+j]);
            end
        end

        for (i = 0; i < 2; i = i + 1) begin : g_wb_order
            for (j = 0; j < 2; j = j + 1) begin : g_other
                assign wb_before_snp_all[2*i+j] = !wb_fresh[i] & (snp_fresh[j] | wb_snp_order[2*i+j]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            req_wb_order <= 8'd0;
            req_snp_order <= 8'd0;
            wb_snp_order <= 4'd0;
        end else begin
            req_wb_order <= req_before_wb_all;
            req_snp_order <= req_before_snp_all;
            wb_snp_order <= wb_before_snp_all;
        end
    end

    // A request waits while an older writeback or snoop is buffered for its
    // slice. Writebacks and snoops never wait for requests, because a
    // request can depend on them to free buffers and line copies.
    wire [3:0] req_blocked;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_req_block
            wire [2:0] slice = req_slices[3*i +: 3];
            wire [1:0] older_wb;
            wire [1:0] older_snp;

            for (j = 0; j < 2; j = j + 1) begin : g_other
                assign older_wb[j] = wb_live[j] & !req_before_wb_all[2*i+j] & (wb_slices[3*j +: 3] == slice);
                assign older_snp[j] = snp_live[j] & !req_before_snp_all[2*i+j] & (snp_slices[3*j +: 3] == slice);
            end

            assign req_blocked[i] = (older_wb != 2'd0) | (older_snp != 2'd0);
        end
    endgenerate

    assign req_clear = !req_blocked[req_head];
    assign req_before_snp = req_before_snp_all[2*req_head + {1'b0, snp_head}];
    assign wb_before_snp = wb_before_snp_all[2*wb_head + {1'b0, snp_head}];

endmodule
