// Scale-up flit packer

module rau_top_flit_packer (
    input  wire          clk,
    input  wire          rst_sync_n,
    input  wire          partner_rst_n,

    input  wire [7:0]    first_ready,
    input  wire [1663:0] first_half,
    output wire [7:0]    first_pop,

    input  wire [7:0]    other_ready,
    input  wire [7:0]    other_write,
    input  wire [1791:0] other_beat,
    output wire [7:0]    other_pop,

    input  wire          su_req_credit,
    output reg           su_req_valid,
    output reg  [639:0]  su_req_data
);

    // A write is copied one beat per cycle. Its first two beats wait in
    // the staging register and the third leaves with them. While it is
    // copied, other requests still leave one per flit through the second
    // select.
    reg  [1:0]   write_beat;
    reg  [7:0]   write_slice;
    reg  [447:0] staging;
    wire         copying = write_beat != 2'd0;
    wire         collect = write_beat == 2'd1;
    wire         finish = write_beat == 2'd2;

    // Class 3 goes first once it has been passed over in three flits while
    // ready. It also goes when no first-issue request is waiting.
    reg  [1:0] other_skips;
    wire       other_turn = other_skips == 2'd3;

    // Each slice offers one request: its first-issue request, or its other
    // request when it has no first-issue request or class 3 has the turn.
    // A slice whose write is being copied offers nothing, and no other
    // write starts meanwhile.
    wire [7:0] hold = copying ? write_slice : 8'd0;
    wire [7:0] first_usable = first_ready & ~hold;
    wire [7:0] other_usable = other_ready & ~hold & ~(copying ? other_write : 8'd0);
    wire [7:0] offer_other = other_usable & ({8{other_turn}} | ~first_usable);
    wire [7:0] offer_first = first_usable & ~offer_other;
    wire [7:0] offer_half = offer_other & ~other_write;
    wire [7:0] usable_half = other_usable & ~other_write;

    // When class 3 leads, every slice with an other request offers it, so
    // its picks need registered state only.
    wire lead_other = (other_usable != 8'd0) & (other_turn | (first_usable == 8'd0));

    // pick offers round robin
    reg  [7:0] first_previous;
    reg  [7:0] other_previous;
    wire [7:0] first_lead;
    wire [7:0] first_tail;
    wire [7:0] other_lead;
    wire [7:0] half_lead;
    wire [7:0] half_tail;
    wire [7:0] half_fill;

    rau_top_round_robin #(.N(8), .LAST(0)) u_first_lead (
        .request  (offer_first),
        .previous (first_previous),
        .pick     (first_lead)
    );

    rau_top_round_robin #(.N(8), .LAST(1)) u_first_tail (
        .request  (offer_first),
        .previous (first_previous),
        .pick     (first_tail)
    );

    rau_top_round_robin #(.N(8), .LAST(0)) u_other_lead (
        .request  (other_usable),
        .previous (other_previous),
        .pick     (other_lead)
    );

    rau_top_round_robin #(.N(8), .LAST(0)) u_half_lead (
        .request  (usable_half),
        .previous (other_previous),
        .pick     (half_lead)
    );

    rau_top_round_robin #(.N(8), .LAST(1)) u_half_tail (
        .request  (usable_half),
        .previous (other_previous),
        .pick     (half_tail)
    );

    rau_top_round_robin #(.N(8), .LAST(0)) u_half_fill (
        .request  (offer_half),
        .previous (other_previous),
        .pick     (half_fill)
    );

    // count offers beside the picks
    wire [7:0] first_below;
    wire [7:0] half_below;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_count
            if (k == 0) begin : g_none
                assign first_below[k] = 1'b0;
                assign half_below[k] = 1'b0;
            end else begin : g_some
                assign first_below[k] = offer_first[k-1:0] != {k{1'b0}};
                assign half_below[k] = usable_half[k-1:0] != {k{1'b0}};
            end
        end
    endgenerate

    wire any_first = offer_first != 8'd0;
    wire two_first = (offer_first & first_below) != 8'd0;
    wire two_half = (usable_half & half_below) != 8'd0;
    wire other_is_write = (other_lead & other_write) != 8'd0;
    wire lead_write = lead_other & other_is_write;

    // choose lead and second half
    wire [7:0] lead = lead_other ? other_lead : first_lead;
    wire [7:0] second;

    assign second = !lead_other ? (two_first ? first_tail : half_fill)
                  : any_first ? first_lead
                  : other_is_write ? half_lead
                  : two_half ? half_tail : 8'd0;

    wire lead_exists = lead_other | any_first;
    wire second_first = lead_other ? any_first : two_first;
    wire second_other = lead_other ? (!any_first & (other_is_write ? (usable_half != 8'd0) : two_half)) : (!two_first & (offer_half != 8'd0));
    wire second_exists = second_first | second_other;

    // count flit credits
    reg       credit_in;
    reg [4:0] credits;

    wire can_send = !copying & (credits != 5'd0);
    wire start = can_send & lead_write;
    wire pair_send = can_send & !lead_write & lead_exists;
    wire single_start = start & second_exists & (credits > 5'd1);
    wire single_collect = collect & lead_exists & (credits != 5'd0);
    wire single_send = single_start | single_collect;

    always @(posedge clk) begin
        if (!partner_rst_n)
            credit_in <= 1'b0;
        else
            credit_in <= su_req_credit;
    end

    // precompute the credit sum
    wire [4:0] credit_sum = credits + {4'd0, credit_in};

    always @(posedge clk) begin
        if (!rst_sync_n)
            credits <= 5'd0;
        else if (single_start)
            credits <= credit_sum - 5'd2;
        else if (start | pair_send | single_collect)
            credits <= credit_sum - 5'd1;
        else
            credits <= credit_sum;
    end

    // take the chosen requests
    wire       lead_go = can_send | single_collect;
    wire       second_go = can_send & (!lead_write | (credits > 5'd1));
    wire       first_taken = (lead_go & !lead_other & any_first) | (second_go & second_first);
    wire       other_taken = (lead_go & lead_other) | (second_go & second_other);
    wire [7:0] taken = (lead_go ? lead : 8'd0) | (second_go ? second : 8'd0);

    assign first_pop = taken & ~offer_other;
    assign other_pop = (taken & offer_other) | hold;

    // advance pointers and skip count
    always @(posedge clk) begin
        if (!rst_sync_n)
            first_previous <= 8'd0;
        else if (first_taken)
            first_previous <= first_lead;
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            other_previous <= 8'd0;
        else if (other_taken)
            other_previous <= lead_other ? other_lead : half_fill;
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            other_skips <= 2'd0;
        else if (other_taken)
            other_skips <= 2'd0;
        else if (pair_send & (other_ready != 8'd0))
            other_skips <= other_skips + 2'd1;
    end

    // step through a write
    always @(posedge clk) begin
        if (!rst_sync_n)
            write_beat <= 2'd0;
        else if (start)
            write_beat <= 2'd1;
        else if (collect)
            write_beat <= 2'd2;
        else
            write_beat <= 2'd0;
    end

    always @(posedge clk) begin
        if (start)
            write_slice <= lead;
    end

    // select the halves
    wire [7:0]    other_offered = offer_other | hold;
    wire [1791:0] offer_data;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_offer
            assign offer_data[224*k +: 224] = other_offered[k] ? other_beat[224*k +: 224] : {16'd0, first_half[208*k +: 208]};
        end
    endgenerate

    // encode every pick
    function [2:0] encode;
        input [7:0] onehot;
        begin
            encode = {|(onehot & 8'hf0), |(onehot & 8'hcc), |(onehot & 8'haa)};
        end
    endfunction

    wire [2:0] lead_pick_index = lead_other ? encode(other_lead) : encode(first_lead);
    wire [2:0] lead_index = copying ? encode(write_slice) : lead_pick_index;
    wire [2:0] fill_index = !lead_other ? (two_first ? encode(first_tail) : encode(half_fill))
                          : any_first ? encode(first_lead)
                          : other_is_write ? encode(half_lead)
                          : encode(half_tail);
    wire [2:0] second_index = collect ? lead_pick_index : fill_index;
    wire [223:0] lead_half;
    wire [223:0] second_half;

    rau_top_select #(.WIDTH(224), .INDEX_BITS(3)) u_lead_half (
        .in    (offer_data),
        .index (lead_index),
        .out   (lead_half)
    );

    rau_top_select #(.WIDTH(224), .INDEX_BITS(3)) u_second_half (
        .in    (offer_data),
        .index (second_index),
        .out   (second_half)
    );

    always @(posedge clk) begin
        if (start)
            staging[223:0] <= lead_half;
    end

    always @(posedge clk) begin
        if (collect)
            staging[447:224] <= lead_half;
    end

    // load the flit register
    wire [223:0] pair_second = second_exists ? second_half : 224'd0;
    reg  [639:0] flit;

    always @(*) begin
        if (finish)
            flit = {lead_half[191:0], staging};
        else if (single_send)
            flit = {416'd0, second_half};
        else
            flit = {96'd0, pair_second, 96'd0, lead_half};
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            su_req_valid <= 1'b0;
        else
            su_req_valid <= pair_send | single_send | finish;
    end

    always @(posedge clk) begin
        if (pair_send | single_send | finish)
            su_req_data <= flit;
    end

endmodule
