// Slice pending table
module rau_slice_pending #(
    parameter ENTRIES = 37
) (
    input clk,
    input reset_n,

    input [41:0] request_line,
    input [41:0] other_line,
    input match_other,
    output match_hit,
    output reg [5:0] match_tail,
    output other_match_hit,
    output reg [5:0] other_tail,
    output free_any,
    output [5:0] free_index,

    input load,
    input [5:0] allocate_slot,
    input [2:0] allocate_state,
    input queue,
    input cancel,
    input [5:0] append_slot,
    input advance,
    input head_write,
    input [5:0] head_index,
    input [5:0] head_slot,
    input [4:0] state_write,
    input [29:0] state_index,
    input [14:0] state_value,

    input [5:0] lookup_index,
    output lookup_waiting,
    output [5:0] lookup_head,

    output issue_any,
    output [5:0] issue_index,
    output reg [5:0] issue_head,
    output reply_any,
    output [5:0] reply_index,
    output reg [5:0] reply_head,
    output next_any,
    output [5:0] next_index,
    output reg [5:0] next_head,
    output reg next_last,

    output any_valid
);

    localparam [2:0] WAIT = 3'd0;
    localparam [2:0] ISSUE = 3'd1;
    localparam [2:0] REPLY = 3'd2;
    localparam [2:0] NEXT = 3'd3;
    localparam [2:0] BUSY = 3'd4;

    wire [ENTRIES-1:0] valid;
    wire [ENTRIES-1:0] hit;
    wire [ENTRIES-1:0] request_hit;
    wire [ENTRIES-1:0] other_hit;
    wire [ENTRIES-1:0] waiting;
    wire [ENTRIES-1:0] issuing;
    wire [ENTRIES-1:0] replying;
    wire [ENTRIES-1:0] finished;
    wire [ENTRIES-1:0] single;
    wire [ENTRIES*6-1:0] head_flat;
    wire [ENTRIES*6-1:0] tail_flat;
    wire [ENTRIES-1:0] free_grant;
    wire [ENTRIES-1:0] issue_grant;
    wire [ENTRIES-1:0] reply_grant;
    wire [ENTRIES-1:0] next_grant;

    // Pick the lowest free entry
    rau_slice_priority #(
        .WIDTH  (ENTRIES),
        .LEVELS (6)
    ) u_free_pick (
        .request (~valid),
        .any     (free_any),
        .grant   (free_grant)
    );

    rau_slice_encode #(
        .WIDTH       (ENTRIES),
        .INDEX_WIDTH (6)
    ) u_free_index (
        .one_hot (free_grant),
        .index   (free_index)
    );

    // Match both lines against every entry, and select the event's hits
    // afterwards, so the event choice stays off the compare
    wire [41:0] match_line = match_other ? other_line : request_line;

    assign hit = match_other ? other_hit : request_hit;

    // Decode the write ports once for all entries. An advance uses the
    // pick's one-hot grant, which skips an encode and a decode.
    wire [ENTRIES-1:0] advance_select = advance ? next_grant : {ENTRIES{1'b0}};
    wire [ENTRIES-1:0] head_select = {{(ENTRIES-1){1'b0}}, head_write} << head_index;
    wire [ENTRIES-1:0] state_select0 = {{(ENTRIES-1){1'b0}}, state_write[0]} << state_index[5:0];
    wire [ENTRIES-1:0] state_select1 = {{(ENTRIES-1){1'b0}}, state_write[1]} << state_index[11:6];
    wire [ENTRIES-1:0] state_select2 = {{(ENTRIES-1){1'b0}}, state_write[2]} << state_index[17:12];
    wire [ENTRIES-1:0] state_select3 = {{(ENTRIES-1){1'b0}}, state_write[3]} << state_index[23:18];
    wire [ENTRIES-1:0] state_select4 = {{(ENTRIES-1){1'b0}}, state_write[4]} << state_index[29:24];

    // Keep each entry's state, line and list
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : table_entry
            reg valid_q;
            reg [41:0] line_q;
            reg [5:0] head_q;
            reg [5:0] tail_q;
            reg [2:0] state_q;

            // Load the lowest free entry in every cycle in which an event may
            // allocate. An entry that stays invalid ignores what it was loaded
            // with, so only valid_q waits for the match.
            wire load_here = load && free_grant[entry];
            wire allocate_here = queue && !match_hit && !cancel && free_grant[entry];
            wire append_here = queue && !cancel && hit[entry];

            always @(posedge clk) begin
                if (!reset_n)
                    valid_q <= 1'b0;
                else if (allocate_here)
                    valid_q <= 1'b1;
                else if (advance_select[entry] && single[entry])
                    valid_q <= 1'b0;
            end

            always @(posedge clk) begin
                if (load_here)
                    line_q <= match_line;
            end

            always @(posedge clk) begin
                if (load_here)
                    head_q <= allocate_slot;
                else if (head_select[entry])
                    head_q <= head_slot;
            end

            always @(posedge clk) begin
                if (load_here)
                    tail_q <= allocate_slot;
                else if (append_here)
                    tail_q <= append_slot;
            end

            always @(posedge clk) begin
                if (!reset_n)
                    state_q <= WAIT;
                else if (load_here)
                    state_q <= allocate_state;
                else if (advance_select[entry] && !single[entry])
                    state_q <= BUSY;
                else if (state_select0[entry])
                    state_q <= state_value[2:0];
                else if (state_select1[entry])
                    state_q <= state_value[5:3];
                else if (state_select2[entry])
                    state_q <= state_value[8:6];
                else if (state_select3[entry])
                    state_q <= state_value[11:9];
                else if (state_select4[entry])
                    state_q <= state_value[14:12];
            end

            assign valid[entry] = valid_q;
            assign request_hit[entry] = valid_q && line_q == request_line;
            assign other_hit[entry] = valid_q && line_q == other_line;
            assign waiting[entry] = valid_q && state_q == WAIT;
            assign issuing[entry] = valid_q && state_q == ISSUE;
            assign replying[entry] = valid_q && state_q == REPLY;
            assign finished[entry] = valid_q && state_q == NEXT;
            assign single[entry] = head_q == tail_q;
            assign head_flat[entry*6 +: 6] = head_q;
            assign tail_flat[entry*6 +: 6] = tail_q;
        end
    endgenerate

    // Select the hit's tail, at most one entry holds a line
    integer position;
    integer candidate;

    assign match_hit = match_other ? |other_hit : |request_hit;

    always @(*) begin
        match_tail = 6'd0;
        for (position = 0; position < ENTRIES; position = position + 1)
            if (hit[position])
                match_tail = match_tail | tail_flat[position*6 +: 6];
    end

    // Give the other line's hit and tail on their own. Snoops and parked
    // re-matches always match the other line, and taking their outcome from
    // here keeps the request's compare, which starts late at the link
    // receiver, off the park count and the snoop-hold queue.
    assign other_match_hit = |other_hit;

    always @(*) begin
        other_tail = 6'd0;
        for (position = 0; position < ENTRIES; position = position + 1)
            if (other_hit[position])
                other_tail = other_tail | tail_flat[position*6 +: 6];
    end

    // Look up a response by entry number
    wire [ENTRIES*7-1:0] lookup_flat;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : lookup_word
            assign lookup_flat[entry*7 +: 7] = {waiting[entry], head_flat[entry*6 +: 6]};
        end
    endgenerate

    rau_slice_select #(
        .WIDTH       (7),
        .INDEX_WIDTH (6)
    ) u_lookup (
        .words ({{(64-ENTRIES)*7{1'b0}}, lookup_flat}),
        .index (lookup_index),
        .word  ({lookup_waiting, lookup_head})
    );

    // Pick entries with work for the send path and for advancing
    rau_slice_priority #(
        .WIDTH  (ENTRIES),
        .LEVELS (6)
    ) u_issue_pick (
        .request (issuing),
        .any     (issue_any),
        .grant   (issue_grant)
    );

    rau_slice_encode #(
        .WIDTH       (ENTRIES),
        .INDEX_WIDTH (6)
    ) u_issue_index (
        .one_hot (issue_grant),
        .index   (issue_index)
    );

    rau_slice_priority #(
        .WIDTH  (ENTRIES),
        .LEVELS (6)
    ) u_reply_pick (
        .request (replying),
        .any     (reply_any),
        .grant   (reply_grant)
    );

    rau_slice_encode #(
        .WIDTH       (ENTRIES),
        .INDEX_WIDTH (6)
    ) u_reply_index (
        .one_hot (reply_grant),
        .index   (reply_index)
    );

    rau_slice_priority #(
        .WIDTH  (ENTRIES),
        .LEVELS (6)
    ) u_next_pick (
        .request (finished),
        .any     (next_any),
        .grant   (next_grant)
    );

    rau_slice_encode #(
        .WIDTH       (ENTRIES),
        .INDEX_WIDTH (6)
    ) u_next_index (
        .one_hot (next_grant),
        .index   (next_index)
    );

    always @(*) begin
        issue_head = 6'd0;
        reply_head = 6'd0;
        next_head = 6'd0;
        next_last = 1'b0;
        for (candidate = 0; candidate < ENTRIES; candidate = candidate + 1) begin
            if (issue_grant[candidate])
                issue_head = issue_head | head_flat[candidate*6 +: 6];
            if (reply_grant[candidate])
                reply_head = reply_head | head_flat[candidate*6 +: 6];
            if (next_grant[candidate]) begin
                next_head = next_head | head_flat[candidate*6 +: 6];
                next_last = next_last | single[candidate];
            end
        end
    end

    assign any_valid = |valid;

endmodule
