// Store-miss buffer
module lsu_store_miss_buffer (
  input  logic          clk,
  input  logic          rst_core,
  input  logic          scan_en,

  // store leaving tag compare
  input  logic          store_link,
  input  logic [40:0]   store_addr,
  input  logic [1:0]    store_scope,
  input  logic [4:0]    store_wave,
  input  logic          issue_store,

  // store bytes held beside the banks
  input  logic [1023:0] store_data,
  input  logic [127:0]  store_be,

  // link
  input  logic [4:0]    credits,
  output logic          send,
  output logic [40:0]   send_addr,
  output logic          send_sys,
  output logic [4:0]    send_wave,
  output logic [1023:0] send_data,
  output logic [127:0]  send_be,

  output logic          busy,
  output logic          store_gate
);

  logic          pending;
  logic [40:0]   pending_addr;
  logic          pending_sys;
  logic [4:0]    pending_wave;
  logic          full;
  logic          buffer_clk;
  logic [2:0]    in_flight;

  // note the store one cycle behind tag compare, while its bytes settle
  always_ff @(posedge clk) begin
    if (rst_core) begin
      pending <= 1'b0;
    end else begin
      pending <= store_link;
    end
  end

  always_ff @(posedge clk) begin
    pending_addr <= store_addr;
    pending_sys <= store_scope == 2'd3;
    pending_wave <= store_wave;
  end

  // send the buffered line when a credit is free
  assign send = full && (credits != '0);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      full <= 1'b0;
    end else if (pending) begin
      full <= 1'b1;
    end else if (send) begin
      full <= 1'b0;
    end
  end

  lsu_clock_gate u_buffer_gate (
    .clk_in(clk),
    .enable(pending),
    .test_enable(scan_en),
    .clk_out(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    send_addr <= pending_addr;
    send_sys <= pending_sys;
    send_wave <= pending_wave;
    send_data <= store_data;
    send_be <= store_be;
  end

  assign busy = full || pending;

  // A store may enter tag read only if every link-bound line ahead of it, one
  // leaving per edge at the earliest, finds a credit that is already counted.
  assign in_flight = {2'b0, full} + {2'b0, pending} + {2'b0, store_link} + {2'b0, issue_store};

  always_ff @(posedge clk) begin
    if (rst_core) begin
      store_gate <= 1'b0;
    end else begin
      store_gate <= {2'b0, credits} < {4'b0, in_flight};
    end
  end

endmodule
