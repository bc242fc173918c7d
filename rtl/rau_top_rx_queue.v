// Channel receive buffers

module rau_top_rx_queue #(
    parameter WIDTH = 64,
    parameter DEPTH = 4,
    parameter LINE_LSB = -1
) (
    input  wire                 clk,
    input  wire                 rst_sync_n,
    input  wire                 in_valid,
    input  wire [WIDTH-1:0]     in_data,
    output reg                  credit,
    output reg  [DEPTH-1:0]     live,
    output reg  [DEPTH-1:0]     head,
    output reg  [WIDTH-1:0]     head_data,
    output wire [3*DEPTH-1:0]   slot_slice,
    input  wire                 pop
);

    localparam COUNT_BITS = $clog2(DEPTH + 1);
    localparam [COUNT_BITS-1:0] ONE = 1;
    localparam [COUNT_BITS-1:0] FULL = DEPTH;

    // fold the line address into a slice number
    function [2:0] hash;
        input [41:0] line;
        integer group;
        begin
            hash = 3'd0;
            for (group = 0; group < 14; group = group + 1)
                hash = hash ^ line[3*group +: 3];
        end
    endfunction

    // Every transfer is written straight into the buffer that the one-hot
    // tail names. The credits keep that buffer free.
    reg  [DEPTH-1:0]       tail;
    wire [DEPTH*WIDTH-1:0] slots;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_slot
            reg [WIDTH-1:0] data;

            always @(posedge clk) begin
                if (in_valid & tail[i])
                    data <= in_data;
            end

            always @(posedge clk) begin
                if (!rst_sync_n)
                    live[i] <= 1'b0;
                else if (in_valid & tail[i])
                    live[i] <= 1'b1;
                else if (pop & head[i])
                    live[i] <= 1'b0;
            end

            assign slots[i*WIDTH +: WIDTH] = data;

            // hash the buffered line
            if (LINE_LSB >= 0) begin : g_hash
                assign slot_slice[3*i +: 3] = hash(data[LINE_LSB +: 42]);
            end else begin : g_no_hash
                assign slot_slice[3*i +: 3] = 3'd0;
            end
        end
    endgenerate

    // rotate the pointers
    always @(posedge clk) begin
        if (!rst_sync_n)
            tail <= {{(DEPTH-1){1'b0}}, 1'b1};
        else if (in_valid)
            tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            head <= {{(DEPTH-1){1'b0}}, 1'b1};
        else if (pop)
            head <= {head[DEPTH-2:0], head[DEPTH-1]};
    end

    // select the head
    integer slot;

    always @(*) begin
        head_data = {WIDTH{1'b0}};
        for (slot = 0; slot < DEPTH; slot = slot + 1)
            head_data = head_data | (slots[slot*WIDTH +: WIDTH] & {WIDTH{head[slot]}});
    end

    // Return the credit of a freed buffer in the next cycle. Credits still
    // owed from reset go out one a cycle, and a pop in the same cycle keeps
    // the count.
    reg  [COUNT_BITS-1:0] owed;
    wire spare = owed != {COUNT_BITS{1'b0}};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            owed <= FULL;
            credit <= 1'b0;
        end else begin
            credit <= spare | pop;
            if (spare & !pop)
                owed <= owed - ONE;
        end
    end

endmodule
