// Mahimahi-LSU reference model
package lsu_ref_model_pkg;

  import lsu_pkg::*;

  typedef struct packed {
    logic [3:0]    op;
    logic [1:0]    scope;
    logic [4:0]    wave;
    logic [31:0]   mask;
    logic [1535:0] addr;
    logic [1023:0] data;
  } instruction_t;

  typedef struct packed {
    logic [40:0] line_addr;
    logic [31:0] mask;
  } line_t;

  // after_all marks the beat of a wide RELEASE or an epoch wrap, which every
  // request of an earlier instruction must precede.
  typedef struct {
    logic [1:0]    kind;
    logic [4:0]    wave;
    logic          last;
    logic [31:0]   mask;
    logic [1023:0] data;
    int unsigned   instruction;
    bit            first;
    bit            after_all;
  } beat_t;

  // A nonzero group marks requests that may arrive in any order among themselves,
  // such as the writes of one release walk.
  typedef struct {
    bit            write;
    bit            sys;
    logic [40:0]   line_addr;
    logic [127:0]  be;
    logic [1023:0] data;
    int unsigned   group;
    int unsigned   instruction;
    logic [4:0]    wave;
  } l2_request_t;

  // xorshift generator, so that runs repeat in every simulator
  class lsu_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // inclusive range
    function int unsigned range(int unsigned low, int unsigned high);
      bit [63:0] span;
      span = 64'(high - low) + 64'd1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int unsigned percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      return next()[47:16];
    endfunction

    function logic [1023:0] line_bits();
      logic [1023:0] bits;
      for (int k = 0; k < 16; k++) begin
        bits[64*k +: 64] = next();
      end
      return bits;
    endfunction
  endclass

  // contents of an L2 line that no request has written
  function automatic logic [1023:0] initial_line(logic [40:0] line_addr);
    logic [63:0]   mix;
    logic [1023:0] bits;
    mix = {23'd0, line_addr} * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    for (int k = 0; k < 16; k++) begin
      mix = mix + 64'h9E37_79B9_7F4A_7C15;
      mix = (mix ^ (mix >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mix = (mix ^ (mix >> 27)) * 64'h94D0_49BB_1331_11EB;
      bits[64*k +: 64] = mix ^ (mix >> 31);
    end
    return bits;
  endfunction

  function automatic logic [1023:0] merge_bytes(logic [1023:0] old_bits, logic [1023:0] new_bits,
                                                logic [127:0] be);
    logic [1023:0] result;
    result = old_bits;
    for (int b = 0; b < LINE_BYTES; b++) begin
      if (be[b]) begin
        result[8*b +: 8] = new_bits[8*b +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [47:0] lane_addr(instruction_t instr, int lane);
    return instr.addr[48*lane +: 48];
  endfunction

  function automatic string op_name(logic [3:0] op);
    case (op)
      OP_LOAD:    return "LOAD";
      OP_STORE_B: return "STORE_B";
      OP_STORE_H: return "STORE_H";
      OP_STORE_W: return "STORE_W";
      OP_FENCE:   return "FENCE";
      OP_ACQUIRE: return "ACQUIRE";
      OP_RELEASE: return "RELEASE";
      OP_CONFIG:  return "CONFIG";
      default:    return $sformatf("RESERVED%0d", op);
    endcase
  endfunction

  class lsu_ref_model;

    // tag rows, data and dirty state of the L1
    logic [34:0]   tag        [SETS][WAYS];
    bit            valid      [SETS][WAYS];
    bit            coherent   [SETS][WAYS];
    bit [5:0]      line_epoch [SETS][WAYS];
    logic [1023:0] line_data  [SETS][WAYS];
    bit [127:0]    dirty      [SETS][WAYS];
    bit            dirty_line [SETS][WAYS];
    bit [2:0]      plru       [SETS];
    bit [5:0]      epoch;
    bit            write_through;

    // The L2 image holds what the block has sent, and the program view holds
    // every store in instruction order. Loads must agree with the program view.
    logic [1023:0] l2_image     [logic [40:0]];
    logic [1023:0] program_view [logic [40:0]];

    // expectations, oldest first
    beat_t       beats[$];
    l2_request_t requests[$];
    line_t       lines[$];

    int unsigned instruction_count = 0;
    int unsigned group_count = 0;
    int unsigned inconsistencies = 0;

    // statistics
    int unsigned load_hits = 0;
    int unsigned load_misses = 0;
    int unsigned store_hits = 0;
    int unsigned store_misses = 0;
    int unsigned write_backs = 0;
    int unsigned epoch_wraps = 0;
    int unsigned lru_victims = 0;

    function new();
      clear_cache();
    endfunction

    function void clear_cache();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          tag[s][w] = '0;
          valid[s][w] = 1'b0;
          coherent[s][w] = 1'b0;
          line_epoch[s][w] = '0;
          line_data[s][w] = '0;
          dirty[s][w] = '0;
          dirty_line[s][w] = 1'b0;
        end
        plru[s] = '0;
      end
      epoch = '0;
      write_through = 1'b0;
    endfunction

    // Reset of the block: the cache is cleared, whatever was in flight is lost,
    // and memory is what the L2 has received, copied in with resync_line.
    function void resync();
      clear_cache();
      beats.delete();
      requests.delete();
      l2_image.delete();
      program_view.delete();
    endfunction

    function void resync_line(logic [40:0] line_addr, logic [1023:0] bits);
      l2_image[line_addr] = bits;
      program_view[line_addr] = bits;
    endfunction

    function logic [1023:0] read_l2(logic [40:0] line_addr);
      if (l2_image.exists(line_addr)) begin
        return l2_image[line_addr];
      end
      return initial_line(line_addr);
    endfunction

    function logic [1023:0] read_program(logic [40:0] line_addr);
      if (program_view.exists(line_addr)) begin
        return program_view[line_addr];
      end
      return initial_line(line_addr);
    endfunction

    // bench-side write by another agent, made while the block is idle
    function void external_write(logic [40:0] line_addr, logic [127:0] be, logic [1023:0] bits);
      l2_image[line_addr] = merge_bytes(read_l2(line_addr), bits, be);
      program_view[line_addr] = merge_bytes(read_program(line_addr), bits, be);
    endfunction

    // Coalescer: the lowest remaining active lane leads, and its line takes
    // every remaining lane with the same address bits [47:7].
    function void coalesce(instruction_t instr, ref line_t result[$]);
      logic [31:0] remaining;
      logic [40:0] leader_line;
      line_t       line;
      result.delete();
      remaining = instr.mask;
      while (remaining != '0) begin
        int leader;
        leader = 0;
        while (!remaining[leader]) begin
          leader++;
        end
        leader_line = lane_addr(instr, leader)[47:7];
        line.line_addr = leader_line;
        line.mask = '0;
        for (int i = 0; i < LANES; i++) begin
          if (remaining[i] && lane_addr(instr, i)[47:7] == leader_line) begin
            line.mask[i] = 1'b1;
          end
        end
        remaining = remaining & ~line.mask;
        result.push_back(line);
      end
    endfunction

    // Byte enables and bytes of one store line. Lanes are taken in rising
    // order, so the highest lane wins each byte that several lanes write.
    function void store_bytes(instruction_t instr, line_t line, output logic [127:0] be,
                              output logic [1023:0] bits);
      be = '0;
      bits = '0;
      for (int i = 0; i < LANES; i++) begin
        if (line.mask[i]) begin
          logic [6:0]  offset;
          logic [31:0] lane_data;
          offset = lane_addr(instr, i)[6:0];
          lane_data = instr.data[32*i +: 32];
          case (instr.op)
            OP_STORE_B: begin
              be[offset] = 1'b1;
              bits[8*offset +: 8] = lane_data[8*offset[1:0] +: 8];
            end
            OP_STORE_H: begin
              for (int k = 0; k < 2; k++) begin
                int b;
                b = {offset[6:1], 1'b0} + k;
                be[b] = 1'b1;
                bits[8*b +: 8] = lane_data[16*offset[1] + 8*k +: 8];
              end
            end
            default: begin
              for (int k = 0; k < 4; k++) begin
                int b;
                b = {offset[6:2], 2'b00} + k;
                be[b] = 1'b1;
                bits[8*b +: 8] = lane_data[8*k +: 8];
              end
            end
          endcase
        end
      end
    endfunction

    // tree pseudo-LRU, updated by load hits and fills only
    function void touch(int set, int way);
      if (way < 2) begin
        plru[set][0] = 1'b1;
        plru[set][1] = (way == 0);
      end else begin
        plru[set][0] = 1'b0;
        plru[set][2] = (way == 2);
      end
    endfunction

    function int choose_victim(int set, logic [34:0] line_tag);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && tag[set][w] == line_tag) begin
          return w;
        end
      end
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[set][w]) begin
          return w;
        end
      end
      if (plru[set][0]) begin
        return plru[set][2] ? 3 : 2;
      end
      return plru[set][1] ? 1 : 0;
    endfunction

    function void push_request(bit write, bit sys, logic [40:0] line_addr, logic [127:0] be,
                               logic [1023:0] bits, int unsigned group, instruction_t instr);
      l2_request_t request;
      request.write = write;
      request.sys = sys;
      request.line_addr = line_addr;
      request.be = write ? be : '0;
      request.data = write ? bits : '0;
      request.group = group;
      request.instruction = instruction_count;
      request.wave = instr.wave;
      requests.push_back(request);
      if (write) begin
        l2_image[line_addr] = merge_bytes(read_l2(line_addr), bits, be);
      end
    endfunction

    function void write_back(int set, int way, int unsigned group, instruction_t instr);
      push_request(1'b1, 1'b0, {tag[set][way], 6'(set)}, dirty[set][way], line_data[set][way],
                   group, instr);
      dirty[set][way] = '0;
      dirty_line[set][way] = 1'b0;
      write_backs++;
    endfunction

    function void push_beat(logic [1:0] kind, instruction_t instr, logic last, logic [31:0] mask,
                            logic [1023:0] bits, bit first);
      beat_t beat;
      beat.kind = kind;
      beat.wave = instr.wave;
      beat.last = last;
      beat.mask = mask;
      beat.data = bits;
      beat.instruction = instruction_count;
      beat.first = first;
      beat.after_all = 1'b0;
      beats.push_back(beat);
    endfunction

    function void load_line(instruction_t instr, line_t line, bit last, bit first);
      int            set;
      logic [34:0]   line_tag;
      int            way;
      logic [1023:0] bits;
      logic [1023:0] expected_view;
      logic [1023:0] lane_words;

      set = int'(line.line_addr[5:0]);
      line_tag = line.line_addr[40:6];
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && tag[set][w] == line_tag && line_epoch[set][w] == epoch) begin
          way = w;
        end
      end

      // hit
      if (way >= 0) begin
        load_hits++;
        bits = line_data[set][way];
        touch(set, way);
      end else begin

        // miss: victim, its dirty bytes, then the fill
        load_misses++;
        way = choose_victim(set, line_tag);
        if (valid[set][0] && valid[set][1] && valid[set][2] && valid[set][3] &&
            tag[set][way] != line_tag) begin
          lru_victims++;
        end
        if (valid[set][way] && dirty_line[set][way]) begin
          write_back(set, way, 0, instr);
        end
        push_request(1'b0, instr.scope == SCOPE_SYSTEM, line.line_addr, '0, '0, 0, instr);
        bits = read_l2(line.line_addr);
        tag[set][way] = line_tag;
        valid[set][way] = 1'b1;
        coherent[set][way] = (instr.scope == SCOPE_SYSTEM);
        line_epoch[set][way] = epoch;
        line_data[set][way] = bits;
        dirty[set][way] = '0;
        dirty_line[set][way] = 1'b0;
        touch(set, way);
      end

      // lane words, zero for lanes outside the line
      lane_words = '0;
      expected_view = read_program(line.line_addr);
      for (int i = 0; i < LANES; i++) begin
        if (line.mask[i]) begin
          int word;
          word = int'(lane_addr(instr, i)[6:2]);
          lane_words[32*i +: 32] = bits[32*word +: 32];
          if (bits[32*word +: 32] !== expected_view[32*word +: 32]) begin
            inconsistencies++;
          end
        end
      end
      push_beat(RET_LOAD, instr, last, line.mask, lane_words, first);
    endfunction

    function void store_line(instruction_t instr, line_t line);
      int            set;
      logic [34:0]   line_tag;
      int            way;
      logic [127:0]  be;
      logic [1023:0] bits;
      bit            sys;

      set = int'(line.line_addr[5:0]);
      line_tag = line.line_addr[40:6];
      store_bytes(instr, line, be, bits);
      program_view[line.line_addr] = merge_bytes(read_program(line.line_addr), bits, be);
      sys = (instr.scope == SCOPE_SYSTEM);

      // a store hits a valid tag match of any epoch
      way = -1;
      for (int w = 0; w < WAYS; w++) begin
        if (valid[set][w] && tag[set][w] == line_tag) begin
          way = w;
        end
      end

      // miss: written through, nothing allocated
      if (way < 0) begin
        store_misses++;
        push_request(1'b1, sys, line.line_addr, be, bits, 0, instr);
        return;
      end

      // hit: merge, then write through or mark dirty
      store_hits++;
      line_data[set][way] = merge_bytes(line_data[set][way], bits, be);
      if (write_through || instr.scope == SCOPE_AGENT || instr.scope == SCOPE_SYSTEM) begin
        push_request(1'b1, sys, line.line_addr, be, bits, 0, instr);
      end else begin
        dirty[set][way] = dirty[set][way] | be;
        dirty_line[set][way] = 1'b1;
      end
    endfunction

    function void write_back_all(instruction_t instr);
      int unsigned group;
      group_count++;
      group = group_count;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (dirty_line[s][w]) begin
            write_back(s, w, group, instr);
          end
        end
      end
    endfunction

    // Take one accepted instruction: its lines, beats and L2 requests.
    function void accept(instruction_t instr);
      bit wide_scope;
      bit wrap;
      instruction_count++;
      lines.delete();
      wrap = 1'b0;
      wide_scope = (instr.scope == SCOPE_AGENT || instr.scope == SCOPE_SYSTEM);
      case (instr.op)
        OP_LOAD: begin
          if (instr.mask == '0) begin
            push_beat(RET_LOAD, instr, 1'b1, '0, '0, 1'b1);
          end else begin
            coalesce(instr, lines);
            foreach (lines[k]) begin
              load_line(instr, lines[k], k == lines.size() - 1, k == 0);
            end
          end
        end
        OP_STORE_B, OP_STORE_H, OP_STORE_W: begin
          coalesce(instr, lines);
          foreach (lines[k]) begin
            store_line(instr, lines[k]);
          end
        end
        OP_FENCE: begin
          push_beat(RET_FENCE, instr, 1'b1, '0, '0, 1'b1);
        end
        OP_ACQUIRE: begin
          if (wide_scope) begin
            if (epoch == 6'd63) begin
              wrap = 1'b1;
              write_back_all(instr);
              for (int s = 0; s < SETS; s++) begin
                for (int w = 0; w < WAYS; w++) begin
                  valid[s][w] = 1'b0;
                end
              end
              epoch = '0;
              epoch_wraps++;
            end else begin
              epoch = epoch + 6'd1;
            end
          end
          push_beat(RET_ACQUIRE, instr, 1'b1, '0, '0, 1'b1);
          beats[$].after_all = wrap;
        end
        OP_RELEASE: begin
          if (wide_scope) begin
            write_back_all(instr);
          end
          push_beat(RET_RELEASE, instr, 1'b1, '0, '0, 1'b1);
          beats[$].after_all = wide_scope;
        end
        OP_CONFIG: begin
          if (instr.mask[0] && lane_addr(instr, 0)[7:2] == CFG_CTRL) begin
            write_through = instr.data[0];
          end
        end
        default: begin
        end
      endcase
    endfunction

    function int unsigned dirty_lines();
      int unsigned count;
      count = 0;
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          count += dirty_line[s][w];
        end
      end
      return count;
    endfunction

    function bit present(logic [40:0] line_addr);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[line_addr[5:0]][w] && tag[line_addr[5:0]][w] == line_addr[40:6]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
