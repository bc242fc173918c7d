// Slice down-link receive
module rau_slice_link_rx (
    input clk,
    input reset_n,

    input dn_valid,
    input [1:0] dn_class,
    input [223:0] dn_data,
    output reg [3:0] dn_credit,

    output request_valid,
    output [207:0] request_data,
    input request_pop,

    output writeback_valid,
    output [41:0] writeback_line,
    output [9:0] writeback_tag,
    output [511:0] writeback_data,
    input writeback_pop,

    output snoop_valid,
    output [41:0] snoop_line,
    output [9:0] snoop_tag,
    input snoop_pop,

    output response_valid,
    output [3:0] response_opcode,
    output [5:0] response_entry,
    output [63:0] response_value,
    output [511:0] response_data,
    input response_pop,

    output empty
);

    localparam [3:0] OP_READ = 4'd10;

    // Capture the beat
    reg beat_valid_q;
    reg [1:0] beat_class_q;
    reg [223:0] beat_data_q;

    always @(posedge clk) begin
        if (!reset_n)
            beat_valid_q <= 1'b0;
        else
            beat_valid_q <= dn_valid;
    end

    always @(posedge clk) begin
        if (dn_valid) begin
            beat_class_q <= dn_class;
            beat_data_q <= dn_data;
        end
    end

    wire request_beat = beat_valid_q && beat_class_q == 2'd0;
    wire writeback_beat = beat_valid_q && beat_class_q == 2'd1;
    wire snoop_beat = beat_valid_q && beat_class_q == 2'd2;
    wire response_beat = beat_valid_q && beat_class_q == 2'd3;

    // Buffer requests without the reserved bits 7:5. Let the table take a
    // request straight from the capture register when the buffer is empty,
    // which keeps the miss path at one cycle here.
    wire [207:0] request_beat_data = {beat_data_q[210:8], beat_data_q[4:0]};
    reg [207:0] request_first_q;
    reg [207:0] request_second_q;
    reg request_read_q;
    reg request_write_q;
    reg [1:0] request_count_q;

    wire request_stored = request_count_q != 2'd0;
    wire request_push = request_beat && (request_stored || !request_pop);
    wire request_drain = request_pop && request_stored;

    assign request_valid = request_stored || request_beat;
    assign request_data = !request_stored ? request_beat_data :
                          request_read_q ? request_second_q : request_first_q;

    always @(posedge clk) begin
        if (request_push && !request_write_q)
            request_first_q <= request_beat_data;
    end

    always @(posedge clk) begin
        if (request_push && request_write_q)
            request_second_q <= request_beat_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            request_read_q <= 1'b0;
            request_write_q <= 1'b0;
            request_count_q <= 2'd0;
        end else begin
            if (request_push)
                request_write_q <= !request_write_q;
            if (request_drain)
                request_read_q <= !request_read_q;
            request_count_q <= request_count_q + {1'b0, request_push} - {1'b0, request_drain};
        end
    end

    // Collect one three-beat writeback
    reg [211:0] writeback_first_q;
    reg [223:0] writeback_second_q;
    reg [127:0] writeback_third_q;
    reg [1:0] writeback_count_q;

    always @(posedge clk) begin
        if (writeback_beat && writeback_count_q == 2'd0)
            writeback_first_q <= {beat_data_q[223:64], beat_data_q[51:0]};
    end

    always @(posedge clk) begin
        if (writeback_beat && writeback_count_q == 2'd1)
            writeback_second_q <= beat_data_q;
    end

    always @(posedge clk) begin
        if (writeback_beat && writeback_count_q == 2'd2)
            writeback_third_q <= beat_data_q[127:0];
    end

    always @(posedge clk) begin
        if (!reset_n)
            writeback_count_q <= 2'd0;
        else if (writeback_pop)
            writeback_count_q <= 2'd0;
        else if (writeback_beat)
            writeback_count_q <= writeback_count_q + 2'd1;
    end

    assign writeback_valid = writeback_count_q == 2'd3;
    assign writeback_line = writeback_first_q[41:0];
    assign writeback_tag = writeback_first_q[51:42];
    assign writeback_data = {writeback_third_q, writeback_second_q, writeback_first_q[211:52]};

    // Buffer snoops
    reg [51:0] snoop_first_q;
    reg [51:0] snoop_second_q;
    reg snoop_read_q;
    reg snoop_write_q;
    reg [1:0] snoop_count_q;

    always @(posedge clk) begin
        if (snoop_beat && !snoop_write_q)
            snoop_first_q <= beat_data_q[51:0];
    end

    always @(posedge clk) begin
        if (snoop_beat && snoop_write_q)
            snoop_second_q <= beat_data_q[51:0];
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            snoop_read_q <= 1'b0;
            snoop_write_q <= 1'b0;
            snoop_count_q <= 2'd0;
        end else begin
            if (snoop_beat)
                snoop_write_q <= !snoop_write_q;
            if (snoop_pop)
                snoop_read_q <= !snoop_read_q;
            snoop_count_q <= snoop_count_q + {1'b0, snoop_beat} - {1'b0, snoop_pop};
        end
    end

    wire [51:0] snoop_head = snoop_read_q ? snoop_second_q : snoop_first_q;

    assign snoop_valid = snoop_count_q != 2'd0;
    assign snoop_line = snoop_head[41:0];
    assign snoop_tag = snoop_head[51:42];

    // Ring four response beats
    reg [1:0] response_read_q;
    reg [1:0] response_write_q;
    reg [2:0] response_count_q;
    wire [4*224-1:0] response_ring;

    genvar position;
    generate
        for (position = 0; position < 4; position = position + 1) begin : response_beat_buffer
            localparam [1:0] INDEX = position;
            reg [223:0] beat_q;

            always @(posedge clk) begin
                if (response_beat && response_write_q == INDEX)
                    beat_q <= beat_data_q;
            end

            assign response_ring[position*224 +: 224] = beat_q;
        end
    endgenerate

    wire [1:0] response_second = response_read_q + 2'd1;
    wire [1:0] response_third = response_read_q + 2'd2;
    wire [4*170-1:0] response_heads;
    wire [4*128-1:0] response_tails;
    wire [9:0] response_header;
    wire [159:0] response_head;
    wire [223:0] response_middle;
    wire [127:0] response_tail;

    generate
        for (position = 0; position < 4; position = position + 1) begin : response_part
            assign response_heads[position*170 +: 170] = {response_ring[position*224+64 +: 160],
                                                          response_ring[position*224 +: 10]};
            assign response_tails[position*128 +: 128] = response_ring[position*224 +: 128];
        end
    endgenerate

    rau_slice_select #(
        .WIDTH       (170),
        .INDEX_WIDTH (2)
    ) u_head_select (
        .words (response_heads),
        .index (response_read_q),
        .word  ({response_head, response_header})
    );

    rau_slice_select #(
        .WIDTH       (224),
        .INDEX_WIDTH (2)
    ) u_middle_select (
        .words (response_ring),
        .index (response_second),
        .word  (response_middle)
    );

    rau_slice_select #(
        .WIDTH       (128),
        .INDEX_WIDTH (2)
    ) u_tail_select (
        .words (response_tails),
        .index (response_third),
        .word  (response_tail)
    );

    wire response_line = response_header[3:0] == OP_READ;
    wire [2:0] response_length = response_line ? 3'd3 : 3'd1;
    wire [2:0] response_drain = response_pop ? response_length : 3'd0;

    assign response_valid = response_count_q != 3'd0 && response_count_q >= response_length;
    assign response_opcode = response_header[3:0];
    assign response_entry = response_header[9:4];
    assign response_value = response_head[63:0];
    assign response_data = {response_tail, response_middle, response_head};

    always @(posedge clk) begin
        if (!reset_n) begin
            response_read_q <= 2'd0;
            response_write_q <= 2'd0;
            response_count_q <= 3'd0;
        end else begin
            if (response_beat)
                response_write_q <= response_write_q + 2'd1;
            response_read_q <= response_read_q + response_drain[1:0];
            response_count_q <= response_count_q + {2'b0, response_beat} - response_drain;
        end
    end

    // Return credits, one pulse a cycle on each class
    reg [1:0] request_owed_q;
    reg [1:0] writeback_owed_q;
    reg [1:0] snoop_owed_q;
    reg [2:0] response_owed_q;

    wire [2:0] request_total = {1'b0, request_owed_q} + {2'b0, request_pop};
    wire [2:0] writeback_total = {1'b0, writeback_owed_q} + (writeback_pop ? 3'd3 : 3'd0);
    wire [2:0] snoop_total = {1'b0, snoop_owed_q} + {2'b0, snoop_pop};
    wire [3:0] response_total = {1'b0, response_owed_q} + {1'b0, response_drain};

    wire [3:0] credit_next = {response_total != 4'd0, snoop_total != 3'd0,
                              writeback_total != 3'd0, request_total != 3'd0};

    // Start with one credit per buffered beat
    always @(posedge clk) begin
        if (!reset_n) begin
            request_owed_q <= 2'd2;
            writeback_owed_q <= 2'd3;
            snoop_owed_q <= 2'd2;
            response_owed_q <= 3'd4;
            dn_credit <= 4'b0;
        end else begin
            request_owed_q <= request_total[1:0] - {1'b0, credit_next[0]};
            writeback_owed_q <= writeback_total[1:0] - {1'b0, credit_next[1]};
            snoop_owed_q <= snoop_total[1:0] - {1'b0, credit_next[2]};
            response_owed_q <= response_total[2:0] - {2'b0, credit_next[3]};
            dn_credit <= credit_next;
        end
    end

    assign empty = !beat_valid_q && !request_stored && writeback_count_q == 2'd0 &&
                   !snoop_valid && response_count_q == 3'd0 &&
                   request_owed_q == 2'd0 && writeback_owed_q == 2'd0 &&
                   snoop_owed_q == 2'd0 && response_owed_q == 3'd0;

endmodule
