// L2 memory and link model
module lsu_l2_model
  import lsu_ref_model_pkg::*;
(
  input  logic          clk,
  input  logic          l2_req_valid,
  input  logic          l2_req_write,
  input  logic          l2_req_sys,
  input  logic [47:7]   l2_req_addr,
  input  logic [1023:0] l2_req_wdata,
  input  logic [127:0]  l2_req_be,
  input  logic          l2_link_up,
  output logic          l2_req_credit,
  output logic          l2_fill_valid,
  output logic [1023:0] l2_fill_data
);

  typedef struct {
    longint unsigned due;
    logic [1023:0]   data;
  } fill_t;

  // settings
  int unsigned credit_pool = 8;
  int unsigned fill_latency_min = 1;
  int unsigned fill_latency_max = 24;
  int unsigned credit_delay_min = 1;
  int unsigned credit_delay_max = 12;
  lsu_random   rng = new(64'd1);

  // memory image and what is owed to the block
  logic [1023:0]   image [logic [40:0]];
  fill_t           fills[$];
  longint unsigned credits_due[$];
  longint unsigned cycle = 0;
  longint unsigned last_fill_due = 0;
  longint unsigned in_flight_until = 0;
  bit              link_seen = 1'b0;
  bit              granted = 1'b0;
  int unsigned     stray_fills = 0;
  int unsigned     withheld = 0;

  // outputs decided at the rising edge, driven at the falling edge
  logic            credit_next = 1'b0;
  logic            fill_valid_next = 1'b0;
  logic [1023:0]   fill_data_next = '0;

  // statistics
  int unsigned reads = 0;
  int unsigned writes = 0;
  int unsigned fills_sent = 0;
  int unsigned fills_discarded = 0;
  int unsigned credits_sent = 0;

  initial begin
    l2_req_credit = 1'b0;
    l2_fill_valid = 1'b0;
    l2_fill_data = '0;
  end

  function automatic logic [1023:0] read_line(logic [40:0] line_addr);
    if (image.exists(line_addr)) begin
      return image[line_addr];
    end
    return initial_line(line_addr);
  endfunction

  function automatic void external_write(logic [40:0] line_addr, logic [127:0] be,
                                         logic [1023:0] bits);
    image[line_addr] = merge_bytes(read_line(line_addr), bits, be);
  endfunction

  // A larger pool is granted at once, a smaller one by holding back returns.
  function automatic void set_pool(int unsigned pool);
    if (pool > credit_pool) begin
      for (int k = credit_pool; k < pool; k++) begin
        credits_due.push_back(cycle);
      end
    end else begin
      withheld += credit_pool - pool;
    end
    credit_pool = pool;
  endfunction

  function automatic void set_timing(int unsigned latency_min, int unsigned latency_max,
                                     int unsigned delay_min, int unsigned delay_max);
    fill_latency_min = latency_min;
    fill_latency_max = latency_max;
    credit_delay_min = delay_min;
    credit_delay_max = delay_max;
  endfunction

  function automatic void reseed(bit [63:0] seed);
    rng = new(seed);
  endfunction

  // A fill pulse in the coming cycle while the block has no read outstanding,
  // which it must drop. Call it between a rising and a falling edge.
  function automatic void inject_stray_fill(logic [1023:0] bits);
    fill_valid_next = 1'b1;
    fill_data_next = bits;
    stray_fills++;
  endfunction

  function automatic bit idle();
    return fills.size() == 0;
  endfunction

  function automatic int unsigned credits_owed();
    return credits_due.size();
  endfunction

  function automatic void copy_image(lsu_ref_model model);
    foreach (image[line_addr]) begin
      model.resync_line(line_addr, image[line_addr]);
    end
  endfunction

  // Compare every line that either side has written, and return the count of bad lines.
  function automatic int unsigned compare_image(lsu_ref_model model, bit with_l2_image);
    int unsigned bad;
    logic [40:0] line_addr;
    bad = 0;
    foreach (image[line_addr]) begin
      if (image[line_addr] !== model.read_program(line_addr) ||
          (with_l2_image && image[line_addr] !== model.read_l2(line_addr))) begin
        if (bad < 4) begin
          $display("L2 line %h differs from the model: seen %h", line_addr, image[line_addr]);
          $display("  expected %h", model.read_program(line_addr));
        end
        bad++;
      end
    end
    foreach (model.program_view[line_addr]) begin
      if (!image.exists(line_addr) && model.program_view[line_addr] !== initial_line(line_addr)) begin
        if (bad < 4) begin
          $display("L2 line %h was never written but the model holds stores to it", line_addr);
        end
        bad++;
      end
    end
    return bad;
  endfunction

  always @(posedge clk) begin
    bit link;
    cycle++;
    link = (l2_link_up === 1'b1);

    // link down: drop what is owed and note how long old requests stay in flight
    if (!link && link_seen) begin
      foreach (fills[k]) begin
        if (fills[k].due > in_flight_until) begin
          in_flight_until = fills[k].due;
        end
      end
      foreach (credits_due[k]) begin
        if (credits_due[k] > in_flight_until) begin
          in_flight_until = credits_due[k];
        end
      end
      fills_discarded += fills.size();
      fills.delete();
      credits_due.delete();
      granted = 1'b0;
      withheld = 0;
    end
    link_seen = link;

    // requests, carried out in the order sampled
    if (link && l2_req_valid === 1'b1) begin
      longint unsigned due;
      if (l2_req_write) begin
        writes++;
        image[l2_req_addr] = merge_bytes(read_line(l2_req_addr), l2_req_wdata, l2_req_be);
      end else begin
        fill_t fill;
        reads++;
        due = cycle + rng.range(fill_latency_min, fill_latency_max) - 1;
        if (fills.size() > 0 && due <= last_fill_due) begin
          due = last_fill_due + 1;
        end
        last_fill_due = due;
        fill.due = due;
        fill.data = read_line(l2_req_addr);
        fills.push_back(fill);
      end
      if (withheld > 0) begin
        withheld--;
      end else begin
        credits_due.push_back(cycle + rng.range(credit_delay_min, credit_delay_max) - 1);
      end
    end

    // first grant once the old requests are out of flight
    if (link && !granted && cycle >= in_flight_until) begin
      granted = 1'b1;
      for (int k = 0; k < credit_pool; k++) begin
        credits_due.push_back(cycle);
      end
    end

    // one credit pulse a cycle, earliest due first
    credit_next = 1'b0;
    if (link && credits_due.size() > 0) begin
      int earliest;
      earliest = 0;
      foreach (credits_due[k]) begin
        if (credits_due[k] < credits_due[earliest]) begin
          earliest = k;
        end
      end
      if (credits_due[earliest] <= cycle) begin
        credit_next = 1'b1;
        credits_sent++;
        credits_due.delete(earliest);
      end
    end

    // fills in request order, or a stray pulse
    fill_valid_next = 1'b0;
    if (link && fills.size() > 0 && fills[0].due <= cycle) begin
      fill_valid_next = 1'b1;
      fill_data_next = fills[0].data;
      fills_sent++;
      void'(fills.pop_front());
    end
  end

  always @(negedge clk) begin
    l2_req_credit = credit_next;
    l2_fill_valid = fill_valid_next;
    l2_fill_data = fill_data_next;
  end

endmodule
