// L2 link registers and credits
module lsu_l2_link (
  input  logic          clk,
  input  logic          rst_port,
  input  logic          rst_core,
  input  logic          scan_en,

  // east pins
  output logic          l2_req_valid,
  output logic          l2_req_write,
  output logic          l2_req_sys,
  output logic [40:0]   l2_req_addr,
  output logic [1023:0] l2_req_wdata,
  output logic [127:0]  l2_req_be,
  input  logic          l2_req_credit,
  output logic          l2_link_up,
  input  logic          l2_fill_valid,
  input  logic [1023:0] l2_fill_data,

  // store-miss buffer
  input  logic          store_send,
  input  logic [40:0]   store_addr,
  input  logic          store_sys,
  input  logic [1023:0] store_data,
  input  logic [127:0]  store_be,

  // miss unit
  input  logic          link_ready,
  input  logic          miss_reserve,
  input  logic          miss_send,
  input  logic          miss_write,
  input  logic [40:0]   miss_addr,
  input  logic          miss_sys,
  input  logic [1023:0] miss_data,
  input  logic [127:0]  miss_be,
  input  logic          read_outstanding,

  output logic [4:0]    credits,
  output logic          fill_valid,
  output logic [1023:0] fill_data
);

  logic credit_in;
  logic request;
  logic write_request;
  logic fill_accept;
  logic data_clk;
  logic fill_clk;

  // bring the link up after the clearing sweep
  always_ff @(posedge clk) begin
    if (rst_port) begin
      l2_link_up <= 1'b0;
    end else begin
      l2_link_up <= link_ready;
    end
  end

  // count credits, taking one when a request is committed
  always_ff @(posedge clk) begin
    if (rst_core) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= l2_req_credit && l2_link_up;
      credits <= credits + {4'b0, credit_in} - {4'b0, store_send || miss_reserve};
    end
  end

  // load the request registers beside the pins
  assign request = store_send || miss_send;
  assign write_request = store_send || (miss_send && miss_write);

  always_ff @(posedge clk) begin
    if (rst_port) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      l2_req_write <= 1'b0;
      l2_req_sys <= 1'b0;
      l2_req_addr <= '0;
    end else if (request) begin
      l2_req_write <= write_request;
      l2_req_sys <= miss_send ? miss_sys : store_sys;
      l2_req_addr <= miss_send ? miss_addr : store_addr;
    end
  end

  lsu_clock_gate u_data_gate (
    .clk_in(clk),
    .enable(write_request),
    .test_enable(scan_en),
    .clk_out(data_clk)
  );

  always_ff @(posedge data_clk) begin
    l2_req_wdata <= miss_send ? miss_data : store_data;
    l2_req_be <= miss_send ? miss_be : store_be;
  end

  // take one fill for the outstanding read and drop any other
  assign fill_accept = l2_fill_valid && l2_link_up && read_outstanding && !fill_valid;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= fill_accept;
    end
  end

  lsu_clock_gate u_fill_gate (
    .clk_in(clk),
    .enable(fill_accept),
    .test_enable(scan_en),
    .clk_out(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= l2_fill_data;
  end

endmodule
