// Data bank with its store and output registers
module lsu_data_bank #(
  parameter int HALVES = 1
) (
  input  logic                   clk,
  input  logic                   rst_core,
  input  logic                   scan_en,

  // tag read and tag compare
  input  logic                   issue_line,
  input  logic                   issue_store_line,
  input  logic                   cmp_store,
  input  logic                   cmp_enable,
  input  logic                   cmp_write,
  input  logic [5:0]             cmp_set,
  input  logic [1:0]             cmp_way,
  input  logic [64*HALVES-1:0]   cmp_wdata,
  input  logic [8*HALVES-1:0]    cmp_wbe,

  // partial store write
  input  logic                   part_write,
  input  logic [7:0]             part_address,

  // miss unit
  input  logic                   miss_read,
  input  logic                   miss_write,
  input  logic [7:0]             miss_address,
  input  logic [64*HALVES-1:0]   fill_data,

  output logic [64*HALVES-1:0]   bank_out,
  output logic [64*HALVES-1:0]   store_data,
  output logic [8*HALVES-1:0]    store_be
);

  logic                 cmp_owner;
  logic                 cmp_select;
  logic                 chip_enable;
  logic                 write_enable;
  logic [7:0]           address;
  logic [64*HALVES-1:0] merged;
  logic                 store_clk;

  // merge the stored bytes into the words read two cycles earlier
  always_comb begin
    for (int b = 0; b < 8 * HALVES; b++) begin
      merged[8*b +: 8] = store_be[b] ? store_data[8*b +: 8] : bank_out[8*b +: 8];
    end
  end

  // Each bank keeps its own copy of the mux selects for the line in tag compare,
  // so they come straight from a flop. A squashed line keeps them, which is
  // harmless because no partial-store write or miss-unit access meets it.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cmp_owner <= 1'b0;
      cmp_select <= 1'b0;
    end else begin
      cmp_owner <= issue_line;
      cmp_select <= issue_store_line;
    end
  end

  // The tag compare path arrives last, so it is placed at the end of each mux.
  assign chip_enable = cmp_enable || part_write || miss_read || miss_write;
  assign write_enable = cmp_write || part_write || miss_write;
  assign address = cmp_owner ? {cmp_set, cmp_way} : (part_write ? part_address : miss_address);

  // hold the store bytes of the line leaving tag compare
  lsu_clock_gate u_store_gate (
    .clk_in(clk),
    .enable(cmp_store),
    .test_enable(scan_en),
    .clk_out(store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_data <= cmp_wdata;
    store_be <= cmp_wbe;
  end

  if (HALVES == 1) begin : g_single
    logic [63:0] write_data;
    logic [63:0] read_data;
    logic        read_done;
    logic        out_clk;

    assign write_data = cmp_select ? cmp_wdata : (part_write ? merged : fill_data);

    lsu_sram_data u_macro (
      .clk(clk),
      .chip_enable(chip_enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(write_data),
      .read_data(read_data)
    );

    // register the word only after a read
    always_ff @(posedge clk) begin
      if (rst_core) begin
        read_done <= 1'b0;
      end else begin
        read_done <= chip_enable && !write_enable;
      end
    end

    lsu_clock_gate u_out_gate (
      .clk_in(clk),
      .enable(read_done),
      .test_enable(scan_en),
      .clk_out(out_clk)
    );

    always_ff @(posedge out_clk) begin
      bank_out <= read_data;
    end
  end else begin : g_paired
    // The two macros are paired in depth. Set bit 5 picks the macro, and a
    // line's two words sit side by side in it, so the second word follows one
    // cycle later.
    logic        second;
    logic        second_write;
    logic [7:0]  second_address;
    logic [1:0]  second_source;
    logic        access_enable;
    logic        access_write;
    logic [7:0]  access_address;
    logic        access_half;
    logic [63:0] access_data;
    logic [63:0] read_data [2];
    logic        read_done;
    logic        read_half;
    logic        read_macro;
    logic [1:0]  out_clk;

    localparam logic [1:0] SOURCE_STORE = 2'd0;
    localparam logic [1:0] SOURCE_MERGE = 2'd1;
    localparam logic [1:0] SOURCE_FILL = 2'd2;

    // repeat each access for the second word
    always_ff @(posedge clk) begin
      if (rst_core) begin
        second <= 1'b0;
      end else begin
        second <= chip_enable;
      end
    end

    always_ff @(posedge clk) begin
      second_write <= write_enable;
      second_address <= address;
      second_source <= cmp_store ? SOURCE_STORE : (part_write ? SOURCE_MERGE : SOURCE_FILL);
    end

    assign access_enable = chip_enable || second;
    assign access_write = second ? second_write : write_enable;
    assign access_address = second ? second_address : address;
    assign access_half = second;

    always_comb begin
      if (second) begin
        case (second_source)
          SOURCE_STORE: access_data = cmp_wdata[127:64];
          SOURCE_MERGE: access_data = merged[127:64];
          default: access_data = fill_data[127:64];
        endcase
      end else begin
        access_data = cmp_select ? cmp_wdata[63:0] : (part_write ? merged[63:0] : fill_data[63:0]);
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_macro
      lsu_sram_data u_macro (
        .clk(clk),
        .chip_enable(access_enable && (access_address[7] == m[0])),
        .write_enable(access_write),
        .address({access_address[6:0], access_half}),
        .write_data(access_data),
        .read_data(read_data[m])
      );
    end

    // register each word after its read
    always_ff @(posedge clk) begin
      if (rst_core) begin
        read_done <= 1'b0;
      end else begin
        read_done <= access_enable && !access_write;
      end
    end

    always_ff @(posedge clk) begin
      read_half <= access_half;
      read_macro <= access_address[7];
    end

    for (genvar h = 0; h < 2; h++) begin : g_out
      logic [63:0] out_word;

      lsu_clock_gate u_out_gate (
        .clk_in(clk),
        .enable(read_done && (read_half == h[0])),
        .test_enable(scan_en),
        .clk_out(out_clk[h])
      );

      always_ff @(posedge out_clk[h]) begin
        out_word <= read_data[read_macro];
      end

      assign bank_out[64*h +: 64] = out_word;
    end
  end

endmodule
