// Remote memory of the testbench

`timescale 1ns/1ps

module rau_tb_memory;

  import rau_tb_pkg::*;

  localparam integer INDEX_BITS = 17;
  localparam integer SIZE = 1 << INDEX_BITS;

  reg [63:0] keys   [0:SIZE-1];
  reg [63:0] values [0:SIZE-1];
  reg        used   [0:SIZE-1];
  integer    words_written;
  integer    index;

  // clear the table
  initial begin
    for (index = 0; index < SIZE; index = index + 1) begin
      keys[index] = 64'd0;
      values[index] = 64'd0;
      used[index] = 1'b0;
    end
    words_written = 0;
  end

  // find the slot of a key, or the empty slot where it belongs
  function automatic integer slot_of(input [63:0] key);
    reg [63:0] hash;
    integer probe;
    integer count;
    begin
      hash = key * 64'h9E37_79B9_7F4A_7C15;
      probe = hash[63:64-INDEX_BITS];
      count = 0;
      while (used[probe] && keys[probe] != key && count < SIZE) begin
        probe = (probe + 1) % SIZE;
        count = count + 1;
      end
      slot_of = probe;
    end
  endfunction

  function automatic [63:0] read_key(input [63:0] key);
    integer slot;
    begin
      slot = slot_of(key);
      read_key = used[slot] ? values[slot] : fill_value(key);
    end
  endfunction

  function automatic void write_key(input [63:0] key, input [63:0] value);
    integer slot;
    begin
      slot = slot_of(key);
      if (!used[slot]) begin
        if (words_written >= SIZE - 16)
          $fatal(1, "BENCH FAIL: remote memory model is full");
        used[slot] = 1'b1;
        keys[slot] = key;
        words_written = words_written + 1;
      end
      values[slot] = value;
    end
  endfunction

  function automatic [63:0] read_word(input [9:0] node, input [47:0] addr);
    read_word = read_key(word_key(node, addr));
  endfunction

  function automatic void write_word(input [9:0] node, input [47:0] addr, input [63:0] value);
    write_key(word_key(node, addr), value);
  endfunction

  function automatic [511:0] read_line(input [9:0] node, input [41:0] line);
    integer word;
    begin
      for (word = 0; word < 8; word = word + 1)
        read_line[64*word +: 64] = read_word(node, {line, word[2:0], 3'b000});
    end
  endfunction

  function automatic void write_line(input [9:0] node, input [41:0] line,
                                     input [7:0] mask, input [511:0] data);
    integer word;
    begin
      for (word = 0; word < 8; word = word + 1)
        if (mask[word])
          write_word(node, {line, word[2:0], 3'b000}, data[64*word +: 64]);
    end
  endfunction

  // apply an atomic and return the old value, zero-extended
  function automatic [63:0] execute(input [9:0] node, input [3:0] opcode, input size,
                                    input [47:0] addr, input [63:0] operand,
                                    input [63:0] compare);
    reg [63:0] word;
    reg [63:0] half;
    reg [63:0] result;
    begin
      word = read_word(node, addr);
      if (size) begin
        execute = word;
        write_word(node, addr, atomic_result(opcode, 1'b1, word, operand, compare));
      end else begin
        half = addr[2] ? {32'd0, word[63:32]} : {32'd0, word[31:0]};
        execute = half;
        result = atomic_result(opcode, 1'b0, half, operand, compare);
        if (addr[2])
          word[63:32] = result[31:0];
        else
          word[31:0] = result[31:0];
        write_word(node, addr, word);
      end
    end
  endfunction

  function automatic integer size_of();
    size_of = SIZE;
  endfunction

  function automatic bit used_at(input integer slot);
    used_at = used[slot];
  endfunction

  function automatic [63:0] key_at(input integer slot);
    key_at = keys[slot];
  endfunction

  function automatic [63:0] value_at(input integer slot);
    value_at = values[slot];
  endfunction

endmodule
