// Remote atomic conversion unit

module rau_top (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         host_req_valid,
    input  wire [191:0] host_req_data,
    output wire         host_req_credit,

    input  wire         host_wb_valid,
    input  wire [575:0] host_wb_data,
    output wire         host_wb_credit,

    input  wire         host_snp_valid,
    input  wire [63:0]  host_snp_data,
    output wire         host_snp_credit,

    output wire         host_rsp_valid,
    output wire [575:0] host_rsp_data,
    input  wire         host_rsp_credit,

    output wire         host_snprsp_valid,
    output wire [15:0]  host_snprsp_data,
    input  wire         host_snprsp_credit,

    output wire         su_req_valid,
    output wire [639:0] su_req_data,
    input  wire         su_req_credit,

    input  wire         su_rsp_valid,
    input  wire [575:0] su_rsp_data,
    output wire         su_rsp_credit,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // control clocks and resets
    wire       rst_sync_n;
    wire       partner_rst_n;
    wire [7:0] slice_rst_n;
    wire [7:0] slice_ready;
    wire [7:0] slice_clk;
    wire [7:0] idle_req;
    wire [7:0] dn_open;

    rau_top_clock_reset u_clock_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .idle_req      (idle_req),
        .dn_open       (dn_open),
        .rst_sync_n    (rst_sync_n),
        .partner_rst_n (partner_rst_n),
        .slice_rst_n   (slice_rst_n),
        .slice_ready   (slice_ready),
        .slice_clk     (slice_clk)
    );

    // receive host channels
    wire         req_valid;
    wire [191:0] req_message;
    wire [3:0]   req_head;
    wire [243:0] req_fields;
    wire [3:0]   req_written;
    wire [60:0]  req_in_field;
    wire [2:0]   req_slice;
    wire         req_clear;
    wire         req_before_snp;
    wire         req_pop;
    wire         wb_valid;
    wire [575:0] wb_message;
    wire [2:0]   wb_slice;
    wire         wb_before_snp;
    wire         wb_pop;
    wire         snp_valid;
    wire [63:0]  snp_message;
    wire [2:0]   snp_slice;
    wire         snp_pop;

    rau_top_host_rx u_host_rx (
        .clk             (clk),
        .rst_sync_n      (rst_sync_n),
        .host_req_valid  (host_req_valid),
        .host_req_data   (host_req_data),
        .host_req_credit (host_req_credit),
        .host_wb_valid   (host_wb_valid),
        .host_wb_data    (host_wb_data),
        .host_wb_credit  (host_wb_credit),
        .host_snp_valid  (host_snp_valid),
        .host_snp_data   (host_snp_data),
        .host_snp_credit (host_snp_credit),
        .req_valid       (req_valid),
        .req_message     (req_message),
        .req_head        (req_head),
        .req_fields      (req_fields),
        .req_written     (req_written),
        .req_in_field    (req_in_field),
        .req_slice       (req_slice),
        .req_clear       (req_clear),
        .req_before_snp  (req_before_snp),
        .req_pop         (req_pop),
        .wb_valid        (wb_valid),
        .wb_message      (wb_message),
        .wb_slice        (wb_slice),
        .wb_before_snp   (wb_before_snp),
        .wb_pop          (wb_pop),
        .snp_valid       (snp_valid),
        .snp_message     (snp_message),
        .snp_slice       (snp_slice),
        .snp_pop         (snp_pop)
    );

    // receive scale-up responses
    wire         rsp_valid;
    wire [575:0] rsp_message;
    wire [7:0]   rsp_target;
    wire         rsp_line;
    wire         rsp_pop;

    rau_top_su_rx u_su_rx (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .su_rsp_valid  (su_rsp_valid),
        .su_rsp_data   (su_rsp_data),
        .su_rsp_credit (su_rsp_credit),
        .rsp_valid     (rsp_valid),
        .rsp_message   (rsp_message),
        .rsp_target    (rsp_target),
        .rsp_line      (rsp_line),
        .rsp_pop       (rsp_pop)
    );

    // decode windows and configuration packets
    wire       req_forward;
    wire       own_push;
    wire       req_own;
    wire       req_error;
    wire [9:0] req_node;
    wire [8:0] req_native;
    wire       req_taken;
    wire       own_room;

    rau_top_config u_config (
        .clk        (clk),
        .rst_sync_n (rst_sync_n),
        .head_valid (req_valid),
        .head       (req_head),
        .slots      (req_fields),
        .written    (req_written),
        .arriving   (req_in_field),
        .opcode     (req_message[3:0]),
        .settings   (req_message[127:64]),
        .own_taken  (own_push),
        .forward    (req_forward),
        .own        (req_own),
        .own_error  (req_error),
        .node       (req_node),
        .native     (req_native)
    );

    assign own_push = req_own & own_room;

    assign req_pop = req_taken | own_push;

    // send to the slices
    wire [15:0]   dn_class;
    wire [7:0]    dn_valid;
    wire [1791:0] dn_data;
    wire [31:0]   dn_credit;

    rau_top_downlink u_downlink (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .req_present    (req_valid),
        .req_valid      (req_forward & req_clear),
        .req_slice      (req_slice),
        .req_beat       ({13'd0, req_native, req_node, req_message}),
        .req_before_snp (req_before_snp),
        .req_taken      (req_taken),
        .snp_valid      (snp_valid),
        .snp_slice      (snp_slice),
        .snp_message    (snp_message),
        .snp_taken      (snp_pop),
        .wb_valid       (wb_valid),
        .wb_slice       (wb_slice),
        .wb_message     (wb_message),
        .wb_before_snp  (wb_before_snp),
        .wb_done        (wb_pop),
        .rsp_valid      (rsp_valid),
        .rsp_target     (rsp_target),
        .rsp_message    (rsp_message),
        .rsp_line       (rsp_line),
        .rsp_done       (rsp_pop),
        .dn_open        (dn_open),
        .dn_valid       (dn_valid),
        .dn_class       (dn_class),
        .dn_data        (dn_data),
        .dn_credit      (dn_credit)
    );

    // connect slices
    wire [7:0]    up_valid;
    wire [15:0]   up_class;
    wire [1791:0] up_data;
    wire [31:0]   up_credit;
    wire [7:0]    rsp_credit;
    wire [7:0]    snprsp_credit;
    wire [7:0]    first_credit;
    wire [7:0]    other_credit;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_credit
            assign up_credit[4*k +: 4] = {other_credit[k], first_credit[k], snprsp_credit[k], rsp_credit[k]};
        end
    endgenerate

    assign scan_out[7:0] = 8'd0;

    // Slice scan chains, passed through only while scan_en is high.
    // In functional operation the slice chains then take no value from scan_in and drive
    // scan_out low, so the wires between the far slices and the test pins carry no
    // functional path.
    wire [31:0] slice_scan_in;
    wire [31:0] slice_scan_out;
    assign slice_scan_in = scan_in[39:8] & {32{scan_en}};
    assign scan_out[39:8] = slice_scan_out & {32{scan_en}};

    rau_slice u_slice0 (
        .clk       (slice_clk[0]),
        .rst_n     (slice_rst_n[0]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[3:0]),
        .scan_out  (slice_scan_out[3:0]),
        .dn_valid  (dn_valid[0]),
        .dn_class  (dn_class[1:0]),
        .dn_data   (dn_data[223:0]),
        .dn_credit (dn_credit[3:0]),
        .up_valid  (up_valid[0]),
        .up_class  (up_class[1:0]),
        .up_data   (up_data[223:0]),
        .up_credit (up_credit[3:0]),
        .idle_req  (idle_req[0])
    );

    rau_slice u_slice1 (
        .clk       (slice_clk[1]),
        .rst_n     (slice_rst_n[1]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[7:4]),
        .scan_out  (slice_scan_out[7:4]),
        .dn_valid  (dn_valid[1]),
        .dn_class  (dn_class[3:2]),
        .dn_data   (dn_data[447:224]),
        .dn_credit (dn_credit[7:4]),
        .up_valid  (up_valid[1]),
        .up_class  (up_class[3:2]),
        .up_data   (up_data[447:224]),
        .up_credit (up_credit[7:4]),
        .idle_req  (idle_req[1])
    );

    rau_slice u_slice2 (
        .clk       (slice_clk[2]),
        .rst_n     (slice_rst_n[2]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[11:8]),
        .scan_out  (slice_scan_out[11:8]),
        .dn_valid  (dn_valid[2]),
        .dn_class  (dn_class[5:4]),
        .dn_data   (dn_data[671:448]),
        .dn_credit (dn_credit[11:8]),
        .up_valid  (up_valid[2]),
        .up_class  (up_class[5:4]),
        .up_data   (up_data[671:448]),
        .up_credit (up_credit[11:8]),
        .idle_req  (idle_req[2])
    );

    rau_slice u_slice3 (
        .clk       (slice_clk[3]),
        .rst_n     (slice_rst_n[3]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[15:12]),
        .scan_out  (slice_scan_out[15:12]),
        .dn_valid  (dn_valid[3]),
        .dn_class  (dn_class[7:6]),
        .dn_data   (dn_data[895:672]),
        .dn_credit (dn_credit[15:12]),
        .up_valid  (up_valid[3]),
        .up_class  (up_class[7:6]),
        .up_data   (up_data[895:672]),
        .up_credit (up_credit[15:12]),
        .idle_req  (idle_req[3])
    );

    rau_slice u_slice4 (
        .clk       (slice_clk[4]),
        .rst_n     (slice_rst_n[4]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[19:16]),
        .scan_out  (slice_scan_out[19:16]),
        .dn_valid  (dn_valid[4]),
        .dn_class  (dn_class[9:8]),
        .dn_data   (dn_data[1119:896]),
        .dn_credit (dn_credit[19:16]),
        .up_valid  (up_valid[4]),
        .up_class  (up_class[9:8]),
        .up_data   (up_data[1119:896]),
        .up_credit (up_credit[19:16]),
        .idle_req  (idle_req[4])
    );

    rau_slice u_slice5 (
        .clk       (slice_clk[5]),
        .rst_n     (slice_rst_n[5]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[23:20]),
        .scan_out  (slice_scan_out[23:20]),
        .dn_valid  (dn_valid[5]),
        .dn_class  (dn_class[11:10]),
        .dn_data   (dn_data[1343:1120]),
        .dn_credit (dn_credit[23:20]),
        .up_valid  (up_valid[5]),
        .up_class  (up_class[11:10]),
        .up_data   (up_data[1343:1120]),
        .up_credit (up_credit[23:20]),
        .idle_req  (idle_req[5])
    );

    rau_slice u_slice6 (
        .clk       (slice_clk[6]),
        .rst_n     (slice_rst_n[6]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[27:24]),
        .scan_out  (slice_scan_out[27:24]),
        .dn_valid  (dn_valid[6]),
        .dn_class  (dn_class[13:12]),
        .dn_data   (dn_data[1567:1344]),
        .dn_credit (dn_credit[27:24]),
        .up_valid  (up_valid[6]),
        .up_class  (up_class[13:12]),
        .up_data   (up_data[1567:1344]),
        .up_credit (up_credit[27:24]),
        .idle_req  (idle_req[6])
    );

    rau_slice u_slice7 (
        .clk       (slice_clk[7]),
        .rst_n     (slice_rst_n[7]),
        .scan_en   (scan_en),
        .scan_in   (slice_scan_in[31:28]),
        .scan_out  (slice_scan_out[31:28]),
        .dn_valid  (dn_valid[7]),
        .dn_class  (dn_class[15:14]),
        .dn_data   (dn_data[1791:1568]),
        .dn_credit (dn_credit[31:28]),
        .up_valid  (up_valid[7]),
        .up_class  (up_class[15:14]),
        .up_data   (up_data[1791:1568]),
        .up_credit (up_credit[31:28]),
        .idle_req  (idle_req[7])
    );

    // merge host responses
    rau_top_rsp_merge u_rsp_merge (
        .clk                (clk),
        .rst_sync_n         (rst_sync_n),
        .partner_rst_n      (partner_rst_n),
        .slice_ready        (slice_ready),
        .up_valid           (up_valid),
        .up_class           (up_class),
        .up_data            (up_data),
        .rsp_credit         (rsp_credit),
        .snprsp_credit      (snprsp_credit),
        .own_push           (own_push),
        .own_error          (req_error),
        .own_tag            (req_message[17:8]),
        .own_room           (own_room),
        .host_rsp_credit    (host_rsp_credit),
        .host_rsp_valid     (host_rsp_valid),
        .host_rsp_data      (host_rsp_data),
        .host_snprsp_credit (host_snprsp_credit),
        .host_snprsp_valid  (host_snprsp_valid),
        .host_snprsp_data   (host_snprsp_data)
    );

    // pack scale-up flits
    rau_top_flit_packer u_flit_packer (
        .clk           (clk),
        .rst_sync_n    (rst_sync_n),
        .partner_rst_n (partner_rst_n),
        .slice_ready   (slice_ready),
        .up_valid      (up_valid),
        .up_class      (up_class),
        .up_data       (up_data),
        .first_credit  (first_credit),
        .other_credit  (other_credit),
        .su_req_credit (su_req_credit),
        .su_req_valid  (su_req_valid),
        .su_req_data   (su_req_data)
    );

endmodule
