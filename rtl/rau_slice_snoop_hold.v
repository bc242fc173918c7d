// Slice snoop-hold queue
module rau_slice_snoop_hold (
    input clk,
    input reset_n,

    input take,
    input push,
    input [9:0] push_tag,
    input [5:0] push_slot,
    input retire,
    input [5:0] retire_slot,

    output full,
    output full_next,
    output empty,
    output answer_valid,
    output reg [9:0] answer_tag,
    input answer_taken
);

    wire [3:0] valid;
    wire [3:0] released;
    wire [3:0] answerable_next;
    wire [3:0] answer_grant;
    wire [39:0] tag_flat;
    wire [1:0] answer_index;

    // Push into the lowest empty place, answer the lowest released one
    wire [3:0] open = ~valid;
    wire [3:0] open_grant = open & ~{|open[2:0], |open[1:0], open[0], 1'b0};

    rau_slice_priority #(
        .WIDTH  (4),
        .LEVELS (2)
    ) u_answer_pick (
        .request (valid & released),
        .any     (),
        .grant   (answer_grant)
    );

    rau_slice_encode #(
        .WIDTH       (4),
        .INDEX_WIDTH (2)
    ) u_answer_index (
        .one_hot (answer_grant),
        .index   (answer_index)
    );

    genvar place;
    generate
        for (place = 0; place < 4; place = place + 1) begin : held_snoop
            reg valid_q;
            reg released_q;
            reg [9:0] tag_q;
            reg [5:0] slot_q;

            wire push_here = push && open_grant[place];

            always @(posedge clk) begin
                if (!reset_n)
                    valid_q <= 1'b0;
                else if (push_here)
                    valid_q <= 1'b1;
                else if (answer_taken && answer_grant[place])
                    valid_q <= 1'b0;
            end

            // Release the place when an advance frees the slot that was the
            // entry's tail when the snoop was held. Operations that join the
            // entry later do not hold it. A slot is handed out again only
            // after the advance that frees it, so the compare is exact.
            always @(posedge clk) begin
                if (!reset_n)
                    released_q <= 1'b0;
                else if (push_here)
                    released_q <= 1'b0;
                else if (retire && valid_q && slot_q == retire_slot)
                    released_q <= 1'b1;
            end

            // Load the snoop into the open place on every take, hit or not.
            // The place stays empty without a hit, and its clock gate then
            // waits only for the take, not for the table's line compare.
            wire load_here = take && open_grant[place];

            always @(posedge clk) begin
                if (load_here) begin
                    tag_q <= push_tag;
                    slot_q <= push_slot;
                end
            end

            // Find whether the place has an answer in the next cycle. A place
            // that is pushed now has none then, so the late push stays out.
            wire leaves = answer_taken && answer_grant[place];
            wire releases = retire && slot_q == retire_slot;

            assign answerable_next[place] = valid_q && !leaves && (released_q || releases);
            assign valid[place] = valid_q;
            assign released[place] = released_q;
            assign tag_flat[place*10 +: 10] = tag_q;
        end
    endgenerate

    always @(*) begin
        case (answer_index)
            2'd0: answer_tag = tag_flat[9:0];
            2'd1: answer_tag = tag_flat[19:10];
            2'd2: answer_tag = tag_flat[29:20];
            default: answer_tag = tag_flat[39:30];
        endcase
    end

    // Register whether any place has an answer, because the up-link's class
    // pick and the table's readiness start from it
    reg answer_valid_q;

    always @(posedge clk) begin
        if (!reset_n)
            answer_valid_q <= 1'b0;
        else
            answer_valid_q <= |answerable_next;
    end

    assign answer_valid = answer_valid_q;

    // Register fullness as if every snoop taken were pushed. A snoop that
    // finds no entry is not pushed, but its RSP_I then holds the next snoop
    // back for a cycle anyway, and fullness is exact again after that.
    wire [3:0] leaving = answer_taken ? answer_grant : 4'b0;
    wire [3:0] arriving = take ? open_grant : 4'b0;
    reg full_q;

    always @(posedge clk) begin
        if (!reset_n)
            full_q <= 1'b0;
        else
            full_q <= full_next;
    end

    assign full_next = ((valid & ~leaving) | arriving) == 4'b1111;

    assign full = full_q;
    assign empty = valid == 4'b0;

endmodule
