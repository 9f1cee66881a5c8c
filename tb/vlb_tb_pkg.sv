// Program generator, front-end and execute models of the Vettore-LB testbench.
package vlb_tb_pkg;

  // SIZES AND CODES

  localparam int LANES = 8;
  localparam int ARRAY_LINES = 64;

  localparam logic [2:0] KIND_NONE     = 3'd0;
  localparam logic [2:0] KIND_FORWARD  = 3'd1;
  localparam logic [2:0] KIND_BACKWARD = 3'd2;
  localparam logic [2:0] KIND_CALL     = 3'd3;
  localparam logic [2:0] KIND_RETURN   = 3'd4;
  localparam logic [2:0] KIND_JUMP     = 3'd5;
  localparam logic [2:0] KIND_INDIRECT = 3'd6;
  localparam logic [2:0] KIND_RESERVED = 3'd7;

  typedef enum int {
    TERM_NONE,
    TERM_FORWARD,
    TERM_BACKWARD,
    TERM_CALL,
    TERM_RETURN,
    TERM_JUMP,
    TERM_INDIRECT,
    TERM_END
  } term_e;

  typedef enum int {
    PREDICT_COUNTER,  // two-bit counter trained by resolutions
    PREDICT_ORACLE,   // the real outcome, as a strong counter or from a counter pattern
    PREDICT_FORCED    // counter values given by the test, in prediction order
  } predict_e;

  typedef enum int {
    RESTART_BEFORE,    // at the entry's own segment
    RESTART_AFTER,     // after the entry, along its predicted path
    RESTART_TAKEN,     // after the entry, with its backward branch taken
    RESTART_NOT_TAKEN, // after the entry, with its backward branch not taken
    RESTART_PC         // at the redirect PC, from the state before the entry
  } restart_e;

  // PORT RECORDS

  typedef struct packed {
    logic [47:0]  pc;
    logic [7:0]   mask;
    logic [511:0] uop;
    logic [23:0]  kind;
    logic [31:0]  id;
  } segment_t;

  typedef struct packed {
    logic [47:0] pc;
    logic        bwd_valid;
    logic        bwd_taken;
    logic [47:0] bwd_pc;
    logic [47:0] target;
    logic [47:0] next_pc;
    logic [15:0] ctr;
    logic [31:0] id;
  } entry_t;

  // Micro-op identity: bits 31:0 lane PC, 34:32 lane, 62:35 front-end sequence number.
  function automatic logic [63:0] uop_identity(logic [31:0] id, int lane, logic [47:0] pc, bit top);
    logic [63:0] word;
    word[31:0] = pc[31:0];
    word[34:32] = 3'(lane);
    word[62:35] = id[27:0];
    word[63] = top;
    return word;
  endfunction

  function automatic logic [63:0] lane_word(logic [511:0] uop, int lane);
    return uop[64*lane +: 64];
  endfunction

  function automatic int count_lanes(logic [7:0] mask);
    int count = 0;
    for (int lane = 0; lane < LANES; lane++) count += int'(mask[lane]);
    return count;
  endfunction

  function automatic int last_lane(logic [7:0] mask);
    int last = -1;
    for (int lane = 0; lane < LANES; lane++) if (mask[lane]) last = lane;
    return last;
  endfunction

  // Checksum of the valid lanes, as printed in the replay trace.
  function automatic logic [63:0] uop_digest(logic [7:0] mask, logic [511:0] uop);
    logic [63:0] digest = 64'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      digest = {digest[58:0], digest[63:59]} ^ (mask[lane] ? lane_word(uop, lane) : 64'h0);
    end
    return digest;
  endfunction

  // RANDOM NUMBERS

  // Own generator, so that a seed gives the same run in every simulator.
  class vlb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0) state = 64'h1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned next32();
      longint unsigned value = next64();
      return value[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % unsigned'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int word = 0; word < 8; word++) value[64*word +: 64] = next64();
      return value;
    endfunction
  endclass

  // PROGRAM

  class vlb_block;
    int index;
    logic [47:0] pc;
    int size;
    int first_lane;
    term_e term;
    logic [2:0] term_code;
    int target;
    int target_position;  // position in the target block that a taken backward branch goes to
    int fall;
    int inner_pos;
    int inner_target;
    int trips[$];
    bit pattern[$];
    bit inner_pattern[$];
    bit pattern_cycle;
    int ctr_pattern[$];
    int inner_ctr_pattern[$];
    predict_e mode;
    predict_e inner_mode;
    int oracle_runs;
    int forced[$];
    int inner_forced[$];
    int initial_counter;
    int inner_initial_counter;

    function logic [47:0] lane_pc(int position);
      return pc + 48'(4 * position);
    endfunction

    function logic [47:0] term_pc();
      return lane_pc(size - 1);
    endfunction
  endclass

  // Program state along one path: position, return stack and the counts that
  // decide the real outcomes of loop and forward branches.
  class vlb_walker;
    int block;
    int offset;
    int stack[$];
    int taken[int];
    int run[int];
    int executions[int];

    function vlb_walker copy();
      vlb_walker other = new();
      other.block = block;
      other.offset = offset;
      other.stack = stack;
      other.taken = taken;
      other.run = run;
      other.executions = executions;
      return other;
    endfunction
  endclass

  class vlb_program;
    vlb_block blocks[$];
    int entry;
    int last_in_function;
    logic [47:0] cursor;

    function new();
      entry = 0;
      last_in_function = -1;
      cursor = 48'h1000;
    endfunction

    // LAYOUT

    function void start_function(logic [47:0] base);
      cursor = base;
      last_in_function = -1;
    endfunction

    function int add(int size, int first_lane = 0);
      vlb_block block = new();
      block.index = blocks.size();
      block.pc = cursor;
      block.size = size;
      block.first_lane = first_lane;
      block.term = TERM_NONE;
      block.term_code = KIND_NONE;
      block.target = -1;
      block.target_position = 0;
      block.fall = -1;
      block.inner_pos = -1;
      block.inner_target = -1;
      block.pattern_cycle = 1;
      block.mode = PREDICT_COUNTER;
      block.inner_mode = PREDICT_COUNTER;
      block.oracle_runs = 0;
      block.initial_counter = 2;
      block.inner_initial_counter = 2;
      cursor += 48'(4 * size);
      if (last_in_function >= 0) blocks[last_in_function].fall = block.index;
      last_in_function = block.index;
      blocks.push_back(block);
      return block.index;
    endfunction

    function int add_end();
      int index = add(1);
      blocks[index].term = TERM_END;
      return index;
    endfunction

    // BRANCHES

    function void set_backward(int block, int target, int trip, int position = 0);
      blocks[block].term = TERM_BACKWARD;
      blocks[block].term_code = KIND_BACKWARD;
      blocks[block].target = target;
      blocks[block].target_position = position;
      blocks[block].trips.delete();
      blocks[block].trips.push_back(trip);
      blocks[block].initial_counter = 3;
    endfunction

    function void set_forward(int block, int target, bit outcome);
      blocks[block].term = TERM_FORWARD;
      blocks[block].term_code = KIND_FORWARD;
      blocks[block].target = target;
      blocks[block].pattern.delete();
      blocks[block].pattern.push_back(outcome);
      blocks[block].initial_counter = outcome ? 3 : 0;
    endfunction

    function void set_inner(int block, int position, int target, bit outcome);
      blocks[block].inner_pos = position;
      blocks[block].inner_target = target;
      blocks[block].inner_pattern.delete();
      blocks[block].inner_pattern.push_back(outcome);
    endfunction

    function void set_call(int block, int callee);
      blocks[block].term = TERM_CALL;
      blocks[block].term_code = KIND_CALL;
      blocks[block].target = callee;
    endfunction

    function void set_return(int block);
      blocks[block].term = TERM_RETURN;
      blocks[block].term_code = KIND_RETURN;
    endfunction

    function void set_jump(int block, int target, bit indirect = 0);
      blocks[block].term = indirect ? TERM_INDIRECT : TERM_JUMP;
      blocks[block].term_code = indirect ? KIND_INDIRECT : KIND_JUMP;
      blocks[block].target = target;
    endfunction

    // OUTCOMES

    function int trip_of(int block, int run);
      vlb_block item = blocks[block];
      if (item.trips.size() == 0) return 1;
      if (run >= item.trips.size()) return item.trips[item.trips.size() - 1];
      return item.trips[run];
    endfunction

    function int taken_count(vlb_walker walker, int block);
      return walker.taken.exists(block) ? walker.taken[block] : 0;
    endfunction

    function int run_count(vlb_walker walker, int block);
      return walker.run.exists(block) ? walker.run[block] : 0;
    endfunction

    function int execution_count(vlb_walker walker, int key);
      return walker.executions.exists(key) ? walker.executions[key] : 0;
    endfunction

    function bit backward_outcome(vlb_walker walker, int block);
      return taken_count(walker, block) + 1 < trip_of(block, run_count(walker, block));
    endfunction

    function int pick_counter(int values[$], int index);
      if (index >= values.size()) return values[values.size() - 1];
      return values[index];
    endfunction

    function bit pick_bit(bit values[$], int index, bit cycle);
      if (values.size() == 0) return 1'b0;
      if (index >= values.size()) return cycle ? values[index % values.size()] : values[values.size() - 1];
      return values[index];
    endfunction

    function bit forward_outcome(vlb_walker walker, int block, bit inner);
      vlb_block item = blocks[block];
      int index = execution_count(walker, 2 * block + int'(inner));
      int counters[$] = inner ? item.inner_ctr_pattern : item.ctr_pattern;
      if (counters.size() > 0) return pick_counter(counters, index) >= 2;
      return pick_bit(inner ? item.inner_pattern : item.pattern, index, item.pattern_cycle);
    endfunction

    // Counter that an oracle predictor reports: from the pattern, else strong.
    function int oracle_counter(vlb_walker walker, int block, bit inner, bit outcome);
      vlb_block item = blocks[block];
      int index = execution_count(walker, 2 * block + int'(inner));
      int counters[$] = inner ? item.inner_ctr_pattern : item.ctr_pattern;
      if (item.term == TERM_FORWARD || inner) begin
        if (counters.size() > 0) return pick_counter(counters, index);
      end
      return outcome ? 3 : 0;
    endfunction

    // PATH

    function logic [47:0] pc_of(vlb_walker walker);
      return blocks[walker.block].lane_pc(walker.offset);
    endfunction

    function bit inner_ahead(vlb_walker walker);
      vlb_block item = blocks[walker.block];
      return item.inner_pos >= 0 && item.inner_pos >= walker.offset;
    endfunction

    function int segment_end(vlb_walker walker, bit inner_taken);
      vlb_block item = blocks[walker.block];
      if (inner_ahead(walker) && inner_taken) return item.inner_pos;
      return item.size - 1;
    endfunction

    function void advance(vlb_walker walker, bit inner_taken, bit term_taken);
      vlb_block item = blocks[walker.block];
      int block = walker.block;
      int next;
      int position = 0;

      if (inner_ahead(walker)) begin
        walker.executions[2 * block + 1] = execution_count(walker, 2 * block + 1) + 1;
        if (inner_taken) begin
          walker.block = item.inner_target;
          walker.offset = 0;
          return;
        end
      end

      case (item.term)
        TERM_FORWARD: begin
          walker.executions[2 * block] = execution_count(walker, 2 * block) + 1;
          next = term_taken ? item.target : item.fall;
        end
        TERM_BACKWARD: begin
          if (term_taken) begin
            walker.taken[block] = taken_count(walker, block) + 1;
            next = item.target;
            position = item.target_position;
          end else begin
            walker.taken[block] = 0;
            walker.run[block] = run_count(walker, block) + 1;
            next = item.fall;
          end
        end
        TERM_CALL: begin
          walker.stack.push_back(item.fall);
          next = item.target;
        end
        TERM_RETURN: next = walker.stack.size() > 0 ? walker.stack.pop_back() : entry;
        TERM_JUMP, TERM_INDIRECT: next = item.target;
        TERM_END: next = block;
        default: next = item.fall;
      endcase

      walker.block = next;
      walker.offset = position;
    endfunction

    function void print();
      foreach (blocks[index]) begin
        vlb_block item = blocks[index];
        $display("block %0d pc %h size %0d lane %0d term %s code %0d target %0d fall %0d inner %0d->%0d trips %p mode %s",
                 index, item.pc, item.size, item.first_lane, item.term.name(), item.term_code, item.target, item.fall,
                 item.inner_pos, item.inner_target, item.trips, item.mode.name());
      end
    endfunction

    // Finds the block at a PC, for a restart at a PC without a known entry.
    function bit locate(logic [47:0] pc, output int block, output int offset);
      foreach (blocks[index]) begin
        if (pc >= blocks[index].pc && pc < blocks[index].pc + 48'(4 * blocks[index].size)) begin
          block = index;
          offset = int'((pc - blocks[index].pc) >> 2);
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // FRONT END

  // What the predictor gave for one entry, kept for restarts.
  class vlb_prediction;
    vlb_walker prior;
    bit inner_taken;
    bit term_taken;
    entry_t entry;
    segment_t segment;
  endclass

  class vlb_frontend;
    vlb_program code;
    vlb_random random;
    vlb_walker walker;
    int next_id;
    int first_id;
    vlb_prediction history[int];
    int counter[longint];
    int forced_index[longint];

    vlb_prediction offers[$];
    segment_t decode[$];
    longint decode_ready[$];
    bit stopped;
    int restart_wait;

    // knobs
    int ahead_limit;
    int pred_bubble;
    int fill_bubble;
    int decode_min;
    int decode_max;
    int restart_delay;

    // drive
    bit pred_valid;
    entry_t pred_entry;
    bit fill_valid;
    segment_t fill_segment;

    function new(vlb_random random);
      this.random = random;
      next_id = 1;
      ahead_limit = 8;
      pred_bubble = 0;
      fill_bubble = 0;
      decode_min = 3;
      decode_max = 5;
      restart_delay = 1;
    endfunction

    function void load(vlb_program code);
      this.code = code;
      counter.delete();
      forced_index.delete();
      foreach (code.blocks[index]) begin
        vlb_block item = code.blocks[index];
        if (item.term == TERM_FORWARD || item.term == TERM_BACKWARD) counter[longint'(item.term_pc())] = item.initial_counter;
        if (item.inner_pos >= 0) counter[longint'(item.lane_pc(item.inner_pos))] = item.inner_initial_counter;
      end
      walker = new();
      walker.block = code.entry;
      walker.offset = 0;
      restart(walker);
    endfunction

    function void train(logic [47:0] pc, bit taken);
      longint key = longint'(pc);
      if (!counter.exists(key)) return;
      if (taken && counter[key] < 3) counter[key]++;
      if (!taken && counter[key] > 0) counter[key]--;
    endfunction

    // PREDICTION

    function int predict_counter(int block, bit inner, output bit taken);
      vlb_block item = code.blocks[block];
      predict_e mode = inner ? item.inner_mode : item.mode;
      longint key = longint'(inner ? item.lane_pc(item.inner_pos) : item.term_pc());
      int value;
      bit outcome;

      if (!inner && item.term == TERM_BACKWARD && code.run_count(walker, block) < item.oracle_runs) mode = PREDICT_ORACLE;

      case (mode)
        PREDICT_ORACLE: begin
          outcome = inner ? code.forward_outcome(walker, block, 1) :
                    item.term == TERM_BACKWARD ? code.backward_outcome(walker, block) :
                    code.forward_outcome(walker, block, 0);
          value = code.oracle_counter(walker, block, inner, outcome);
        end
        PREDICT_FORCED: begin
          int values[$] = inner ? item.inner_forced : item.forced;
          int index = forced_index.exists(key) ? forced_index[key] : 0;
          value = code.pick_counter(values, index);
          forced_index[key] = index + 1;
        end
        default: value = counter.exists(key) ? counter[key] : 2;
      endcase

      taken = value >= 2;
      return value;
    endfunction

    function void produce();
      vlb_block item = code.blocks[walker.block];
      vlb_prediction prediction;
      bit inner_here;
      bit inner_taken = 0;
      bit term_taken = 0;
      int inner_counter = 0;
      int term_counter = 0;
      int last;
      bit term_here;
      segment_t segment;
      entry_t entry;

      if (item.term == TERM_END) begin
        stopped = 1;
        return;
      end

      prediction = new();
      prediction.prior = walker.copy();

      inner_here = code.inner_ahead(walker);
      if (inner_here) inner_counter = predict_counter(walker.block, 1, inner_taken);
      last = code.segment_end(walker, inner_taken);
      term_here = last == item.size - 1;
      if (term_here && (item.term == TERM_FORWARD || item.term == TERM_BACKWARD)) term_counter = predict_counter(walker.block, 0, term_taken);

      // segment
      segment.pc = item.lane_pc(walker.offset);
      segment.id = next_id;
      segment.mask = '0;
      segment.kind = '0;
      segment.uop = random.bits512();
      entry.ctr = 16'(random.next32());
      for (int position = walker.offset; position <= last; position++) begin
        int lane = item.first_lane + position;
        logic [2:0] kind_code = KIND_NONE;
        bit top = random.chance(50);
        if (position == item.inner_pos) begin
          kind_code = KIND_FORWARD;
          top = inner_taken;
          entry.ctr[2*lane +: 2] = 2'(inner_counter);
        end else if (position == item.size - 1 && item.term != TERM_NONE) begin
          kind_code = item.term_code;
          if (item.term == TERM_FORWARD || item.term == TERM_BACKWARD) begin
            top = term_taken;
            entry.ctr[2*lane +: 2] = 2'(term_counter);
          end
        end
        segment.mask[lane] = 1'b1;
        segment.kind[3*lane +: 3] = kind_code;
        segment.uop[64*lane +: 64] = uop_identity(32'(next_id), lane, item.lane_pc(position), top);
      end

      // entry
      entry.pc = segment.pc;
      entry.id = next_id;
      entry.bwd_valid = term_here && item.term == TERM_BACKWARD;
      if (entry.bwd_valid) begin
        entry.bwd_taken = term_taken;
        entry.bwd_pc = item.term_pc();
        entry.target = code.blocks[item.target].lane_pc(item.target_position);
        entry.next_pc = item.term_pc() + 48'd4;
      end else begin
        entry.bwd_taken = random.chance(50);
        entry.bwd_pc = 48'(random.next64());
        entry.target = 48'(random.next64());
        entry.next_pc = 48'(random.next64());
      end

      prediction.inner_taken = inner_taken;
      prediction.term_taken = term_taken;
      prediction.entry = entry;
      prediction.segment = segment;
      history[next_id] = prediction;
      if (history.exists(next_id - 2048)) history.delete(next_id - 2048);
      offers.push_back(prediction);
      next_id++;

      code.advance(walker, inner_taken, term_taken);
    endfunction

    // RESTARTS

    function void restart(vlb_walker from);
      first_id = next_id;
      walker = from.copy();
      offers.delete();
      decode.delete();
      decode_ready.delete();
      pred_valid = 0;
      fill_valid = 0;
      stopped = 0;
      restart_wait = restart_delay;
    endfunction

    // Restarts after a redirect of the block and tells whether the new path
    // starts at the redirect PC.
    function bit restart_entry(restart_e kind, int id, logic [47:0] pc);
      vlb_prediction prediction;
      vlb_walker from;
      int block;
      int offset;

      if (!history.exists(id)) return 0;
      prediction = history[id];
      from = prediction.prior.copy();
      case (kind)
        RESTART_AFTER: code.advance(from, prediction.inner_taken, prediction.term_taken);
        RESTART_TAKEN: code.advance(from, prediction.inner_taken, 1'b1);
        RESTART_NOT_TAKEN: code.advance(from, prediction.inner_taken, 1'b0);
        RESTART_PC: begin
          if (!code.locate(pc, block, offset)) return 0;
          from.block = block;
          from.offset = offset;
        end
        default: ;
      endcase
      restart(from);
      return code.pc_of(from) == pc;
    endfunction

    // Restarts after a redirect whose cause the model has not decided yet:
    // at the first entry since the last restart that the PC starts or
    // follows.
    function bit restart_search(logic [47:0] pc);
      for (int id = first_id; id < next_id; id++) begin
        vlb_walker from;
        if (!history.exists(id)) continue;
        if (history[id].segment.pc == pc) return restart_entry(RESTART_BEFORE, id, pc);
        from = history[id].prior.copy();
        code.advance(from, history[id].inner_taken, history[id].term_taken);
        if (code.pc_of(from) == pc) return restart_entry(RESTART_AFTER, id, pc);
      end
      return 0;
    endfunction

    // CYCLE

    // Transfers at a rising edge. An entry taken while pred_hold is 1 is not
    // fetched, so its segment never reaches decode.
    function void taken(longint cycle, bit hold, bit pred_taken, bit fill_taken);
      if (pred_taken && offers.size() > 0) begin
        vlb_prediction prediction = offers.pop_front();
        pred_valid = 0;
        if (!hold) begin
          decode.push_back(prediction.segment);
          decode_ready.push_back(cycle + longint'(random.range(decode_min, decode_max)));
        end
      end
      if (fill_taken && decode.size() > 0) begin
        void'(decode.pop_front());
        void'(decode_ready.pop_front());
        fill_valid = 0;
      end
    endfunction

    // Values driven in the next cycle.
    function void drive(longint cycle, bit hold);
      if (restart_wait > 0) begin
        restart_wait--;
      end else if (!stopped && offers.size() < 2 && (hold || decode.size() + offers.size() < ahead_limit)) begin
        produce();
      end

      if (!pred_valid && offers.size() > 0 && !random.chance(pred_bubble)) begin
        pred_valid = 1;
        pred_entry = offers[0].entry;
      end

      if (!fill_valid && decode.size() > 0 && decode_ready[0] <= cycle && !random.chance(fill_bubble)) begin
        fill_valid = 1;
        fill_segment = decode[0];
      end
    endfunction

    function bit idle();
      return stopped && offers.size() == 0 && decode.size() == 0;
    endfunction
  endclass

  // EXECUTE

  class vlb_resolution;
    logic [47:0] pc;
    bit taken;
    bit mispredict;
    longint ready;
  endclass

  class vlb_execute;
    vlb_program code;
    vlb_random random;
    vlb_walker walker;
    vlb_resolution queue[$];
    bit wrong_path;
    longint last_ready;
    int latency_min;
    int latency_max;
    int bubble;
    int lines;
    int mispredicts;

    bit res_valid;
    vlb_resolution offer;

    function new(vlb_random random);
      this.random = random;
      latency_min = 4;
      latency_max = 9;
      bubble = 0;
    endfunction

    function void load(vlb_program code);
      this.code = code;
      reset();
    endfunction

    function void reset();
      walker = new();
      walker.block = code.entry;
      walker.offset = 0;
      queue.delete();
      wrong_path = 0;
      res_valid = 0;
      last_ready = 0;
    endfunction

    function void resolve(longint cycle, logic [47:0] pc, bit taken, bit mispredict);
      vlb_resolution item = new();
      longint ready = cycle + longint'(random.range(latency_min, latency_max));
      if (ready < last_ready) ready = last_ready;
      item.pc = pc;
      item.taken = taken;
      item.mispredict = mispredict;
      item.ready = ready;
      last_ready = ready;
      queue.push_back(item);
      if (mispredict) mispredicts++;
    endfunction

    // Takes one line from rename. Returns an empty string, or why the line is
    // not the next one on the program path.
    function string take_line(longint cycle, logic [7:0] mask, logic [511:0] uop);
      vlb_block item;
      logic [7:0] expected = '0;
      int last;
      bit inner_taken = 0;
      bit term_taken = 0;

      if (wrong_path) return "";
      item = code.blocks[walker.block];
      if (item.term == TERM_END) return $sformatf("line with PC %h after the end of the program", lane_word(uop, last_lane(mask)) & 64'hFFFFFFFF);
      lines++;

      // inner forward branch, in program order
      if (code.inner_ahead(walker)) begin
        int lane = item.first_lane + item.inner_pos;
        bit real_outcome = code.forward_outcome(walker, walker.block, 1);
        inner_taken = mask[lane] ? lane_word(uop, lane)[63] : 1'b0;
        if (!mask[lane]) return $sformatf("line at %h lacks its forward branch in lane %0d (mask %h)", code.pc_of(walker), lane, mask);
        if (!check_lanes(mask, uop, walker.offset, item.inner_pos)) return $sformatf("line at %h: micro-ops not those of the segment (mask %h)", code.pc_of(walker), mask);
        resolve(cycle, item.lane_pc(item.inner_pos), real_outcome, inner_taken != real_outcome);
        if (inner_taken != real_outcome) begin
          if (inner_taken) begin
            if (last_lane(mask) != lane) return $sformatf("line at %h runs past its taken forward branch (mask %h)", code.pc_of(walker), mask);
            walker.executions[2 * walker.block + 1] = code.execution_count(walker, 2 * walker.block + 1) + 1;
            walker.offset = item.inner_pos + 1;
          end else begin
            code.advance(walker, 1'b1, 1'b0);
          end
          wrong_path = 1;
          return "";
        end
      end

      // shape and identity
      last = code.segment_end(walker, inner_taken);
      for (int position = walker.offset; position <= last; position++) expected[item.first_lane + position] = 1'b1;
      if (mask != expected) return $sformatf("line at %h has mask %h, program path gives %h", code.pc_of(walker), mask, expected);
      if (!check_lanes(mask, uop, walker.offset, last)) return $sformatf("line at %h: micro-ops not those of the segment", code.pc_of(walker));

      // terminator
      if (last == item.size - 1 && (item.term == TERM_FORWARD || item.term == TERM_BACKWARD)) begin
        int lane = item.first_lane + last;
        bit real_outcome = item.term == TERM_BACKWARD ? code.backward_outcome(walker, walker.block) :
                           code.forward_outcome(walker, walker.block, 0);
        term_taken = lane_word(uop, lane)[63];
        resolve(cycle, item.term_pc(), real_outcome, term_taken != real_outcome);
        if (term_taken != real_outcome) begin
          code.advance(walker, inner_taken, real_outcome);
          wrong_path = 1;
          return "";
        end
      end

      code.advance(walker, inner_taken, term_taken);
      return "";
    endfunction

    function bit check_lanes(logic [7:0] mask, logic [511:0] uop, int first, int last);
      vlb_block item = code.blocks[walker.block];
      for (int position = first; position <= last; position++) begin
        int lane = item.first_lane + position;
        logic [63:0] word = lane_word(uop, lane);
        logic [47:0] pc = item.lane_pc(position);
        if (!mask[lane]) return 0;
        if (word[31:0] != pc[31:0] || word[34:32] != 3'(lane)) return 0;
      end
      return 1;
    endfunction

    function void taken(bit res_taken);
      if (res_taken && queue.size() > 0) begin
        void'(queue.pop_front());
        res_valid = 0;
      end
    endfunction

    function void drive(longint cycle);
      if (!res_valid && queue.size() > 0 && queue[0].ready <= cycle && !random.chance(bubble)) begin
        res_valid = 1;
        offer = queue[0];
      end
    endfunction

    function void flush();
      queue.delete();
      wrong_path = 0;
      res_valid = 0;
    endfunction

    function bit done();
      return code.blocks[walker.block].term == TERM_END && queue.size() == 0 && !wrong_path;
    endfunction
  endclass

  // TEST PROGRAMS

  // Sustained replay of full lines, shorter loops and mixed traffic.
  class vlb_programs;
    int full_start;
    int short_start;
    int outer_block;
    int inner_block;
    int outer_start;
    int fresh_block;

    function vlb_program workload();
      vlb_program code = new();
      int first;
      int last;
      int outer;
      int call_block;
      int middle;
      int leaf;

      code.start_function(48'h1000);
      void'(code.add(8));

      first = code.add(8);
      for (int index = 0; index < 4; index++) void'(code.add(8));
      last = code.add(8);
      code.set_backward(last, first, 300);
      code.blocks[last].oracle_runs = 1000;
      full_start = first;

      outer = code.add(5, 1);
      first = code.add(4);
      void'(code.add(5, 2));
      last = code.add(3);
      code.set_backward(last, first, 60);
      short_start = first;

      first = code.add(6);
      call_block = code.add(4);
      middle = code.add(7, 1);
      last = code.add(6);
      code.set_inner(first, 2, middle, 1'b0);
      code.blocks[first].inner_pattern = '{0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0};
      code.set_backward(last, first, 20);
      code.blocks[last].oracle_runs = 1000;

      last = code.add(4);
      code.set_backward(last, outer, 4);
      code.blocks[last].oracle_runs = 1000;

      // Pass-through with forward branches that the counters mispredict,
      // in an outer loop that the loop of one trip keeps from capture.
      outer = code.add(8);
      middle = code.add(2);
      code.set_backward(middle, middle, 1);
      code.blocks[middle].oracle_runs = 1000;
      for (int index = 0; index < 6; index++) begin
        first = code.add(8);
        void'(code.add(8));
        code.set_forward(first, first + 1, 1'b0);
        code.blocks[first].pattern = '{1, 0, 0, 1, 1, 0, 1};
        code.blocks[first].initial_counter = 1;
      end
      last = code.add(6);
      code.set_backward(last, outer, 12);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());

      code.start_function(48'h3000);
      leaf = code.add(6);
      last = code.add(3);
      code.set_return(last);
      code.set_call(call_block, leaf);
      return code;
    endfunction

    // A 100-trip loop that ends replay in mid-run, a 20-trip loop in a
    // 100-trip loop beside loops predicted to run once and twice, and an
    // outer loop whose capture skips more than 256 segments of an inner one.
    function vlb_program nest();
      vlb_program code = new();
      int outer;
      int first;
      int last;
      int once;
      int twice;

      code.start_function(48'h1000);
      outer = code.add(3);
      first = code.add(6);
      last = code.add(5);
      code.set_forward(first, last, 1'b0);
      code.blocks[first].mode = PREDICT_ORACLE;
      for (int index = 0; index < 549; index++) code.blocks[first].ctr_pattern.push_back(0);
      code.blocks[first].ctr_pattern.push_back(3);
      code.blocks[first].ctr_pattern.push_back(0);
      code.set_backward(last, first, 100);
      code.blocks[last].oracle_runs = 5;
      code.blocks[last].mode = PREDICT_FORCED;
      code.blocks[last].forced.push_back(3);
      last = code.add(2);
      code.set_backward(last, outer, 6);
      code.blocks[last].oracle_runs = 1000;

      outer = code.add(8);
      first = code.add(8);
      last = code.add(4);
      code.set_backward(last, first, 20);
      code.blocks[last].oracle_runs = 4;
      inner_block = last;
      void'(code.add(3));
      once = code.add(2);
      code.set_backward(once, once, 6);
      code.blocks[once].trips = '{6, 6, 1};
      code.blocks[once].oracle_runs = 4;
      code.blocks[once].mode = PREDICT_FORCED;
      code.blocks[once].forced.push_back(3);
      void'(code.add(5, 1));
      twice = code.add(3, 2);
      code.set_backward(twice, twice, 6);
      code.blocks[twice].trips = '{6, 6, 2};
      code.blocks[twice].oracle_runs = 4;
      code.blocks[twice].mode = PREDICT_FORCED;
      code.blocks[twice].forced.push_back(3);
      last = code.add(6);
      code.set_backward(last, outer, 100);
      code.blocks[last].oracle_runs = 1000;
      outer_block = last;

      outer = code.add(4);
      first = code.add(7);
      last = code.add(6);
      code.set_backward(last, first, 150);
      code.blocks[last].oracle_runs = 1000;
      last = code.add(3);
      code.set_backward(last, outer, 4);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // The loop branch in each lane, alone and inside an outer loop.
    function vlb_program lanes();
      vlb_program code = new();
      code.start_function(48'h1000);
      for (int lane = 0; lane < LANES; lane++) begin
        int outer = code.add(3, lane % 3);
        int first = code.add(5, (lane + 1) % 4);
        int last = code.add(lane + 1);
        int outer_last;
        code.set_backward(last, first, 8);
        code.blocks[last].oracle_runs = 4;
        code.blocks[last].mode = PREDICT_FORCED;
        code.blocks[last].forced.push_back(3);
        outer_last = code.add(lane + 1 - lane / 2, lane / 2);
        code.set_backward(outer_last, outer, 8);
        if (lane % 2 == 0) code.blocks[outer_last].oracle_runs = 1000;
      end

      void'(code.add_end());
      return code;
    endfunction

    // Forward branches not taken in lanes 0 and 7 of replayed lines.
    function vlb_program edge_lanes();
      vlb_program code = new();
      int first;
      int middle;
      int last;
      code.start_function(48'h2000);
      first = code.add(8);
      middle = code.add(8);
      last = code.add(3);
      code.set_inner(first, 0, middle, 1'b0);
      code.blocks[first].inner_initial_counter = 0;
      code.set_forward(middle, last, 1'b0);
      code.set_backward(last, first, 24);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // Short loops, a body longer than the array and a loop captured after it.
    function vlb_program backpressure(vlb_random random);
      vlb_program code = new();
      int first;
      int last;
      int middle;
      code.start_function(48'h1000);

      first = code.add(6);
      middle = code.add(5, 3);
      last = code.add(7);
      code.set_inner(first, 3, middle, 1'b0);
      code.blocks[first].inner_pattern = '{0, 0, 1, 0, 0, 0, 0};
      code.set_backward(last, first, 30);
      code.blocks[last].oracle_runs = 1000;

      first = code.add(8);
      for (int index = 0; index < 68; index++) void'(code.add(random.range(1, 8)));
      last = code.add(8);
      code.set_backward(last, first, 6);
      code.blocks[last].oracle_runs = 1000;

      first = code.add(6);
      middle = code.add(5, 3);
      last = code.add(7);
      code.set_inner(first, 3, middle, 1'b0);
      code.blocks[first].inner_pattern = '{0, 1, 0, 0, 0};
      code.set_backward(last, first, 25);

      first = code.add(4);
      for (int index = 0; index < 2; index++) void'(code.add(8));
      last = code.add(5);
      code.set_backward(last, first, 40);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // Forward-branch and PC exits, and mispredictions from execute.
    function vlb_program exits(bit weak_counters);
      vlb_program code = new();
      int first;
      int middle;
      int last;
      int outer;
      int skip;
      code.start_function(48'h1000);

      // recorded not taken, then taken
      first = code.add(6);
      middle = code.add(7);
      last = code.add(4);
      code.set_inner(first, 2, last, 1'b0);
      code.blocks[first].inner_mode = PREDICT_ORACLE;
      for (int index = 0; index < 12; index++) code.blocks[first].inner_ctr_pattern.push_back(0);
      for (int index = 0; index < 4; index++) code.blocks[first].inner_ctr_pattern.push_back(weak_counters ? 2 : 3);
      code.blocks[first].inner_ctr_pattern.push_back(0);
      code.set_backward(last, first, 30);
      code.blocks[last].oracle_runs = 1000;

      // recorded taken, then not taken
      first = code.add(5);
      middle = code.add(8);
      last = code.add(6);
      code.set_inner(first, 1, last, 1'b1);
      code.blocks[first].inner_mode = PREDICT_ORACLE;
      for (int index = 0; index < 12; index++) code.blocks[first].inner_ctr_pattern.push_back(3);
      for (int index = 0; index < 4; index++) code.blocks[first].inner_ctr_pattern.push_back(weak_counters ? 1 : 0);
      code.blocks[first].inner_ctr_pattern.push_back(3);
      code.set_backward(last, first, 30);
      code.blocks[last].oracle_runs = 1000;

      if (!weak_counters) begin
        // a loop entered again from an outer loop that is never held, with
        // its first line's forward branch taken at one hit
        outer = code.add(2);
        skip = code.add(3);
        code.set_backward(skip, skip, 1);
        code.blocks[skip].oracle_runs = 1000;
        first = code.add(4);
        middle = code.add(5);
        last = code.add(3);
        code.set_forward(first, last, 1'b0);
        code.blocks[first].mode = PREDICT_ORACLE;
        for (int index = 0; index < 20; index++) code.blocks[first].ctr_pattern.push_back(0);
        code.blocks[first].ctr_pattern.push_back(3);
        code.blocks[first].ctr_pattern.push_back(0);
        code.set_backward(last, first, 10);
        code.blocks[last].oracle_runs = 1000;
        last = code.add(2);
        code.set_backward(last, outer, 5);
        code.blocks[last].oracle_runs = 1000;

        // mispredicted forward branch inside replay
        first = code.add(8);
        middle = code.add(6);
        last = code.add(5);
        code.set_inner(first, 4, middle, 1'b0);
        code.blocks[first].inner_pattern = '{0, 0, 0, 0, 0, 0, 1};
        code.blocks[first].inner_initial_counter = 0;
        code.set_backward(last, first, 40);
        code.blocks[last].oracle_runs = 1000;

        // a loop whose every exit the front end mispredicts, until the trip
        // predictor learns it from those resolutions
        outer = code.add(3);
        first = code.add(6);
        last = code.add(7);
        code.set_backward(last, first, 6);
        last = code.add(2);
        code.set_backward(last, outer, 10);
        code.blocks[last].oracle_runs = 1000;

        // a one-line loop of 300 trips, whose learnt trip of 255 is never
        // confident; the loop of one trip keeps the outer loop from capture
        outer = code.add(2);
        skip = code.add(2);
        code.set_backward(skip, skip, 1);
        code.blocks[skip].oracle_runs = 1000;
        first = code.add(3);
        code.set_backward(first, first, 300);
        code.blocks[first].oracle_runs = 1000;
        last = code.add(2);
        code.set_backward(last, outer, 5);
        code.blocks[last].oracle_runs = 1000;
      end
      void'(code.add_end());
      return code;
    endfunction

    // One-line loops of distinct trips in an outer loop that is never held,
    // so that each is hit at the top level in every run of the outer loop.
    // The front end predicts every exit wrong, so replay follows the trip
    // predictor once it is confident. In variant 1 the fourth loop has a trip
    // of two, which never arms a capture, so its trip entry keeps a first
    // line that the next loop owns after an invalidate. Variant 2 has enough
    // loops that the trip predictor replaces entries. Variant 3 holds long
    // bodies, so that one-line loops start at lines 22, 42 and 43 and a body
    // at line 51, and each of these lines must take only its own refresh.
    function vlb_program trips(int variant);
      vlb_program code = new();
      int outer;
      int skip;
      int block;
      int last;

      if (variant < 2) begin
        code.start_function(48'h4000);
        outer = code.add(2);
        skip = code.add(2);
        code.set_backward(skip, skip, 1);
        code.blocks[skip].oracle_runs = 1000;
        for (int index = 0; index < 14; index++) begin
          block = code.add(1 + index % 3, index % 4);
          code.set_backward(block, block, variant == 1 && index == 3 ? 2 : 3 + index);
          code.blocks[block].oracle_runs = variant == 1 && index == 3 ? 1000 : 0;
          if (index == 3) for (int spacer = 0; spacer < 24; spacer++) void'(code.add(8));
        end
        block = code.add(3);
        code.set_backward(block, block, 150);
        code.blocks[block].oracle_runs = 0;
        last = code.add(2);
        code.set_backward(last, outer, 6);
        code.blocks[last].oracle_runs = 1000;
      end else if (variant == 3) begin
        code.start_function(48'h7000);
        outer = code.add(2);
        skip = code.add(2);
        code.set_backward(skip, skip, 1);
        code.blocks[skip].oracle_runs = 1000;
        long_body(code, 22);
        for (int spacer = 0; spacer < 10; spacer++) void'(code.add(8));
        block = code.add(2);
        code.set_backward(block, block, 5);
        code.blocks[block].oracle_runs = 0;
        long_body(code, 19);
        block = code.add(2);
        code.set_backward(block, block, 7);
        code.blocks[block].oracle_runs = 0;
        block = code.add(2);
        code.set_backward(block, block, 4);
        code.blocks[block].oracle_runs = 0;
        long_body(code, 7);
        long_body(code, 4);
        last = code.add(2);
        code.set_backward(last, outer, 6);
        code.blocks[last].oracle_runs = 1000;
      end else begin
        code.start_function(48'h6000);
        outer = code.add(3);
        skip = code.add(2);
        code.set_backward(skip, skip, 1);
        code.blocks[skip].oracle_runs = 1000;
        for (int index = 0; index < 20; index++) begin
          block = code.add(2 + index % 2);
          code.set_backward(block, block, 17 + index % 5);
          code.blocks[block].oracle_runs = 1000;
        end
        block = code.add(2);
        code.set_backward(block, block, 200);
        code.blocks[block].oracle_runs = 1000;
        last = code.add(2);
        code.set_backward(last, outer, 4);
        code.blocks[last].oracle_runs = 1000;
      end
      void'(code.add_end());
      return code;
    endfunction

    // A loop of three trips over the given number of lines.
    function void long_body(vlb_program code, int lines);
      int first = code.add(4);
      int last;
      for (int index = 2; index < lines; index++) void'(code.add(1 + index % 8));
      last = code.add(5);
      code.set_backward(last, first, 3);
      code.blocks[last].oracle_runs = 1000;
    endfunction

    // A loop that calls more leaf functions than the call tracker holds, and
    // a second loop that calls some of them again.
    function vlb_program leaves();
      vlb_program code = new();
      int first;
      int last;
      int block;
      int leaf[18];
      int again[5] = '{0, 5, 6, 12, 17};
      int sites[$];

      code.start_function(48'h5000);
      first = code.add(2);
      for (int index = 0; index < 18; index++) sites.push_back(code.add(2 + index % 3));
      last = code.add(2);
      code.set_backward(last, first, 6);
      code.blocks[last].oracle_runs = 1000;
      first = code.add(3);
      for (int index = 0; index < 5; index++) sites.push_back(code.add(3));
      last = code.add(2);
      code.set_backward(last, first, 6);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());

      for (int index = 0; index < 18; index++) begin
        code.start_function(48'h9000 + 48'(64 * index));
        leaf[index] = code.add(1 + index % 4, index % 2);
        if (index % 8 >= 4) code.set_return(code.add(2 + index % 3));
        else code.set_return(leaf[index]);
      end
      for (int index = 0; index < 18; index++) code.set_call(sites[index], leaf[index]);
      for (int index = 0; index < 5; index++) code.set_call(sites[18 + index], leaf[again[index]]);
      return code;
    endfunction

    // Leaf functions from several call sites, and a callee that is not a leaf.
    function vlb_program calls();
      vlb_program code = new();
      int leaf;
      int short_leaf;
      int non_leaf;
      int block;
      int first;
      int last;
      int call_sites[$];
      int short_sites[$];
      int non_leaf_sites[$];

      code.start_function(48'h1000);
      first = code.add(6);
      block = code.add(2);
      call_sites.push_back(block);
      void'(code.add(4));
      block = code.add(3, 1);
      call_sites.push_back(block);
      void'(code.add(5));
      block = code.add(5);
      short_sites.push_back(block);
      void'(code.add(3));
      last = code.add(4);
      code.set_backward(last, first, 12);
      code.blocks[last].oracle_runs = 1000;

      first = code.add(5);
      block = code.add(4);
      call_sites.push_back(block);
      void'(code.add(6, 2));
      last = code.add(6);
      code.set_backward(last, first, 10);

      first = code.add(4);
      block = code.add(3);
      non_leaf_sites.push_back(block);
      void'(code.add(2));
      last = code.add(6);
      code.set_backward(last, first, 10);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());

      code.start_function(48'h3000);
      leaf = code.add(4);
      block = code.add(5);
      last = code.add(3);
      code.set_inner(leaf, 1, last, 1'b0);
      code.blocks[leaf].inner_pattern = '{0, 0, 0, 0, 1};
      code.set_return(last);

      code.start_function(48'h3400);
      short_leaf = code.add(5, 3);
      code.set_return(short_leaf);

      code.start_function(48'h3800);
      non_leaf = code.add(3);
      block = code.add(2);
      code.set_return(block);
      code.set_call(non_leaf, short_leaf);

      foreach (call_sites[index]) code.set_call(call_sites[index], leaf);
      foreach (short_sites[index]) code.set_call(short_sites[index], short_leaf);
      foreach (non_leaf_sites[index]) code.set_call(non_leaf_sites[index], non_leaf);
      return code;
    endfunction

    // Two loops in an outer loop, one with a call; for invalidates and resets.
    function vlb_program mixed(int trips);
      vlb_program code = new();
      int outer;
      int first;
      int last;
      int call_block;
      int leaf;

      code.start_function(48'h1000);
      outer = code.add(4);
      first = code.add(6);
      void'(code.add(8));
      void'(code.add(4, 4));
      last = code.add(5);
      code.set_backward(last, first, 3 * trips);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add(3));
      first = code.add(5);
      call_block = code.add(3);
      last = code.add(6);
      code.set_backward(last, first, 2 * trips);
      code.blocks[last].oracle_runs = 1000;
      last = code.add(2);
      code.set_backward(last, outer, 4);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());

      code.start_function(48'h3000);
      leaf = code.add(4);
      last = code.add(2);
      code.set_return(last);
      code.set_call(call_block, leaf);
      return code;
    endfunction

    // An outer loop around a held inner loop, run from an empty detector. The
    // first iteration allocates the outer loop branch at entry 0, the second
    // fills the other fifteen entries and holds the inner loop at its last
    // iteration, so that nothing is replayed, and arms the outer loop. In the
    // third the outer capture skips the inner loop, which branches once to a
    // loop that has never run; that loop's first taken branch replaces entry
    // 0, the armed one, and the capture must end with G. The fourth iteration
    // would complete the capture and hit it.
    function vlb_program armed_loss();
      vlb_program code = new();
      int outer;
      int middle;
      int inner_first;
      int inner_plain;
      int fresh;
      int inner_last;
      int last;

      code.start_function(48'hA000);
      outer = code.add(3);
      for (int index = 0; index < 14; index++) begin
        int filler = code.add(1 + index % 2);
        code.set_backward(filler, filler, 2);
        code.blocks[filler].oracle_runs = 1000;
      end
      middle = code.add(3);
      inner_first = code.add(4);
      inner_plain = code.add(3);
      fresh = code.add(2);
      inner_last = code.add(3);
      void'(code.add(2));
      last = code.add(2);
      void'(code.add_end());

      // fillers in the second iteration only, the inner loop in the second and third
      code.set_forward(outer, middle, 1'b1);
      code.blocks[outer].pattern = '{1, 0, 1, 1};
      code.blocks[outer].mode = PREDICT_ORACLE;
      code.set_forward(middle, last, 1'b1);
      code.blocks[middle].pattern = '{1, 0, 0, 1};
      code.blocks[middle].mode = PREDICT_ORACLE;

      // the fresh loop in the last iteration of the inner loop's second run
      code.set_inner(inner_first, 1, fresh, 1'b0);
      code.blocks[inner_first].inner_pattern = '{0, 0, 0, 0, 0, 1};
      code.blocks[inner_first].inner_mode = PREDICT_ORACLE;
      code.set_forward(inner_plain, inner_last, 1'b1);
      code.blocks[inner_plain].mode = PREDICT_ORACLE;
      code.set_backward(fresh, fresh, 2);
      code.blocks[fresh].oracle_runs = 1000;
      code.set_backward(inner_last, inner_first, 3);
      code.blocks[inner_last].oracle_runs = 1000;
      code.set_backward(last, outer, 4);
      code.blocks[last].oracle_runs = 1000;

      outer_start = outer;
      fresh_block = fresh;
      return code;
    endfunction

    // One loop of the given trip count, at its own addresses.
    function vlb_program single(int lines, int trip, logic [47:0] base = 48'h1000);
      vlb_program code = new();
      int first;
      int last;
      code.start_function(base);
      void'(code.add(4));
      first = code.add(8);
      for (int index = 2; index < lines; index++) void'(code.add(6));
      last = code.add(7);
      code.set_backward(last, first, trip);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // A loop that calls three leaf functions and the third one again, so
    // that the second call to it finds its region in the call tracker.
    function vlb_program repeat_call();
      vlb_program code = new();
      int first;
      int last;
      int sites[4];
      int leaf[3];
      code.start_function(48'hD000);
      first = code.add(3);
      foreach (sites[index]) sites[index] = code.add(2 + index % 2);
      last = code.add(2);
      code.set_backward(last, first, 8);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      foreach (leaf[index]) begin
        code.start_function(48'hE000 + 48'(256 * index));
        leaf[index] = code.add(3 + index);
        code.set_return(leaf[index]);
      end
      foreach (sites[index]) code.set_call(sites[index], leaf[index < 3 ? index : 2]);
      return code;
    endfunction

    // An outer loop around two held inner loops of 150 segments each. Its
    // capture skips both, which only the count of skips in a row allows.
    function vlb_program two_skips();
      vlb_program code = new();
      int outer;
      int inner;
      int last;
      code.start_function(48'hB000);
      outer = code.add(3);
      inner = code.add(2);
      code.set_backward(inner, inner, 150);
      code.blocks[inner].oracle_runs = 1000;
      void'(code.add(4));
      inner = code.add(3, 1);
      code.set_backward(inner, inner, 150);
      code.blocks[inner].oracle_runs = 1000;
      last = code.add(5);
      code.set_backward(last, outer, 6);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // One-line loops in an outer loop that is never held, whose exits the
    // front end always predicts taken. Variant 0 has 14 loops and one of 200
    // trips. Variant 1 holds a body of 23 lines, eight one-line loops at
    // lines 23 to 30, a body of nine lines and a one-line loop at line 40.
    function vlb_program trip_entries(int variant);
      vlb_program code = new();
      int outer;
      int skip;
      int block;
      int last;
      code.start_function(variant == 0 ? 48'hC000 : 48'hF000);
      outer = code.add(2);
      skip = code.add(2);
      code.set_backward(skip, skip, 1);
      code.blocks[skip].oracle_runs = 1000;
      if (variant == 1) long_body(code, 23);
      for (int index = 0; index < (variant == 0 ? 14 : 9); index++) begin
        if (variant == 1 && index == 8) long_body(code, 9);
        block = code.add(1 + index % 3, index % 4);
        code.set_backward(block, block, (variant == 0 ? 3 : 4) + index);
      end
      if (variant == 0) begin
        block = code.add(2);
        code.set_backward(block, block, 200);
      end
      last = code.add(2);
      code.set_backward(last, outer, 7);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // Six one-line loops of six trips, each after seven plain blocks.
    function vlb_program one_line_loops();
      vlb_program code = new();
      int block;
      code.start_function(48'hA400);
      for (int loop = 0; loop < 6; loop++) begin
        for (int index = 0; index < 7; index++) void'(code.add(2 + index % 3));
        block = code.add(1 + loop % 4, loop % 3);
        code.set_backward(block, block, 6);
        code.blocks[block].oracle_runs = 1000;
      end
      void'(code.add_end());
      return code;
    endfunction

    // A loop of 130 trips in an outer loop that is never held. In its fifth
    // run, confident by then, the forward branch of its first line is taken
    // once, in the last iteration, which ends replay there. The redirect
    // restarts fetch at that first line, which is a hit with a count of 129,
    // so the level starts in its last iteration.
    function vlb_program late_hit();
      vlb_program code = new();
      int outer;
      int skip;
      int first;
      int last;
      code.start_function(48'hA800);
      outer = code.add(2);
      skip = code.add(2);
      code.set_backward(skip, skip, 1);
      code.blocks[skip].oracle_runs = 1000;
      first = code.add(5);
      last = code.add(4);
      code.set_forward(first, last, 1'b0);
      code.blocks[first].mode = PREDICT_ORACLE;
      for (int index = 0; index < 4 * 130 + 129; index++) code.blocks[first].ctr_pattern.push_back(0);
      code.blocks[first].ctr_pattern.push_back(3);
      code.blocks[first].ctr_pattern.push_back(0);
      code.set_backward(last, first, 130);
      code.blocks[last].oracle_runs = 1000;
      last = code.add(2);
      code.set_backward(last, outer, 5);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      return code;
    endfunction

    // A loop that calls one leaf function of one segment, for the stale-bank
    // check: a leaf of 8 micro-ops in lanes 0 to 7, or of 4 in lanes 0 to 3.
    function vlb_program leaf_loop(logic [47:0] base, int leaf_size);
      vlb_program code = new();
      int first;
      int site;
      int last;
      int leaf;
      code.start_function(base);
      first = code.add(3);
      site = code.add(2);
      last = code.add(2);
      code.set_backward(last, first, 8);
      code.blocks[last].oracle_runs = 1000;
      void'(code.add_end());
      code.start_function(base + 48'h400);
      leaf = code.add(leaf_size, 0);
      code.set_return(leaf);
      code.set_call(site, leaf);
      return code;
    endfunction
  endclass

  // A program that ends at once, run while nothing else is loaded.
  function automatic vlb_program empty_program();
    vlb_program code = new();
    void'(code.add_end());
    return code;
  endfunction

  // RANDOM PROGRAMS

  // Structured programs: loops nest, forward branches stay inside their
  // level, and the first block of a body, the block after a call and the
  // block after an inner loop are plain. Programs are drawn again until their
  // estimated length in lines falls in the wanted range.
  class vlb_generator;
    vlb_program code;
    vlb_random random;
    int leaves[$];
    int non_leaf;
    int loops;

    function vlb_program build(vlb_random random, int low, int high);
      int level[$];
      int cost;
      int attempts = 0;
      this.random = random;
      do begin
        code = new();
        loops = 0;
        leaves.delete();
        level.delete();
        functions();
        code.start_function(48'h1000);
        code.entry = code.blocks.size();
        cost = loop(0, level);
        void'(code.add_end());
        attempts++;
      end while ((cost < low || cost > high) && attempts < 100);
      return code;
    endfunction

    // Three leaf functions and one that calls a leaf.
    function void functions();
      int last;
      for (int index = 0; index < 3; index++) begin
        int first;
        int blocks = random.range(0, 2);
        code.start_function(48'h8000 + 48'(256 * index));
        first = code.add(random.range(2, 8), random.chance(30) ? 1 : 0);
        if (code.blocks[first].first_lane + code.blocks[first].size > 8) code.blocks[first].first_lane = 0;
        last = first;
        for (int extra = 0; extra < blocks; extra++) last = code.add(random.range(1, 8));
        if (last != first && random.chance(60)) begin
          code.set_inner(first, random.range(0, code.blocks[first].size - 2), last, 1'b0);
          fill_pattern(code.blocks[first], 1);
        end
        code.set_return(last);
        leaves.push_back(first);
      end
      code.start_function(48'h8800);
      non_leaf = code.add(3);
      last = code.add(2);
      code.set_call(non_leaf, leaves[0]);
      code.set_return(last);
    endfunction

    function void fill_pattern(vlb_block block, bit inner);
      bit pattern[$];
      for (int index = random.range(1, 8); index > 0; index--) pattern.push_back(random.chance(40));
      if (inner) block.inner_pattern = pattern;
      else block.pattern = pattern;
    endfunction

    function int plain(ref int level[$]);
      int block = code.add(random.range(1, 8), 0);
      if (code.blocks[block].size < 8 && random.chance(20)) begin
        code.blocks[block].first_lane = random.range(1, 8 - code.blocks[block].size);
      end
      level.push_back(block);
      return block;
    endfunction

    // Constructs at one nesting level; returns their length in lines.
    function int constructs(int depth, int count, ref int level[$]);
      int forward[$];
      int kinds[$];
      bit after_special = 0;
      int block;
      int cost = 0;

      for (int index = 0; index < count; index++) begin
        int choice = after_special ? 0 : random.range(0, 99);
        if (choice < 35) begin
          block = plain(level);
          cost += 1;
          after_special = 0;
          if (random.chance(35) && code.blocks[block].size >= 2) begin
            forward.push_back(block);
            kinds.push_back(random.chance(50));
          end else if (depth > 0 && random.chance(5)) begin
            code.set_jump(block, -1, 1'b1);
            if (random.chance(50)) code.blocks[block].term_code = KIND_RESERVED;
            forward.push_back(block);
            kinds.push_back(2);
          end
        end else if (choice < 75 && depth < 3 && loops < 12) begin
          cost += loop(depth, level);
          after_special = 1;
        end else begin
          int callee = random.chance(85) ? leaves[random.range(0, leaves.size() - 1)] : non_leaf;
          block = plain(level);
          code.set_call(block, callee);
          cost += 4;
          after_special = 1;
        end
      end
      if (after_special) begin
        void'(plain(level));
        cost += 1;
      end

      // forward branches to a later block of this level
      foreach (forward[index]) begin
        int from = forward[index];
        int position = -1;
        int target;
        foreach (level[slot]) if (level[slot] == from) position = slot;
        if (position + 1 >= level.size()) begin
          if (kinds[index] == 2) begin
            code.blocks[from].term = TERM_NONE;
            code.blocks[from].term_code = KIND_NONE;
          end
          continue;
        end
        target = level[random.range(position + 1, level.size() - 1)];
        if (kinds[index] == 2) begin
          code.blocks[from].target = level[position + 1];
        end else if (kinds[index] == 1) begin
          code.set_forward(from, target, 1'b0);
          fill_pattern(code.blocks[from], 0);
          code.blocks[from].initial_counter = random.range(0, 3);
          if (random.chance(30)) code.blocks[from].mode = PREDICT_ORACLE;
        end else begin
          code.set_inner(from, random.range(0, code.blocks[from].size - 2), target, 1'b0);
          fill_pattern(code.blocks[from], 1);
          code.blocks[from].inner_initial_counter = random.range(0, 3);
          if (random.chance(30)) code.blocks[from].inner_mode = PREDICT_ORACLE;
        end
      end
      return cost;
    endfunction

    // A loop whose body holds constructs one level deeper; returns its length.
    function int loop(int depth, ref int level[$]);
      int body[$];
      int first;
      int last;
      int cost;
      int trip = 0;
      int low = depth == 0 ? 3 : 1;
      int high = depth == 0 ? 8 : depth == 1 ? 16 : 5;
      int runs = random.range(1, 3);
      loops++;
      first = plain(body);
      level.push_back(first);
      cost = 2;
      if (depth == 0 || random.chance(70)) cost += constructs(depth + 1, depth == 0 ? random.range(3, 6) : random.range(1, 4), body);
      last = code.add(random.range(1, 8));
      code.set_backward(last, first, 1);
      code.blocks[last].trips.delete();
      for (int run = 0; run < runs; run++) begin
        int value = random.range(low, high);
        code.blocks[last].trips.push_back(value);
        if (value > trip) trip = value;
      end
      case (random.range(0, 9))
        0, 1, 2, 3: code.blocks[last].oracle_runs = random.range(1, 6);
        4: begin
          code.blocks[last].mode = PREDICT_FORCED;
          code.blocks[last].forced.push_back(random.range(2, 3));
        end
        default: ;
      endcase
      if (depth == 0) code.blocks[last].oracle_runs = 1000;
      return cost * trip;
    endfunction
  endclass

  // LINE VIEW
  // One line of the array, line store and line control. The model gives it
  // as the block should hold it, and the line view as the block holds it.

  typedef struct {
    logic [63:0] pc_word;      // mask and PC
    logic [47:0] successor;    // PC part of the resolution word
    bit successor_known;
    logic [63:0] bank[LANES];
    bit bank_known[LANES];
    int next;                  // -1 without a next pointer
    bit next_start;
    bit end_mark;
    bit call_mark;
    bit return_mark;
    bit last_held;
    logic [7:0] check_mask;
    logic [7:0] check_taken;
    int trips[$];              // trip copies that the model allows
    bit confident[$];
  } line_state_t;

  // Writes of one core_clk edge, -1 where there is none.
  typedef struct {
    int line;
    logic [7:0] banks;
    int result_line;
    int link_line;
    int last_line;
  } line_writes_t;

  // Read access to the block's own lines. Only a bench built with the line
  // view has one, since the view reads inside the RTL.
  virtual class vlb_line_reader;
    pure virtual function void read(int line, output line_state_t state);
    pure virtual function void writes(output line_writes_t seen);
  endclass

  vlb_line_reader line_reader;

endpackage
