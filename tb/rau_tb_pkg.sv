// Acton-RAU testbench definitions

`timescale 1ns/1ps

package rau_tb_pkg;

  // host opcodes
  localparam [3:0] OP_ADD  = 4'd0;
  localparam [3:0] OP_AND  = 4'd1;
  localparam [3:0] OP_OR   = 4'd2;
  localparam [3:0] OP_XOR  = 4'd3;
  localparam [3:0] OP_SMAX = 4'd4;
  localparam [3:0] OP_SMIN = 4'd5;
  localparam [3:0] OP_UMAX = 4'd6;
  localparam [3:0] OP_UMIN = 4'd7;
  localparam [3:0] OP_SWAP = 4'd8;
  localparam [3:0] OP_CAS  = 4'd9;
  localparam [3:0] OP_RFO  = 4'd10;
  localparam [3:0] OP_CFG  = 4'd15;

  // scale-up line opcodes
  localparam [3:0] OP_READ  = 4'd10;
  localparam [3:0] OP_WRITE = 4'd11;

  // host response kinds
  localparam [3:0] KIND_ATOMIC   = 4'd0;
  localparam [3:0] KIND_RFO_DATA = 4'd1;
  localparam [3:0] KIND_WB_DONE  = 4'd2;
  localparam [3:0] KIND_CFG_DONE = 4'd3;
  localparam [3:0] KIND_ERROR    = 4'd4;
  localparam [3:0] KIND_RECALL   = 4'd5;

  // snoop results and what the bench accepts
  localparam [1:0] SNOOP_I      = 2'd0;
  localparam [1:0] SNOOP_I_HELD = 2'd1;
  localparam [1:0] SNOOP_EITHER = 2'd2;

  // unit sizes at the default ENTRIES
  localparam integer ENTRIES        = 37;
  localparam integer SLOTS          = 64;
  localparam integer COPIES         = 64;
  localparam integer RECALL_FREE    = 4;
  localparam integer REQ_BUFFERS    = 4;
  localparam integer WB_BUFFERS     = 2;
  localparam integer SNP_BUFFERS    = 2;
  localparam integer SU_RSP_BUFFERS = 4;
  localparam integer MAX_CREDITS    = 31;

  // hash a line to its slice
  function automatic [2:0] slice_of(input [41:0] line);
    integer i;
    slice_of = 3'd0;
    for (i = 0; i < 14; i = i + 1)
      slice_of = slice_of ^ line[3*i +: 3];
  endfunction

  // move a line to a slice by its lowest three bits
  function automatic [41:0] line_in_slice(input [41:0] line, input [2:0] slice);
    line_in_slice = line;
    line_in_slice[2:0] = line[2:0] ^ slice_of(line) ^ slice;
  endfunction

  // compute the value that an atomic writes
  function automatic [63:0] atomic_result(input [3:0] opcode, input size,
                                          input [63:0] old, input [63:0] operand,
                                          input [63:0] compare);
    reg [31:0] old32;
    reg [31:0] operand32;
    begin
      old32 = old[31:0];
      operand32 = operand[31:0];
      atomic_result = old;
      if (size) begin
        case (opcode)
          OP_ADD:  atomic_result = old + operand;
          OP_AND:  atomic_result = old & operand;
          OP_OR:   atomic_result = old | operand;
          OP_XOR:  atomic_result = old ^ operand;
          OP_SMAX: atomic_result = ($signed(old) > $signed(operand)) ? old : operand;
          OP_SMIN: atomic_result = ($signed(old) < $signed(operand)) ? old : operand;
          OP_UMAX: atomic_result = (old > operand) ? old : operand;
          OP_UMIN: atomic_result = (old < operand) ? old : operand;
          OP_SWAP: atomic_result = operand;
          OP_CAS:  atomic_result = (old == compare) ? operand : old;
          default: atomic_result = old;
        endcase
      end else begin
        case (opcode)
          OP_ADD:  atomic_result[31:0] = old32 + operand32;
          OP_AND:  atomic_result[31:0] = old32 & operand32;
          OP_OR:   atomic_result[31:0] = old32 | operand32;
          OP_XOR:  atomic_result[31:0] = old32 ^ operand32;
          OP_SMAX: atomic_result[31:0] = ($signed(old32) > $signed(operand32)) ? old32 : operand32;
          OP_SMIN: atomic_result[31:0] = ($signed(old32) < $signed(operand32)) ? old32 : operand32;
          OP_UMAX: atomic_result[31:0] = (old32 > operand32) ? old32 : operand32;
          OP_UMIN: atomic_result[31:0] = (old32 < operand32) ? old32 : operand32;
          OP_SWAP: atomic_result[31:0] = operand32;
          OP_CAS:  atomic_result[31:0] = (old32 == compare[31:0]) ? operand32 : old32;
          default: atomic_result[31:0] = old32;
        endcase
        atomic_result[63:32] = 32'd0;
      end
    end
  endfunction

  // return the old value that an atomic reads from its word, zero-extended
  function automatic [63:0] atomic_old(input size, input [47:0] addr, input [63:0] word);
    atomic_old = size ? word : (addr[2] ? {32'd0, word[63:32]} : {32'd0, word[31:0]});
  endfunction

  // compute the word that an atomic leaves behind
  function automatic [63:0] atomic_word(input [3:0] opcode, input size, input [47:0] addr,
                                        input [63:0] word, input [63:0] operand,
                                        input [63:0] compare);
    reg [63:0] result;
    begin
      result = atomic_result(opcode, size, atomic_old(size, addr, word), operand, compare);
      atomic_word = word;
      if (size)
        atomic_word = result;
      else if (addr[2])
        atomic_word[63:32] = result[31:0];
      else
        atomic_word[31:0] = result[31:0];
    end
  endfunction

  // make up the value of a word that nothing has written
  function automatic [63:0] fill_value(input [63:0] key);
    reg [63:0] mix;
    begin
      mix = key ^ 64'h9E37_79B9_7F4A_7C15;
      mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
      fill_value = mix ^ (mix >> 31);
    end
  endfunction

  // key a word by node and address
  function automatic [63:0] word_key(input [9:0] node, input [47:0] addr);
    word_key = {9'd0, node, addr[47:3]};
  endfunction

  function automatic [8*12-1:0] opcode_name(input [3:0] opcode);
    case (opcode)
      OP_ADD:  opcode_name = "ADD";
      OP_AND:  opcode_name = "AND";
      OP_OR:   opcode_name = "OR";
      OP_XOR:  opcode_name = "XOR";
      OP_SMAX: opcode_name = "SMAX";
      OP_SMIN: opcode_name = "SMIN";
      OP_UMAX: opcode_name = "UMAX";
      OP_UMIN: opcode_name = "UMIN";
      OP_SWAP: opcode_name = "SWAP";
      OP_CAS:  opcode_name = "CAS";
      OP_RFO:  opcode_name = "RFO/READ";
      4'd11:   opcode_name = "WRITE";
      OP_CFG:  opcode_name = "CFG";
      default: opcode_name = "reserved";
    endcase
  endfunction

  function automatic [8*10-1:0] kind_name(input [3:0] kind);
    case (kind)
      KIND_ATOMIC:   kind_name = "ATOMIC";
      KIND_RFO_DATA: kind_name = "RFO_DATA";
      KIND_WB_DONE:  kind_name = "WB_DONE";
      KIND_CFG_DONE: kind_name = "CFG_DONE";
      KIND_ERROR:    kind_name = "ERROR";
      KIND_RECALL:   kind_name = "RECALL";
      default:       kind_name = "reserved";
    endcase
  endfunction

endpackage
