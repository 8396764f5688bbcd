// Mahimahi-LSU shared constants
package lsu_pkg;

  // geometry
  localparam int LANES = 32;
  localparam int ADDR_W = 48;
  localparam int LINE_ADDR_W = 41;
  localparam int LINE_BYTES = 128;
  localparam int LINE_BITS = 1024;
  localparam int WORDS_PER_LINE = 32;
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int TAG_W = 35;
  localparam int EPOCH_W = 6;
  localparam int WAVES = 32;
  localparam int WAVE_W = 5;
  localparam int SCAN_CHAINS = 16;

  // opcodes at the shader port
  localparam logic [3:0] OP_LOAD = 4'd0;
  localparam logic [3:0] OP_STORE_B = 4'd1;
  localparam logic [3:0] OP_STORE_H = 4'd2;
  localparam logic [3:0] OP_STORE_W = 4'd3;
  localparam logic [3:0] OP_FENCE = 4'd4;
  localparam logic [3:0] OP_ACQUIRE = 4'd5;
  localparam logic [3:0] OP_RELEASE = 4'd6;
  localparam logic [3:0] OP_CONFIG = 4'd8;

  // scopes
  localparam logic [1:0] SCOPE_WAVEFRONT = 2'd0;
  localparam logic [1:0] SCOPE_WORKGROUP = 2'd1;
  localparam logic [1:0] SCOPE_AGENT = 2'd2;
  localparam logic [1:0] SCOPE_SYSTEM = 2'd3;

  // return beat kinds
  localparam logic [1:0] RET_LOAD = 2'd0;
  localparam logic [1:0] RET_FENCE = 2'd1;
  localparam logic [1:0] RET_ACQUIRE = 2'd2;
  localparam logic [1:0] RET_RELEASE = 2'd3;

  // configuration registers
  localparam logic [5:0] CFG_CTRL = 6'd0;

endpackage
