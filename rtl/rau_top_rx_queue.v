// Channel receive buffers

module rau_top_rx_queue #(
    parameter WIDTH = 64,
    parameter INDEX_BITS = 2
) (
    input  wire                              clk,
    input  wire                              rst_sync_n,
    input  wire                              in_valid,
    input  wire [WIDTH-1:0]                  in_data,
    output reg                               credit,
    output reg  [(1<<INDEX_BITS)-1:0]        live,
    output reg  [INDEX_BITS-1:0]             head,
    output wire [(1<<INDEX_BITS)*WIDTH-1:0]  slot_data,
    input  wire                              pop
);

    localparam DEPTH = 1 << INDEX_BITS;
    localparam COUNT_BITS = INDEX_BITS + 1;
    localparam [INDEX_BITS-1:0] STEP = 1;
    localparam [COUNT_BITS-1:0] ONE = 1;
    localparam [COUNT_BITS-1:0] FULL = DEPTH;

    // Every transfer is written straight into the buffer that the tail
    // points at. The credits keep that buffer free.
    reg [INDEX_BITS-1:0] tail;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_slot
            localparam [INDEX_BITS-1:0] POSITION = i;
            reg [WIDTH-1:0] data;
            wire write = in_valid & (tail == POSITION);
            wire free = pop & (head == POSITION);

            always @(posedge clk) begin
                if (write)
                    data <= in_data;
            end

            always @(posedge clk) begin
                if (!rst_sync_n)
                    live[i] <= 1'b0;
                else if (write)
                    live[i] <= 1'b1;
                else if (free)
                    live[i] <= 1'b0;
            end

            assign slot_data[i*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // advance the pointers
    always @(posedge clk) begin
        if (!rst_sync_n)
            tail <= {INDEX_BITS{1'b0}};
        else if (in_valid)
            tail <= tail + STEP;
    end

    always @(posedge clk) begin
        if (!rst_sync_n)
            head <= {INDEX_BITS{1'b0}};
        else if (pop)
            head <= head + STEP;
    end

    // return credits per freed buffer
    reg  [COUNT_BITS-1:0] owed;
    wire give = owed != {COUNT_BITS{1'b0}};

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            owed <= FULL;
            credit <= 1'b0;
        end else begin
            credit <= give;
            if (give & !pop)
                owed <= owed - ONE;
            else if (pop & !give)
                owed <= owed + ONE;
        end
    end

endmodule
