// Scale-up flit packer

module rau_top_flit_packer (
    input  wire          clk,
    input  wire          rst_sync_n,
    input  wire          partner_rst_n,
    input  wire [7:0]    slice_ready,

    input  wire [7:0]    up_valid,
    input  wire [15:0]   up_class,
    input  wire [1791:0] up_data,
    output reg  [7:0]    first_credit,
    output reg  [7:0]    other_credit,

    input  wire          su_req_credit,
    output reg           su_req_valid,
    output wire [639:0]  su_req_data
);

    localparam [3:0] OP_WRITE = 4'd11;

    // Each slice has two first-issue buffers and one buffer for its other
    // scale-up requests, and its up-link is captured straight into them. A
    // first-issue half keeps opcode, size, tag and bits 207:24, because its
    // valid bit is always set and its reserved bits are zero.
    reg  [7:0]    first_ready;
    wire [7:0]    first_next;
    reg  [7:0]    other_ready;
    wire [7:0]    first_pop;
    wire [7:0]    other_pop;
    wire [1583:0] first_half;
    wire [1791:0] other_beat;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_buffer
            wire         to_first = up_valid[k] & (up_class[2*k +: 2] == 2'd2);
            wire         to_other = up_valid[k] & (up_class[2*k +: 2] == 2'd3);
            wire [223:0] link = up_data[224*k +: 224];
            reg  [197:0] first_slot0;
            reg  [197:0] first_slot1;
            reg          first_write;
            reg          first_read;
            reg  [1:0]   first_count;
            reg  [223:0] other;

            assign first_next[k] = to_first | (first_count > {1'b0, first_pop[k]});

            always @(posedge clk) begin
                if (!rst_sync_n) begin
                    first_ready[k] <= 1'b0;
                    first_count <= 2'd0;
                    first_write <= 1'b0;
                    first_read <= 1'b0;
                    other_ready[k] <= 1'b0;
                end else begin
                    first_ready[k] <= first_next[k];
                    first_count <= first_count + {1'b0, to_first} - {1'b0, first_pop[k]};
                    first_write <= first_write ^ to_first;
                    first_read <= first_read ^ first_pop[k];
                    other_ready[k] <= to_other | (other_ready[k] & !other_pop[k]);
                end
            end

            // Two first-issue slots, so that a second miss of the slice in
            // the next cycle still leaves within the miss bound
            always @(posedge clk) begin
                if (to_first & !first_write)
                    first_slot0 <= {link[207:24], link[16:8], link[5:1]};
            end

            always @(posedge clk) begin
                if (to_first & first_write)
                    first_slot1 <= {link[207:24], link[16:8], link[5:1]};
            end

            always @(posedge clk) begin
                if (to_other)
                    other <= link;
            end

            // Return one credit per freed buffer. The first grant follows
            // the slice's delayed reset copy, one pulse a cycle.
            reg granted;
            reg granted_second;

            always @(posedge clk) begin
                if (!slice_ready[k]) begin
                    granted <= 1'b0;
                    granted_second <= 1'b0;
                    first_credit[k] <= 1'b0;
                    other_credit[k] <= 1'b0;
                end else begin
                    granted <= 1'b1;
                    granted_second <= granted;
                    first_credit[k] <= first_pop[k] | !granted_second;
                    other_credit[k] <= other_pop[k] | !granted;
                end
            end

            assign first_half[198*k +: 198] = first_read ? first_slot1 : first_slot0;
            assign other_beat[224*k +: 224] = other;
        end
    endgenerate

    // count flit credits
    reg       credit_in;
    reg [4:0] credits;
    reg       credit_ok;
    wire      send;

    always @(posedge clk) begin
        if (!partner_rst_n)
            credit_in <= 1'b0;
        else
            credit_in <= su_req_credit;
    end

    wire [4:0] credit_sum = credits + {4'd0, credit_in};

    // Keep a registered copy of credits != 0, so the send decision does not
    // wait for the compare.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            credits <= 5'd0;
            credit_ok <= 1'b0;
        end else if (send) begin
            credits <= credit_sum - 5'd1;
            credit_ok <= credit_sum > 5'd1;
        end else begin
            credits <= credit_sum;
            credit_ok <= credit_sum != 5'd0;
        end
    end

    // A write is collected in the staging register. Its slice is chosen
    // one cycle ahead and stays locked until the write leaves. Beats 0 and
    // 1 are copied through the second select and need no credit. Beat 2
    // leaves with the staged beats as one flit. A write beat waits while
    // its slice has a first-issue request, as any class 3 request does.
    reg  [7:0]   locked;
    reg          write_armed;
    reg          write_low;
    reg          write_high;
    reg  [447:0] staging;

    // sort class 3 beats
    wire [7:0] is_write;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_kind
            assign is_write[k] = other_beat[224*k+1 +: 4] == OP_WRITE;
        end
    endgenerate

    wire [7:0] single = other_ready & ~locked & ~is_write;
    wire [7:0] write_head = other_ready & ~locked & is_write;

    // Class 3 leads once it has been passed over in three flits while it
    // had a request ready or a write beat to copy. It also leads when no
    // first-issue request waits.
    reg  [1:0] other_skips;
    wire       other_turn = other_skips == 2'd3;

    // Each slice offers one buffer to the two selects, its first-issue
    // request when it has one, so a class 3 request, a write beat included,
    // also waits behind the first-issue requests of its own slice. The
    // locked slice offers class 3 only while it holds a write beat. Every
    // term is local to its slice, to keep this wide select early.
    wire [7:0] write_beat = locked & other_ready & {8{write_armed | write_low | write_high}};
    wire [7:0] offer_first = first_ready;
    wire [7:0] write_offer = write_beat & ~offer_first;
    wire [7:0] use_other = write_offer | (single & ~first_ready);
    wire [7:0] offer_single = single & ~first_ready;

    wire       beat_offered = write_offer != 8'd0;
    wire       collect_want = beat_offered & (write_armed | write_low);
    wire       write_ready = beat_offered & write_high;

    wire first_any = offer_first != 8'd0;
    wire single_any = offer_single != 8'd0;
    wire other_any = single_any | write_ready;
    wire lead_other = other_any & (other_turn | !first_any);
    wire lead_write = lead_other & write_ready;

    // pick both ends of class 3 round robin
    reg  [7:0] other_previous;
    reg  [7:0] write_previous;
    wire [7:0] single_lead;
    wire [7:0] single_tail;
    wire [7:0] head_pick;

    rau_top_round_robin #(.N(8), .LAST(0)) u_single_lead (
        .request  (offer_single),
        .previous (other_previous),
        .pick     (single_lead)
    );

    rau_top_round_robin #(.N(8), .LAST(1)) u_single_tail (
        .request  (offer_single),
        .previous (other_previous),
        .pick     (single_tail)
    );

    rau_top_round_robin #(.N(8), .LAST(0)) u_head_pick (
        .request  (write_head),
        .previous (write_previous),
        .pick     (head_pick)
    );

    // find two or more offers, halves first
    function two_of;
        input [7:0] offers;
        reg   [3:0] pairs;
        reg   [3:0] any;
        begin
            pairs = {offers[7] & offers[6], offers[5] & offers[4], offers[3] & offers[2], offers[1] & offers[0]};
            any = {offers[7] | offers[6], offers[5] | offers[4], offers[3] | offers[2], offers[1] | offers[0]};
            two_of = (pairs != 4'd0) | ((any[3] | any[2]) & (any[1] | any[0])) | (any[3] & any[2]) | (any[1] & any[0]);
        end
    endfunction

    wire two_first = two_of(offer_first);
    wire two_single = two_of(offer_single);

    // Rank the first-issue heads by age. older[i][j] (i < j) is set while
    // the head of slice i is older than that of slice j. A new head ranks
    // behind every head present, and of two new in one cycle the lower
    // slice ranks first.
    wire [7:0]  head_new = first_next & (~first_ready | first_pop);
    wire [63:0] ahead;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_age_row
            for (j = 0; j < 8; j = j + 1) begin : g_age
                if (i < j) begin : g_pair
                    reg older;

                    always @(posedge clk) begin
                        if (!rst_sync_n)
                            older <= 1'b1;
                        else if (head_new[j])
                            older <= 1'b1;
                        else if (head_new[i])
                            older <= 1'b0;
                    end

                    assign ahead[8*i+j] = !older;
                    assign ahead[8*j+i] = older;
                end else if (i == j) begin : g_self
                    assign ahead[8*i+j] = 1'b0;
                end
            end
        end
    endgenerate

    // take the oldest first-issue request as lead, the next oldest as tail
    wire [7:0] first_lead;
    wire [7:0] first_tail;

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_rank
            wire [7:0] older_offers = ahead[8*i +: 8] & offer_first;

            assign first_lead[i] = offer_first[i] & (older_offers == 8'd0);
            assign first_tail[i] = offer_first[i] & (older_offers != 8'd0) & !two_of(older_offers);
        end
    endgenerate

    // A first-issue lead is paired with the next oldest first-issue
    // request, else with a class 3 single. A class 3 lead is paired with
    // class 2 first. No pair is formed while the second select copies a
    // write beat, and the flit then masks that beat out of half 1. A beat
    // is therefore copied only when no first-issue request would take half
    // 1, on class 3's turn, or while no flit can be sent, so that it costs
    // first-issue requests no more than a class 3 lead does.
    wire first_takes_second = (!lead_other & two_first) | (lead_other & !lead_write & first_any);
    wire collect = collect_want & (other_turn | !first_takes_second | !credit_ok);

    wire pair_first_tail = !collect & !lead_other & two_first;
    wire pair_single_lead = !collect & !lead_other & !two_first & single_any;
    wire pair_first_lead = !collect & lead_other & !lead_write & first_any;
    wire pair_single_tail = !collect & lead_other & !lead_write & !first_any & two_single;

    assign send = credit_ok & (first_any | other_any);

    // take the chosen requests
    wire [7:0] first_taken = (first_lead & {8{!lead_other | pair_first_lead}})
                           | (first_tail & {8{pair_first_tail}});
    wire [7:0] single_taken = (single_lead & {8{(lead_other & !lead_write) | pair_single_lead}})
                            | (single_tail & {8{pair_single_tail}});
    wire       write_taken = collect | (send & lead_write);
    wire       write_done = send & lead_write;

    assign first_pop = send ? first_taken : 8'd0;
    assign other_pop = (send ? single_taken : 8'd0) | (write_taken ? locked : 8'd0);

    // advance pointers and skip count
    always @(posedge clk) begin
        if (!rst_sync_n)
            other_previous <= 8'h80;
        else if (send & (single_taken != 8'd0))
            other_previous <= single_lead;
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            other_skips <= 2'd0;
        else if ((send & ((single_taken != 8'd0) | lead_write)) | (collect & other_turn))
            other_skips <= 2'd0;
        else if (send & (other_any | collect_want))
            other_skips <= other_skips + 2'd1;
    end

    // step through a write
    wire arm = !(write_armed | write_low | write_high) & (write_head != 8'd0);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            locked <= 8'd0;
            write_armed <= 1'b0;
            write_low <= 1'b0;
            write_high <= 1'b0;
        end else begin
            if (arm)
                locked <= head_pick;
            else if (write_done)
                locked <= 8'd0;
            write_armed <= arm | (write_armed & !collect);
            write_low <= (write_armed & collect) | (write_low & !collect);
            write_high <= (write_low & collect) | (write_high & !write_done);
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            write_previous <= 8'h80;
        else if (arm)
            write_previous <= head_pick;
    end

    // Restore the fixed fields of a first-issue half, whose valid bit is
    // set and whose reserved bits are zero.
    wire [1791:0] offer;

    generate
        for (k = 0; k < 8; k = k + 1) begin : g_offer
            wire [197:0] half = first_half[198*k +: 198];
            wire [223:0] first_beat = {16'd0, half[197:14], 7'd0, half[13:5], 2'd0, half[4:0], 1'b1};
            assign offer[224*k +: 224] = use_other[k] ? other_beat[224*k +: 224] : first_beat;
        end
    endgenerate

    // select lead and second
    wire [7:0] lead_pick = (locked & {8{lead_write}})
                         | (single_lead & {8{lead_other & !lead_write}})
                         | (first_lead & {8{!lead_other}});
    wire [7:0] second_pick = (locked & {8{collect}})
                           | (first_tail & {8{pair_first_tail}})
                           | (single_lead & {8{pair_single_lead}})
                           | (first_lead & {8{pair_first_lead}})
                           | (single_tail & {8{pair_single_tail}});

    reg     [223:0] lead_half;
    reg     [223:0] second_half;
    integer         source;

    always @(*) begin
        lead_half = 224'd0;
        second_half = 224'd0;
        for (source = 0; source < 8; source = source + 1) begin
            lead_half = lead_half | (offer[224*source +: 224] & {224{lead_pick[source]}});
            second_half = second_half | (offer[224*source +: 224] & {224{second_pick[source]}});
        end
    end

    always @(posedge clk) begin
        if (write_armed & collect)
            staging[223:0] <= second_half;
    end

    always @(posedge clk) begin
        if (write_low & collect)
            staging[447:224] <= second_half;
    end

    // load the flit register
    // The flit is held inverted, so that the kit's flops, which have only
    // an inverted output, drive the port without an inverter.
    reg [639:0] flit_n;

    always @(posedge clk) begin
        if (!rst_sync_n)
            su_req_valid <= 1'b0;
        else
            su_req_valid <= send;
    end

    always @(posedge clk) begin
        if (send) begin
            if (lead_write)
                flit_n <= ~{lead_half[191:0], staging};
            else
                flit_n <= ~{96'd0, second_half & {224{!collect}}, 96'd0, lead_half};
        end
    end

    assign su_req_data = ~flit_n;

endmodule
