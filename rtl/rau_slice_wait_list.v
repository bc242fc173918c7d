// Slice same-line wait list
module rau_slice_wait_list (
    input clk,
    input reset_n,

    input link_write,
    input [5:0] link_slot,
    input [5:0] link_next,
    input link_read,
    input [5:0] link_read_slot,
    output [5:0] link_out,

    input park_push,
    input [5:0] park_push_slot,
    input park_read,
    input park_pop,
    output park_any,
    output [5:0] park_head
);

    // Chain parked requests through the same links
    reg [6:0] park_count_q;
    reg [5:0] park_head_q;
    reg [5:0] park_tail_q;

    assign park_any = park_count_q != 7'd0;
    assign park_head = park_head_q;

    always @(posedge clk) begin
        if (!reset_n)
            park_count_q <= 7'd0;
        else
            park_count_q <= park_count_q + {6'b0, park_push} - {6'b0, park_pop};
    end

    always @(posedge clk) begin
        if (park_push && !park_any)
            park_head_q <= park_push_slot;
        else if (park_pop)
            park_head_q <= link_out;
    end

    always @(posedge clk) begin
        if (park_push)
            park_tail_q <= park_push_slot;
    end

    // Register the SRAM port, so every access happens in the cycle after
    // its table event. One event a cycle keeps the accesses apart, and a
    // link written by one event is read at the earliest by the next.
    wire chain_write = park_push && park_any;
    reg enable_q;
    reg write_q;
    reg [5:0] address_q;
    reg [5:0] next_q;

    always @(posedge clk) begin
        if (!reset_n)
            enable_q <= 1'b0;
        else
            enable_q <= link_write || chain_write || link_read || park_read;
    end

    always @(posedge clk) begin
        if (link_write || chain_write || link_read || park_read) begin
            write_q <= link_write || chain_write;
            address_q <= link_write ? link_slot :
                         chain_write ? park_tail_q :
                         link_read ? link_read_slot : park_head_q;
            next_q <= link_write ? link_next : park_push_slot;
        end
    end

    wire [27:0] read_data;

    rau_sram_64x28 u_sram (
        .clk        (clk),
        .enable     (enable_q),
        .write      (write_q),
        .address    (address_q),
        .write_data ({22'b0, next_q}),
        .read_data  (read_data)
    );

    assign link_out = read_data[5:0];

endmodule
