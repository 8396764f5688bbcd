// Data bank with its store and output registers
module lsu_data_bank (
  input  logic        clk,
  input  logic        rst_core,
  input  logic        scan_en,

  // tag compare
  input  logic        cmp_owner,
  input  logic        cmp_store,
  input  logic        cmp_enable,
  input  logic        cmp_write,
  input  logic [5:0]  cmp_set,
  input  logic [1:0]  cmp_way,
  input  logic [63:0] cmp_wdata,
  input  logic [7:0]  cmp_wbe,

  // partial store write
  input  logic        part_write,
  input  logic [7:0]  part_address,

  // miss unit
  input  logic        miss_read,
  input  logic        miss_write,
  input  logic [7:0]  miss_address,
  input  logic [63:0] fill_data,

  output logic [63:0] bank_out,
  output logic [63:0] store_data,
  output logic [7:0]  store_be
);

  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [63:0] merged;
  logic        read_done;
  logic        out_clk;
  logic        store_clk;

  // merge the stored bytes into the word read two cycles earlier
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      merged[8*b +: 8] = store_be[b] ? store_data[8*b +: 8] : bank_out[8*b +: 8];
    end
  end

  // The tag compare path arrives last, so it is placed at the end of each mux.
  assign chip_enable = cmp_enable || part_write || miss_read || miss_write;
  assign write_enable = cmp_write || part_write || miss_write;
  assign address = cmp_owner ? {cmp_set, cmp_way} : (part_write ? part_address : miss_address);
  assign write_data = cmp_store ? cmp_wdata : (part_write ? merged : fill_data);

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

endmodule
