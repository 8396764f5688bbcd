// Byte-dirty masks and dirty-line vector
module lsu_dirty_tracker
  import lsu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_core,

  // store hit that stays in the cache
  input  logic         store_write,
  input  logic [5:0]   store_set,
  input  logic [1:0]   store_way,
  input  logic [127:0] store_be,

  // miss unit
  input  logic         line_read,
  input  logic         line_clear,
  input  logic         mark_clean,
  input  logic [7:0]   clean_index,
  input  logic         clear_row,
  input  logic [5:0]   line_set,
  input  logic [1:0]   line_way,
  input  logic [1:0]   read_way,

  output logic [255:0] dirty_line,
  output logic         dirty_any,
  output logic [7:0]   dirty_first,
  output logic [127:0] dirty_be
);

  logic        write_enable;
  logic [5:0]  write_set;
  logic [63:0] write_data [8];
  logic [63:0] write_mask [8];
  logic [63:0] read_data [8];
  logic [15:0] group_any;
  logic [3:0]  group_first [16];
  logic [3:0]  group;

  // choose what the eight macros write
  assign write_enable = store_write || line_clear || clear_row;
  assign write_set = store_write ? store_set : line_set;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int w = 0; w < WAYS; w++) begin
        if (clear_row) begin
          write_data[k][16*w +: 16] = '0;
          write_mask[k][16*w +: 16] = '1;
        end else if (line_clear) begin
          write_data[k][16*w +: 16] = '0;
          write_mask[k][16*w +: 16] = {16{line_way == w[1:0]}};
        end else begin
          write_data[k][16*w +: 16] = '1;
          write_mask[k][16*w +: 16] = store_be[16*k +: 16] & {16{store_way == w[1:0]}};
        end
      end
    end
  end

  // macro k holds bytes 16k to 16k+15, way w at bits 16w to 16w+15
  for (genvar k = 0; k < 8; k++) begin : g_mask
    lsu_sram_dirty u_macro (
      .clk(clk),
      .write_enable(write_enable),
      .write_address(write_set),
      .write_data(write_data[k]),
      .write_mask(write_mask[k]),
      .read_enable(line_read),
      .read_address(line_set),
      .read_data(read_data[k])
    );

    always_comb begin
      case (read_way)
        2'd0: dirty_be[16*k +: 16] = read_data[k][15:0];
        2'd1: dirty_be[16*k +: 16] = read_data[k][31:16];
        2'd2: dirty_be[16*k +: 16] = read_data[k][47:32];
        default: dirty_be[16*k +: 16] = read_data[k][63:48];
      endcase
    end
  end

  // one bit a line, index {set, way}
  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (rst_core) begin
        dirty_line[i] <= 1'b0;
      end else if (store_write && ({store_set, store_way} == i[7:0])) begin
        dirty_line[i] <= 1'b1;
      end else if (mark_clean && (clean_index == i[7:0])) begin
        dirty_line[i] <= 1'b0;
      end
    end
  end

  // find the lowest dirty line in groups of sixteen
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |dirty_line[16*g +: 16];
      group_first[g] = '0;
      for (int i = 15; i >= 0; i--) begin
        if (dirty_line[16*g + i]) begin
          group_first[g] = i[3:0];
        end
      end
    end

    group = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group = g[3:0];
      end
    end
  end

  // The walk reads the lowest dirty line one cycle late. The vector changes
  // only when a walk step starts, which is at least two cycles before the next one.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      dirty_any <= 1'b0;
      dirty_first <= '0;
    end else begin
      dirty_any <= |group_any;
      dirty_first <= {group, group_first[group]};
    end
  end

endmodule
