// Miss unit: victim, write-back, fill, release walk and epoch sweep
module lsu_miss_unit
  import lsu_pkg::*;
#(
  parameter int DATA_BANKS = 16
) (
  input  logic          clk,
  input  logic          rst_core,

  // line stopped at tag compare
  input  logic          held_stop,
  input  logic          held_load,
  input  logic          held_acquire,
  input  logic          held_release,
  input  logic [1:0]    held_scope,
  input  logic [40:0]   held_addr,
  output logic          busy,
  output logic          ready,

  // tag macro
  input  logic [3:0]    way_valid,
  input  logic [139:0]  way_tag,
  input  logic [1:0]    lru_way,
  output logic          tag_read,
  output logic          tag_fill,
  output logic          tag_clear,
  output logic [5:0]    tag_set,
  output logic [1:0]    fill_way,
  output logic          epoch_clear,

  // data banks
  output logic          bank_read,
  output logic          bank_write,
  output logic [7:0]    bank_address,

  // dirty tracker
  input  logic [255:0]  dirty_line,
  input  logic          dirty_any,
  input  logic [7:0]    dirty_first,
  output logic          dirty_read,
  output logic          dirty_clear,
  output logic          mark_clean,
  output logic          clear_row,
  output logic [5:0]    dirty_set,
  output logic [1:0]    dirty_way,
  output logic [7:0]    clean_index,

  // pipeline behind tag compare
  input  logic          store_busy,

  // link
  input  logic [4:0]    credits,
  input  logic          fill_valid,
  output logic          link_reserve,
  output logic          link_send,
  output logic          link_write,
  output logic [40:0]   link_addr,
  output logic          link_sys,
  output logic          read_outstanding
);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    DRAIN,
    VICTIM_READ,
    VICTIM_PICK,
    VICTIM_WB,
    STEP_TAG,
    STEP_SEND,
    FILL_REQ,
    FILL_WAIT,
    FILL_TAG,
    WALK,
    SWEEP
  } state_t;

  state_t      state;
  logic [5:0]  count;
  logic [5:0]  step_set;
  logic [1:0]  step_way;
  logic [34:0] step_tag;
  logic [1:0]  victim_way;
  logic        step_words;

  logic [5:0]  held_set;
  logic        credit_ok;
  logic        walking;
  logic        walk_start;
  logic        evict_start;
  logic        start;
  logic [7:0]  start_index;
  logic [3:0]  match;
  logic [1:0]  victim;

  assign held_set = held_addr[5:0];
  assign credit_ok = credits != '0;
  assign busy = state != IDLE;

  // start a write-back step with the tag, banks and dirty bit at one edge
  assign walking = (state == WALK) || ((state == STEP_SEND) && !held_load);
  assign walk_start = walking && dirty_any && credit_ok;
  assign evict_start = (state == VICTIM_WB) && credit_ok;
  assign start = walk_start || evict_start;
  assign start_index = walk_start ? dirty_first : {held_set, victim_way};

  // pick the matching way, else an invalid way, else the tree's way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      match[w] = way_valid[w] && (way_tag[TAG_W*w +: TAG_W] == held_addr[40:6]);
    end

    if (|match) begin
      victim = {match[3] || match[2], match[3] || match[1]};
    end else if (!way_valid[0]) begin
      victim = 2'd0;
    end else if (!way_valid[1]) begin
      victim = 2'd1;
    end else if (!way_valid[2]) begin
      victim = 2'd2;
    end else if (!way_valid[3]) begin
      victim = 2'd3;
    end else begin
      victim = lru_way;
    end
  end

  // sequence the miss unit
  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= CLEAR;
      count <= '0;
      ready <= 1'b0;
      read_outstanding <= 1'b0;
    end else begin
      case (state)
        CLEAR: begin
          count <= count + 6'd1;
          if (count == 6'd63) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        IDLE: begin
          count <= '0;
          if (held_stop) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (count != 6'd3) begin
            count <= count + 6'd1;
          end else if (!store_busy) begin
            if (held_load) begin
              state <= VICTIM_READ;
            end else if (held_acquire || (held_release && held_scope[1])) begin
              state <= WALK;
            end else begin
              state <= IDLE;
            end
          end
        end

        VICTIM_READ: begin
          state <= VICTIM_PICK;
        end

        VICTIM_PICK: begin
          victim_way <= victim;
          if (dirty_line[{held_set, victim}]) begin
            state <= VICTIM_WB;
          end else begin
            state <= FILL_REQ;
          end
        end

        VICTIM_WB: begin
          if (evict_start) begin
            state <= STEP_TAG;
          end
        end

        STEP_TAG: begin
          if (step_words || (DATA_BANKS == 16)) begin
            state <= STEP_SEND;
          end
        end

        STEP_SEND: begin
          if (held_load) begin
            state <= FILL_REQ;
          end else if (walk_start) begin
            state <= STEP_TAG;
          end else begin
            state <= WALK;
          end
        end

        WALK: begin
          if (walk_start) begin
            state <= STEP_TAG;
          end else if (!dirty_any) begin
            count <= '0;
            state <= held_acquire ? SWEEP : IDLE;
          end
        end

        FILL_REQ: begin
          if (credit_ok) begin
            state <= FILL_WAIT;
          end
        end

        // A fill sampled at the edge where the L2 samples the read cannot
        // answer it, so the read counts as outstanding one edge after it is sent.
        FILL_WAIT: begin
          if (fill_valid) begin
            read_outstanding <= 1'b0;
            state <= FILL_TAG;
          end else begin
            read_outstanding <= 1'b1;
          end
        end

        FILL_TAG: begin
          state <= IDLE;
        end

        SWEEP: begin
          count <= count + 6'd1;
          if (count == 6'd63) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // At 8 banks a step waits one more cycle in STEP_TAG for the second word.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      step_words <= 1'b0;
    end else begin
      step_words <= (state == STEP_TAG) && !step_words && (DATA_BANKS == 8);
    end
  end

  // take the line's tag from the row read at the start of the step
  always_ff @(posedge clk) begin
    if ((state == STEP_TAG) && !step_words) begin
      step_tag <= way_tag[TAG_W*step_way +: TAG_W];
    end
  end

  // remember the line of each step
  always_ff @(posedge clk) begin
    if (start) begin
      step_set <= start_index[7:2];
      step_way <= start_index[1:0];
    end
  end

  // tag macro
  assign tag_read = (state == VICTIM_READ) || start || ((state == FILL_WAIT) && fill_valid);
  assign tag_fill = state == FILL_TAG;
  assign tag_clear = (state == CLEAR) || (state == SWEEP);
  assign tag_set = tag_clear ? count : (walk_start ? dirty_first[7:2] : held_set);
  assign fill_way = victim_way;
  assign epoch_clear = (state == SWEEP) && (count == 6'd63);

  // data banks
  assign bank_read = start;
  assign bank_write = (state == FILL_WAIT) && fill_valid;
  assign bank_address = start ? start_index : {held_set, victim_way};

  // dirty tracker
  assign dirty_read = (state == STEP_TAG) && (step_words || (DATA_BANKS == 16));
  assign dirty_clear = state == STEP_SEND;
  assign mark_clean = start;
  assign clear_row = state == CLEAR;
  assign dirty_set = clear_row ? count : step_set;
  assign dirty_way = step_way;
  assign clean_index = start_index;

  // link
  assign link_reserve = start || ((state == FILL_REQ) && credit_ok);
  assign link_send = (state == STEP_SEND) || ((state == FILL_REQ) && credit_ok);
  assign link_write = state == STEP_SEND;
  assign link_addr = (state == STEP_SEND) ? {step_tag, step_set} : held_addr;
  assign link_sys = (state != STEP_SEND) && (held_scope == 2'd3);

endmodule
