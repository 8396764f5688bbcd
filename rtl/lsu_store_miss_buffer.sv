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
  output logic          no_room,
  output logic          store_hold
);

  logic          pending;
  logic [40:0]   pending_addr;
  logic          pending_sys;
  logic [4:0]    pending_wave;
  logic          full;
  logic          move;
  logic          buffer_clk;

  // send the buffered line when a credit is free
  assign send = full && (credits != '0);
  assign move = pending && (!full || send);

  // A pending store that finds the buffer full and unsent stays where it is,
  // with its bytes in the store registers beside the banks. Issue is closed
  // meanwhile, so no later store overwrites them.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      pending <= 1'b0;
    end else begin
      pending <= store_link || (pending && !move);
    end
  end

  always_ff @(posedge clk) begin
    if (!pending || move) begin
      pending_addr <= store_addr;
      pending_sys <= store_scope == 2'd3;
      pending_wave <= store_wave;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      full <= 1'b0;
    end else if (move) begin
      full <= 1'b1;
    end else if (send) begin
      full <= 1'b0;
    end
  end

  lsu_clock_gate u_buffer_gate (
    .clk_in(clk),
    .enable(move),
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

  // A link-bound store at tag compare is sure to move on only if every write
  // ahead of it already has its credit. Otherwise it stops the lines behind it.
  assign no_room = {1'b0, credits} < ({5'b0, full} + {5'b0, pending});

  // keep issue closed while a stopped store waits to enter the buffer
  always_ff @(posedge clk) begin
    if (rst_core) begin
      store_hold <= 1'b0;
    end else begin
      store_hold <= (store_link && no_room) || (store_hold && pending && !move);
    end
  end

endmodule
