// Host response merge

module rau_top_rsp_merge (
    input  wire          clk,
    input  wire          rst_sync_n,
    input  wire          partner_rst_n,

    input  wire [7:0]    rsp_ready,
    input  wire [7:0]    rsp_line,
    input  wire [1791:0] rsp_beat,
    output wire [7:0]    rsp_pop,

    input  wire [7:0]    snprsp_ready,
    input  wire [95:0]   snprsp_data,
    output wire [7:0]    snprsp_pop,

    input  wire          own_push,
    input  wire          own_error,
    input  wire [9:0]    own_tag,
    output wire          own_room,

    input  wire          host_rsp_credit,
    output reg           host_rsp_valid,
    output wire [575:0]  host_rsp_data,

    input  wire          host_snprsp_credit,
    output reg           host_snprsp_valid,
    output reg  [15:0]   host_snprsp_data
);

    localparam [3:0] KIND_CFG_DONE = 4'd3;
    localparam [3:0] KIND_ERROR = 4'd4;

    // queue own responses
    reg  [1:0]  own_count;
    reg  [10:0] own_slot0;
    reg  [10:0] own_slot1;
    wire        own_ready = own_count != 2'd0;
    wire        own_pop;
    wire [1:0]  own_tail = own_count - {1'b0, own_pop};

    assign own_room = own_count != 2'd2;

    always @(posedge clk) begin
        if (!rst_sync_n)
            own_count <= 2'd0;
        else
            own_count <= own_tail + {1'b0, own_push};
    end

    always @(posedge clk) begin
        if (own_pop & (own_count == 2'd2))
            own_slot0 <= own_slot1;
        else if (own_push & (own_tail == 2'd0))
            own_slot0 <= {own_error, own_tag};
    end

    always @(posedge clk) begin
        if (own_push & (own_tail == 2'd1))
            own_slot1 <= {own_error, own_tag};
    end

    wire [3:0]   own_kind = own_slot0[10] ? KIND_ERROR : KIND_CFG_DONE;
    wire [223:0] own_message = {206'd0, own_slot0[9:0], 4'd0, own_kind};

    // count host response credits
    reg       rsp_credit_in;
    reg [4:0] rsp_credits;
    wire      rsp_done;

    always @(posedge clk) begin
        if (!partner_rst_n)
            rsp_credit_in <= 1'b0;
        else
            rsp_credit_in <= host_rsp_credit;
    end

    // precompute the credit sum
    wire [4:0] rsp_credit_sum = rsp_credits + {4'd0, rsp_credit_in};

    always @(posedge clk) begin
        if (!rst_sync_n)
            rsp_credits <= 5'd0;
        else
            rsp_credits <= rsp_done ? rsp_credit_sum - 5'd1 : rsp_credit_sum;
    end

    // pick a host response
    reg  [8:0] rsp_previous;
    wire [8:0] rsp_request = {own_ready, rsp_ready};
    wire [8:0] rsp_winner;

    rau_top_round_robin #(.N(9)) u_rsp_pick (
        .request  (rsp_request),
        .previous (rsp_previous),
        .pick     (rsp_winner)
    );

    // A line is copied one beat per cycle into the output register, with
    // its slice held for the two beats after the first. The credit is
    // reserved when the line starts and spent when it is complete.
    reg  [7:0] line_slice;
    reg  [1:0] line_beat;
    wire       line_busy = line_beat != 2'd0;
    wire       start = !line_busy & (rsp_credits != 5'd0) & (rsp_request != 9'd0);
    wire       start_line = start & ((rsp_winner[7:0] & rsp_line) != 8'd0);
    wire       start_single = start & !start_line;

    assign rsp_done = start_single | (line_beat == 2'd2);
    assign own_pop = start & rsp_winner[8];
    assign rsp_pop = line_busy ? line_slice : (start ? rsp_winner[7:0] : 8'd0);

    always @(posedge clk) begin
        if (!rst_sync_n)
            rsp_previous <= 9'd0;
        else if (start)
            rsp_previous <= rsp_winner;
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            line_beat <= 2'd0;
        else if (start_line)
            line_beat <= 2'd1;
        else if (line_beat == 2'd1)
            line_beat <= 2'd2;
        else
            line_beat <= 2'd0;
    end

    always @(posedge clk) begin
        if (start_line)
            line_slice <= rsp_winner[7:0];
    end

    // load output register thirds
    wire [7:0]   source = line_busy ? line_slice : rsp_winner[7:0];
    wire [2:0]   source_index = {|(source & 8'hf0), |(source & 8'hcc), |(source & 8'haa)};
    wire [223:0] slice_beat;

    rau_top_select #(.WIDTH(224), .INDEX_BITS(3)) u_rsp_beat (
        .in    (rsp_beat),
        .index (source_index),
        .out   (slice_beat)
    );

    wire [223:0] first_third = rsp_winner[8] ? own_message : slice_beat;

    always @(posedge clk) begin
        if (!rst_sync_n)
            host_rsp_valid <= 1'b0;
        else
            host_rsp_valid <= rsp_done;
    end

    reg [223:0] data_low;
    reg [223:0] data_middle;
    reg [127:0] data_high;

    always @(posedge clk) begin
        if (start)
            data_low <= first_third;
    end

    always @(posedge clk) begin
        if (start_single)
            data_middle <= 224'd0;
        else if (line_beat == 2'd1)
            data_middle <= slice_beat;
    end

    always @(posedge clk) begin
        if (start_single)
            data_high <= 128'd0;
        else if (line_beat == 2'd2)
            data_high <= slice_beat[127:0];
    end

    assign host_rsp_data = {data_high, data_middle, data_low};

    // count snoop response credits
    reg       snprsp_credit_in;
    reg [4:0] snprsp_credits;
    wire      snprsp_send;

    always @(posedge clk) begin
        if (!partner_rst_n)
            snprsp_credit_in <= 1'b0;
        else
            snprsp_credit_in <= host_snprsp_credit;
    end

    wire [4:0] snprsp_credit_sum = snprsp_credits + {4'd0, snprsp_credit_in};

    always @(posedge clk) begin
        if (!rst_sync_n)
            snprsp_credits <= 5'd0;
        else
            snprsp_credits <= snprsp_send ? snprsp_credit_sum - 5'd1 : snprsp_credit_sum;
    end

    // pick a snoop response
    reg  [7:0] snprsp_previous;
    wire [7:0] snprsp_winner;

    rau_top_round_robin #(.N(8)) u_snprsp_pick (
        .request  (snprsp_ready),
        .previous (snprsp_previous),
        .pick     (snprsp_winner)
    );

    assign snprsp_send = (snprsp_credits != 5'd0) & (snprsp_ready != 8'd0);
    assign snprsp_pop = snprsp_send ? snprsp_winner : 8'd0;

    always @(posedge clk) begin
        if (!rst_sync_n)
            snprsp_previous <= 8'd0;
        else if (snprsp_send)
            snprsp_previous <= snprsp_winner;
    end

    wire [2:0]  snprsp_index = {|(snprsp_winner & 8'hf0), |(snprsp_winner & 8'hcc), |(snprsp_winner & 8'haa)};
    wire [11:0] snprsp_slice_data;

    rau_top_select #(.WIDTH(12), .INDEX_BITS(3)) u_snprsp_data (
        .in    (snprsp_data),
        .index (snprsp_index),
        .out   (snprsp_slice_data)
    );

    always @(posedge clk) begin
        if (!rst_sync_n)
            host_snprsp_valid <= 1'b0;
        else
            host_snprsp_valid <= snprsp_send;
    end

    always @(posedge clk) begin
        if (snprsp_send)
            host_snprsp_data <= {4'd0, snprsp_slice_data};
    end

endmodule
