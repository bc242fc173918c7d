// Round-robin pick

module rau_top_round_robin #(
    parameter N = 8,
    parameter LAST = 0
) (
    input  wire [N-1:0] request,
    input  wire [N-1:0] previous,
    output wire [N-1:0] pick
);

    // order positions after previous grant
    wire [N-1:0] after;

    genvar i;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_after
            assign after[i] = (previous[i:0] != {(i+1){1'b0}}) & !previous[i];
        end
    endgenerate

    wire [N-1:0] upper = request & after;
    wire [N-1:0] lower = request & ~after;
    wire [N-1:0] upper_pick;
    wire [N-1:0] lower_pick;

    // pick in both groups
    generate
        if (LAST == 0) begin : g_first
            assign upper_pick[0] = upper[0];
            assign lower_pick[0] = lower[0];

            for (i = 1; i < N; i = i + 1) begin : g_pick
                assign upper_pick[i] = upper[i] & (upper[i-1:0] == {i{1'b0}});
                assign lower_pick[i] = lower[i] & (lower[i-1:0] == {i{1'b0}});
            end

            assign pick = (upper != {N{1'b0}}) ? upper_pick : lower_pick;
        end else begin : g_last
            assign upper_pick[N-1] = upper[N-1];
            assign lower_pick[N-1] = lower[N-1];

            for (i = 0; i < N - 1; i = i + 1) begin : g_pick
                assign upper_pick[i] = upper[i] & (upper[N-1:i+1] == {(N-1-i){1'b0}});
                assign lower_pick[i] = lower[i] & (lower[N-1:i+1] == {(N-1-i){1'b0}});
            end

            assign pick = (lower != {N{1'b0}}) ? lower_pick : upper_pick;
        end
    endgenerate

endmodule
