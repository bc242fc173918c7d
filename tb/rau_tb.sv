// Acton-RAU top-level testbench

`timescale 1ns/1ps

module rau_tb;

  import rau_tb_pkg::*;

  // remote nodes
  localparam [9:0] NODE_A = 10'h041;
  localparam [9:0] NODE_B = 10'h0C2;
  localparam [9:0] NODE_C = 10'h143;
  localparam [9:0] NODE_D = 10'h1C4;
  localparam [9:0] NODE_E = 10'h245;
  localparam [9:0] NODE_F = 10'h2C6;
  localparam [9:0] NODE_G = 10'h347;
  localparam [9:0] NODE_H = 10'h3C8;
  localparam [8:0] NATIVE_ALL = 9'h1FF;
  localparam [8:0] NATIVE_SOME = 9'b1_0000_1001;

  // windows of 1 GiB
  localparam [5:0] WINDOW_LOG2 = 6'd30;
  localparam [47:0] BASE_0 = 48'h1000_0000_0000;
  localparam [47:0] BASE_1 = 48'h2000_0000_0000;
  localparam [47:0] BASE_2 = 48'h3000_0000_0000;
  localparam [47:0] BASE_3 = 48'h4000_0000_0000;
  localparam [47:0] OUTSIDE = 48'h7000_0000_0000;

  reg clk;
  reg rst_n;
  integer cycle;
  integer since_reset;
  real period_ns;
  string test_name;
  integer errors;
  bit gate_watch = 1'b0;
  integer watchdog_cycles;
  integer seed;
  reg [63:0] random_state;

  wire         host_req_valid;
  wire [191:0] host_req_data;
  wire         host_req_credit;
  wire         host_wb_valid;
  wire [575:0] host_wb_data;
  wire         host_wb_credit;
  wire         host_snp_valid;
  wire  [63:0] host_snp_data;
  wire         host_snp_credit;
  wire         host_rsp_valid;
  wire [575:0] host_rsp_data;
  wire         host_rsp_credit;
  wire         host_snprsp_valid;
  wire  [15:0] host_snprsp_data;
  wire         host_snprsp_credit;
  wire         su_req_valid;
  wire [639:0] su_req_data;
  wire         su_req_credit;
  wire         su_rsp_valid;
  wire [575:0] su_rsp_data;
  wire         su_rsp_credit;
  wire  [39:0] scan_out;

  rau_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .host_req_valid     (host_req_valid),
    .host_req_data      (host_req_data),
    .host_req_credit    (host_req_credit),
    .host_wb_valid      (host_wb_valid),
    .host_wb_data       (host_wb_data),
    .host_wb_credit     (host_wb_credit),
    .host_snp_valid     (host_snp_valid),
    .host_snp_data      (host_snp_data),
    .host_snp_credit    (host_snp_credit),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_data      (host_rsp_data),
    .host_rsp_credit    (host_rsp_credit),
    .host_snprsp_valid  (host_snprsp_valid),
    .host_snprsp_data   (host_snprsp_data),
    .host_snprsp_credit (host_snprsp_credit),
    .su_req_valid       (su_req_valid),
    .su_req_data        (su_req_data),
    .su_req_credit      (su_req_credit),
    .su_rsp_valid       (su_rsp_valid),
    .su_rsp_data        (su_rsp_data),
    .su_rsp_credit      (su_rsp_credit),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (40'd0),
    .scan_out           (scan_out)
  );

  rau_tb_host u_host (
    .clk                (clk),
    .cycle              (cycle),
    .since_reset        (since_reset),
    .host_req_valid     (host_req_valid),
    .host_req_data      (host_req_data),
    .host_req_credit    (host_req_credit),
    .host_wb_valid      (host_wb_valid),
    .host_wb_data       (host_wb_data),
    .host_wb_credit     (host_wb_credit),
    .host_snp_valid     (host_snp_valid),
    .host_snp_data      (host_snp_data),
    .host_snp_credit    (host_snp_credit),
    .host_rsp_valid     (host_rsp_valid),
    .host_rsp_data      (host_rsp_data),
    .host_rsp_credit    (host_rsp_credit),
    .host_snprsp_valid  (host_snprsp_valid),
    .host_snprsp_data   (host_snprsp_data),
    .host_snprsp_credit (host_snprsp_credit)
  );

  rau_tb_remote u_remote (
    .clk           (clk),
    .cycle         (cycle),
    .since_reset   (since_reset),
    .su_req_valid  (su_req_valid),
    .su_req_data   (su_req_data),
    .su_req_credit (su_req_credit),
    .su_rsp_valid  (su_rsp_valid),
    .su_rsp_data   (su_rsp_data),
    .su_rsp_credit (su_rsp_credit)
  );

  // start the clock at the period given by the run
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hold reset and seed the random sequence
  initial begin
    rst_n = 1'b0;
    cycle = 0;
    since_reset = -1;
    errors = 0;
    watchdog_cycles = 20000;
    random_state = 64'h2545_F491_4F6C_DD1D;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ {seed[31:0], 32'h9E37_79B9};
  end

  // count cycles between edges, so that every model reads one value at an edge
  always @(negedge clk) begin
    cycle <= cycle + 1;
    since_reset <= rst_n ? since_reset + 1 : -1;
  end

  // end a run that hangs
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("MISMATCH %0.3f ns cycle %0d: watchdog, the run did not finish within %0d cycles",
               $realtime, cycle, watchdog_cycles);
      u_host.show_outstanding(16);
      $display("BENCH FAIL");
      $finish;
    end

  // check that no output valid or credit is unknown after reset
  always @(posedge clk)
    if (since_reset >= 0
        && ^{host_req_credit, host_wb_credit, host_snp_credit, host_rsp_valid,
             host_snprsp_valid, su_req_valid, su_rsp_credit} === 1'bx) begin
      $display("MISMATCH %0.3f ns cycle %0d: unknown output, credits req %b wb %b snp %b su_rsp %b, valids rsp %b snprsp %b su_req %b",
               $realtime, cycle - 1, host_req_credit, host_wb_credit, host_snp_credit, su_rsp_credit,
               host_rsp_valid, host_snprsp_valid, su_req_valid);
      errors = errors + 1;
    end else if (since_reset >= 0
                 && ((host_rsp_valid && ^host_rsp_data[63:0] === 1'bx)
                     || (host_snprsp_valid && ^host_snprsp_data === 1'bx)
                     || (su_req_valid && ^su_req_data[87:0] === 1'bx))) begin
      $display("MISMATCH %0.3f ns cycle %0d: unknown header bits in a valid transfer, host_rsp %h, host_snprsp %h, su_req %h",
               $realtime, cycle - 1, host_rsp_data[63:0], host_snprsp_data, su_req_data[87:0]);
      errors = errors + 1;
    end

  // watch the delay from host_req to su_req of chosen requests
  localparam integer WATCHES = 32;
  reg  [47:0] watch_addr  [0:WATCHES-1];
  reg         watch_armed [0:WATCHES-1];
  integer     watch_start [0:WATCHES-1];
  integer     watch_limit;
  integer     watch_worst;
  integer     watch_count;
  integer     watch_index;

  // A miss watched under the bound's conditions counts only when its own
  // host_req credit came back two cycles after it, so that nothing older
  // held it in the top, when no other request or snoop of its slice came
  // within BOUND_GAP cycles before it, when every writeback and remote
  // response of its slice had left the top (its buffer's credit came back)
  // LEFT_GAP cycles before it, and when the unit held a su_req credit, as
  // the remote side counts them, from the cycle in which the miss could
  // first reach the packer until it left.
  localparam integer BOUND_GAP = 12;
  localparam integer LEFT_GAP = 6;
  reg         watch_bound  [0:WATCHES-1];
  reg         watch_clear  [0:WATCHES-1];
  integer     watch_credit [0:WATCHES-1];
  integer     watch_first  [0:WATCHES-1];
  integer     last_no_credit;
  integer     watch_skipped;
  integer     bound_count;
  integer     bound_worst;
  integer     last_transfer [0:7];
  integer     req_order [0:7];
  integer     req_order_count;
  integer     req_grants_left;
  integer     last_left [0:7];
  integer     wb_order [0:7];
  integer     wb_order_count;
  integer     wb_grants_left;
  integer     rsp_order [0:7];
  integer     rsp_order_count;
  integer     rsp_grants_left;

  // count the unit's transfers, to check an idle stretch
  integer host_responses_seen;
  integer flits_seen;

  // mark the cycles of WRITE flits, to measure the line rate
  integer write_mark [0:63];
  integer write_marks;

  initial begin
    for (watch_index = 0; watch_index < WATCHES; watch_index = watch_index + 1) begin
      watch_addr[watch_index] = 48'd0;
      watch_armed[watch_index] = 1'b0;
      watch_start[watch_index] = -1;
      watch_bound[watch_index] = 1'b0;
      watch_clear[watch_index] = 1'b0;
      watch_credit[watch_index] = -1;
    end
    watch_limit = 10;
    watch_worst = 0;
    watch_count = 0;
    watch_skipped = 0;
    bound_count = 0;
    bound_worst = 0;
    for (watch_index = 0; watch_index < 8; watch_index = watch_index + 1) begin
      last_transfer[watch_index] = -1000;
      last_left[watch_index] = -1000;
    end
    req_order_count = 0;
    req_grants_left = REQ_BUFFERS;
    wb_order_count = 0;
    wb_grants_left = WB_BUFFERS;
    rsp_order_count = 0;
    rsp_grants_left = SU_RSP_BUFFERS;
    last_no_credit = -1;
    host_responses_seen = 0;
    flits_seen = 0;
    write_marks = 64;
  end

  task automatic watch_end(input [319:0] half);
    integer slot;
    begin
      for (slot = 0; slot < WATCHES; slot = slot + 1)
        if (watch_armed[slot] && watch_start[slot] >= 0 && half[0] && half[79:34] == watch_addr[slot][47:2]
            && watch_bound[slot] && !(watch_clear[slot] && watch_credit[slot] == watch_start[slot] + 2
                                      && last_no_credit < watch_first[slot] - 1)) begin
          watch_armed[slot] = 1'b0;
          watch_skipped = watch_skipped + 1;
        end else if (watch_armed[slot] && watch_start[slot] >= 0 && half[0] && half[79:34] == watch_addr[slot][47:2]) begin
          watch_armed[slot] = 1'b0;
          watch_count = watch_count + 1;
          if (watch_bound[slot]) begin
            bound_count = bound_count + 1;
            if (cycle - 1 - watch_start[slot] > bound_worst)
              bound_worst = cycle - 1 - watch_start[slot];
          end
          if (cycle - 1 - watch_start[slot] > watch_worst)
            watch_worst = cycle - 1 - watch_start[slot];
          if (cycle - 1 - watch_start[slot] > watch_limit) begin
            $display("MISMATCH %0.3f ns cycle %0d su_req: request to addr %h (slice %0d) left %0d cycles after it was valid on host_req in cycle %0d, the limit is %0d",
                     $realtime, cycle - 1, watch_addr[slot], slice_of(watch_addr[slot][47:6]),
                     cycle - 1 - watch_start[slot], watch_start[slot], watch_limit);
            errors = errors + 1;
          end
        end
    end
  endtask

  // order of one line's WRITE and its first atomic on su_req
  reg [41:0] order_line;
  integer    order_write_cycle;
  integer    order_atomic_cycle;

  initial begin
    order_line = 42'd0;
    order_write_cycle = -1;
    order_atomic_cycle = -1;
  end

  always @(posedge clk)
    if (su_req_valid) begin
      if (su_req_data[4:1] == OP_WRITE) begin
        if (su_req_data[79:38] == order_line && order_write_cycle < 0)
          order_write_cycle = cycle - 1;
      end else if (order_atomic_cycle < 0
                   && ((su_req_data[0] && su_req_data[79:38] == order_line)
                       || (su_req_data[320] && su_req_data[399:358] == order_line)))
        order_atomic_cycle = cycle - 1;
    end

  // tell the host model the lines of the requests on su_req
  always @(posedge clk)
    if (since_reset >= 0 && su_req_valid && su_req_data[4:1] != OP_WRITE) begin
      if (su_req_data[0])
        u_host.note_request(su_req_data[79:38]);
      if (su_req_data[320])
        u_host.note_request(su_req_data[399:358]);
    end

  // first su_req cycle of chosen lines
  localparam integer SPOTS = 64;
  reg [41:0] spot_line  [0:SPOTS-1];
  integer    spot_cycle [0:SPOTS-1];
  integer    spot_index;

  initial
    for (spot_index = 0; spot_index < SPOTS; spot_index = spot_index + 1) begin
      spot_line[spot_index] = {42{1'b1}};
      spot_cycle[spot_index] = 0;
    end

  always @(posedge clk)
    if (su_req_valid && su_req_data[4:1] != OP_WRITE)
      for (spot_index = 0; spot_index < SPOTS; spot_index = spot_index + 1)
        if (spot_cycle[spot_index] < 0
            && (su_req_data[79:38] == spot_line[spot_index]
                || (su_req_data[320] && su_req_data[399:358] == spot_line[spot_index])))
          spot_cycle[spot_index] = cycle - 1;

  function automatic void spot(input integer index, input [41:0] line);
    begin
      spot_line[index] = line;
      spot_cycle[index] = -1;
    end
  endfunction

  always @(posedge clk)
    if (since_reset >= 0) begin
      if (host_rsp_valid)
        host_responses_seen = host_responses_seen + 1;
      if (su_req_valid)
        flits_seen = flits_seen + 1;
      if (su_req_valid && su_req_data[4:1] == OP_WRITE && write_marks < 64) begin
        write_mark[write_marks] = cycle - 1;
        write_marks = write_marks + 1;
      end
      // note the last request or snoop of each slice, and when the
      // writebacks and remote responses of each slice left the top
      if (host_snp_valid)
        last_transfer[slice_of(host_snp_data[41:0])] = cycle - 1;
      if (host_wb_credit && wb_grants_left > 0)
        wb_grants_left = wb_grants_left - 1;
      else if (host_wb_credit && wb_order_count > 0) begin
        last_left[wb_order[0]] = cycle - 1;
        for (watch_index = 0; watch_index < 7; watch_index = watch_index + 1)
          wb_order[watch_index] = wb_order[watch_index + 1];
        wb_order_count = wb_order_count - 1;
      end
      if (host_wb_valid) begin
        wb_order[wb_order_count] = slice_of(host_wb_data[41:0]);
        wb_order_count = wb_order_count + 1;
      end
      if (su_rsp_credit && rsp_grants_left > 0)
        rsp_grants_left = rsp_grants_left - 1;
      else if (su_rsp_credit && rsp_order_count > 0) begin
        last_left[rsp_order[0]] = cycle - 1;
        for (watch_index = 0; watch_index < 7; watch_index = watch_index + 1)
          rsp_order[watch_index] = rsp_order[watch_index + 1];
        rsp_order_count = rsp_order_count - 1;
      end
      if (su_rsp_valid) begin
        rsp_order[rsp_order_count] = su_rsp_data[12:10];
        rsp_order_count = rsp_order_count + 1;
      end

      // match the host_req credits to the requests in order
      if (host_req_credit && req_grants_left > 0)
        req_grants_left = req_grants_left - 1;
      else if (host_req_credit && req_order_count > 0) begin
        if (req_order[0] >= 0)
          watch_credit[req_order[0]] = cycle - 1;
        for (watch_index = 0; watch_index < 7; watch_index = watch_index + 1)
          req_order[watch_index] = req_order[watch_index + 1];
        req_order_count = req_order_count - 1;
      end

      if (host_req_valid) begin
        req_order[req_order_count] = -1;
        for (watch_index = 0; watch_index < WATCHES; watch_index = watch_index + 1)
          if (watch_armed[watch_index] && watch_start[watch_index] < 0
              && host_req_data[63:18] == watch_addr[watch_index][47:2]) begin
            watch_start[watch_index] = cycle - 1;
            watch_first[watch_index] = cycle - 1 + (host_req_data[3:0] == OP_RFO ? 7 : 6);
            watch_clear[watch_index] = cycle - 1 - last_transfer[slice_of(host_req_data[63:22])] >= BOUND_GAP
                                       && cycle - 1 - last_left[slice_of(host_req_data[63:22])] >= LEFT_GAP
                                       && !slice_in_top(slice_of(host_req_data[63:22]));
            req_order[req_order_count] = watch_index;
          end
        req_order_count = req_order_count + 1;
        if (host_req_data[3:0] <= OP_RFO)
          last_transfer[slice_of(host_req_data[63:22])] = cycle - 1;
      end
      if (su_req_valid && su_req_data[4:1] != OP_WRITE) begin
        watch_end(su_req_data[319:0]);
        watch_end(su_req_data[639:320]);
      end
    end else begin
      req_order_count = 0;
      req_grants_left = REQ_BUFFERS;
      wb_order_count = 0;
      wb_grants_left = WB_BUFFERS;
      rsp_order_count = 0;
      rsp_grants_left = SU_RSP_BUFFERS;
    end

  // tell whether a writeback or remote response of a slice is in the top
  function automatic bit slice_in_top(input [2:0] slice);
    integer index;
    begin
      slice_in_top = 1'b0;
      for (index = 0; index < wb_order_count; index = index + 1)
        if (wb_order[index] == slice)
          slice_in_top = 1'b1;
      for (index = 0; index < rsp_order_count; index = index + 1)
        if (rsp_order[index] == slice)
          slice_in_top = 1'b1;
    end
  endfunction

  // note the last cycle in which the unit held no su_req credit
  always @(negedge clk)
    if (since_reset >= 0 && u_remote.unit_credits == 0)
      last_no_credit = cycle;

  function automatic void watch(input [47:0] addr);
    integer slot;
    integer found;
    begin
      found = -1;
      for (slot = WATCHES - 1; slot >= 0; slot = slot - 1)
        if (!watch_armed[slot])
          found = slot;
      if (found < 0)
        $fatal(1, "BENCH FAIL: too many watched requests");
      watch_addr[found] = addr;
      watch_armed[found] = 1'b1;
      watch_start[found] = -1;
      watch_bound[found] = 1'b0;
      watch_credit[found] = -1;
    end
  endfunction

  // watch a miss that counts only when the bound's conditions held
  function automatic void watch_under_bound(input [47:0] addr);
    integer slot;
    begin
      watch(addr);
      for (slot = 0; slot < WATCHES; slot = slot + 1)
        if (watch_armed[slot] && watch_start[slot] < 0 && watch_addr[slot] == addr)
          watch_bound[slot] = 1'b1;
    end
  endfunction

  function automatic integer watches_open();
    integer slot;
    begin
      watches_open = 0;
      for (slot = 0; slot < WATCHES; slot = slot + 1)
        if (watch_armed[slot])
          watches_open = watches_open + 1;
    end
  endfunction

  // sequencing helpers

  function automatic [63:0] random64();
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      random64 = random_state;
    end
  endfunction

  function automatic integer random_below(input integer limit);
    reg [63:0] value;
    begin
      value = random64();
      random_below = value[31:0] % limit;
    end
  endfunction

  function automatic integer total_errors();
    total_errors = errors + u_host.errors + u_remote.errors;
  endfunction

  task automatic tick(input integer count);
    begin
      repeat (count) @(negedge clk);
      if (total_errors() >= 20) begin
        $display("MISMATCH: too many mismatches, the run stops here");
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic fail(input [8*80-1:0] text);
    begin
      $display("MISMATCH %0.3f ns cycle %0d: %0s", $realtime, cycle, text);
      errors = errors + 1;
    end
  endtask

  task automatic phase(input [8*80-1:0] text);
    $display("%0.3f ns cycle %0d: %0s", $realtime, cycle, text);
  endtask

  // assert and release rst_n between edges, then return before edge 0
  task automatic apply_reset(input integer length);
    begin
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      @(negedge clk);
    end
  endtask

  // pick a line of a window, in a given slice or anywhere (slice -1)
  function automatic [41:0] random_line(input integer window, input integer slice);
    reg [47:0] base;
    reg [41:0] line;
    reg [63:0] value;
    begin
      case (window)
        0: base = BASE_0;
        1: base = BASE_1;
        2: base = BASE_2;
        default: base = BASE_3;
      endcase
      value = random64();
      line = base[47:6] + value[23:0];
      if (slice >= 0)
        line = line_in_slice(line, slice[2:0]);
      random_line = line;
    end
  endfunction

  function automatic [47:0] word_addr(input [41:0] line, input integer word, input integer half);
    word_addr = {line, word[2:0], half[0], 2'b00};
  endfunction

  // post a request and return its handle
  task automatic request(input [3:0] opcode, input size, input [47:0] addr, input [63:0] operand,
                         input [63:0] compare, input bit compare_from_memory, output integer handle);
    handle = u_host.post(u_host.POST_REQUEST, opcode, size, addr, operand, compare, compare_from_memory);
  endtask

  task automatic atomic(input [3:0] opcode, input size, input [47:0] addr, output integer handle);
    reg [63:0] operand;
    reg [63:0] compare;
    begin
      operand = random64();
      compare = opcode == OP_CAS ? random64() : 64'd0;
      if (!size) begin
        operand[63:32] = 32'd0;
        compare[63:32] = 32'd0;
      end
      request(opcode, size, addr, operand, compare, opcode == OP_CAS && operand[7], handle);
    end
  endtask

  task automatic random_atomic(input integer window, input integer slice, output integer handle);
    reg [63:0] value;
    reg [41:0] line;
    begin
      value = random64();
      line = random_line(window, slice);
      atomic(value[3:0] % 10, value[8], word_addr(line, value[11:9], value[8] ? 0 : value[12]), handle);
    end
  endtask

  task automatic rfo(input [41:0] line, output integer handle);
    request(OP_RFO, 1'b1, {line, 6'd0}, 64'd0, 64'd0, 1'b0, handle);
  endtask

  // write back a line with the chosen words changed, after another node may have written one
  task automatic writeback(input [41:0] line, input [7:0] change, input bit interfere,
                           output integer handle);
    handle = u_host.post(u_host.POST_WRITEBACK, 4'd0, 1'b1, {line, 6'd0}, {56'd0, change}, 64'd0, interfere);
  endtask

  // snoop a line, with no limit on the answer's delay when deadline is 0
  task automatic snoop(input [41:0] line, input [1:0] expect_result, input integer deadline,
                       output integer handle);
    handle = u_host.post(u_host.POST_SNOOP, 4'd0, 1'b0, {line, 6'd0}, {62'd0, expect_result}, deadline, 1'b0);
  endtask

  task automatic set_window(input [1:0] window, input enable, input [9:0] node, input [8:0] native,
                            input [5:0] size_log2, input [47:0] base);
    integer handle;
    handle = u_host.post(u_host.POST_REQUEST, OP_CFG, 1'b0, 48'd0,
                         {base[47:12], size_log2, node, native, enable, window}, 64'd0, 1'b0);
  endtask

  task automatic flush();
    integer handle;
    handle = u_host.post(u_host.POST_FLUSH, 4'd0, 1'b0, 48'd0, 64'd0, 64'd0, 1'b0);
  endtask

  // write back a line again right behind its own writeback, which gets ERROR
  task automatic duplicate_writeback(input [41:0] line, output integer handle);
    handle = u_host.post(u_host.POST_DUPLICATE, 4'd0, 1'b1, {line, 6'd0}, 64'hFF, 64'd0, 1'b0);
  endtask

  function automatic integer backlog();
    backlog = u_host.request_count + u_host.command_tail - u_host.command_head;
  endfunction

  // wait for the answer to one command, with a limit in cycles
  task automatic wait_done(input integer handle, input integer limit);
    integer count;
    begin
      count = 0;
      while (!u_host.command_done(handle) && count <= limit) begin
        tick(1);
        count = count + 1;
      end
      if (!u_host.command_done(handle)) begin
        $display("MISMATCH %0.3f ns cycle %0d: no answer within %0d cycles to a command posted in cycle %0d and sent in cycle %0d (-1: not sent)",
                 $realtime, cycle, limit, u_host.command_posted_cycle[handle % u_host.COMMANDS],
                 u_host.command_sent_cycle[handle % u_host.COMMANDS]);
        u_host.show_outstanding(4);
        errors = errors + 1;
      end
    end
  endtask

  function automatic integer sent_cycle(input integer handle);
    sent_cycle = u_host.command_sent_cycle[handle % u_host.COMMANDS];
  endfunction

  function automatic integer done_cycle(input integer handle);
    done_cycle = u_host.command_done_cycle[handle % u_host.COMMANDS];
  endfunction

  // report a unit that stopped answering, and end the run
  event stuck;
  integer stuck_limit;

  always @(stuck) begin
    $display("MISMATCH %0.3f ns cycle %0d: work still outstanding %0d cycles later, the unit is stuck",
             $realtime, cycle, stuck_limit);
    u_host.show_outstanding(16);
    $display("         remote: %0d responses queued, %0d requests outstanding, unit holds %0d su_req credits, last flit in cycle %0d",
             u_remote.response_count, u_remote.outstanding_count, u_remote.unit_credits, u_remote.last_flit_cycle);
    $display("         host holds credits req %0d wb %0d snp %0d, last response in cycle %0d",
             u_host.req_credits, u_host.wb_credits, u_host.snp_credits, u_host.last_response_cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // wait until nothing is outstanding at either partner
  task automatic wait_quiet(input integer limit);
    integer count;
    begin
      count = 0;
      while ((u_host.outstanding() > 0 || !u_remote.idle()) && count <= limit) begin
        tick(1);
        count = count + 1;
      end
      if (u_host.outstanding() > 0 || !u_remote.idle()) begin
        stuck_limit = limit;
        -> stuck;
        tick(10);
      end
    end
  endtask

  // keep the host's request queue topped up with random atomics
  task automatic traffic(input integer cycles, input [3:0] windows, input [7:0] slices);
    integer count;
    integer handle;
    integer window;
    integer slice;
    begin
      for (count = 0; count < cycles; count = count + 1) begin
        while (backlog() < 8) begin
          window = random_below(4);
          while (!windows[window])
            window = random_below(4);
          slice = -1;
          if (slices != 8'hFF) begin
            slice = random_below(8);
            while (!slices[slice])
              slice = random_below(8);
          end
          random_atomic(window, slice, handle);
        end
        tick(1);
      end
    end
  endtask

  task automatic add_nodes();
    begin
      u_remote.add_node(0, NODE_A, NATIVE_ALL);
      u_remote.add_node(1, NODE_B, NATIVE_ALL);
      u_remote.add_node(2, NODE_C, NATIVE_ALL);
      u_remote.add_node(3, NODE_D, NATIVE_ALL);
      u_remote.add_node(4, NODE_E, 9'd0);
      u_remote.add_node(5, NODE_F, 9'd0);
      u_remote.add_node(6, NODE_G, NATIVE_SOME);
      u_remote.add_node(7, NODE_H, 9'd0);
    end
  endtask

  task automatic native_windows();
    begin
      set_window(0, 1'b1, NODE_A, NATIVE_ALL, WINDOW_LOG2, BASE_0);
      set_window(1, 1'b1, NODE_B, NATIVE_ALL, WINDOW_LOG2, BASE_1);
      set_window(2, 1'b1, NODE_C, NATIVE_ALL, WINDOW_LOG2, BASE_2);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3);
    end
  endtask

  task automatic emulated_windows();
    begin
      set_window(0, 1'b1, NODE_E, 9'd0, WINDOW_LOG2, BASE_0);
      set_window(1, 1'b1, NODE_F, 9'd0, WINDOW_LOG2, BASE_1);
      set_window(2, 1'b1, NODE_H, 9'd0, WINDOW_LOG2, BASE_2);
      set_window(3, 1'b1, NODE_G, 9'd0, WINDOW_LOG2, BASE_3);
    end
  endtask

  // set up mixed windows: native, emulated, partly native, native
  task automatic mixed_windows();
    begin
      set_window(0, 1'b1, NODE_A, NATIVE_ALL, WINDOW_LOG2, BASE_0);
      set_window(1, 1'b1, NODE_E, 9'd0, WINDOW_LOG2, BASE_1);
      set_window(2, 1'b1, NODE_G, NATIVE_SOME, WINDOW_LOG2, BASE_2);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3);
    end
  endtask

  task automatic start(input integer latency, input integer limit);
    begin
      watchdog_cycles = limit;
      u_remote.latency = latency;
      add_nodes();
      apply_reset(8);
    end
  endtask

  // compare every word that either memory holds
  task automatic check_memory();
    integer slot;
    integer shown;
    reg [63:0] key;
    reg [63:0] expected;
    reg [63:0] seen;
    begin
      shown = 0;
      for (slot = 0; slot < u_host.u_golden.size_of(); slot = slot + 1) begin
        if (u_host.u_golden.used_at(slot)) begin
          key = u_host.u_golden.key_at(slot);
          expected = u_host.u_golden.value_at(slot);
          seen = u_remote.u_memory.read_key(key);
          if (expected != seen && shown < 10) begin
            $display("MISMATCH remote memory: node %h addr %h holds %h, expected %h",
                     key[54:45], {key[44:0], 3'b000}, seen, expected);
            shown = shown + 1;
          end
          if (expected != seen)
            errors = errors + 1;
        end
        if (u_remote.u_memory.used_at(slot)) begin
          key = u_remote.u_memory.key_at(slot);
          seen = u_remote.u_memory.value_at(slot);
          expected = u_host.u_golden.read_key(key);
          if (expected != seen && shown < 10) begin
            $display("MISMATCH remote memory: node %h addr %h holds %h, expected %h",
                     key[54:45], {key[44:0], 3'b000}, seen, expected);
            shown = shown + 1;
          end
          if (expected != seen)
            errors = errors + 1;
        end
      end
    end
  endtask

  // drain, write back held lines, and check memory and credits
  task automatic finish_run();
    begin
      phase("draining");
      wait_quiet(20000);
      phase("writing back held lines");
      flush();
      wait_quiet(20000);
      tick(40);

      // check that every credit came back
      if (u_host.req_credits != REQ_BUFFERS || u_host.wb_credits != WB_BUFFERS
          || u_host.snp_credits != SNP_BUFFERS)
        $display("MISMATCH %0.3f ns cycle %0d: host holds credits req %0d wb %0d snp %0d at the end, expected %0d %0d %0d",
                 $realtime, cycle, u_host.req_credits, u_host.wb_credits, u_host.snp_credits,
                 REQ_BUFFERS, WB_BUFFERS, SNP_BUFFERS);
      if (u_host.req_credits != REQ_BUFFERS || u_host.wb_credits != WB_BUFFERS
          || u_host.snp_credits != SNP_BUFFERS)
        errors = errors + 1;
      if (u_remote.rsp_credits != SU_RSP_BUFFERS) begin
        $display("MISMATCH %0.3f ns cycle %0d: remote holds %0d su_rsp credits at the end, expected %0d",
                 $realtime, cycle, u_remote.rsp_credits, SU_RSP_BUFFERS);
        errors = errors + 1;
      end
      if (u_remote.writes_expected() != 0) begin
        $display("MISMATCH %0.3f ns cycle %0d: %0d writebacks with changed words never reached the remote node",
                 $realtime, cycle, u_remote.writes_expected());
        errors = errors + 1;
      end
      if (watches_open() != 0) begin
        $display("MISMATCH %0.3f ns cycle %0d: %0d watched requests never left on su_req",
                 $realtime, cycle, watches_open());
        errors = errors + 1;
      end

      phase("checking remote memory");
      check_memory();

      $display("host: %0d requests, %0d atomics, %0d responses, %0d recalls, snoops %0d held %0d free, atomic latency mean %0d max %0d",
               u_host.requests_sent, u_host.completions, u_host.responses, u_host.recalls,
               u_host.snoops_held, u_host.snoops_free,
               u_host.completions > 0 ? u_host.latency_sum / u_host.completions : 0, u_host.latency_max);
      $display("remote: %0d flits, %0d paired, %0d atomics, %0d reads, %0d writes, responses %0d on time %0d late (at most %0d cycles)",
               u_remote.flits, u_remote.paired_flits, u_remote.atomic_requests, u_remote.read_requests,
               u_remote.write_requests, u_remote.on_time, u_remote.late, u_remote.late_max);
      if (u_host.pairs_atomic_first + u_host.pairs_writeback_first > 0)
        $display("atomic and later writeback of one word with the order free: %0d atomic first, %0d writeback first",
                 u_host.pairs_atomic_first, u_host.pairs_writeback_first);
      if (watch_count > 0)
        $display("watched misses: %0d, worst %0d cycles from host_req to su_req", watch_count, watch_worst);
      if (bound_count + watch_skipped > 0)
        $display("misses under the bound's conditions: %0d, worst %0d cycles, %0d more left out (held in the top or near other transfers of their slice)",
                 bound_count, bound_worst, watch_skipped);
      if (u_host.turnaround_count > 0 && u_remote.turnaround_count > 0)
        $display("credit returned after the transfer: host_req mean %0.1f max %0d cycles, su_rsp mean %0.1f max %0d cycles",
                 1.0 * u_host.turnaround_sum / u_host.turnaround_count, u_host.turnaround_max,
                 1.0 * u_remote.turnaround_sum / u_remote.turnaround_count, u_remote.turnaround_max);
      $display("FIGURE cycles %0d", cycle);
      if (total_errors() == 0)
        $display("BENCH PASS");
      else begin
        $display("%0d mismatches", total_errors());
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // measure completions over a window of steady traffic
  task automatic measure(input integer warm, input integer length, input [3:0] windows,
                         input [7:0] slices, output integer per_kcycle,
                         output real start_ns, output real end_ns);
    integer first;
    begin
      traffic(warm, windows, slices);
      first = u_host.completions;
      start_ns = $realtime;
      traffic(length, windows, slices);
      end_ns = $realtime;
      per_kcycle = (u_host.completions - first) * 1000 / length;
    end
  endtask

  // runs

  // Native throughput as a sustained rate. Each of four seeds starts from reset with its
  // own random sequence, warms up for 2,500 cycles and is counted over the 20,000 cycles
  // after that, long enough that the seeds agree within about 1%. The figure is the
  // lowest seed's. Power is taken over the first seed's window.
  localparam integer WORKLOAD_SEEDS = 4;
  localparam integer WORKLOAD_WARM = 2500;
  localparam integer WORKLOAD_WINDOW = 20000;

  task automatic run_workload();
    integer per_kcycle;
    integer lowest;
    integer highest;
    integer run_seed;
    real start_ns;
    real end_ns;
    real first_start_ns;
    real first_end_ns;
    begin
      start(400, WORKLOAD_SEEDS * (WORKLOAD_WARM + WORKLOAD_WINDOW + 3000) + 2000);
      lowest = 1000;
      highest = 0;
      for (run_seed = 1; run_seed <= WORKLOAD_SEEDS; run_seed = run_seed + 1) begin
        if (run_seed > 1) begin
          wait_quiet(5000);
          apply_reset(8);
        end
        random_state = 64'h2545_F491_4F6C_DD1D ^ {run_seed[31:0], 32'h9E37_79B9};
        native_windows();
        $display("workload seed %0d", run_seed);
        phase("native atomics on random lines, 400-cycle round trip");
        measure(WORKLOAD_WARM, WORKLOAD_WINDOW, 4'hF, 8'hFF, per_kcycle, start_ns, end_ns);
        $display("workload seed %0d: %0d operations per 1000 cycles over %0d cycles after %0d of warm-up",
                 run_seed, per_kcycle, WORKLOAD_WINDOW, WORKLOAD_WARM);
        if (run_seed == 1) begin
          first_start_ns = start_ns;
          first_end_ns = end_ns;
        end
        if (per_kcycle < lowest)
          lowest = per_kcycle;
        if (per_kcycle > highest)
          highest = per_kcycle;
      end
      $display("workload: lowest seed %0d, highest %0d operations per 1000 cycles", lowest, highest);
      $display("FIGURE ops_per_kcycle %0d", lowest);
      $display("FIGURE steady_start_ns %0.1f", first_start_ns);
      $display("FIGURE steady_end_ns %0.1f", first_end_ns);
      wait_quiet(5000);
      if (u_remote.atomic_requests != u_host.atomics_expected) begin
        $display("MISMATCH %0.3f ns cycle %0d: %0d native atomics sent by the host, %0d atomic requests reached the remote side",
                 $realtime, cycle, u_host.atomics_expected, u_remote.atomic_requests);
        errors = errors + 1;
      end
    end
  endtask

  task automatic run_emulated();
    integer per_kcycle;
    real start_ns;
    real end_ns;
    begin
      start(400, 20000);
      emulated_windows();
      phase("emulated atomics on random lines, 400-cycle round trip");
      measure(2000, 3000, 4'hF, 8'hFF, per_kcycle, start_ns, end_ns);
      $display("FIGURE emulated_ops_per_kcycle %0d", per_kcycle);
    end
  endtask

  task automatic run_two_slices();
    integer per_kcycle;
    real start_ns;
    real end_ns;
    begin
      start(400, 20000);
      native_windows();
      phase("native atomics to slices 2 and 5 only");
      measure(1000, 3000, 4'hF, 8'b0010_0100, per_kcycle, start_ns, end_ns);
      $display("FIGURE two_ops_per_kcycle %0d", per_kcycle);
      $display("FIGURE two_start_ns %0.1f", start_ns);
      $display("FIGURE two_end_ns %0.1f", end_ns);
    end
  endtask

  // send a request, then a second message to its slice some cycles after the answer
  task automatic idle_edge(input [2:0] slice, input integer delay, input bit second_is_snoop);
    integer first;
    integer second;
    begin
      random_atomic(0, slice, first);
      wait_done(first, 400);
      tick(delay);
      if (second_is_snoop) begin
        snoop(random_line(1, slice), SNOOP_I, 60, second);
        wait_done(second, 100);
      end else begin
        random_atomic(1, slice, second);
        wait_done(second, u_remote.latency + 60);
      end
    end
  endtask

  task automatic run_idle();
    integer handle;
    integer responses;
    integer flits;
    real start_ns;
    begin
      start(100, 20000);
      native_windows();
      phase("traffic before the idle stretch");
      traffic(1500, 4'hF, 8'hFF);
      wait_quiet(2000);
      tick(200);

      // hold the unit idle
      phase("idle stretch");
      responses = host_responses_seen;
      flits = flits_seen;
      start_ns = $realtime;
      gate_watch = 1'b1;
      tick(3000);
      gate_watch = 1'b0;
      $display("FIGURE idle_start_ns %0.1f", start_ns);
      $display("FIGURE idle_end_ns %0.1f", $realtime);
      if (host_responses_seen != responses || flits_seen != flits) begin
        $display("MISMATCH %0.3f ns cycle %0d: the unit sent %0d responses and %0d flits while idle",
                 $realtime, cycle, host_responses_seen - responses, flits_seen - flits);
        errors = errors + 1;
      end

      phase("requests after the idle stretch");
      random_atomic(0, 3, handle);
      wait_done(handle, u_remote.latency + 60);
      traffic(200, 4'hF, 8'hFF);
    end
  endtask

  // su_rsp cycle of the last WRITE acknowledgement and atomic answer of each slice
  integer acknowledge_cycle [0:7];
  integer answer_cycle [0:7];

  always @(posedge clk)
    if (since_reset >= 0 && su_rsp_valid) begin
      if (su_rsp_data[3:0] == OP_WRITE)
        acknowledge_cycle[su_rsp_data[12:10]] = cycle - 1;
      else if (su_rsp_data[3:0] <= OP_CAS && su_rsp_data[9:4] < ENTRIES)
        answer_cycle[su_rsp_data[12:10]] = cycle - 1;
    end

  // count the WRITE flits or the atomic requests that the remote side took
  function automatic integer remote_taken(input bit write);
    remote_taken = write ? u_remote.write_requests : u_remote.atomic_requests;
  endfunction

  // wait until the remote side has taken one more of them
  task automatic wait_remote(input bit write, input integer taken);
    integer waited;
    begin
      waited = 0;
      while (remote_taken(write) == taken && waited < 200) begin
        tick(1);
        waited = waited + 1;
      end
      if (remote_taken(write) == taken) begin
        $display("MISMATCH %0.3f ns cycle %0d su_req: no %0s within 200 cycles",
                 $realtime, cycle, write ? "WRITE" : "atomic request");
        errors = errors + 1;
      end
    end
  endtask

  // Let the answer to an atomic follow a WRITE acknowledgement of its slice on
  // su_rsp, gap cycles later, on an otherwise idle unit, and check when WB_DONE
  // and ATOMIC reach host_rsp.
  task automatic answer_behind_write(input [2:0] slice, input integer gap);
    reg [41:0] line;
    integer read;
    integer written;
    integer answered;
    integer taken;
    integer spacer;
    integer limit;
    begin
      wait_quiet(500);
      tick(100);

      // read a line of the slice
      line = random_line(0, slice);
      rfo(line, read);
      wait_done(read, 200);
      tick(20);

      // hold the acknowledgement back until the atomic's request has left too
      u_remote.latency = 100;
      taken = remote_taken(1'b1);
      writeback(line, 8'h81, 1'b0, written);
      wait_remote(1'b1, taken);
      u_remote.latency = 10;

      // The remote side answers in su_req order, so strays for entries of
      // other slices that never wait set the gap between the two answers.
      for (spacer = 1; spacer < gap; spacer = spacer + 1)
        u_remote.inject_stray({slice + spacer[2:0], 6'd40}, OP_ADD);
      // send the atomic to a second line of the slice, as bits 0 and 3 fold onto one hash bit
      taken = remote_taken(1'b0);
      atomic(OP_ADD, 1'b1, word_addr(line ^ 42'h9, 0, 0), answered);
      wait_remote(1'b0, taken);
      wait_done(written, 300);
      wait_done(answered, 300);
      u_remote.latency = 40;

      // check both host responses against the latency table
      limit = gap <= 2 ? 16 : gap == 3 ? 17 : 15;
      if (answer_cycle[slice] - acknowledge_cycle[slice] != gap) begin
        $display("MISMATCH %0.3f ns cycle %0d su_rsp: the answer of slice %0d came %0d cycles after its WRITE acknowledgement, the phase needs %0d",
                 $realtime, cycle, slice, answer_cycle[slice] - acknowledge_cycle[slice], gap);
        errors = errors + 1;
      end
      if (done_cycle(written) - acknowledge_cycle[slice] > limit) begin
        $display("MISMATCH %0.3f ns cycle %0d host_rsp: WB_DONE of line %h (slice %0d) %0d cycles after its WRITE acknowledgement on su_rsp, with an answer of the slice %0d cycles behind it, the limit is %0d",
                 $realtime, done_cycle(written), line, slice, done_cycle(written) - acknowledge_cycle[slice],
                 gap, limit);
        errors = errors + 1;
      end
      if (done_cycle(answered) - done_cycle(written) > 5) begin
        $display("MISMATCH %0.3f ns cycle %0d host_rsp: ATOMIC of slice %0d %0d cycles after the WB_DONE ahead of it, the limit is 5",
                 $realtime, done_cycle(answered), slice, done_cycle(answered) - done_cycle(written));
        errors = errors + 1;
      end
      $display("answer %0d cycles behind a WRITE acknowledgement of slice %0d: WB_DONE after %0d cycles, ATOMIC %0d cycles after its answer",
               gap, slice, done_cycle(written) - acknowledge_cycle[slice], done_cycle(answered) - answer_cycle[slice]);
    end
  endtask

  task automatic run_dr1();
    integer handle;
    integer delay;
    integer round;
    reg [41:0] line;
    begin
      start(40, 20000);
      native_windows();
      tick(1000);

      // wake one slice with a lone request, then a lone snoop
      phase("lone request and lone snoop to idle slices");
      random_atomic(0, 3, handle);
      wait_done(handle, u_remote.latency + 60);
      tick(500);
      snoop(random_line(2, 6), SNOOP_I, 60, handle);
      wait_done(handle, 100);
      tick(500);
      line = random_line(1, 5);
      rfo(line, handle);
      wait_done(handle, u_remote.latency + 60);
      tick(300);
      writeback(line, 8'h81, 1'b0, handle);
      wait_done(handle, u_remote.latency + 60);

      // send the next message around the cycle in which the slice goes idle
      phase("requests and snoops as each slice goes idle");
      for (delay = 0; delay < 24; delay = delay + 1)
        idle_edge(delay % 8, delay, 1'b0);
      for (delay = 0; delay < 24; delay = delay + 1)
        idle_edge((delay + 3) % 8, delay, 1'b1);

      // let each slice's table take an answer right behind a WRITE acknowledgement
      phase("answers 1 to 4 cycles behind a WRITE acknowledgement of their slice");
      for (round = 0; round < 16; round = round + 1)
        answer_behind_write((2 * (round % 4) + round / 4 + 1) % 8, round / 4 + 1);
    end
  endtask

  task automatic all_operations(input integer window);
    integer opcode;
    integer half;
    integer handle;
    reg [41:0] line;
    reg [63:0] operand;
    begin
      for (opcode = 0; opcode <= 9; opcode = opcode + 1) begin
        line = random_line(window, -1);
        request(opcode, 1'b1, word_addr(line, 0, 0), random64(), random64(), 1'b0, handle);
        for (half = 0; half < 2; half = half + 1) begin
          operand = {32'd0, random64() >> 32};
          request(opcode, 1'b0, word_addr(line, 1, half), operand, random64() & 64'hFFFF_FFFF,
                  1'b0, handle);
        end
        // try the extremes of the signed and unsigned comparisons
        request(opcode, 1'b1, word_addr(line, 2, 0), 64'h8000_0000_0000_0000, 64'd0, 1'b0, handle);
        request(opcode, 1'b1, word_addr(line, 3, 0), 64'h7FFF_FFFF_FFFF_FFFF, 64'd0, 1'b0, handle);
        request(opcode, 1'b0, word_addr(line, 4, 1), 64'h0000_0000_8000_0000, 64'd0, 1'b0, handle);
        request(opcode, 1'b0, word_addr(line, 4, 0), 64'h0000_0000_7FFF_FFFF, 64'd0, 1'b0, handle);
        // let compare-swaps succeed at both sizes
        if (opcode == OP_CAS) begin
          request(OP_CAS, 1'b1, word_addr(line, 5, 0), random64(), 64'd0, 1'b1, handle);
          request(OP_CAS, 1'b0, word_addr(line, 6, 1), random64() >> 32, 64'd0, 1'b1, handle);
          request(OP_CAS, 1'b0, word_addr(line, 6, 0), random64() >> 32, 64'd0, 1'b1, handle);
        end
      end
    end
  endtask

  task automatic same_line_burst(input [41:0] line, input integer count);
    integer index;
    integer handle;
    reg [63:0] value;
    begin
      for (index = 0; index < count; index = index + 1) begin
        value = random64();
        atomic(value[3:0] % 10, value[4], word_addr(line, value[7:5] % 3, value[4] ? 0 : value[8]), handle);
      end
    end
  endtask

  // print the mean, least and most cycles between marks
  integer interval_mark [0:63];

  task automatic show_intervals(input [8*24-1:0] what, input integer count);
    integer index;
    integer gap;
    integer least;
    integer most;
    begin
      least = 1 << 30;
      most = 0;
      for (index = 1; index < count; index = index + 1) begin
        gap = interval_mark[index] - interval_mark[index - 1];
        if (gap < least)
          least = gap;
        if (gap > most)
          most = gap;
      end
      $display("line rate: %0d %0s, one every %0.1f cycles on average, %0d to %0d apart",
               count, what, 1.0 * (interval_mark[count - 1] - interval_mark[0]) / (count - 1), least, most);
    end
  endtask

  // Send 64 RFOs back to back over all slices, then their 64 writebacks with
  // every word changed, and report how often RFO_DATA and WRITE flits leave.
  task automatic line_rate();
    integer handles [0:63];
    integer marks [0:63];
    reg [41:0] lines [0:63];
    integer index;
    integer other;
    integer swap;
    begin
      phase("64 RFOs back to back over all slices");
      for (index = 0; index < 64; index = index + 1) begin
        lines[index] = fresh_line(index % 2 == 0 ? 0 : 3, index % 8, index);
        rfo(lines[index], handles[index]);
      end
      wait_quiet(5000);
      for (index = 0; index < 64; index = index + 1)
        marks[index] = done_cycle(handles[index]);
      for (index = 0; index < 64; index = index + 1)
        for (other = index + 1; other < 64; other = other + 1)
          if (marks[other] < marks[index]) begin
            swap = marks[index];
            marks[index] = marks[other];
            marks[other] = swap;
          end
      for (index = 0; index < 64; index = index + 1)
        interval_mark[index] = marks[index];
      show_intervals("RFO_DATA responses", 64);

      phase("their 64 writebacks back to back, every word changed");
      write_marks = 0;
      for (index = 0; index < 64; index = index + 1)
        writeback(lines[index], 8'hFF, 1'b0, handles[index]);
      wait_quiet(5000);
      if (write_marks != 64)
        fail("line rate: not every writeback left as one WRITE flit");
      else begin
        for (index = 0; index < 64; index = index + 1)
          interval_mark[index] = write_mark[index];
        show_intervals("WRITE flits", 64);
      end
    end
  endtask

  // Answer an operation, snoop its line some cycles after the answer reached
  // the host, and report the longest delay at which the snoop was still held.
  task automatic snoop_after_answer();
    integer kind;
    integer delay;
    integer handle;
    integer snoop_handle;
    integer held_before;
    integer longest;
    integer gap;
    reg [41:0] line;
    begin
      phase("snoops that follow the answer of an operation on their line");
      for (kind = 0; kind < 4; kind = kind + 1) begin
        longest = -1;
        for (delay = 0; delay < 12; delay = delay + 1) begin
          line = random_line(0, delay % 8);
          if (kind >= 2) begin
            rfo(line, handle);
            wait_done(handle, 500);
            writeback(line, kind == 2 ? 8'h81 : 8'h00, 1'b0, handle);
          end else if (kind == 1) begin
            rfo(line, handle);
          end else begin
            atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
          end
          wait_done(handle, 500);
          tick(delay);
          held_before = u_host.snoops_held;
          snoop(line, SNOOP_EITHER, 0, snoop_handle);
          wait_done(snoop_handle, 500);
          gap = sent_cycle(snoop_handle) - done_cycle(handle);
          if (u_host.snoops_held != held_before && gap > longest)
            longest = gap;
          if (kind == 1) begin
            writeback(line, 8'h00, 1'b0, handle);
            wait_done(handle, 500);
          end
          wait_quiet(500);
        end
        $display("snoop after answer: %0s, held when sent up to %0d cycles after the answer (-1: never, from 2 to 13 cycles)",
                 kind == 0 ? "ATOMIC" : kind == 1 ? "RFO_DATA" : kind == 2 ? "WB_DONE of changed words" :
                 "WB_DONE of an unchanged line", longest);
      end
    end
  endtask

  task automatic run_ops();
    integer handle;
    integer index;
    reg [41:0] line;
    reg [41:0] lines [0:3];
    begin
      start(30, 20000);
      mixed_windows();

      phase("every operation at 32 and 64 bits on native, emulated and partly native windows");
      all_operations(0);
      all_operations(1);
      all_operations(2);
      wait_quiet(3000);

      phase("requests that get ERROR");
      atomic(OP_ADD, 1'b1, OUTSIDE, handle);
      rfo(OUTSIDE[47:6], handle);
      for (index = 11; index <= 14; index = index + 1)
        request(index, 1'b1, word_addr(random_line(0, -1), 0, 0), 64'd1, 64'd0, 1'b0, handle);
      set_window(3, 1'b0, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3);
      atomic(OP_ADD, 1'b1, word_addr(random_line(3, -1), 0, 0), handle);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3);
      atomic(OP_ADD, 1'b1, word_addr(random_line(3, -1), 0, 0), handle);
      writeback(random_line(0, 4), 8'h0F, 1'b0, handle);
      wait_quiet(3000);

      phase("overlapping windows and base bits below the window size");
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, 6'd45, 48'h0000_0000_0000);
      atomic(OP_ADD, 1'b1, word_addr(random_line(0, -1), 1, 0), handle);
      atomic(OP_SWAP, 1'b1, 48'h0800_0000_1000, handle);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3 | 48'h0000_2345_6000);
      atomic(OP_ADD, 1'b1, word_addr(random_line(3, -1), 2, 0), handle);
      wait_quiet(3000);

      phase("read for ownership and writebacks of changed words");
      for (index = 0; index < 4; index = index + 1) begin
        lines[index] = random_line(index % 2, -1);
        rfo(lines[index], handle);
      end
      wait_quiet(3000);
      writeback(lines[0], 8'b0010_0101, 1'b1, handle);
      writeback(lines[1], 8'h00, 1'b1, handle);
      writeback(lines[2], 8'hFF, 1'b1, handle);
      writeback(lines[3], 8'b1000_0000, 1'b0, handle);
      wait_quiet(3000);

      phase("writeback repeated behind its own writeback");
      for (index = 0; index < 4; index = index + 1) begin
        lines[index] = random_line(index % 2, index < 3 ? 0 : 5);
        rfo(lines[index], handle);
      end
      wait_quiet(3000);
      for (index = 0; index < 4; index = index + 1) begin
        writeback(lines[index], index == 2 ? 8'h00 : 8'h3C >> index, 1'b0, handle);
        duplicate_writeback(lines[index], handle);
      end
      wait_quiet(3000);

      phase("read for ownership of a line the host holds");
      line = random_line(2, 7);
      rfo(line, handle);
      wait_done(handle, 500);
      rfo(line, handle);
      wait_done(handle, 500);
      writeback(line, 8'b0100_0000, 1'b0, handle);
      wait_quiet(3000);
      line_rate();
      snoop_after_answer();
      traffic(500, 4'hF, 8'hFF);
    end
  endtask

  // pick a line of a slice that differs from the first count lines picked
  reg [41:0] fresh_lines [0:63];

  function automatic [41:0] fresh_line(input integer window, input integer slice, input integer count);
    reg [41:0] line;
    integer    index;
    bit        repeated;
    begin
      repeated = 1'b1;
      while (repeated) begin
        line = random_line(window, slice);
        repeated = 1'b0;
        for (index = 0; index < count; index = index + 1)
          if (fresh_lines[index] == line)
            repeated = 1'b1;
      end
      fresh_lines[count] = line;
      fresh_line = line;
    end
  endfunction

  // wait until the unit has taken every request that the host posted
  task automatic wait_taken(input integer limit);
    integer count;
    begin
      count = 0;
      while ((backlog() > 0 || u_host.req_credits != REQ_BUFFERS) && count < limit) begin
        tick(1);
        count = count + 1;
      end
      tick(20);
    end
  endtask

  // An atomic that waits in the top for its slice's request credit, and a
  // writeback of its line one cycle behind it. The writeback may pass the
  // atomic, and the host model accepts either serial order.
  task automatic run_overtake();
    begin
      start(60, 60000);
      native_windows();
      overtake_rounds();
    end
  endtask

  task automatic overtake_rounds();
    integer handle;
    integer first;
    integer index;
    integer slice;
    reg [41:0] line;
    begin
      phase("atomic behind a burst to its slice, then writeback of its line");
      u_host.channel_gap = 0;
      for (index = 0; index < 8; index = index + 1) begin
        line = random_line(index % 4, index);
        rfo(line, handle);
        wait_quiet(1000);
        for (slice = 0; slice < 2 + index; slice = slice + 1)
          atomic(OP_ADD, 1'b1, word_addr(random_line(1, index), 0, 0), handle);
        atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), first);
        while (sent_cycle(first) < 0)
          tick(1);
        writeback(line, 8'h01, 1'b0, handle);
        order_line = line;
        order_write_cycle = -1;
        order_atomic_cycle = -1;
        wait_quiet(3000);
        $display("round %0d: atomic sent %0d, writeback sent %0d, su_req atomic %0d, WRITE %0d, atomic first %0d, writeback first %0d",
                 index, sent_cycle(first), sent_cycle(handle), order_atomic_cycle, order_write_cycle,
                 u_host.pairs_atomic_first, u_host.pairs_writeback_first);
      end
      u_host.channel_gap = 16;
      check_memory();
    end
  endtask

  // Four lines of one slice keep two ADDs outstanding each while the host
  // snoops them, then two unused lines of the slice and a free line of
  // another slice. A held snoop waits only for the operations that were
  // pending on its line when it arrived. ADDs sent after the snoop reach
  // the slice behind it, so the last ADD sent before the snoop bounds its
  // answer. The earlier snoop phases check that no held snoop is answered
  // before the remote answer of its line's operation.
  localparam integer BUSY_LINES = 4;
  localparam integer BUSY_OPS = 256;
  localparam integer HELD_AFTER_LAST = 20;
  localparam integer FOLLOW_AFTER_HELD = 30;

  task automatic snoops_of_busy_lines(input integer slice, input integer other_slice, input integer cycles);
    reg [41:0] busy_line [0:BUSY_LINES-1];
    integer    atomics [0:BUSY_LINES*BUSY_OPS-1];
    integer    posted [0:BUSY_LINES-1];
    integer    answered [0:BUSY_LINES-1];
    integer    held [0:BUSY_LINES-1];
    integer    follow [0:1];
    integer    other_snoop;
    integer    line_index;
    integer    count;
    integer    index;
    integer    handle;
    integer    sent;
    integer    last_done;
    integer    first_held;
    reg [41:0] line;
    reg [41:0] unused [0:1];
    begin
      u_remote.latency = 30;
      for (line_index = 0; line_index < BUSY_LINES; line_index = line_index + 1) begin
        busy_line[line_index] = fresh_line(line_index, slice, line_index);
        posted[line_index] = 0;
        answered[line_index] = 0;
      end
      unused[0] = fresh_line(1, slice, BUSY_LINES);
      unused[1] = fresh_line(2, slice, BUSY_LINES + 1);

      for (count = 0; count < cycles; count = count + 1) begin
        // top up each line to two outstanding ADDs
        for (line_index = 0; line_index < BUSY_LINES; line_index = line_index + 1) begin
          while (answered[line_index] < posted[line_index]
                 && u_host.command_done(atomics[line_index * BUSY_OPS + answered[line_index]]))
            answered[line_index] = answered[line_index] + 1;
          while (posted[line_index] - answered[line_index] < 2 && posted[line_index] < BUSY_OPS) begin
            atomic(OP_ADD, 1'b1, word_addr(busy_line[line_index], posted[line_index] % 8, 0), handle);
            atomics[line_index * BUSY_OPS + posted[line_index]] = handle;
            posted[line_index] = posted[line_index] + 1;
          end
        end

        // snoop the busy lines, the unused lines behind them and another slice
        if (count == 200) begin
          for (line_index = 0; line_index < BUSY_LINES; line_index = line_index + 1) begin
            line = busy_line[line_index];
            snoop(line, SNOOP_I_HELD, 0, handle);
            held[line_index] = handle;
          end
          for (index = 0; index < 2; index = index + 1) begin
            line = unused[index];
            snoop(line, SNOOP_I, 0, handle);
            follow[index] = handle;
          end
          line = fresh_line(3, other_slice, BUSY_LINES + 2);
          snoop(line, SNOOP_I, 40, other_snoop);
        end
        tick(1);
      end
      wait_quiet(3000);

      // check each held snoop against the ADDs of its line
      first_held = -1;
      for (line_index = 0; line_index < BUSY_LINES; line_index = line_index + 1) begin
        sent = sent_cycle(held[line_index]);
        last_done = -1;
        for (index = 0; index < posted[line_index]; index = index + 1)
          if (sent_cycle(atomics[line_index * BUSY_OPS + index]) <= sent)
            last_done = done_cycle(atomics[line_index * BUSY_OPS + index]);
        $display("held snoop of line %h: sent in cycle %0d, answered %0d cycles later, %0d after the last ADD sent before it",
                 busy_line[line_index], sent, done_cycle(held[line_index]) - sent,
                 done_cycle(held[line_index]) - last_done);
        if (first_held < 0 || done_cycle(held[line_index]) < first_held)
          first_held = done_cycle(held[line_index]);
        if (done_cycle(held[line_index]) > last_done + HELD_AFTER_LAST) begin
          $display("MISMATCH %0.3f ns cycle %0d host_snprsp: RSP_I_HELD for line %h (slice %0d) in cycle %0d, %0d cycles after the last ADD sent before the snoop was answered, the limit is %0d",
                   $realtime, cycle, busy_line[line_index], slice, done_cycle(held[line_index]),
                   done_cycle(held[line_index]) - last_done, HELD_AFTER_LAST);
          errors = errors + 1;
        end
      end

      // check the snoops that waited behind the full hold queue
      for (index = 0; index < 2; index = index + 1)
        if (done_cycle(follow[index]) > first_held + FOLLOW_AFTER_HELD) begin
          $display("MISMATCH %0.3f ns cycle %0d host_snprsp: RSP_I for unused line %h (slice %0d) in cycle %0d, %0d cycles after the first held snoop of its slice was answered, the limit is %0d",
                   $realtime, cycle, unused[index], slice, done_cycle(follow[index]),
                   done_cycle(follow[index]) - first_held, FOLLOW_AFTER_HELD);
          errors = errors + 1;
        end
      $display("ADDs on the busy lines: %0d %0d %0d %0d, snoop of slice %0d answered %0d cycles after it was sent",
               posted[0], posted[1], posted[2], posted[3], other_slice,
               done_cycle(other_snoop) - sent_cycle(other_snoop));
      u_remote.latency = 60;
    end
  endtask

  task automatic run_hazards();
    integer handle;
    integer first;
    integer snoop_handle;
    integer index;
    integer slice;
    reg [41:0] line;
    reg [41:0] other;
    reg [41:0] lines [0:7];
    reg [41:0] slot_lines [0:26];
    begin
      start(60, 60000);
      native_windows();

      phase("operations on one line in consecutive cycles");
      same_line_burst(random_line(0, 1), 12);
      same_line_burst(random_line(1, 2), 8);
      wait_quiet(3000);

      phase("writeback then atomic on one line");
      line = random_line(0, 5);
      rfo(line, handle);
      wait_done(handle, 500);
      writeback(line, 8'b0000_1111, 1'b0, handle);
      tick(1);
      atomic(OP_ADD, 1'b1, word_addr(line, 1, 0), handle);
      atomic(OP_XOR, 1'b0, word_addr(line, 6, 1), handle);
      wait_quiet(3000);

      phase("atomic then writeback on one line");
      line = random_line(1, 6);
      rfo(line, handle);
      wait_done(handle, 500);
      atomic(OP_ADD, 1'b1, word_addr(line, 5, 0), handle);
      atomic(OP_OR, 1'b0, word_addr(line, 2, 1), handle);
      tick(20);
      writeback(line, 8'b0000_0011, 1'b0, handle);
      wait_quiet(3000);

      // The host model normally keeps 16 cycles between a writeback and a
      // request of one line. Drop that gap so that the atomic follows its
      // writeback by one cycle, and shift it through every request buffer
      // of the top with an extra configuration packet on odd rounds.
      phase("writeback then atomic on one line in the next cycle");
      u_host.channel_gap = 0;
      for (index = 0; index < 8; index = index + 1) begin
        line = random_line(0, index);
        rfo(line, handle);
        if (index % 2 == 1)
          set_window(0, 1'b1, NODE_A, NATIVE_ALL, WINDOW_LOG2, BASE_0);
        wait_quiet(1000);
        order_line = line;
        order_write_cycle = -1;
        order_atomic_cycle = -1;
        writeback(line, 8'hFF, 1'b0, first);
        tick(1);
        atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
        wait_quiet(3000);
        if (sent_cycle(first) < 0 || sent_cycle(handle) <= sent_cycle(first))
          fail("host did not send the writeback ahead of the atomic");
        if (order_write_cycle < 0 || order_atomic_cycle <= order_write_cycle)
          fail("atomic left su_req ahead of the WRITE of the writeback sent before it");
      end

      // A writeback of an unheld line takes the slice's three writeback
      // beat buffers, so the next writeback to that slice waits in the top
      // for credit while its atomic sits one cycle behind it. Rounds add a
      // configuration packet or a writeback to another slice, so that the
      // pair moves through every request and writeback buffer of the top.
      phase("writeback waiting in the top for slice credit, then atomic on its line");
      for (index = 0; index < 16; index = index + 1) begin
        slice = (index * 3) % 8;
        line = random_line(index % 4, slice);
        rfo(line, handle);
        if (index % 2 == 1)
          set_window(0, 1'b1, NODE_A, NATIVE_ALL, WINDOW_LOG2, BASE_0);
        wait_quiet(1000);

        // shift the writeback buffers with writebacks to other slices
        if ((index / 2) % 2 == 1)
          writeback(random_line(2, (slice + 4) % 8), 8'hFF, 1'b0, handle);
        if (index >= 8)
          writeback(random_line(3, (slice + 2) % 8), 8'hFF, 1'b0, handle);
        while (u_host.command_head < u_host.command_tail || u_host.writeback_count > 0
               || u_host.wb_credits != WB_BUFFERS)
          tick(1);

        // fill the slice's writeback buffer, then send the pair
        other = random_line(1, slice);
        while (other == line)
          other = random_line(1, slice);
        writeback(other, 8'hFF, 1'b0, handle);
        order_line = line;
        order_write_cycle = -1;
        order_atomic_cycle = -1;
        writeback(line, 8'hFF, 1'b0, first);
        while (sent_cycle(first) < 0)
          tick(1);
        atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
        tick(1);
        if (sent_cycle(handle) != sent_cycle(first) + 1)
          fail("host did not send the atomic in the cycle after its line's writeback");
        wait_quiet(3000);
        if (order_write_cycle < 0 || order_atomic_cycle <= order_write_cycle) begin
          $display("MISMATCH %0.3f ns cycle %0d su_req: atomic of line %h (slice %0d) left in cycle %0d, ahead of the WRITE of the writeback that waited for slice credit (cycle %0d)",
                   $realtime, cycle, line, slice, order_atomic_cycle, order_write_cycle);
          errors = errors + 1;
        end
      end
      u_host.channel_gap = 16;

      phase("snoop to a free line");
      snoop(random_line(0, 2), SNOOP_I, 40, handle);
      wait_done(handle, 100);

      phase("snoop to a line with a pending atomic");
      line = random_line(1, 3);
      atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), first);
      tick(15);
      snoop(line, SNOOP_I_HELD, 0, snoop_handle);
      wait_done(snoop_handle, 400);
      if (done_cycle(snoop_handle) < sent_cycle(first) + u_remote.latency) begin
        $display("MISMATCH %0.3f ns cycle %0d host_snprsp: RSP_I_HELD for line %h came in cycle %0d, before the pending atomic's remote response could arrive",
                 $realtime, cycle, line, done_cycle(snoop_handle));
        errors = errors + 1;
      end

      phase("snoop to a line with waiting atomics");
      line = random_line(2, 4);
      atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), first);
      for (index = 1; index < 3; index = index + 1)
        atomic(OP_ADD, 1'b1, word_addr(line, index, 0), handle);
      tick(15);
      snoop(line, SNOOP_I_HELD, 0, snoop_handle);
      wait_done(snoop_handle, 800);
      if (done_cycle(snoop_handle) < sent_cycle(first) + 3 * u_remote.latency) begin
        $display("MISMATCH %0.3f ns cycle %0d host_snprsp: RSP_I_HELD for line %h came before its last atomic could finish",
                 $realtime, cycle, line);
        errors = errors + 1;
      end
      wait_quiet(1000);

      // take either snoop result, since the two channels may reach the slice in either order
      phase("snoop in the same cycle as the request that allocates its line");
      for (index = 0; index < 8; index = index + 1) begin
        line = random_line(index % 4, index);
        atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
        snoop(line, SNOOP_EITHER, 0, snoop_handle);
        tick(3);
      end
      wait_quiet(1000);

      phase("snoop during a read for ownership, then to the held line");
      line = random_line(0, 5);
      rfo(line, first);
      tick(15);
      snoop(line, SNOOP_I_HELD, 0, snoop_handle);
      wait_done(first, 500);
      wait_done(snoop_handle, 500);
      snoop(line, SNOOP_I, 60, snoop_handle);
      wait_done(snoop_handle, 100);
      writeback(line, 8'h11, 1'b0, handle);
      wait_quiet(1000);

      phase("full snoop-hold queue");
      for (index = 0; index < 6; index = index + 1)
        lines[index] = random_line(index % 4, 4);
      for (index = 0; index < 4; index = index + 1)
        atomic(OP_ADD, 1'b1, word_addr(lines[index], 0, 0), handle);
      tick(40);
      atomic(OP_ADD, 1'b1, word_addr(lines[4], 0, 0), handle);
      atomic(OP_ADD, 1'b1, word_addr(lines[5], 0, 0), handle);
      tick(5);
      for (index = 0; index < 6; index = index + 1)
        snoop(lines[index], SNOOP_I_HELD, 0, handle);
      snoop(random_line(1, 6), SNOOP_I, 0, handle);
      wait_quiet(2000);

      phase("snoops mixed with traffic");
      for (index = 0; index < 24; index = index + 1) begin
        line = random_line(index % 4, index % 8);
        atomic(OP_SWAP, 1'b1, word_addr(line, 1, 0), handle);
        tick(10);
        snoop(line, SNOOP_I_HELD, 0, snoop_handle);
        snoop(random_line(2, (index + 4) % 8), SNOOP_I, 0, snoop_handle);
      end
      wait_quiet(2000);

      phase("snoops of four lines of slice 5 that keep two ADDs each outstanding");
      snoops_of_busy_lines(5, 2, 800);

      phase("full pending table, then a read and an atomic to one line parked behind it");
      for (index = 0; index < 48; index = index + 1)
        random_atomic(index % 4, 6, handle);
      line = random_line(2, 6);
      rfo(line, handle);
      atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
      atomic(OP_SWAP, 1'b0, word_addr(line, 3, 1), handle);
      wait_quiet(3000);

      // A second operation in the next cycle must wait behind the first on
      // its entry. The remote side sees two requests of one line at once
      // when it allocates an entry of its own instead.
      phase("every entry of every slice with a second operation on its line");
      u_remote.latency = 400;
      for (index = 0; index < ENTRIES; index = index + 1)
        for (slice = 0; slice < 8; slice = slice + 1) begin
          line = random_line(index % 4, slice);
          atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
          atomic(OP_SWAP, 1'b0, word_addr(line, 0, 1), handle);
        end
      wait_quiet(5000);
      u_remote.latency = 60;

      phase("every entry of slice 0 in use, then requests parked behind them");
      u_remote.latency = 200;
      fill_table(0);
      u_remote.latency = 60;

      phase("every entry of every slice snooped while it holds its line");
      snoop_every_entry();

      phase("requests parked behind entries that wait for host credit, slice 4");
      parked_behind_replies(4);

      phase("full slot store");
      for (index = 0; index < 80; index = index + 1)
        random_atomic(index % 4, 1, handle);
      for (index = 0; index < 8; index = index + 1)
        random_atomic(index % 4, index, handle);
      wait_quiet(5000);

      // Repeat the full slot store on slices 3 and 4
      for (slice = 3; slice < 5; slice = slice + 1) begin
        // A refused read must not cost its slice a slot, which the full slot
        // store below shows
        phase(slice == 3 ? "read for ownership of a line that slice 3 holds"
                         : "read for ownership of a line that slice 4 holds");
        line = random_line(2, slice);
        rfo(line, handle);
        wait_done(handle, 500);
        rfo(line, handle);
        wait_done(handle, 500);
        writeback(line, 8'b0000_0100, 1'b0, handle);
        wait_quiet(3000);

        // Hold 63 operations in the slice. Entries 0 to 24 each get a second
        // operation, and about 100 cycles later entry 25 gets one too, so that
        // its first answer comes after the others have settled. Eleven more
        // wait on entries 0 to 10. A miss to a new line then finds a free
        // entry and only the 64th slot free, so it must leave within the miss
        // bound. Misses queued behind it keep every slot in use, so each slot
        // that frees, also the one of entry 25, is taken at once.
        phase(slice == 3 ? "every operand slot of slice 3 in use, then a miss"
                         : "every operand slot of slice 4 in use, then a miss");
        u_remote.latency = 600;
        for (index = 0; index < 25; index = index + 1) begin
          slot_lines[index] = fresh_line(index % 4, slice, index);
          atomic(OP_ADD, 1'b1, word_addr(slot_lines[index], index % 8, 0), handle);
          atomic(index % 10, index % 2, word_addr(slot_lines[index], 7, index % 4 == 2), handle);
        end
        wait_taken(400);
        tick(100);
        slot_lines[25] = fresh_line(1, slice, 25);
        atomic(OP_XOR, 1'b1, word_addr(slot_lines[25], 2, 0), handle);
        atomic(OP_ADD, 1'b0, word_addr(slot_lines[25], 5, 1), handle);
        for (index = 0; index < SLOTS - 53; index = index + 1)
          atomic(OP_SWAP, 1'b1, word_addr(slot_lines[index], 3, 0), handle);
        wait_taken(400);
        phase("63 operations taken");
        slot_lines[26] = fresh_line(0, slice, 26);
        watch(word_addr(slot_lines[26], 0, 0));
        atomic(OP_SWAP, 1'b1, word_addr(slot_lines[26], 0, 0), handle);
        tick(20);
        if (watches_open() != 0)
          fail("miss with a free entry and the 64th free slot did not leave on su_req");
        for (index = 0; index < 64; index = index + 1)
          random_atomic(index % 4, slice, handle);
        wait_quiet(6000);
        u_remote.latency = 60;
      end

      phase("full wait list");
      u_remote.latency = 20;
      line = random_line(0, 2);
      other = random_line(3, 2);
      for (index = 0; index < 40; index = index + 1) begin
        atomic(index % 10, index % 2, word_addr(line, index % 3, index % 4 == 2), handle);
        if (index < 30)
          atomic(OP_ADD, 1'b1, word_addr(other, 0, 0), handle);
      end
      wait_quiet(8000);

      u_remote.latency = 60;
      phase("writeback of a held line around two snoops, the first to a free line");
      writeback_behind_snoops();

      overtake_rounds();
    end
  endtask

  // The second of two snoops that reach a slice back to back waits while
  // the first one's RSP_I is pending. A writeback of a held line waits at
  // the slice behind the ERRORs of two unheld lines' writebacks, which wait
  // for host response credit. The host returns one credit from 12 cycles
  // before the snoops to 11 after, so that in one round the writeback goes
  // in the cycle in which the second snoop waits. The writeback must be
  // matched with its own line, so the second snoop, to a free line, must
  // get RSP_I.
  task automatic writeback_behind_snoops();
    integer delay;
    integer index;
    integer credits;
    integer handle;
    reg [41:0] lines [0:23];
    begin
      for (delay = 0; delay < 24; delay = delay + 1) begin
        lines[delay] = random_line(2, delay % 8);
        rfo(lines[delay], handle);
      end
      wait_quiet(2000);

      // use up the unit's host response credits
      u_host.rsp_hold = 1'b1;
      tick(8);
      credits = u_host.unit_rsp_credits;
      for (index = 0; index < credits; index = index + 1)
        random_atomic(index % 4, -1, handle);
      index = 0;
      while (u_host.unit_rsp_credits > 0 && index < 1000) begin
        tick(1);
        index = index + 1;
      end
      if (u_host.unit_rsp_credits > 0)
        fail("the unit kept host response credits that the atomics should have used up");

      // free the ERROR at each offset from the snoops
      for (delay = 0; delay < 24; delay = delay + 1) begin
        writeback(random_line(0, delay % 8), 8'hFF, 1'b0, handle);
        writeback(random_line(1, delay % 8), 8'hFF, 1'b0, handle);
        tick(20);
        writeback(lines[delay], 8'h0F, 1'b0, handle);
        tick(10);
        if (delay < 12) begin
          release_one_response_credit();
          tick(12 - delay);
        end
        snoop(random_line(3, delay % 8), SNOOP_I, 0, handle);
        snoop(random_line(3, delay % 8), SNOOP_I, 0, handle);
        if (delay >= 12) begin
          tick(delay - 12);
          release_one_response_credit();
        end
        tick(100);
        for (index = 0; index < 2; index = index + 1) begin
          release_one_response_credit();
          tick(20);
        end
        wait_quiet(2000);
      end
      u_host.rsp_hold = 1'b0;
    end
  endtask

  // release exactly one host response credit that the host holds
  task automatic release_one_response_credit();
    begin
      u_host.rsp_hold = 1'b0;
      tick(1);
      u_host.rsp_hold = 1'b1;
    end
  endtask

  // release exactly one su_req credit that the remote side holds
  task automatic release_one_credit();
    begin
      u_remote.credit_hold = 1'b0;
      tick(1);
      u_remote.credit_hold = 1'b1;
      tick(4);
    end
  endtask

  // Two atomics that wait together for one credit must leave in one flit.
  // The lead line always has a waiting successor, and the other line has
  // either a waiting successor or a first issue.
  task automatic pair_in_flit(input integer lead_slice, input integer other_slice, input bit other_waits);
    integer    first_lead;
    integer    second_lead;
    integer    first_other;
    integer    second_other;
    integer    flits_before;
    integer    pairs_before;
    reg [41:0] lead_line;
    reg [41:0] other_line;
    begin
      lead_line = random_line(0, lead_slice);
      other_line = random_line(1, other_slice);

      // send the operations that go first
      atomic(OP_ADD, 1'b1, word_addr(lead_line, 0, 0), first_lead);
      atomic(OP_ADD, 1'b1, word_addr(lead_line, 1, 0), second_lead);
      if (other_waits) begin
        atomic(OP_ADD, 1'b1, word_addr(other_line, 0, 0), first_other);
        atomic(OP_ADD, 1'b1, word_addr(other_line, 1, 0), second_other);
      end
      tick(20);
      release_one_credit();
      wait_done(first_lead, u_remote.latency + 100);
      if (other_waits)
        wait_done(first_other, u_remote.latency + 100);
      else
        atomic(OP_ADD, 1'b1, word_addr(other_line, 0, 0), second_other);
      tick(20);

      // let both leave on one credit
      flits_before = u_remote.flits;
      pairs_before = u_remote.paired_flits;
      release_one_credit();
      wait_done(second_lead, u_remote.latency + 100);
      wait_done(second_other, u_remote.latency + 100);
      if (u_remote.flits - flits_before != 1 || u_remote.paired_flits - pairs_before != 1)
        fail("two atomics ready in one cycle did not share a flit");
    end
  endtask

  task automatic run_dr6();
    integer handle;
    integer index;
    begin
      start(60, 30000);
      native_windows();

      // Spend the unit's credits one request at a time, so that nothing
      // waits in the top when the pairs are built.
      phase("atomics waiting together for one su_req credit");
      wait_quiet(1000);
      u_remote.credit_hold = 1'b1;
      while (u_remote.unit_credits > 0) begin
        atomic(OP_ADD, 1'b1, word_addr(random_line(2, -1), 0, 0), handle);
        wait_done(handle, 200);
      end
      for (index = 0; index < 8; index = index + 1)
        if (index != 6) begin
          pair_in_flit(6, index, 1'b1);
          pair_in_flit(index, 6, 1'b1);
          pair_in_flit(index, 6, 1'b0);
        end
      u_remote.credit_hold = 1'b0;
      wait_quiet(1000);

      phase("remote holds su_req credits");
      u_remote.credit_hold = 1'b1;
      traffic(400, 4'hF, 8'hFF);
      tick(200);
      u_remote.credit_hold = 1'b0;
      wait_quiet(3000);

      phase("host holds response credits");
      u_host.rsp_hold = 1'b1;
      u_host.snprsp_hold = 1'b1;
      for (index = 0; index < 30; index = index + 1) begin
        traffic(10, 4'hF, 8'hFF);
        snoop(random_line(index % 4, -1), SNOOP_I, 0, handle);
        if (index % 10 == 5) begin
          atomic(OP_ADD, 1'b1, OUTSIDE, handle);
          set_window(2, 1'b1, NODE_C, NATIVE_ALL, WINDOW_LOG2, BASE_2);
          rfo(OUTSIDE[47:6] + 1, handle);
        end
      end
      tick(300);
      u_host.rsp_hold = 1'b0;
      u_host.snprsp_hold = 1'b0;
      wait_quiet(3000);

      phase("both partners hold credits");
      u_remote.credit_hold = 1'b1;
      u_host.rsp_hold = 1'b1;
      traffic(300, 4'hF, 8'hFF);
      u_host.rsp_hold = 1'b0;
      tick(100);
      u_remote.credit_hold = 1'b0;
      traffic(300, 4'hF, 8'hFF);
    end
  endtask

  task automatic run_dr9();
    integer handle;
    integer index;
    integer count;
    reg [41:0] line;
    reg [41:0] lines [0:3];
    reg [47:0] addr;
    reg [63:0] step;
    begin
      start(50, 20000);
      mixed_windows();

      phase("lost compare-swaps while more operations wait on the line");
      for (index = 0; index < 4; index = index + 1) begin
        line = random_line(1, index * 2);
        addr = word_addr(line, index, index % 2);
        count = index + 1;
        step = 64'h0000_0003_0000_0005 * (index + 1);
        // let another node change the word after the probe and each retry
        u_host.u_golden.write_word(NODE_E, addr, u_host.u_golden.read_word(NODE_E, addr) + step * count);
        u_remote.arm(NODE_E, addr, count, step);
        atomic(index == 1 ? OP_UMAX : OP_ADD, index % 2 == 0, addr, handle);
        atomic(OP_XOR, 1'b1, word_addr(line, (index + 1) % 8, 0), handle);
        atomic(OP_SMIN, 1'b0, addr, handle);
        atomic(OP_SWAP, 1'b1, word_addr(line, index, 0), handle);
      end
      wait_quiet(5000);
      if (u_remote.armed_count() != 0) begin
        $display("MISMATCH %0.3f ns cycle %0d: %0d planned compare-swap losses never happened, the loops sent fewer compare-swaps than they must",
                 $realtime, cycle, u_remote.armed_count());
        errors = errors + 1;
      end

      phase("partly native window, native and emulated operations on one line");
      same_line_burst(random_line(2, 1), 12);
      wait_quiet(3000);

      phase("configuration packet moves a window while its loops retry");
      for (index = 0; index < 4; index = index + 1) begin
        lines[index] = random_line(1, index + 3);
        addr = word_addr(lines[index], 0, 0);
        step = 64'h0000_0007_0000_0001;
        u_host.u_golden.write_word(NODE_E, addr, u_host.u_golden.read_word(NODE_E, addr) + step * 3);
        u_remote.arm(NODE_E, addr, 3, step);
        atomic(OP_ADD, 1'b1, addr, handle);
        atomic(OP_OR, 1'b0, word_addr(lines[index], 0, 1), handle);
      end
      line = random_line(1, 0);
      rfo(line, handle);
      tick(120);
      set_window(1, 1'b1, NODE_F, 9'd0, WINDOW_LOG2, BASE_1);
      for (index = 0; index < 4; index = index + 1) begin
        atomic(OP_ADD, 1'b1, word_addr(lines[index], 0, 0), handle);
        atomic(OP_UMIN, 1'b0, word_addr(lines[index], 1, 1), handle);
      end
      wait_quiet(5000);

      phase("writeback after its window moved");
      writeback(line, 8'b1010_0000, 1'b1, handle);
      atomic(OP_ADD, 1'b1, word_addr(random_line(1, 0), 0, 0), handle);
      wait_quiet(3000);
      set_window(1, 1'b1, NODE_E, 9'd0, WINDOW_LOG2, BASE_1);
      tick(5);
      traffic(600, 4'hF, 8'hFF);
    end
  endtask

  task automatic first_cycle_accesses();
    integer handle;
    begin
      set_window(0, 1'b1, NODE_A, NATIVE_ALL, WINDOW_LOG2, BASE_0);
      snoop(random_line(0, 1), SNOOP_I, 60, handle);
      writeback(random_line(0, 2), 8'h01, 1'b0, handle);
      atomic(OP_ADD, 1'b1, word_addr(random_line(0, 3), 0, 0), handle);
      set_window(1, 1'b1, NODE_B, NATIVE_ALL, WINDOW_LOG2, BASE_1);
      set_window(2, 1'b1, NODE_C, NATIVE_ALL, WINDOW_LOG2, BASE_2);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3);
      tick(4);
      if (!host_req_valid || !host_snp_valid || !host_wb_valid || since_reset != 3)
        fail("host did not send on every channel in cycle 3 after reset");
      snoop(random_line(2, 1), SNOOP_I, 60, handle);
    end
  endtask

  task automatic busy_mix(input integer cycles);
    integer index;
    integer handle;
    reg [41:0] line;
    reg [41:0] read_line;
    begin
      read_line = random_line(0, -1);
      for (index = 0; index < cycles / 10; index = index + 1) begin
        traffic(8, 4'hF, 8'hFF);
        line = random_line(index % 4, -1);
        if (index % 3 == 0) begin
          rfo(line, handle);
          read_line = line;
        end
        if (index % 3 == 1)
          snoop(read_line, SNOOP_EITHER, 0, handle);
        if (index % 5 == 2)
          flush();
        tick(2);
      end
    end
  endtask

  task automatic run_reset();
    integer handle;
    integer index;
    integer first;
    integer count;
    begin
      start(200, 40000);
      u_host.snprsp_grant = 1;
      u_host.rsp_grant = 2;
      phase("accesses in the first cycle after reset, one snoop response credit");
      first_cycle_accesses();
      wait_quiet(2000);

      // Hold the single credit so that every slice has its answer waiting
      // in the top when the credits start to flow again.
      phase("snoop responses of eight slices waiting for one credit");
      u_host.snprsp_hold = 1'b1;
      for (index = 0; index < 8; index = index + 1)
        snoop(random_line(index % 4, index), SNOOP_I, 0, handle);
      tick(80);
      u_host.snprsp_hold = 1'b0;
      for (index = 0; index < 8; index = index + 1)
        snoop(random_line(index % 4, 7 - index), SNOOP_I, 0, handle);
      tick(20);
      u_host.snprsp_hold = 1'b1;
      tick(60);
      u_host.snprsp_hold = 1'b0;
      wait_quiet(2000);

      // let slices 3 and 6 take the credit first, so the rest queue behind a winner in mid-order
      for (first = 3; first < 9; first = first + 3) begin
        u_host.snprsp_hold = 1'b1;
        for (index = 0; index < 8; index = index + 1)
          snoop(random_line(index % 4, (first + index) % 8), SNOOP_I, 0, handle);
        tick(80);
        u_host.snprsp_hold = 1'b0;
        wait_quiet(2000);
      end

      phase("reset with work outstanding at both partners");
      u_host.rsp_grant = MAX_CREDITS;
      busy_mix(600);

      // read a line into every copy of every slice, and reset while most are still being read
      for (index = 0; index < 8 * COPIES; index = index + 1)
        rfo(random_line(index % 4, index % 8), handle);
      count = 0;
      while (sent_cycle(handle) < 0 && count < 3000) begin
        tick(1);
        count = count + 1;
      end
      tick(40);
      apply_reset(5);
      first_cycle_accesses();
      busy_mix(300);
      wait_quiet(3000);

      phase("stray scale-up responses");
      u_remote.inject_stray(9'h0C5, OP_ADD);
      u_remote.inject_stray(9'h180, OP_READ);
      tick(40);
      if (u_remote.rsp_credits != SU_RSP_BUFFERS)
        fail("stray su_rsp: its credit did not come back");

      phase("two resets in a row");
      busy_mix(300);
      apply_reset(3);
      tick(6);
      apply_reset(1);
      first_cycle_accesses();
      busy_mix(300);
      apply_reset(2);
      first_cycle_accesses();
      apply_reset(4);
      first_cycle_accesses();
      for (index = 0; index < 8; index = index + 1) begin
        random_atomic(0, index, handle);
        snoop(random_line(1, index), SNOOP_I, 0, handle);
      end
      traffic(400, 4'hF, 8'hFF);
      wait_quiet(3000);

      phase("every line copy of every slice after the resets");
      wide_copies(8'hFF, 1);

      phase("every entry of slice 0 after the resets");
      fill_table(0);

      phase("stray scale-up responses for entries that wait for host credit");
      strays_on_replies(0);
    end
  endtask

  // pick a line of a slice that differs from the first count lines held
  reg [41:0] held_lines [0:127];

  function automatic [41:0] distinct_line(input integer window, input integer slice, input integer count);
    reg [41:0] line;
    integer    index;
    bit        repeated;
    begin
      repeated = 1'b1;
      while (repeated) begin
        line = random_line(window, slice);
        repeated = 1'b0;
        for (index = 0; index < count; index = index + 1)
          if (held_lines[index] == line)
            repeated = 1'b1;
      end
      distinct_line = line;
    end
  endfunction

  // Fill every entry of a slice, then park requests behind the full table.
  // An idle slice must hand out each entry once before any frees, and a
  // parked request re-matched into an entry must hold its own line there.
  task automatic fill_table(input integer slice);
    integer    index;
    integer    handle;
    integer    count;
    integer    seen;
    integer    snooped;
    reg [41:0] parked [0:2];
    begin
      tick(20);
      u_remote.trace_slice = slice;
      u_remote.trace_count = 0;
      for (index = 0; index < ENTRIES; index = index + 1) begin
        held_lines[index] = distinct_line(index % 4, slice, index);
        atomic(OP_ADD, 1'b1, word_addr(held_lines[index], index % 8, 0), handle);
      end

      // park two operations on one line and one on each of two more
      for (index = 0; index < 3; index = index + 1) begin
        parked[index] = distinct_line(index, slice, ENTRIES);
        spot(index, parked[index]);
        atomic(OP_SWAP, 1'b1, word_addr(parked[index], 1, 0), handle);
      end
      atomic(OP_ADD, 1'b0, word_addr(parked[0], 2, 1), handle);
      atomic(OP_XOR, 1'b1, word_addr(held_lines[3], 3, 0), handle);

      // check that the first issues took every entry once
      count = 0;
      while (u_remote.trace_count < ENTRIES && count < 400) begin
        tick(1);
        count = count + 1;
      end
      for (index = 0; index < ENTRIES; index = index + 1) begin
        seen = 0;
        for (count = 0; count < ENTRIES && count < u_remote.trace_count; count = count + 1)
          if (u_remote.trace_entry[count] == index)
            seen = seen + 1;
        if (seen != 1) begin
          $display("MISMATCH %0.3f ns cycle %0d su_req: entry %0d of slice %0d named by %0d of the first %0d requests of the idle slice, expected once",
                   $realtime, cycle, index, slice, seen, ENTRIES);
          errors = errors + 1;
        end
      end

      // snoop each parked line as soon as its request has left
      snooped = 0;
      count = 0;
      while (snooped != 3'b111 && count < 3000) begin
        for (index = 0; index < 3; index = index + 1)
          if (!snooped[index] && spot_cycle[index] >= 0) begin
            snoop(parked[index], SNOOP_I_HELD, 0, handle);
            snooped[index] = 1'b1;
          end
        tick(1);
        count = count + 1;
      end
      if (snooped != 3'b111)
        fail("parked requests never left on su_req");
      wait_quiet(5000);
      u_remote.trace_slice = -1;
    end
  endtask

  // Keep every entry of a slice past its remote response, waiting for host
  // response credit, and send a response for each of its 64 entry numbers.
  // No entry waits for a response, so every one must be dropped.
  task automatic strays_on_replies(input integer slice);
    integer index;
    integer handle;
    integer count;
    begin
      u_host.rsp_hold = 1'b1;
      count = u_host.unit_rsp_credits;
      for (index = 0; index < count; index = index + 1) begin
        atomic(OP_ADD, 1'b1, OUTSIDE, handle);
        wait_done(handle, 100);
      end
      tick(10);
      if (u_host.unit_rsp_credits != 0)
        fail("unit still holds host_rsp credits before the stray responses");

      u_remote.trace_slice = slice;
      u_remote.trace_count = 0;
      for (index = 0; index < ENTRIES; index = index + 1) begin
        held_lines[index] = distinct_line(index % 4, slice, index);
        atomic(OP_SWAP, 1'b1, word_addr(held_lines[index], index % 8, 0), handle);
      end
      count = 0;
      while ((u_remote.trace_count < ENTRIES || !u_remote.idle()) && count < 2000) begin
        tick(1);
        count = count + 1;
      end
      if (count >= 2000)
        fail("atomics of the slice did not all get their remote answers");
      tick(20);
      for (index = 0; index < 64; index = index + 1)
        u_remote.inject_stray({slice[2:0], index[5:0]}, index % 2 ? OP_SWAP : OP_CAS);
      count = 0;
      while (u_remote.response_count > 0 && count < 1000) begin
        tick(1);
        count = count + 1;
      end
      tick(20);
      if (u_remote.rsp_credits != SU_RSP_BUFFERS)
        fail("stray su_rsp to entries waiting for host credit: credits did not come back");
      u_host.rsp_hold = 1'b0;
      wait_quiet(3000);
      u_remote.trace_slice = -1;
    end
  endtask

  // Hold a line in every entry of every slice and snoop it there, then snoop
  // it again once the entry is free. Each slice gets a request every 24
  // cycles, so that a held snoop reaches its slice before its entry frees
  // even while the snoops of six earlier entries fill its hold queue and
  // snoop buffer. The snoops of the second and third entry of every four
  // are sent in swapped order, so that each place of the hold queue holds
  // entries of both parities of bit 1.
  reg [41:0] entry_lines   [0:8*ENTRIES-1];
  integer    entry_atomics [0:8*ENTRIES-1];
  integer    entry_snoops  [0:8*ENTRIES-1];

  task automatic snoop_every_entry();
    integer    index;
    integer    other;
    integer    handle;
    integer    entry;
    reg [41:0] line;
    bit        repeated;
    begin
      u_remote.latency = 1200;
      for (index = 0; index < 8 * ENTRIES; index = index + 1) begin
        repeated = 1'b1;
        while (repeated) begin
          line = random_line((index / 8) % 4, index % 8);
          repeated = 1'b0;
          for (other = 0; other < index; other = other + 1)
            if (entry_lines[other] == line)
              repeated = 1'b1;
        end
        entry_lines[index] = line;
        atomic(OP_ADD, 1'b1, word_addr(line, index % 8, 0), handle);
        entry_atomics[index] = handle;
        tick(3);
      end
      wait_taken(400);

      // snoop each line while its entry holds it
      for (index = 0; index < 8 * ENTRIES; index = index + 1) begin
        entry = index / 8;
        if (entry % 4 == 1 && entry + 1 < ENTRIES)
          entry = entry + 1;
        else if (entry % 4 == 2)
          entry = entry - 1;
        line = entry_lines[entry * 8 + index % 8];
        snoop(line, SNOOP_I_HELD, 0, handle);
        entry_snoops[entry * 8 + index % 8] = handle;
      end
      wait_quiet(5000);

      // check that no held snoop was answered before its entry's remote answer
      for (index = 0; index < 8 * ENTRIES; index = index + 1)
        if (done_cycle(entry_snoops[index]) < sent_cycle(entry_atomics[index]) + u_remote.latency) begin
          $display("MISMATCH %0.3f ns cycle %0d host_snprsp: RSP_I_HELD for line %h (slice %0d) in cycle %0d, before the remote answer to its atomic sent in cycle %0d",
                   $realtime, cycle, entry_lines[index], index % 8, done_cycle(entry_snoops[index]),
                   sent_cycle(entry_atomics[index]));
          errors = errors + 1;
        end

      // snoop the lines that the free entries still hold
      phase("lines left in free entries snooped");
      for (index = 0; index < 8 * ENTRIES; index = index + 1) begin
        line = entry_lines[index];
        snoop(line, SNOOP_I, 100, handle);
      end
      wait_quiet(3000);
      u_remote.latency = 60;
    end
  endtask

  // Keep every entry of a slice in REPLY, waiting for host response credit,
  // with requests parked behind the full table. Each credit then frees one
  // entry, and the oldest parked request must take it and leave on su_req
  // before another entry can free. A snoop to a free line reaches the slice
  // one cycle later at each credit, so that in one of them it goes ahead of
  // the parked request's match. The last two parked requests share a line,
  // and the younger must join the entry that the older takes, so a snoop
  // of the line is answered only after both.
  localparam integer OFFSET_FIRST = -2;
  localparam integer OFFSET_LAST  = 16;

  task automatic parked_behind_replies(input integer slice);
    integer    index;
    integer    handle;
    integer    count;
    integer    offset;
    integer    oldest;
    integer    sent;
    integer    snoop_handle;
    reg [41:0] line;
    begin
      u_remote.latency = 40;
      u_host.rsp_hold = 1'b1;
      count = u_host.unit_rsp_credits;
      for (index = 0; index < count; index = index + 1) begin
        atomic(OP_ADD, 1'b1, OUTSIDE, handle);
        wait_done(handle, 100);
      end
      tick(10);
      if (u_host.unit_rsp_credits != 0)
        fail("unit still holds host_rsp credits before the parked requests");

      // fill the table and park more requests than there are credits to come
      sent = ENTRIES + OFFSET_LAST - OFFSET_FIRST + 5;
      for (index = 0; index < sent; index = index + 1) begin
        if (index == sent - 1)
          held_lines[index] = held_lines[index - 1];
        else
          held_lines[index] = distinct_line(index % 4, slice, index);
        spot(index, held_lines[index]);
        atomic(OP_ADD, 1'b1, word_addr(held_lines[index], index % 8, 0), handle);
      end
      wait_taken(400);
      tick(200);

      for (offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset = offset + 1) begin
        oldest = 0;
        while (oldest < sent && spot_cycle[oldest] >= 0)
          oldest = oldest + 1;
        if (oldest >= sent - 2)
          fail("too few requests parked behind the full table");

        // release one credit and send the snoop offset cycles later
        line = distinct_line(offset & 3, slice, sent);
        for (count = (offset < 0 ? offset : 0); count <= (offset > 0 ? offset : 0); count = count + 1) begin
          u_host.rsp_hold = count != 0;
          if (count == offset)
            snoop(line, SNOOP_I, 60, handle);
          tick(1);
        end
        u_host.rsp_hold = 1'b1;
        count = 0;
        while (oldest < sent && spot_cycle[oldest] < 0 && count < 150) begin
          tick(1);
          count = count + 1;
        end
        if (oldest < sent && spot_cycle[oldest] < 0) begin
          $display("MISMATCH %0.3f ns cycle %0d su_req: parked request of line %h (slice %0d) did not leave after a host credit freed an entry, snoop %0d cycles after the credit",
                   $realtime, cycle, held_lines[oldest], slice, offset);
          errors = errors + 1;
        end
        if (oldest < sent - 1 && spot_cycle[oldest + 1] >= 0)
          fail("two parked requests left when one host credit freed one entry");
        tick(100);
      end

      // free entries one at a time until the older request of the pair leaves
      count = 0;
      while (spot_cycle[sent - 2] < 0 && count < 5) begin
        u_host.rsp_hold = 1'b0;
        tick(1);
        u_host.rsp_hold = 1'b1;
        tick(100);
        count = count + 1;
      end
      if (spot_cycle[sent - 2] < 0)
        fail("the older of two parked requests to one line did not leave");
      line = held_lines[sent - 1];
      spot(sent - 1, line);
      snoop(line, SNOOP_I_HELD, 0, snoop_handle);
      u_host.rsp_hold = 1'b0;
      wait_done(snoop_handle, 1000);
      if (spot_cycle[sent - 1] < 0 || done_cycle(snoop_handle) < spot_cycle[sent - 1] + u_remote.latency) begin
        $display("MISMATCH %0.3f ns cycle %0d host_snprsp: RSP_I_HELD for line %h (slice %0d) in cycle %0d, before the remote answer to the younger of its two parked requests, which left in cycle %0d",
                 $realtime, cycle, line, slice, done_cycle(snoop_handle), spot_cycle[sent - 1]);
        errors = errors + 1;
      end
      wait_quiet(5000);
      u_remote.latency = 60;
    end
  endtask

  // Hold a line in every copy of the chosen slices, with lines spread over
  // the whole address space. A second round reads the complement of each
  // line in the same order, so that every bit of a copy's line is used at 0
  // and 1.
  task automatic wide_copies(input [7:0] slices, input integer rounds);
    integer    round;
    integer    index;
    integer    slice;
    integer    count;
    integer    handle;
    reg [63:0] value;
    reg [41:0] line;
    reg [41:0] copy_lines   [0:8*COPIES-1];
    integer    copy_handles [0:8*COPIES-1];
    begin
      flush();
      wait_quiet(3000);
      set_window(2, 1'b1, NODE_C, NATIVE_ALL, 6'd47, 48'h8000_0000_0000);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, 6'd47, 48'h0000_0000_0000);
      u_host.recall_answer = 1'b0;
      for (round = 0; round < rounds; round = round + 1) begin
        for (index = 0; index < COPIES; index = index + 1)
          for (slice = 0; slice < 8; slice = slice + 1)
            if (slices[slice]) begin
              // pass array elements to tasks through plain variables, since
              // Icarus crashes on an array element as a task argument
              value = random64();
              if (round == 0)
                line = line_in_slice(value[41:0], slice[2:0]);
              else
                line = ~copy_lines[slice * COPIES + index];
              rfo(line, handle);
              copy_lines[slice * COPIES + index] = line;
              copy_handles[slice * COPIES + index] = handle;
            end

        // every read must get its data with nothing written back, since a
        // reset or the last round left every copy free
        for (index = 0; index < COPIES; index = index + 1)
          for (slice = 0; slice < 8; slice = slice + 1)
            if (slices[slice]) begin
              handle = copy_handles[slice * COPIES + index];
              wait_done(handle, 4000);
            end
        for (slice = 0; slice < 8; slice = slice + 1)
          if (slices[slice] && u_host.lines_held_in(slice) != COPIES) begin
            $display("MISMATCH %0.3f ns cycle %0d: host holds %0d lines of slice %0d, expected one in each of its %0d copies",
                     $realtime, cycle, u_host.lines_held_in(slice), slice, COPIES);
            errors = errors + 1;
          end

        // with no copy free, every held copy must be recalled once
        count = 0;
        for (slice = 0; slice < 8; slice = slice + 1)
          while (slices[slice] && u_host.unrecalled_in(slice) >= 0 && count < 2000) begin
            tick(1);
            count = count + 1;
          end
        for (slice = 0; slice < 8; slice = slice + 1)
          if (slices[slice] && u_host.unrecalled_in(slice) >= 0) begin
            $display("MISMATCH %0.3f ns cycle %0d host_rsp: no RECALL of held line %h (slice %0d) with every copy of its slice in use",
                     $realtime, cycle, u_host.held_line[u_host.unrecalled_in(slice)], slice);
            errors = errors + 1;
          end

        // write every line back, a queue at a time
        count = 0;
        while (u_host.held_count() > 0 && count < 8) begin
          flush();
          wait_quiet(5000);
          count = count + 1;
        end
      end
      u_host.recall_answer = 1'b1;
      set_window(2, 1'b1, NODE_C, NATIVE_ALL, WINDOW_LOG2, BASE_2);
      set_window(3, 1'b1, NODE_D, NATIVE_ALL, WINDOW_LOG2, BASE_3);
    end
  endtask

  task automatic run_dr2();
    integer handle;
    integer index;
    integer reads [0:13];
    reg [41:0] line;
    reg [41:0] pair;
    begin
      start(40, 30000);
      native_windows();
      u_host.recall_delay = 80;

      // Read the lines of slice 5 back to back so that the later reads
      // reserve copies while the earlier ones still wait for their data.
      phase("56 lines of slice 5 and 22 of slice 6 held, then written back");
      for (index = 0; index < 56; index = index + 1) begin
        held_lines[index] = distinct_line(index % 4, 5, index);
        rfo(held_lines[index], handle);
      end
      for (index = 56; index < 78; index = index + 1) begin
        held_lines[index] = distinct_line(1, 6, index);
        rfo(held_lines[index], handle);
      end
      wait_quiet(3000);
      if (u_host.held_count() != 78)
        fail("host does not hold the 78 lines it read");
      for (index = 0; index < 78; index = index + 1)
        writeback(held_lines[index], 8'h81, 1'b0, handle);
      wait_quiet(3000);
      if (u_host.held_count() != 0)
        fail("lines of slices 5 and 6 still held after their writebacks");

      phase("reads whose lines share every low bit");
      for (index = 0; index < 4; index = index + 1) begin
        line = random_line(0, 5);
        pair = line ^ (42'd1 << 39) ^ 42'd1;
        rfo(line, handle);
        rfo(pair, handle);
        rfo(line ^ (42'd1 << 40) ^ 42'd2, handle);
      end
      wait_quiet(3000);
      flush();
      wait_quiet(3000);

      phase("every line copy of slice 0 in use, lines over the whole address space");
      wide_copies(8'h01, 2);

      phase("random reads, writebacks and atomics");
      busy_mix(800);
      wait_quiet(3000);
      flush();
      wait_quiet(3000);

      phase("more held lines in one slice than it has entries, atomics alongside");
      for (index = 0; index < 50; index = index + 1) begin
        rfo(random_line(index % 4, 3), handle);
        random_atomic(index % 4, -1, handle);
        if (index % 4 == 0)
          random_atomic(1, 3, handle);
      end
      wait_quiet(3000);
      if (u_host.held_count() != 50)
        fail("host does not hold the 50 lines it read");

      phase("every line copy of slice 3 in use, RECALL answered late");
      u_host.recall_delay = 400;
      for (index = 0; index < 14; index = index + 1) begin
        rfo(random_line(index % 4, 3), handle);
        reads[index] = handle;
        random_atomic(0, -1, handle);
      end
      for (index = 0; index < 14; index = index + 1) begin
        handle = reads[index];
        wait_done(handle, 1000);
      end

      // A read that finds no free copy waits in the slice's request buffer
      // and stops host_req until the host's late writeback of a recalled
      // line frees a copy. Parking it instead deadlocks behind that writeback.
      phase("read with no free copy, requests to slice 3 and to other slices behind it");
      rfo(random_line(1, 3), handle);
      for (index = 0; index < 4; index = index + 1)
        random_atomic(index % 4, 3, handle);
      for (index = 0; index < 8; index = index + 1) begin
        random_atomic(index % 4, index == 3 ? 4 : index, handle);
        reads[index] = handle;
      end
      for (index = 0; index < 8; index = index + 1) begin
        handle = reads[index];
        wait_done(handle, u_host.recall_delay + u_remote.latency + 200);
      end
      wait_quiet(5000);
      if (u_host.recalls == 0)
        fail("no RECALL with every line copy of slice 3 in use");
      if (u_host.reads_without_copy == 0)
        fail("no read for ownership was sent while every copy of its slice was in use");

      phase("more reads than copies, RECALL answered soon");
      u_host.recall_delay = 12;
      for (index = 0; index < 40; index = index + 1) begin
        rfo(random_line(index % 4, 3), handle);
        if (index % 3 == 0)
          random_atomic(2, 3, handle);
        random_atomic(0, -1, handle);
      end
      wait_quiet(5000);
    end
  endtask

  task automatic misses_behind_writebacks(input integer offset, input bit own_slice);
    integer handle;
    integer index;
    reg [41:0] lines [0:6];
    reg [47:0] addr;
    begin
      for (index = 0; index < (own_slice ? 4 : 7); index = index + 1) begin
        lines[index] = random_line(index % 4, index);
        rfo(lines[index], handle);
      end
      wait_quiet(1000);
      for (index = 0; index < (own_slice ? 4 : 7); index = index + 1) begin
        writeback(lines[index], 8'hFF, 1'b0, handle);
        if (own_slice) begin
          addr = word_addr(random_line(index % 4, 4 + index), 0, 0);
          watch(addr);
          atomic(OP_ADD, 1'b1, addr, handle);
        end
        if (index == offset) begin
          addr = word_addr(random_line(1, own_slice ? 0 : 7), 0, 0);
          watch(addr);
          atomic(OP_ADD, 1'b1, addr, handle);
        end
        tick(1);
      end
      if (offset >= (own_slice ? 4 : 7)) begin
        tick(offset - (own_slice ? 4 : 7));
        addr = word_addr(random_line(1, own_slice ? 0 : 7), 0, 0);
        watch(addr);
        atomic(OP_ADD, 1'b1, addr, handle);
      end
      wait_quiet(1000);
    end
  endtask

  // Tell whether the remote side will answer a request of a slice within
  // the next few cycles, or whether a transfer of the slice is still near.
  function automatic bit slice_answered_near(input integer slice, input integer ahead);
    integer index;
    integer slot;
    begin
      slice_answered_near = cycle - last_transfer[slice] < BOUND_GAP || cycle - last_left[slice] < LEFT_GAP
                            || slice_in_top(slice);
      for (index = 0; index < u_remote.response_count; index = index + 1) begin
        slot = (u_remote.response_head + index) % u_remote.RESPONSES;
        if (u_remote.response_data[slot][12:10] == slice && u_remote.response_due[slot] <= cycle + ahead)
          slice_answered_near = 1'b1;
      end
    end
  endfunction

  // An RFO of slice 0 reaches the packer while slice 0 is locked there for
  // its own WRITE. Two writebacks of slice 0 are merged first, so that the
  // second one's send starts right after the first WRITE's last beat goes
  // up, and writebacks of slices 2 and 5 follow. Two RFOs of other slices
  // go ahead of the watched RFO on host_req and four atomics of other
  // slices behind it, so that first-issue requests lead the flits while
  // the WRITE waits and meet the RFO at the packer. The offset moves the
  // requests against the writes, and the second pattern takes the other
  // slices in another order and sends six atomics behind the RFO.
  task automatic read_behind_own_write(input integer offset, input integer pattern);
    integer    handle;
    integer    index;
    integer    others [0:5];
    reg [41:0] line;
    reg [41:0] own [0:1];
    reg [41:0] written [0:1];
    begin
      if (pattern == 0) begin
        others[0] = 1; others[1] = 3; others[2] = 4; others[3] = 6; others[4] = 7; others[5] = 1;
      end else begin
        others[0] = 7; others[1] = 4; others[2] = 1; others[3] = 6; others[4] = 3; others[5] = 7;
      end
      own[0] = random_line(0, 0);
      own[1] = random_line(1, 0);
      written[0] = random_line(2, 2);
      written[1] = random_line(3, 5);
      for (index = 0; index < 2; index = index + 1) begin
        rfo(own[index], handle);
        rfo(written[index], handle);
      end
      wait_quiet(1000);

      writeback(own[0], 8'hFF, 1'b0, handle);
      writeback(own[1], 8'hFF, 1'b0, handle);
      writeback(written[0], 8'hFF, 1'b0, handle);
      writeback(written[1], 8'hFF, 1'b0, handle);
      tick(offset);
      for (index = 0; index < 7 + 2 * pattern; index = index + 1) begin
        if (index == 2) begin
          line = random_line(0, 0);
          watch_under_bound(word_addr(line, 0, 0));
          rfo(line, handle);
        end else if (index < 2)
          rfo(random_line(index, others[(offset + index) % 6]), handle);
        else
          random_atomic(index % 4, others[(offset + index) % 6], handle);
        tick(1);
      end
      wait_quiet(2000);
      flush();
      wait_quiet(2000);
    end
  endtask

  // Hand the unit su_req credits one at a time, only while it has none,
  // until both partners are quiet, then spend any credit left over, so
  // that the unit ends without one.
  task automatic quiet_on_single_credits();
    integer count;
    integer handle;
    begin
      count = 0;
      while ((u_host.outstanding() > 0 || !u_remote.idle()) && count < 6000) begin
        if (u_remote.unit_credits == 0)
          release_one_credit();
        else
          tick(1);
        count = count + 5;
      end
      while (u_remote.unit_credits > 0 && count < 6000) begin
        atomic(OP_ADD, 1'b1, word_addr(random_line(0, 7), 0, 0), handle);
        wait_done(handle, 200);
        count = count + 200;
      end
      if (count >= 6000)
        fail("the unit did not settle on single su_req credits");
    end
  endtask

  // First-issue requests of other slices wait at the packer for su_req
  // credit when a watched RFO arrives, and more follow it. The unit starts
  // at no credit. Each list holds slice numbers, four bits each, ended by
  // F. The writebacks go first, by the offset: two of the RFO's own slice
  // lock it for its WRITE and start a send near the RFO's table cycle, and
  // those of other slices leave a write beat waiting and another to copy.
  // The early atomics follow, each sent alone on a credit of its own, so
  // that they set the round-robin pointer or bring class 3's turn. The
  // older atomics, the RFO and the younger requests (an RFO for 8 plus the
  // slice) go one a cycle, and the credits open in the cycle given after
  // the RFO.
  task automatic miss_behind_waiting_issues(input integer offset, input integer slice,
                                            input [31:0] writes, input [31:0] early,
                                            input [31:0] older, input [31:0] younger,
                                            input integer open_at);
    integer    handle;
    integer    index;
    reg [41:0] line;
    reg [41:0] written [0:7];
    begin
      for (index = 0; index < 8 && writes[4*index +: 4] != 4'hF; index = index + 1) begin
        written[index] = random_line(index % 4, writes[4*index +: 4]);
        rfo(written[index], handle);
      end
      quiet_on_single_credits();

      for (index = 0; index < 8 && writes[4*index +: 4] != 4'hF; index = index + 1)
        writeback(written[index], 8'hFF, 1'b0, handle);
      tick(offset);

      // send each early atomic alone, on a credit handed out once it waits
      for (index = 0; index < 8 && early[4*index +: 4] != 4'hF; index = index + 1) begin
        random_atomic(index % 4, early[4*index +: 4], handle);
        tick(6);
        release_one_credit();
      end

      // send the older atomics and the RFO
      for (index = 0; index < 8 && older[4*index +: 4] != 4'hF; index = index + 1) begin
        random_atomic(index % 4, older[4*index +: 4], handle);
        tick(1);
      end
      line = random_line(1, slice);
      watch_under_bound(word_addr(line, 0, 0));
      rfo(line, handle);
      tick(1);

      // send the younger requests and open the credits
      for (index = 1; index < 13; index = index + 1) begin
        if (index < 9 && younger[4*index-4 +: 4] != 4'hF) begin
          if (younger[4*index-1])
            rfo(random_line(index % 4, younger[4*index-4 +: 3]), handle);
          else
            random_atomic(index % 4, younger[4*index-4 +: 3], handle);
        end
        u_remote.credit_hold = !(index >= open_at && index < open_at + 8);
        tick(1);
      end
      u_remote.credit_hold = 1'b1;
      quiet_on_single_credits();
      flush();
      quiet_on_single_credits();
    end
  endtask

  // post one request of random kind to a random slice from 1 to 7, or a
  // writeback of a line read earlier
  integer    other_reads;
  integer    other_handles [0:15];
  reg [41:0] other_lines [0:15];

  task automatic other_traffic();
    integer handle;
    integer choice;
    integer index;
    begin
      choice = random_below(10);
      if (choice < 6)
        random_atomic(random_below(4), 1 + random_below(7), handle);
      else if (choice < 8 && other_reads < 16) begin
        other_lines[other_reads] = random_line(random_below(4), 1 + random_below(7));
        rfo(other_lines[other_reads], other_handles[other_reads]);
        other_reads = other_reads + 1;
      end else if (other_reads > 0 && u_host.command_done(other_handles[0])) begin
        writeback(other_lines[0], 8'h01 | random64(), 1'b0, handle);
        for (index = 0; index < 15; index = index + 1) begin
          other_lines[index] = other_lines[index + 1];
          other_handles[index] = other_handles[index + 1];
        end
        other_reads = other_reads - 1;
      end
    end
  endtask

  // Misses of slice 0 among the WRITEs, first-issue requests and
  // compare-swap loop steps of the other slices. Slice 0 gets nothing but
  // the watched misses and the writebacks of the lines that they read,
  // which go 12 to 19 cycles ahead of a miss. A miss waits while a remote
  // answer to slice 0 is due, and the remote latency (12 to 60 cycles) is
  // long enough that none comes in the 12 cycles before it.
  task automatic misses_among_other_slices(input integer rounds);
    integer    handle;
    integer    round;
    integer    index;
    integer    choice;
    integer    length;
    integer    own_at;
    integer    own_reads;
    integer    own_handles [0:3];
    reg [41:0] own_lines [0:3];
    reg [41:0] line;
    begin
      other_reads = 0;
      own_reads = 0;
      for (round = 0; round < rounds; round = round + 1) begin
        u_remote.latency = 12 + random_below(49);
        length = 20 + random_below(20);
        own_at = length - 12 - random_below(8);

        // keep the other slices busy and start WRITEs of slice 0
        index = 0;
        while (index < length || u_host.writeback_count != 0 || slice_answered_near(0, 3)
               || u_host.req_credits < REQ_BUFFERS - 1) begin
          if (index == own_at && own_reads > 0 && u_host.command_done(own_handles[0])) begin
            for (choice = random_below(2); choice >= 0 && own_reads > 0 && u_host.command_done(own_handles[0]);
                 choice = choice - 1) begin
              writeback(own_lines[0], 8'h01 | random64(), 1'b0, handle);
              own_lines[0] = own_lines[1];
              own_lines[1] = own_lines[2];
              own_lines[2] = own_lines[3];
              own_handles[0] = own_handles[1];
              own_handles[1] = own_handles[2];
              own_handles[2] = own_handles[3];
              own_reads = own_reads - 1;
            end
          end else if (backlog() == 0)
            other_traffic();
          tick(1);
          index = index + 1;
        end

        // miss in slice 0, an RFO while it has lines to spare
        line = random_line(random_below(4), 0);
        watch_under_bound(word_addr(line, 0, 0));
        if (own_reads < 4 && random_below(3) != 0) begin
          rfo(line, own_handles[own_reads]);
          own_lines[own_reads] = line;
          own_reads = own_reads + 1;
        end else
          atomic(OP_ADD, 1'b1, word_addr(line, 0, 0), handle);
      end
      wait_quiet(3000);
    end
  endtask

  task automatic run_dr4();
    integer handle;
    integer index;
    integer offset;
    reg [47:0] addr;
    begin
      start(20, 120000);
      native_windows();

      phase("single misses on an idle unit");
      for (index = 0; index < 8; index = index + 1) begin
        addr = word_addr(random_line(index % 4, index), 0, 0);
        watch(addr);
        atomic(OP_ADD, 1'b1, addr, handle);
        wait_quiet(500);
      end

      phase("misses to eight slices in consecutive cycles");
      for (index = 0; index < 8; index = index + 1) begin
        addr = word_addr(random_line(index % 4, index), 0, 0);
        watch(addr);
        atomic(index % 9, 1'b1, addr, handle);
      end
      wait_quiet(500);

      phase("writebacks to seven slices and a miss to the eighth");
      for (index = 0; index < 12; index = index + 1)
        misses_behind_writebacks(index, 1'b0);

      phase("misses behind writebacks, then a miss behind its own slice's writeback");
      for (index = 0; index < 8; index = index + 1)
        misses_behind_writebacks(index, 1'b1);

      phase("RFO of slice 0 while slice 0 is locked for its own WRITE, at 12 offsets in two patterns");
      u_remote.latency = 30;
      for (index = 13; index < 25; index = index + 1) begin
        read_behind_own_write(index, 0);
        read_behind_own_write(index, 1);
      end

      phase("RFOs behind first-issue requests that wait for su_req credit");
      u_remote.credit_hold = 1'b1;
      traffic(40, 4'hF, 8'hFE);
      quiet_on_single_credits();
      for (index = 4; index < 6; index = index + 1) begin
        // locked for its own WRITE
        for (offset = 14; offset < 24; offset = offset + 2)
          miss_behind_waiting_issues(offset, 0, 32'hFFFF_FF00, 32'hFFFF_FFFF, 32'hFFFF_F765, 32'hFFFF_4321, index);
        // passed round robin after a lead of slice 3, and of slice 2
        miss_behind_waiting_issues(0, 0, 32'hFFFF_FFFF, 32'hFFFF_FFF3, 32'hFFFF_F514, 32'hFFFF_7362, index);
        miss_behind_waiting_issues(0, 0, 32'hFFFF_FFFF, 32'hFFFF_FFF2, 32'hFFFF_F413, 32'hFFFF_7162, index);
        // a write beat to copy after class 3's turn
        miss_behind_waiting_issues(30, 0, 32'hFFFF_FF76, 32'hFFFF_F321, 32'hFFFF_F354, 32'hFFFF_FF21, index);
        // a send in the table cycle of an RFO that loses ties with younger requests
        for (offset = 12; offset < 22; offset = offset + 2)
          miss_behind_waiting_issues(offset, 3, 32'hFFFF_FF33, 32'hFFFF_FFFF, 32'hFFFF_7654, 32'hFFFF_FF29, index);
      end
      u_remote.credit_hold = 1'b0;
      wait_quiet(3000);

      phase("misses of slice 0 among WRITEs, first issues and loop steps of slices 1 to 7");
      mixed_windows();
      misses_among_other_slices(150);
    end
  endtask

  // pick the run
  reg chosen;

  initial begin
    chosen = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    @(negedge clk);
    $display("rau_tb: test=%0s, clock period %0.3f ns", test_name, period_ns);
    chosen = 1'b1;
    if (test_name != "workload" && test_name != "emulated" && test_name != "two_slices" &&
        test_name != "idle" && test_name != "dr1" && test_name != "dr2" && test_name != "dr4" &&
        test_name != "dr6" && test_name != "dr9" && test_name != "reset" && test_name != "hazards" &&
        test_name != "ops" && test_name != "overtake") begin
      $display("MISMATCH: unknown test %0s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // give each run its own process, to keep the simulator's code small
  initial begin wait (chosen); if (test_name == "workload") begin run_workload(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "emulated") begin run_emulated(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "two_slices") begin run_two_slices(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "idle") begin run_idle(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "dr1") begin run_dr1(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "dr2") begin run_dr2(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "dr4") begin run_dr4(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "dr6") begin run_dr6(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "dr9") begin run_dr9(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "overtake") begin run_overtake(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "reset") begin run_reset(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "hazards") begin run_hazards(); finish_run(); end end
  initial begin wait (chosen); if (test_name == "ops") begin run_ops(); finish_run(); end end

endmodule
