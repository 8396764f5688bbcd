// Outstanding writes of each wave
module lsu_scoreboard
  import lsu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_core,

  input  logic        store_start,
  input  logic [4:0]  store_wave,
  input  logic        local_retire,
  input  logic [4:0]  local_wave,
  input  logic        link_retire,
  input  logic [4:0]  link_wave,

  output logic [31:0] wave_busy
);

  // A wave has at most a handful of writes between tag compare and the link,
  // because no more than two wait for a credit, so four bits cannot overflow.
  logic [3:0] count [WAVES];

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAVES; w++) begin
      if (rst_core) begin
        count[w] <= '0;
      end else begin
        count[w] <= count[w]
                    + {3'b0, store_start && (store_wave == w[4:0])}
                    - {3'b0, local_retire && (local_wave == w[4:0])}
                    - {3'b0, link_retire && (link_wave == w[4:0])};
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAVES; w++) begin
      wave_busy[w] = count[w] != '0;
    end
  end

endmodule
