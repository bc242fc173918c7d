// Round-robin pick

module rau_top_round_robin #(
    parameter N = 8,
    parameter LAST = 0
) (
    input  wire [N-1:0] request,
    input  wire [N-1:0] previous,
    output wire [N-1:0] pick
);

    // The order starts after the one-hot previous grant. Request i wins
    // when no request ranks ahead of it, or behind it for LAST. The masks
    // of positions that rank ahead depend on previous only, so they are
    // ready before the requests.
    genvar i;
    genvar j;
    genvar p;
    generate
        for (i = 0; i < N; i = i + 1) begin : g_pick
            wire [N-1:0] ahead;

            for (j = 0; j < N; j = j + 1) begin : g_rank
                wire [N-1:0] term;

                for (p = 0; p < N; p = p + 1) begin : g_previous
                    localparam RANK_I = (i - p - 1 + 2 * N) % N;
                    localparam RANK_J = (j - p - 1 + 2 * N) % N;
                    localparam BEATS = LAST ? (RANK_J > RANK_I) : (RANK_J < RANK_I);

                    if (BEATS) begin : g_term
                        assign term[p] = previous[p];
                    end else begin : g_none
                        assign term[p] = 1'b0;
                    end
                end

                assign ahead[j] = term != {N{1'b0}};
            end

            assign pick[i] = request[i] & ((request & ahead) == {N{1'b0}});
        end
    endgenerate

endmodule
