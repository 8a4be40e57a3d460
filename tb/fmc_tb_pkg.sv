`timescale 1ns/1ps

package fmc_tb_pkg;

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_END         = 8'h00;
  localparam logic [7:0] OP_READ        = 8'h01;
  localparam logic [7:0] OP_WRITE       = 8'h02;
  localparam logic [7:0] OP_READ_LINES  = 8'h03;
  localparam logic [7:0] OP_WRITE_PROBE = 8'h04;
  localparam logic [7:0] OP_QUIESCE     = 8'h10;
  localparam logic [7:0] OP_IDLE        = 8'h11;
  localparam logic [7:0] OP_WAIT_READS  = 8'h12;
  localparam logic [7:0] OP_DRAIN       = 8'h13;
  localparam logic [7:0] OP_FAR_DRAIN   = 8'h14;
  localparam logic [7:0] OP_MAP         = 8'h20;
  localparam logic [7:0] OP_SHOOTDOWN   = 8'h21;
  localparam logic [7:0] OP_SD_WAIT     = 8'h22;
  localparam logic [7:0] OP_REPLACE     = 8'h23;
  localparam logic [7:0] OP_FABRIC      = 8'h30;
  localparam logic [7:0] OP_STALL       = 8'h31;
  localparam logic [7:0] OP_WALKER      = 8'h32;
  localparam logic [7:0] OP_HOST        = 8'h33;
  localparam logic [7:0] OP_WALK_LATE   = 8'h34;
  localparam logic [7:0] OP_RESET_CORE  = 8'h40;
  localparam logic [7:0] OP_RESET_APB   = 8'h41;
  localparam logic [7:0] OP_APB_READ    = 8'h50;
  localparam logic [7:0] OP_APB_WRITE   = 8'h51;
  localparam logic [7:0] OP_BIST        = 8'h52;
  localparam logic [7:0] OP_APB_POLL    = 8'h53;
  localparam logic [7:0] OP_BIST_CAPTURE = 8'h54;
  localparam logic [7:0] OP_WALK_MARK   = 8'h60;
  localparam logic [7:0] OP_WALK_EXPECT = 8'h61;
  localparam logic [7:0] OP_FETCH_MARK  = 8'h62;
  localparam logic [7:0] OP_FETCH_EXPECT = 8'h63;
  localparam logic [7:0] OP_COMPLETION_BOUND = 8'h64;
  localparam logic [7:0] OP_MEASURE     = 8'h70;
  localparam logic [7:0] OP_LATENCY     = 8'h71;
  localparam logic [7:0] OP_HEADER      = 8'hF0;

  localparam logic [47:0] HEADER_MAGIC = 48'h464D43545331;
  localparam logic [34:0] CHECK_BEAT_INDEX = 35'h489ABCDEF;

  // APB REGISTERS
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_CTRL    = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_BIST    = 12'h00C;
  localparam logic [11:0] REG_BISTTOP = 12'h010;
  localparam logic [31:0] ID_VALUE    = 32'h464D4301;

  // CASE FILES
  localparam int SCRIPT_DEPTH = 4096;
  localparam int DATA_DEPTH = 16384;

  logic [159:0] script [SCRIPT_DEPTH];
  logic [255:0] case_data [DATA_DEPTH];

  // Counted at the falling edge, so every model sees one number per rising edge
  longint cycle = 0;
  string test_name = "";

  task automatic bench_fail(input string reason);
    $display("BENCH FAIL: %s (test %s, cycle %0d)", reason, test_name, cycle);
    $finish;
  endtask

  // REMOTE MEMORY CONTENTS
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] result;
    result = value;
    result = result ^ (result >> 16);
    result = result * 32'h7FEB352D;
    result = result ^ (result >> 15);
    result = result * 32'h846CA68B;
    result = result ^ (result >> 16);
    return result;
  endfunction

  function automatic logic [255:0] initial_beat(input logic [34:0] beat_index, input logic [31:0] epoch);
    logic [31:0] seed;
    logic [31:0] base;
    logic [255:0] data;
    seed = mix32({29'd0, beat_index[34:32]} ^ (epoch << 4) ^ 32'h5EED0000);
    base = mix32(beat_index[31:0] ^ seed);
    for (int word = 0; word < 8; word++)
      data[32*word +: 32] = mix32(base + 32'(word) * 32'h9E3779B9);
    return data;
  endfunction

  function automatic logic [255:0] byte_mask(input logic [31:0] mask);
    logic [255:0] bits;
    for (int index = 0; index < 32; index++)
      bits[8*index +: 8] = {8{mask[index]}};
    return bits;
  endfunction

endpackage
