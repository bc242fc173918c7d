// Slice control
module rau_slice_control #(
    parameter ENTRIES = 37
) (
    input clk,
    input reset_n,

    input request_valid,
    input [207:0] request_data,
    input [41:0] request_line,
    input [41:0] copy_line,
    input copy_writeback,
    output request_pop,
    input writeback_valid,
    input [41:0] writeback_line,
    input [41:0] writeback_line_next,
    input [9:0] writeback_tag,
    input [511:0] writeback_data,
    output writeback_pop,
    input snoop_valid,
    input snoop_valid_next,
    input [41:0] snoop_line_next,
    input [9:0] snoop_tag,
    output snoop_pop,
    input response_valid,
    input [3:0] response_opcode,
    input [5:0] response_entry,
    input [63:0] response_value,
    input [511:0] response_data,
    output response_pop,
    input rx_empty,

    output snoop_answer_valid,
    output [11:0] snoop_answer_data,
    input snoop_answer_taken,
    output issue_load,
    output issue_fill,
    output [207:0] issue_data,
    input issue_ready,
    output notice_load,
    output notice_fill,
    output [59:0] notice_data,
    input notice_busy,
    output reply_load,
    output reply_line,
    output [575:0] reply_data,
    input reply_busy,
    output remote_load,
    output remote_line,
    output [639:0] remote_data,
    input remote_busy,
    input tx_idle,

    output reg idle_req
);

    // Opcodes
    localparam [3:0] OP_CAS = 4'd9;
    localparam [3:0] OP_READ = 4'd10;
    localparam [3:0] OP_WRITE = 4'd11;

    // Host response kinds
    localparam [3:0] KIND_ATOMIC = 4'd0;
    localparam [3:0] KIND_RFO_DATA = 4'd1;
    localparam [3:0] KIND_WB_DONE = 4'd2;
    localparam [3:0] KIND_ERROR = 4'd4;
    localparam [3:0] KIND_RECALL = 4'd5;

    // Slot kinds
    localparam [1:0] SLOT_ATOMIC = 2'd0;
    localparam [1:0] SLOT_RFO = 2'd1;
    localparam [1:0] SLOT_WRITEBACK = 2'd2;

    // Entry states
    localparam [2:0] WAIT = 3'd0;
    localparam [2:0] ISSUE = 3'd1;
    localparam [2:0] REPLY = 3'd2;
    localparam [2:0] NEXT = 3'd3;
    localparam [2:0] BUSY = 3'd4;

    // Pack a slot word
    function [255:0] slot_word;
        input [3:0] opcode;
        input size;
        input [9:0] tag;
        input [45:0] address;
        input [63:0] operand;
        input [63:0] value;
        input [9:0] node;
        input [1:0] kind;
        input native;
        input [5:0] copy;
        input [7:0] mask;
        begin
            slot_word = {39'b0, mask, copy, 1'b0, native, kind, node, value, operand, address,
                         tag, size, opcode};
        end
    endfunction

    // Fold a line into its slice number
    function [2:0] slice_of;
        input [41:0] line;
        integer group;
        begin
            slice_of = 3'b0;
            for (group = 0; group < 14; group = group + 1)
                slice_of = slice_of ^ line[3*group +: 3];
        end
    endfunction

    // Pack a scale-up half
    function [207:0] remote_half;
        input [3:0] opcode;
        input size;
        input [8:0] tag;
        input [9:0] node;
        input [45:0] address;
        input [63:0] operand;
        input [63:0] compare;
        begin
            remote_half = {compare, operand, address, node, 7'b0, tag, 2'b0, size, opcode, 1'b1};
        end
    endfunction

    // Split the request, whose bits 7:5 are already dropped
    wire [3:0] request_opcode = request_data[3:0];
    wire request_size = request_data[4];
    wire [9:0] request_tag = request_data[14:5];
    wire [45:0] request_address = request_data[60:15];
    wire [63:0] request_operand = request_data[124:61];
    wire [63:0] request_compare = request_data[188:125];
    wire [9:0] request_node = request_data[198:189];
    wire [8:0] request_native_mask = request_data[207:199];

    // Decode native, RFO and reserved opcodes
    wire [15:0] native_table = {6'b0, 1'b1, request_native_mask};
    wire request_native = native_table[request_opcode];
    wire request_rfo = request_opcode == OP_READ;
    wire request_reserved = request_opcode > OP_READ;

    // Stage registers
    reg response_stage_q;
    reg acknowledge_q;
    reg [5:0] acknowledge_entry_q;
    // The stage registers load on response_read, which comes late from the
    // event pick and the lookup. They are left out of clock gating (attribute
    // rau_ungated, read by the synthesis script), so that their enable is a
    // select in front of the flops rather than a gate's enable, whose clock
    // arrives about 150 ps before the flops' clock.
    (* rau_ungated *) reg response_stage_line_q;
    (* rau_ungated *) reg [5:0] response_stage_entry_q;
    (* rau_ungated *) reg [5:0] response_stage_slot_q;
    (* rau_ungated *) reg [63:0] response_value_q;
    reg writeback_stage1_q;
    reg writeback_stage2_q;
    reg [5:0] writeback_slot_q;
    reg [5:0] writeback_copy_q;
    reg [9:0] writeback_node_q;
    reg park_read_q;
    reg park_match_q;
    reg [41:0] other_line_q;
    reg advance_stage_q;
    reg advance_link_q;
    reg [5:0] advance_entry_q;
    reg [5:0] advance_link_entry_q;
    reg reply_pick_valid_q;
    reg [5:0] reply_pick_entry_q;
    reg [5:0] reply_pick_slot_q;
    reg issue_pick_valid_q;
    reg [5:0] issue_pick_entry_q;
    reg [5:0] issue_pick_slot_q;
    reg send1_q;
    reg send1_reply_q;
    reg [5:0] send1_entry_q;
    reg send2_q;
    reg send2_reply_q;
    reg [5:0] send2_entry_q;
    reg [216:0] send2_slot_q;
    reg miss_snoop_valid_q;
    reg [9:0] miss_snoop_tag_q;
    reg retry_due_q;
    reg copy_undo_q;
    reg request_checked_q;
    reg send_yield_q;
    reg other_snoop_q;

    // Unit outputs
    wire match_hit;
    wire other_match_hit;
    wire [5:0] other_tail;
    wire [5:0] match_tail;
    wire free_any;
    wire [5:0] free_index;
    wire lookup_waiting;
    wire [5:0] lookup_head;
    wire issue_any;
    wire [5:0] issue_index;
    wire [5:0] issue_head;
    wire reply_any;
    wire [5:0] reply_index;
    wire [5:0] reply_head;
    wire next_any;
    wire [5:0] next_index;
    wire [5:0] next_head;
    wire next_last;
    wire any_valid;
    wire [255:0] store_read;
    wire slot_available;
    wire [5:0] allocate_slot;
    wire [5:0] link_out;
    wire park_any;
    wire park_stored;
    wire [5:0] park_head;
    wire request_copy_hit;
    wire writeback_copy_held;
    wire [5:0] writeback_copy_index;
    wire [9:0] writeback_copy_node;
    wire copy_free_any;
    wire [5:0] copy_free_index;
    wire recall_want;
    wire [41:0] recall_line;
    wire [511:0] copy_read_data;
    wire hold_full;
    wire hold_full_next;
    wire hold_empty;
    wire hold_answer_valid;
    wire [9:0] hold_answer_tag;
    wire [63:0] alu_result;

    // Find resources held by stages under way
    wire table_free = !park_read_q && !park_match_q;
    wire store_busy_now = (response_stage_q && !response_stage_line_q) || writeback_stage2_q;
    wire store_busy_next = writeback_stage1_q;
    wire copy_busy_next = writeback_stage1_q;

    // Check which events can run
    wire response_ready = table_free && response_valid && !response_stage_q && !acknowledge_q &&
                          !store_busy_now && !store_busy_next && !copy_busy_next;
    wire snoop_may_go = snoop_valid && !hold_full && !miss_snoop_valid_q;
    wire snoop_ready = table_free && snoop_may_go;

    // Expect a snoop to go when one waits, the hold queue has room and no
    // RSP_I is pending, leaving out the RSP_I that this cycle's snoop may
    // cause. In the cycle after a snoop that caused one, the snoop's line is
    // selected although no snoop can go. A writeback waits that cycle, and
    // so does a request while a writeback waits, so no request overtakes it.
    wire other_lost = other_snoop_q && !snoop_may_go;

    // Check the other events
    wire writeback_ready = table_free && writeback_valid && !writeback_stage1_q &&
                           !writeback_stage2_q && !notice_busy && slot_available && !other_snoop_q;
    wire advance_ready = table_free && next_any;

    // Start sends from picks registered a cycle earlier. An entry leaves
    // ISSUE or REPLY only through the send path, so a registered pick is
    // still due when it is used. Sends come after remote responses and
    // writebacks and ahead of requests and parked re-matches, which keeps the
    // event priority off the SRAM enables.
    wire reply_in_flight = (send1_q && send1_reply_q) || (send2_q && send2_reply_q);
    wire remote_in_flight = (send1_q && !send1_reply_q) || (send2_q && !send2_reply_q);
    wire reply_start = reply_pick_valid_q && !reply_busy && !reply_in_flight;
    wire issue_start = issue_pick_valid_q && !remote_busy && !remote_in_flight;
    wire send_start = (reply_start || issue_start) && !store_busy_now && !copy_busy_next &&
                      !response_ready && !writeback_ready && !send_yield_q;

    // Let requests and parked re-matches use the slot SRAM after the send path.
    // An RFO waits at the head of the buffer for one cycle in which its line
    // is compared with the line copies, so that it is taken on a registered
    // copy match.
    wire request_fits = table_free && request_valid && !store_busy_now && slot_available &&
                        issue_ready && !(other_lost && writeback_valid) &&
                        (!request_rfo || (copy_free_any && !copy_writeback)) &&
                        (!(request_rfo || request_reserved) || !notice_busy);
    wire request_ready = request_fits && !send_start && (!request_rfo || request_checked_q);

    // Hold the send path for one cycle after a request lost its cycle to a
    // send start, and after an RFO's compare cycle, so that the miss bound
    // does not pay for sends. The hold is never set two cycles running, so
    // sends keep every other cycle. It acts on send_start through a register
    // alone, to keep the slot SRAM enable short.
    wire send_yield = !send_yield_q && request_fits && (send_start || (request_rfo && !request_checked_q));

    // Hold parked re-matches while a writeback merges, because a parked
    // writeback's slot is written only in its second merge cycle.
    wire park_ready = table_free && park_stored && retry_due_q && !store_busy_now && !send_start &&
                      !writeback_stage1_q;

    // Take one event, in priority order
    wire take_response = response_ready;
    wire take_snoop = snoop_ready && !response_ready;
    wire take_writeback = writeback_ready && !response_ready && !snoop_ready;
    wire take_advance = advance_ready && !response_ready && !snoop_ready && !writeback_ready;
    wire take_request = request_ready && !response_ready && !snoop_ready && !writeback_ready &&
                        !advance_ready;
    wire take_park = park_ready && !response_ready && !snoop_ready && !writeback_ready &&
                     !advance_ready && !request_ready;

    // Match the line of the event against the entries, the request's line
    // in a compare of its own. The other line comes from a register loaded
    // in the cycle before: the parked request's line for its match cycle,
    // the snoop's when a snoop may go, and the writeback's otherwise.
    wire match_other = park_match_q || snoop_ready || writeback_ready;
    wire other_snoop_next = !park_read_q && snoop_valid_next && !hold_full_next &&
                            !(miss_snoop_valid_q && !snoop_answer_taken);
    wire [41:0] other_line = other_line_q;

    // Decide the outcome of a request or writeback, with the matches last
    wire request_error = request_reserved || (request_rfo && request_copy_hit);
    wire writeback_error = !writeback_copy_held;
    // An RFO that finds its line held cancels what it started. The cancel
    // goes to every unit as a separate input, so that each applies it last.
    wire copy_cancel = take_request && request_rfo && request_copy_hit;
    wire new_takes = (take_request && !request_reserved) || (take_writeback && !writeback_error);
    wire new_queues = new_takes && !park_any;
    wire new_parks = new_takes && (park_any || (!match_hit && !free_any));
    wire request_allocates = !request_reserved && !park_any && free_any && !match_hit;
    wire error_notice = (take_request && request_error) || (take_writeback && writeback_error);

    // Decide the parked request's outcome
    wire park_stays = !other_match_hit && !free_any;

    // Look up the response's entry
    wire response_write_ack = response_opcode == OP_WRITE;
    wire response_read = take_response && lookup_waiting && !response_write_ack;

    // Split the slot word read
    wire slot_size = store_read[4];
    wire [63:0] slot_value = store_read[188:125];
    wire [1:0] slot_kind = store_read[200:199];
    wire slot_native = store_read[201];
    wire slot_step = store_read[202];
    wire [5:0] slot_copy = store_read[208:203];

    // Take a returned value into its slot
    // A loop step that returns the value it compared against is done and
    // leaves the slot as it is, so that value goes to the host.
    wire [63:0] returned_value = slot_size ? response_value_q : {32'b0, response_value_q[31:0]};
    wire loop_done = !slot_native && slot_step && returned_value == slot_value;
    wire response_store = response_stage_q && !response_stage_line_q && !loop_done;
    wire [2:0] response_state = (response_stage_line_q || slot_native || loop_done) ? REPLY : ISSUE;
    wire [255:0] response_word = {store_read[255:203], 1'b1, store_read[201:189], returned_value,
                                  store_read[124:0]};

    wire [5:0] send_entry = reply_start ? reply_pick_entry_q : issue_pick_entry_q;
    wire [5:0] send_slot = reply_start ? reply_pick_slot_q : issue_pick_slot_q;

    // Share the operand store port
    wire store_access = take_request || response_store || writeback_stage2_q || response_read ||
                        take_park || send_start;
    wire store_write = take_request || response_store || writeback_stage2_q;
    // Select the address and write data by the stages that own the port
    // first. Those block every other access, and the request, which decides
    // last, is left as the default.
    wire response_stage_word = response_stage_q && !response_stage_line_q;
    wire [5:0] store_address = response_stage_word ? response_stage_slot_q :
                               writeback_stage2_q ? writeback_slot_q :
                               response_ready ? lookup_head :
                               send_start ? send_slot :
                               take_park ? park_head : allocate_slot;

    // Compare the writeback with its copy
    wire [7:0] changed;

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : changed_word
            assign changed[word] = copy_read_data[word*64 +: 64] != writeback_data[word*64 +: 64];
        end
    endgenerate

    wire [255:0] request_word = slot_word(request_opcode, request_size, request_tag,
                                          request_address, request_operand, request_compare,
                                          request_node, request_rfo ? SLOT_RFO : SLOT_ATOMIC,
                                          request_native, copy_free_index, 8'b0);
    wire [255:0] writeback_word = slot_word(4'd0, 1'b0, writeback_tag, {writeback_line, 4'b0},
                                            64'b0, 64'b0, writeback_node_q, SLOT_WRITEBACK, 1'b0,
                                            writeback_copy_q, changed);
    wire [255:0] store_write_data = writeback_stage2_q ? writeback_word :
                                    response_stage_word ? response_word : request_word;

    rau_slice_operand_store u_operand_store (
        .clk            (clk),
        .reset_n        (reset_n),
        .access         (store_access),
        .write          (store_write),
        .address        (store_address),
        .write_data     (store_write_data),
        .read_data      (store_read),
        .allocate_may   (take_request || take_writeback),
        .allocate       (new_takes),
        .cancel         (copy_cancel),
        .release_slot   (take_advance),
        .release_index  (next_head),
        .slot_available (slot_available),
        .allocate_slot  (allocate_slot)
    );

    // Update the pending table
    wire [5:0] event_slot = park_match_q ? park_head : allocate_slot;
    wire table_queues = new_queues || park_match_q;
    wire table_appends = table_queues && match_hit;

    wire [4:0] state_write;
    wire [29:0] state_index;
    wire [14:0] state_value;

    assign state_write[0] = acknowledge_q;
    assign state_index[5:0] = acknowledge_entry_q;
    assign state_value[2:0] = REPLY;

    assign state_write[1] = response_stage_q;
    assign state_index[11:6] = response_stage_entry_q;
    assign state_value[5:3] = response_state;

    assign state_write[4] = advance_link_q;
    assign state_index[29:24] = advance_link_entry_q;
    assign state_value[14:12] = ISSUE;

    assign state_write[2] = send_start;
    assign state_index[17:12] = send_entry;
    assign state_value[8:6] = BUSY;

    rau_slice_pending #(
        .ENTRIES (ENTRIES)
    ) u_pending (
        .clk            (clk),
        .reset_n        (reset_n),
        .request_line   (request_line),
        .other_line     (other_line),
        .match_other    (match_other),
        .match_hit      (match_hit),
        .other_match_hit (other_match_hit),
        .other_tail     (other_tail),
        .match_tail     (match_tail),
        .free_any       (free_any),
        .free_index     (free_index),
        .load           ((table_free && (request_valid || writeback_valid)) || park_match_q),
        .allocate_slot  (event_slot),
        .allocate_state (match_other ? ISSUE : WAIT),
        .queue          (table_queues),
        .cancel         (copy_cancel),
        .append_slot    (event_slot),
        .advance        (take_advance),
        .head_write     (advance_link_q),
        .head_index     (advance_link_entry_q),
        .head_slot      (link_out),
        .state_write    (state_write),
        .state_index    (state_index),
        .state_value    (state_value),
        .lookup_index   (response_entry),
        .lookup_waiting (lookup_waiting),
        .lookup_head    (lookup_head),
        .issue_any      (issue_any),
        .issue_index    (issue_index),
        .issue_head     (issue_head),
        .reply_any      (reply_any),
        .reply_index    (reply_index),
        .reply_head     (reply_head),
        .next_any       (next_any),
        .next_index     (next_index),
        .next_head      (next_head),
        .next_last      (next_last),
        .any_valid      (any_valid)
    );

    // Link slots and park requests
    rau_slice_wait_list u_wait_list (
        .clk            (clk),
        .reset_n        (reset_n),
        .event_taken    (take_request || take_writeback || park_match_q || take_advance || take_park),
        .cancel         (copy_cancel),
        .link_write     (table_appends),
        .link_slot      (match_tail),
        .link_next      (event_slot),
        .link_read      (take_advance && !next_last),
        .link_read_slot (next_head),
        .link_out       (link_out),
        .park_push      (new_parks),
        .park_push_slot (allocate_slot),
        .park_read      (take_park),
        .park_pop       (park_match_q && !park_stays),
        .park_any       (park_any),
        .park_stored    (park_stored),
        .park_head      (park_head)
    );

    // Share the copy port
    wire send_fetch = send1_q && (send1_reply_q ? slot_kind == SLOT_RFO : slot_kind == SLOT_WRITEBACK);
    wire copy_fill = response_stage_q && response_stage_line_q;
    wire copy_access = copy_fill || send_fetch || writeback_stage1_q || writeback_stage2_q;
    wire copy_write = copy_fill || writeback_stage2_q;
    wire [5:0] copy_index = (copy_fill || send_fetch) ? slot_copy : writeback_copy_q;
    wire [511:0] copy_write_data = copy_fill ? response_data : writeback_data;

    // Recall only while no event may raise an error
    wire recall_take = recall_want && !notice_busy && !take_request && !take_writeback;

    // Split the registered slot word
    wire [3:0] send_opcode = send2_slot_q[3:0];
    wire send_size = send2_slot_q[4];
    wire [9:0] send_tag = send2_slot_q[14:5];
    wire [45:0] send_address = send2_slot_q[60:15];
    wire [63:0] send_operand = send2_slot_q[124:61];
    wire [63:0] send_value = send2_slot_q[188:125];
    wire [9:0] send_node = send2_slot_q[198:189];
    wire [1:0] send_kind = send2_slot_q[200:199];
    wire send_native = send2_slot_q[201];
    wire send_step = send2_slot_q[202];
    wire [5:0] send_copy = send2_slot_q[208:203];
    wire [7:0] send_mask = send2_slot_q[216:209];
    wire [41:0] send_line = send_address[45:4];
    wire send_rfo = send_kind == SLOT_RFO;
    wire send_writeback = send_kind == SLOT_WRITEBACK;

    rau_slice_line_buffer u_line_buffer (
        .clk             (clk),
        .reset_n         (reset_n),
        .request_hit     (request_copy_hit),
        .compare_line    (copy_line),
        .writeback_turn  (copy_writeback),
        .writeback_line  (writeback_line),
        .held_line       (send_line),
        .writeback_held  (writeback_copy_held),
        .writeback_index (writeback_copy_index),
        .writeback_node  (writeback_copy_node),
        .free_any        (copy_free_any),
        .free_index      (copy_free_index),
        .reserve_load    (request_valid && request_rfo),
        .reserve         (take_request && request_rfo),
        .undo            (copy_undo_q),
        .reserve_node    (request_node),
        .mark_writing    (take_writeback && !writeback_error),
        .mark_held       (send2_q && send2_reply_q && send_rfo),
        .held_index      (send_copy),
        .release_copy    (send2_q && send2_reply_q && send_writeback),
        .release_index   (send_copy),
        .recall_want     (recall_want),
        .recall_line     (recall_line),
        .mark_recalled   (recall_take),
        .access          (copy_access),
        .write           (copy_write),
        .index           (copy_index),
        .write_data      (copy_write_data),
        .read_data       (copy_read_data)
    );

    // Hold snoops behind pending operations
    rau_slice_snoop_hold u_snoop_hold (
        .clk           (clk),
        .reset_n       (reset_n),
        .take          (take_snoop),
        .push          (take_snoop && other_match_hit),
        .push_tag      (snoop_tag),
        .push_slot     (other_tail),
        .retire        (take_advance),
        .retire_slot   (next_head),
        .full          (hold_full),
        .full_next     (hold_full_next),
        .empty         (hold_empty),
        .answer_valid  (hold_answer_valid),
        .answer_tag    (hold_answer_tag),
        .answer_taken  (snoop_answer_taken && !miss_snoop_valid_q)
    );

    // Compute the loop step value
    rau_slice_alu u_alu (
        .opcode  (send_opcode),
        .size    (send_size),
        .value   (send_value),
        .operand (send_operand),
        .result  (alu_result)
    );

    // Advance the stages
    always @(posedge clk) begin
        if (!reset_n) begin
            response_stage_q <= 1'b0;
            acknowledge_q <= 1'b0;
            copy_undo_q <= 1'b0;
            request_checked_q <= 1'b0;
            send_yield_q <= 1'b0;
            other_snoop_q <= 1'b0;
            writeback_stage1_q <= 1'b0;
            writeback_stage2_q <= 1'b0;
            park_read_q <= 1'b0;
            park_match_q <= 1'b0;
            advance_stage_q <= 1'b0;
            advance_link_q <= 1'b0;
            reply_pick_valid_q <= 1'b0;
            issue_pick_valid_q <= 1'b0;
            send1_q <= 1'b0;
            send2_q <= 1'b0;
        end else begin
            response_stage_q <= response_read;
            acknowledge_q <= take_response && lookup_waiting && response_write_ack;
            copy_undo_q <= copy_cancel;
            request_checked_q <= request_valid && !take_request && !copy_writeback;
            send_yield_q <= send_yield;
            other_snoop_q <= other_snoop_next;
            writeback_stage1_q <= take_writeback && !writeback_error;
            writeback_stage2_q <= writeback_stage1_q;
            park_read_q <= take_park;
            park_match_q <= park_read_q;
            advance_stage_q <= take_advance && !next_last;
            advance_link_q <= advance_stage_q;
            reply_pick_valid_q <= reply_any && !(send_start && reply_start);
            issue_pick_valid_q <= issue_any && !(send_start && !reply_start);
            send1_q <= send_start;
            send2_q <= send1_q;
        end
    end

    always @(posedge clk) begin
        if (response_read) begin
            response_stage_line_q <= response_opcode == OP_READ;
            response_stage_entry_q <= response_entry;
            response_stage_slot_q <= lookup_head;
            response_value_q <= response_value;
        end
    end

    // Move an acknowledged entry to REPLY a cycle later, off the lookup's
    // path. The next response waits a cycle, so no response can find the
    // entry still in WAIT.
    always @(posedge clk) begin
        if (take_response)
            acknowledge_entry_q <= response_entry;
    end

    always @(posedge clk) begin
        if (take_writeback) begin
            writeback_slot_q <= allocate_slot;
            writeback_copy_q <= writeback_copy_index;
            writeback_node_q <= writeback_copy_node;
        end
    end

    always @(posedge clk) begin
        if (park_read_q)
            other_line_q <= store_read[60:19];
        else if (other_snoop_next)
            other_line_q <= snoop_line_next;
        else
            other_line_q <= writeback_line_next;
    end

    always @(posedge clk) begin
        if (take_advance)
            advance_entry_q <= next_index;
    end

    always @(posedge clk) begin
        if (advance_stage_q)
            advance_link_entry_q <= advance_entry_q;
    end

    always @(posedge clk) begin
        if (reply_any) begin
            reply_pick_entry_q <= reply_index;
            reply_pick_slot_q <= reply_head;
        end
    end

    always @(posedge clk) begin
        if (issue_any) begin
            issue_pick_entry_q <= issue_index;
            issue_pick_slot_q <= issue_head;
        end
    end

    always @(posedge clk) begin
        if (send_start) begin
            send1_reply_q <= reply_start;
            send1_entry_q <= send_entry;
        end
    end

    always @(posedge clk) begin
        if (send1_q) begin
            send2_reply_q <= send1_reply_q;
            send2_entry_q <= send1_entry_q;
            send2_slot_q <= store_read[216:0];
        end
    end

    // Answer snoops to lines without an entry
    always @(posedge clk) begin
        if (!reset_n)
            miss_snoop_valid_q <= 1'b0;
        else if (take_snoop && !other_match_hit)
            miss_snoop_valid_q <= 1'b1;
        else if (snoop_answer_taken)
            miss_snoop_valid_q <= 1'b0;
    end

    // Take the tag of every snoop, as none is taken while an RSP_I waits
    always @(posedge clk) begin
        if (take_snoop)
            miss_snoop_tag_q <= snoop_tag;
    end

    assign snoop_answer_valid = miss_snoop_valid_q || hold_answer_valid;
    assign snoop_answer_data = miss_snoop_valid_q ? {2'd0, miss_snoop_tag_q} : {2'd1, hold_answer_tag};

    // Retry the oldest parked request after an entry retires
    always @(posedge clk) begin
        if (!reset_n)
            retry_due_q <= 1'b0;
        else if (take_advance && next_last)
            retry_due_q <= 1'b1;
        else if (park_match_q && park_stays)
            retry_due_q <= 1'b0;
    end

    // Pop the receive buffers
    assign request_pop = take_request;
    assign snoop_pop = take_snoop;
    assign writeback_pop = (take_writeback && writeback_error) || writeback_stage2_q;
    assign response_pop = (take_response && !(lookup_waiting && !response_write_ack)) ||
                          response_stage_q;

    // Form the first issue for class 2
    wire [2:0] request_slice = slice_of(request_line);

    assign issue_load = take_request && request_allocates && !copy_cancel;
    assign issue_fill = take_request;
    assign issue_data = remote_half(request_rfo ? OP_READ : request_native ? request_opcode : OP_CAS,
                                    request_size && !request_rfo, {request_slice, free_index},
                                    request_node,
                                    request_rfo ? {request_line, 4'b0} : request_address,
                                    request_native ? request_operand : 64'b0,
                                    request_native ? request_compare : 64'b0);

    // Form errors and recalls for class 0
    assign notice_load = error_notice || recall_take;
    assign notice_fill = (take_request && (request_rfo || request_reserved)) || take_writeback ||
                         recall_take;
    assign notice_data = (take_request || take_writeback) ?
                         {42'b0, take_request ? request_tag : writeback_tag, 4'b0, KIND_ERROR} :
                         {recall_line, 10'b0, 4'b0, KIND_RECALL};

    // Form host replies
    wire [41:0] reply_line_field = send_kind == SLOT_ATOMIC ? 42'b0 : send_line;
    wire [511:0] reply_payload = send_rfo ? copy_read_data :
                                 send_writeback ? 512'b0 : {448'b0, send_value};
    wire [3:0] reply_kind = send_rfo ? KIND_RFO_DATA : send_writeback ? KIND_WB_DONE : KIND_ATOMIC;

    assign reply_load = send2_q && send2_reply_q;
    assign reply_line = send_rfo;
    assign reply_data = {reply_payload, 4'b0, reply_line_field, send_tag, 4'b0, reply_kind};

    // Form scale-up requests for class 3
    wire [8:0] send_remote_tag = {slice_of(send_line), send2_entry_q};
    wire [3:0] send_remote_opcode = send_rfo ? OP_READ : send_native ? send_opcode : OP_CAS;
    wire [63:0] send_remote_operand = send_native ? send_operand : send_step ? alu_result : 64'b0;
    wire [63:0] send_remote_compare = (send_native || send_step) ? send_value : 64'b0;
    wire [207:0] send_half = remote_half(send_remote_opcode, send_size && !send_rfo,
                                         send_remote_tag, send_node,
                                         send_rfo ? {send_line, 4'b0} : send_address,
                                         send_remote_operand, send_remote_compare);
    wire [639:0] send_write = {copy_read_data, 40'b0, send_mask, send_line, 4'b0, send_node, 7'b0,
                               send_remote_tag, 3'b0, OP_WRITE, 1'b1};
    wire writeback_unchanged = send_writeback && send_mask == 8'b0;

    assign remote_load = send2_q && !send2_reply_q && !writeback_unchanged;
    assign remote_line = send_writeback;
    assign remote_data = send_writeback ? send_write : {432'b0, send_half};

    assign state_write[3] = send2_q;
    assign state_index[23:18] = send2_entry_q;
    assign state_value[11:9] = send2_reply_q ? NEXT : writeback_unchanged ? REPLY : WAIT;

    // Raise idle_req when nothing is left
    always @(posedge clk) begin
        if (!reset_n)
            idle_req <= 1'b0;
        else
            idle_req <= !any_valid && !park_any && hold_empty && rx_empty && tx_idle &&
                        !miss_snoop_valid_q && !response_stage_q && !writeback_stage1_q &&
                        !writeback_stage2_q && !park_read_q && !park_match_q &&
                        !advance_stage_q && !advance_link_q && !send1_q && !send2_q && !recall_want;
    end

endmodule
