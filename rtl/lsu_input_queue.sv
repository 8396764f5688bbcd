// Shader request queue
module lsu_input_queue (
  input  logic          clk,
  input  logic          rst_port,
  input  logic          rst_core,
  input  logic          scan_en,
  input  logic          accept_open,

  input  logic          sh_req_valid,
  output logic          sh_req_ready,
  input  logic [1535:0] sh_req_addr,
  input  logic [1023:0] sh_req_data,
  input  logic [31:0]   sh_req_mask,
  input  logic [4:0]    sh_req_wave,
  input  logic [3:0]    sh_req_op,
  input  logic [1:0]    sh_req_scope,

  input  logic          head_pop,
  output logic          head_valid,
  output logic [1535:0] head_addr,
  output logic [1023:0] head_data,
  output logic [31:0]   head_mask,
  output logic [4:0]    head_wave,
  output logic [3:0]    head_op,
  output logic [1:0]    head_scope
);

  logic [1:0] entry_valid;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic [1:0] entry_write;
  logic [1:0] entry_valid_next;
  logic [32:0] select_pointer;

  logic [1535:0] entry_addr [2];
  logic [1023:0] entry_data [2];
  logic [31:0]   entry_mask [2];
  logic [4:0]    entry_wave [2];
  logic [3:0]    entry_op [2];
  logic [1:0]    entry_scope [2];

  // accept on the registered ready
  assign push = sh_req_valid && sh_req_ready;
  assign entry_write[0] = push && !write_pointer;
  assign entry_write[1] = push && write_pointer;

  // track occupancy
  always_comb begin
    entry_valid_next = entry_valid;
    if (head_pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (head_pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Ready is high in a cycle only if an entry is sure to be free at its end,
  // whatever the coalescer pops, so a pop and a push can share every edge.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      sh_req_ready <= 1'b0;
    end else begin
      sh_req_ready <= accept_open && !(entry_valid_next[0] && entry_valid_next[1]);
    end
  end

  // The head select reaches about 2,600 multiplexers and starts the coalescer
  // loop, so every lane band and the shared fields keep their own copy of the
  // read pointer to avoid a block-high buffer tree.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      select_pointer <= 33'd0;
    end else if (head_pop) begin
      select_pointer <= ~select_pointer;
    end
  end

  // store entries in lane bands
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar lane = 0; lane < 32; lane++) begin : g_lane
      logic        lane_clk;
      logic [47:0] lane_addr;
      logic [31:0] lane_data;
      logic        lane_mask;

      lsu_clock_gate u_gate (
        .clk_in(clk),
        .enable(entry_write[entry]),
        .test_enable(scan_en),
        .clk_out(lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_addr <= sh_req_addr[48*lane +: 48];
        lane_data <= sh_req_data[32*lane +: 32];
        lane_mask <= sh_req_mask[lane];
      end

      assign entry_addr[entry][48*lane +: 48] = lane_addr;
      assign entry_data[entry][32*lane +: 32] = lane_data;
      assign entry_mask[entry][lane] = lane_mask;
    end

    logic       info_clk;
    logic [4:0] info_wave;
    logic [3:0] info_op;
    logic [1:0] info_scope;

    lsu_clock_gate u_info_gate (
      .clk_in(clk),
      .enable(entry_write[entry]),
      .test_enable(scan_en),
      .clk_out(info_clk)
    );

    always_ff @(posedge info_clk) begin
      info_wave <= sh_req_wave;
      info_op <= sh_req_op;
      info_scope <= sh_req_scope;
    end

    assign entry_wave[entry] = info_wave;
    assign entry_op[entry] = info_op;
    assign entry_scope[entry] = info_scope;
  end

  // present the head entry
  assign head_valid = entry_valid[read_pointer];
  assign head_wave = entry_wave[select_pointer[32]];
  assign head_op = entry_op[select_pointer[32]];
  assign head_scope = entry_scope[select_pointer[32]];

  for (genvar lane = 0; lane < 32; lane++) begin : g_head
    assign head_addr[48*lane +: 48] = entry_addr[select_pointer[lane]][48*lane +: 48];
    assign head_data[32*lane +: 32] = entry_data[select_pointer[lane]][32*lane +: 32];
    assign head_mask[lane] = entry_mask[select_pointer[lane]][lane];
  end

endmodule
