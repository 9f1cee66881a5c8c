// Reference model of the Vettore-LB loop replay buffer, at the level of port transfers.
package vlb_model_pkg;

  import vlb_tb_pkg::*;

  // SIZES

  localparam int DETECTOR_ENTRIES = 16;
  localparam int TRACKER_ENTRIES = 16;
  localparam int TRIP_ENTRIES = 32;
  localparam int NEST_LEVELS = 4;
  localparam int QUEUE_ENTRIES = 8;
  localparam int SKIP_LIMIT = 256;

  // Lines the block may issue beyond the last one the model could decide:
  // the five-line output queue and the three cycles of the pipeline.
  localparam int ISSUE_AHEAD = 8;

  // A trip copy refreshed by a resolution reaches line control within this
  // many cycles of the resolution transfer; the bench cannot see when.
  localparam int REFRESH_SLACK = 4;

  localparam logic [31:0] BLOCK_ID = 32'h564C4201;

  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_STATUS = 2;
  localparam int REG_INVAL = 3;
  localparam int REG_HITS = 4;
  localparam int REG_REPLAY_LINES = 5;
  localparam int REG_REPLAY_UOPS = 6;
  localparam int REG_CAPTURES = 7;
  localparam int REG_EXITS = 8;
  localparam int REG_REDIRECTS = 9;
  localparam int REG_WEAK_EXITS = 10;
  localparam int REGISTERS = 11;

  // The block shows an armed capture as IDLE; the model keeps it apart.
  typedef enum int { CAPTURE_IDLE, CAPTURE_ARMED, CAPTURE_FILL } capture_e;
  typedef enum int { FILL_BODY, FILL_SKIP_INNER, FILL_CALLEE, FILL_LEAF, FILL_SKIP_LEAF } fill_e;
  typedef enum int { REPLAY_OFF, REPLAY_RUN, REPLAY_DECIDE, REPLAY_REDIRECT } replay_e;

  typedef struct packed {
    int count;
    int trip;
    int confidence;
  } candidate_t;

  // One line expected at replay_*.
  class vlb_expect;
    bit replayed;
    logic [7:0] mask;
    logic [511:0] uop;
    logic [511:0] outside;        // what lanes outside the mask carry, where known
    bit [7:0] outside_known;
    int open_lane;
    int line;
    longint accepted;
    int episode;
    bit first_of_episode;
    bit alone;
    longint hit_cycle;
    longint entry_cycle;
    logic [47:0] loop_pc;
    int detector_index;
    int detector_before;
    bit detector_cleared;
  endclass

  class vlb_level;
    int start;
    int stop;
    candidate_t candidates[$];
    bit window_open;
    vlb_expect window_item;
  endclass

  class vlb_redirect;
    logic [47:0] pc;
    bit pc_known;
    bit hold;
    bit ends;
    bit exit_check;
    bit weak_check;
    bit strong_check;
    restart_e kind;
    int id;
  endclass

  class vlb_model;

    bit eco;
    bit verbose;
    string name;
    string error;

    // REGISTERS
    bit enable;
    longint counter_low[REGISTERS];
    longint counter_high[REGISTERS];
    int strong_ends;  // ends by a strong disagreement, PC check passed

    // ECO CASES
    // Lines issued with a disagreement, by what happens there. Index 1 of a
    // pair counts lines inside an inner loop.
    int continuations[2];     // sent past weak counters
    int strong_disagreed[2];  // a strong counter ends replay
    int weak_to_strong[2];    // the line's disagreement before was weak
    int strong_to_weak[2];
    int continued_held;       // sent at a last-held line, which hands back
    int weak_and_strong;      // weak and strong lanes in one line
    int weak_after_weak;      // a continuation right behind a continuation
    int strong_after_weak;    // a strong end right behind a continuation
    int weak_stays[3];        // weak lanes alone at an end, call or return line
    int line_strength[ARRAY_LINES];  // 1 weak, 2 strong: the line's last disagreement
    bit after_continuation;

    // DETECTOR
    bit detector_valid[DETECTOR_ENTRIES];
    logic [47:0] detector_branch[DETECTOR_ENTRIES];
    logic [47:0] detector_target[DETECTOR_ENTRIES];
    logic [47:0] detector_next[DETECTOR_ENTRIES];
    int detector_count[DETECTOR_ENTRIES];
    int detector_other[DETECTOR_ENTRIES][$];
    bit detector_held[DETECTOR_ENTRIES];
    int detector_first[DETECTOR_ENTRIES];
    int detector_victim;

    // CALL TRACKER
    bit tracker_valid[TRACKER_ENTRIES];
    logic [47:0] tracker_pc[TRACKER_ENTRIES];
    int tracker_first[TRACKER_ENTRIES];
    int tracker_last[TRACKER_ENTRIES];
    int tracker_victim;

    // TRIP PREDICTOR
    bit trip_valid[TRIP_ENTRIES];
    logic [11:0] trip_tag[TRIP_ENTRIES];
    int trip_last[TRIP_ENTRIES];
    int trip_confidence[TRIP_ENTRIES];
    int trip_running[TRIP_ENTRIES];
    int trip_first[TRIP_ENTRIES];
    bit trip_first_valid[TRIP_ENTRIES];
    longint trip_allocated[TRIP_ENTRIES];
    int other_running[TRIP_ENTRIES][$];
    int other_last[TRIP_ENTRIES][$];
    int other_confidence[TRIP_ENTRIES][$];
    int trip_victim;

    // LINES
    logic [47:0] line_pc[ARRAY_LINES];
    logic [7:0] line_mask[ARRAY_LINES];
    logic [511:0] line_uop[ARRAY_LINES];
    // The array's banks: a segment's micro-ops are packed into banks 0 up, in lane order. A bank keeps its word
    // until a later segment with more micro-ops writes the line; its word is known once the model has seen it
    // written since the bench began.
    logic [63:0] line_bank[ARRAY_LINES][LANES];
    bit line_bank_known[ARRAY_LINES][LANES];
    int outside_checked;  // lanes outside the mask checked against the banks
    logic [7:0] line_checked[ARRAY_LINES];
    logic [7:0] line_direction[ARRAY_LINES];
    int line_next[ARRAY_LINES];
    bit line_next_start[ARRAY_LINES];
    bit line_call[ARRAY_LINES];
    bit line_return[ARRAY_LINES];
    bit line_last_held[ARRAY_LINES];
    bit line_end_mark[ARRAY_LINES];
    int line_end[ARRAY_LINES];
    int line_trip[ARRAY_LINES];
    int line_confidence[ARRAY_LINES];
    logic [47:0] line_successor[ARRAY_LINES];
    bit line_successor_known[ARRAY_LINES];
    int copy_other_trip[ARRAY_LINES][$];
    int copy_other_confidence[ARRAY_LINES][$];
    longint copy_cycle[ARRAY_LINES][$];
    int copy_trip[ARRAY_LINES][$];
    int copy_confidence[ARRAY_LINES][$];
    int body_next;
    int leaf_next;

    // CAPTURE
    capture_e capture;
    logic [47:0] armed_pc;
    int armed_index;
    fill_e fill;
    int capture_index;
    logic [47:0] capture_start;
    logic [47:0] capture_branch;
    int capture_first;
    int capture_body_start;
    int capture_leaf_start;
    int tracker_added[$];
    int link;
    int last_written;
    bit last_taken_branch;
    bit last_exit_branch;
    bit after_return;
    int finish_line;
    int skipped;
    int inner_index;
    bit inner_due;       // the last line ended with a taken backward branch of another loop
    bit link_continues;  // the link register holds a skipped inner loop's end line
    int tentative[$];    // end lines whose continuation this capture wrote
    int call_line;
    int leaf_start;
    int leaf_first;
    logic [47:0] callee_pc;
    int successor_line;

    // REPLAY
    replay_e replay;
    vlb_level nest[$];
    int return_line;
    int next_line;
    bit next_push;
    longint held_since;
    int decide_line;
    entry_t decide_entry;
    vlb_expect decide_item;
    vlb_redirect expected;
    int episode;
    longint hit_cycle;
    bit first_pending;
    longint replay_since;

    // DEFERRED EVENTS
    // A redirect that two directions of a pending end line both explain
    // waits, with every later entry, segment and redirect, until the end
    // line reaches rename and shows its direction.
    bit deferred;
    bit defer_taken;
    bit from_log;
    int log_kind[$];
    longint log_cycle[$];
    entry_t log_entry[$];
    segment_t log_segment[$];
    logic [47:0] log_pc[$];
    bit log_hold[$];

    // QUEUES
    entry_t entries[$];
    longint entry_cycles[$];
    vlb_expect outputs[$];
    vlb_expect stale_item;
    longint now;

    function new(bit eco);
      this.eco = eco;
      reset();
    endfunction

    // STATE

    function void reset();
      enable = 1;
      strong_ends = 0;
      foreach (continuations[index]) begin
        continuations[index] = 0;
        strong_disagreed[index] = 0;
        weak_to_strong[index] = 0;
        strong_to_weak[index] = 0;
      end
      continued_held = 0;
      weak_and_strong = 0;
      weak_after_weak = 0;
      strong_after_weak = 0;
      foreach (weak_stays[index]) weak_stays[index] = 0;
      after_continuation = 0;
      foreach (counter_low[index]) begin
        counter_low[index] = 0;
        counter_high[index] = 0;
      end
      for (int index = 0; index < DETECTOR_ENTRIES; index++) begin
        detector_valid[index] = 0;
        detector_held[index] = 0;
        detector_count[index] = 0;
        detector_other[index].delete();
      end
      detector_victim = 0;
      for (int index = 0; index < TRIP_ENTRIES; index++) begin
        trip_valid[index] = 0;
        trip_first_valid[index] = 0;
        clear_others(index);
      end
      trip_victim = 0;
      clear_tracker();
      for (int line = 0; line < ARRAY_LINES; line++) begin
        copy_cycle[line].delete();
        copy_trip[line].delete();
        copy_confidence[line].delete();
        copy_other_trip[line].delete();
        copy_other_confidence[line].delete();
        line_trip[line] = 0;
        line_confidence[line] = 0;
        clear_line(line);
      end
      body_next = 0;
      leaf_next = ARRAY_LINES - 1;
      capture = CAPTURE_IDLE;
      successor_line = -1;
      end_replay();
      entries.delete();
      entry_cycles.delete();
      outputs.delete();
      stale_item = null;
      expected = null;
      episode = 0;
      clear_log();
    endfunction

    function void clear_tracker();
      for (int index = 0; index < TRACKER_ENTRIES; index++) tracker_valid[index] = 0;
      tracker_victim = 0;
    endfunction

    function void clear_line(int line);
      line_next[line] = -1;
      line_next_start[line] = 0;
      line_call[line] = 0;
      line_return[line] = 0;
      line_last_held[line] = 0;
      line_end_mark[line] = 0;
      line_end[line] = -1;
      line_checked[line] = '0;
      line_direction[line] = '0;
      line_successor_known[line] = 0;
      line_strength[line] = 0;
    endfunction

    // DEFERRED EVENTS

    function void clear_log();
      deferred = 0;
      log_kind.delete();
      log_cycle.delete();
      log_entry.delete();
      log_segment.delete();
      log_pc.delete();
      log_hold.delete();
    endfunction

    function void log_event(int kind, longint cycle, entry_t entry, segment_t segment, logic [47:0] pc, bit hold);
      log_kind.push_back(kind);
      log_cycle.push_back(cycle);
      log_entry.push_back(entry);
      log_segment.push_back(segment);
      log_pc.push_back(pc);
      log_hold.push_back(hold);
    endfunction

    // Processes the logged events in their order once the decision is known.
    function void replay_log();
      int kinds[$] = log_kind;
      longint cycles[$] = log_cycle;
      entry_t logged_entries[$] = log_entry;
      segment_t segments[$] = log_segment;
      logic [47:0] pcs[$] = log_pc;
      bit holds[$] = log_hold;
      restart_e kind;
      int id;
      string message;
      longint current = now;
      clear_log();
      from_log = 1;
      foreach (kinds[index]) begin
        case (kinds[index])
          0: on_entry(cycles[index], logged_entries[index]);
          1: on_segment(cycles[index], segments[index]);
          default: begin
            message = on_redirect(cycles[index], pcs[index], holds[index], kind, id);
            if (message != "" && error == "") error = message;
          end
        endcase
      end
      from_log = 0;
      now = current;
    endfunction

    // TRIP COPIES

    // Keeps the values a trip copy had in the last cycles, since the block
    // may see a refresh a few cycles after the model does.
    function void set_trip_copy(int line, int trip, int confidence, int other_trips[$], int other_confidences[$]);
      foreach (nest[level]) begin
        if (nest[level].window_open && nest[level].start == line) begin
          foreach (other_trips[index]) add_copy(nest[level], other_trips[index], other_confidences[index]);
        end
      end
      copy_other_trip[line] = other_trips;
      copy_other_confidence[line] = other_confidences;
      if (line_trip[line] != trip || line_confidence[line] != confidence) begin
        copy_cycle[line].push_back(now);
        copy_trip[line].push_back(line_trip[line]);
        copy_confidence[line].push_back(line_confidence[line]);
        if (copy_cycle[line].size() > 8) begin
          void'(copy_cycle[line].pop_front());
          void'(copy_trip[line].pop_front());
          void'(copy_confidence[line].pop_front());
        end
      end
      line_trip[line] = trip;
      line_confidence[line] = confidence;
      foreach (nest[level]) begin
        if (nest[level].window_open && nest[level].start == line) add_copy(nest[level], trip, confidence);
      end
    endfunction

    function void add_copy(vlb_level level, int trip, int confidence);
      candidate_t item;
      int counts[$];
      foreach (level.candidates[index]) begin
        int count = level.candidates[index].count;
        if (!contains(counts, count)) counts.push_back(count);
      end
      foreach (counts[index]) begin
        item.count = counts[index];
        item.trip = trip;
        item.confidence = confidence;
        add_candidate(level, item);
      end
    endfunction

    function bit contains(int values[$], int value);
      foreach (values[index]) if (values[index] == value) return 1;
      return 0;
    endfunction

    function void add_candidate(vlb_level level, candidate_t item);
      foreach (level.candidates[index]) if (level.candidates[index] == item) return;
      level.candidates.push_back(item);
    endfunction

    // Trip copies that a read at cycle "when" or later may see.
    function void copies_at(int line, longint when, ref int trips[$], ref int confidences[$]);
      trips.delete();
      confidences.delete();
      trips.push_back(line_trip[line]);
      confidences.push_back(line_confidence[line]);
      for (int index = 0; index < copy_other_trip[line].size(); index++) begin
        trips.push_back(copy_other_trip[line][index]);
        confidences.push_back(copy_other_confidence[line][index]);
      end
      for (int index = 0; index < copy_cycle[line].size(); index++) begin
        if (copy_cycle[line][index] > when - REFRESH_SLACK) begin
          trips.push_back(copy_trip[line][index]);
          confidences.push_back(copy_confidence[line][index]);
        end
      end
    endfunction

    function bit confident(candidate_t item);
      return item.confidence >= 2 && item.trip != 255;
    endfunction

    // COUNTERS

    function void count(int register, int amount = 1);
      counter_low[register] += amount;
      counter_high[register] += amount;
    endfunction

    // An event that the block may or may not have counted.
    function void count_maybe(int register);
      counter_high[register] += 1;
    endfunction

    // DETECTOR

    function int find_branch(logic [47:0] pc);
      for (int index = 0; index < DETECTOR_ENTRIES; index++) if (detector_valid[index] && detector_branch[index] == pc) return index;
      return -1;
    endfunction

    // A held body that can be hit or linked; part-held bodies have no end line.
    function int find_held(logic [47:0] pc, bit complete);
      for (int index = 0; index < DETECTOR_ENTRIES; index++) begin
        if (detector_valid[index] && detector_held[index] && detector_target[index] == pc &&
            (!complete || line_end[detector_first[index]] >= 0)) return index;
      end
      return -1;
    endfunction

    // Trains on the entry of a line sent to rename; returns the entry index,
    // or -1. Arming uses the capture state of the cycle before.
    function int train(entry_t entry, bit outcome, capture_e state_before, bit replaying, output int prior);
      int index;
      prior = 0;
      if (!entry.bwd_valid) return -1;
      index = find_branch(entry.bwd_pc);
      if (index >= 0) begin
        prior = detector_count[index];
        if (outcome) begin
          if (detector_count[index] < 255) detector_count[index]++;
          for (int other = 0; other < detector_other[index].size(); other++) if (detector_other[index][other] < 255) detector_other[index][other]++;
        end else begin
          detector_count[index] = 0;
          detector_other[index].delete();
        end
      end else if (outcome) begin
        index = allocate_detector();
        if (capture != CAPTURE_IDLE && index == armed_index) begin
          if (capture == CAPTURE_FILL) abort_capture();
          capture = CAPTURE_IDLE;
        end
        detector_valid[index] = 1;
        detector_branch[index] = entry.bwd_pc;
        detector_target[index] = entry.target;
        detector_next[index] = entry.next_pc;
        detector_count[index] = 1;
        detector_other[index].delete();
        detector_held[index] = 0;
        detector_first[index] = -1;
      end
      if (index >= 0 && outcome && detector_count[index] >= 2 && !detector_held[index] && enable &&
          state_before != CAPTURE_FILL && capture != CAPTURE_FILL && !replaying) begin
        capture = CAPTURE_ARMED;
        armed_pc = detector_target[index];
        armed_index = index;
      end
      return index;
    endfunction

    // Whether this entry allocates a detector entry over the armed one.
    function bit replaces_armed(entry_t entry);
      int victim = detector_victim;
      if (!entry.bwd_valid || !entry.bwd_taken || find_branch(entry.bwd_pc) >= 0) return 0;
      for (int index = 0; index < DETECTOR_ENTRIES; index++) begin
        if (!detector_valid[index]) begin
          victim = index;
          break;
        end
      end
      return victim == armed_index;
    endfunction

    // Victim: the first invalid entry, else the next in round-robin order.
    function int allocate_detector();
      int index;
      for (index = 0; index < DETECTOR_ENTRIES; index++) if (!detector_valid[index]) return index;
      index = detector_victim;
      detector_victim = (detector_victim + 1) % DETECTOR_ENTRIES;
      return index;
    endfunction

    // TRIP PREDICTOR

    function int find_trip(logic [47:0] pc);
      for (int index = 0; index < TRIP_ENTRIES; index++) if (trip_valid[index] && trip_tag[index] == pc[13:2]) return index;
      return -1;
    endfunction

    function void allocate_trip(logic [47:0] pc, int first);
      int index = find_trip(pc);
      if (index < 0) begin
        for (index = 0; index < TRIP_ENTRIES; index++) if (!trip_valid[index]) break;
        if (index == TRIP_ENTRIES) begin
          index = trip_victim;
          trip_victim = (trip_victim + 1) % TRIP_ENTRIES;
        end
        trip_valid[index] = 1;
        trip_tag[index] = pc[13:2];
        trip_last[index] = 0;
        trip_confidence[index] = 0;
        trip_running[index] = 0;
        trip_allocated[index] = now + 1;
        clear_others(index);
        if (verbose) $display("%s %0d: trip entry %0d allocated to %h", name, now, index, pc);
      end
      trip_first[index] = first;
      trip_first_valid[index] = 1;
    endfunction

    function void clear_others(int index);
      other_running[index].delete();
      other_last[index].delete();
      other_confidence[index].delete();
    endfunction

    // One training step of a trip-predictor state.
    function void train_trip(bit taken, ref int running, ref int last, ref int confidence);
      int trip;
      if (taken) begin
        if (running < 255) running++;
        return;
      end
      trip = running + 1;
      if (trip > 255) trip = 255;
      if (trip == last) begin
        if (confidence < 3) confidence++;
      end else begin
        confidence = 0;
        last = trip;
      end
      running = 0;
    endfunction

    function void add_other(int index, int running, int last, int confidence);
      if (running == trip_running[index] && last == trip_last[index] && confidence == trip_confidence[index]) return;
      for (int other = 0; other < other_running[index].size(); other++) begin
        if (other_running[index][other] == running && other_last[index][other] == last && other_confidence[index][other] == confidence) return;
      end
      other_running[index].push_back(running);
      other_last[index].push_back(last);
      other_confidence[index].push_back(confidence);
    endfunction

    // A resolution in the cycle of an allocation of its entry is dropped. The
    // bench cannot tell that cycle to within one edge, so a resolution that
    // close keeps both states.
    function void on_resolution(longint cycle, logic [47:0] pc, bit taken);
      int index;
      int running;
      int last;
      int confidence;
      int states_running[$];
      int states_last[$];
      int states_confidence[$];
      int trips[$];
      int confidences[$];
      bit close;
      now = cycle;
      index = find_trip(pc);
      if (index < 0) return;
      close = cycle >= trip_allocated[index] - 1 && cycle <= trip_allocated[index] + 1;

      states_running.push_back(trip_running[index]);
      states_last.push_back(trip_last[index]);
      states_confidence.push_back(trip_confidence[index]);
      for (int other = 0; other < other_running[index].size(); other++) begin
        states_running.push_back(other_running[index][other]);
        states_last.push_back(other_last[index][other]);
        states_confidence.push_back(other_confidence[index][other]);
      end

      running = trip_running[index];
      last = trip_last[index];
      confidence = trip_confidence[index];
      train_trip(taken, running, last, confidence);
      trip_running[index] = running;
      trip_last[index] = last;
      trip_confidence[index] = confidence;
      clear_others(index);
      foreach (states_running[state]) begin
        running = states_running[state];
        last = states_last[state];
        confidence = states_confidence[state];
        if (close) add_other(index, running, last, confidence);
        train_trip(taken, running, last, confidence);
        add_other(index, running, last, confidence);
      end

      if (taken) return;
      for (int other = 0; other < other_last[index].size(); other++) begin
        trips.push_back(other_last[index][other]);
        confidences.push_back(other_confidence[index][other]);
      end
      if (verbose) $display("%s %0d: trip %0d confidence %0d (others %p %p) for line %0d (%0d)", name, now, trip_last[index], trip_confidence[index], trips, confidences, trip_first[index], trip_first_valid[index]);
      if (trip_first_valid[index]) set_trip_copy(trip_first[index], trip_last[index], trip_confidence[index], trips, confidences);
    endfunction

    // LINE ALLOCATION

    function int free_lines();
      return leaf_next - body_next + 1;
    endfunction

    function int allocate_body();
      if (free_lines() <= 0) return -1;
      return body_next++;
    endfunction

    function int allocate_leaf();
      if (free_lines() <= 0) return -1;
      return leaf_next--;
    endfunction

    // Held flags, call tracker, allocation and trip-predictor first lines go;
    // line-control rows keep their contents.
    function void clear_array();
      for (int index = 0; index < DETECTOR_ENTRIES; index++) detector_held[index] = 0;
      for (int index = 0; index < TRIP_ENTRIES; index++) trip_first_valid[index] = 0;
      clear_tracker();
      body_next = 0;
      leaf_next = ARRAY_LINES - 1;
    endfunction

    function void write_line(int line, segment_t segment, entry_t entry);
      clear_line(line);
      line_pc[line] = segment.pc;
      line_mask[line] = segment.mask;
      line_uop[line] = segment.uop;
      begin
        int bank = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (segment.mask[lane]) begin
            line_bank[line][bank] = lane_word(segment.uop, lane);
            line_bank_known[line][bank] = 1;
            bank++;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        logic [2:0] kind = segment.kind[3*lane +: 3];
        line_checked[line][lane] = segment.mask[lane] && (kind == KIND_FORWARD || kind == KIND_BACKWARD);
        line_direction[line][lane] = entry.ctr[2*lane + 1];
      end
      if (link >= 0) begin
        line_next[link] = line;
        line_next_start[link] = 0;
        if (link_continues) tentative.push_back(link);
      end
      link_continues = 0;
      link = line;
      last_written = line;
      successor_line = line;
      skipped = 0;
      if (verbose) $display("%s %0d: write line %0d pc %h", name, now, line, segment.pc);
    endfunction

    // What a replayed line carries in the lanes outside its mask, which the interface leaves undefined. The read
    // side gives each lane the bank of its rank (the count of valid lanes below it): a lane below the last valid
    // lane carries the next valid lane's micro-op as held, without the direction of replay; a lane above it
    // carries the bank just past the line's micro-ops, from whichever segment wrote that bank last. Checking
    // these lanes shows writes to the array that the valid lanes never read.
    function void outside_lanes(int line, vlb_expect item);
      logic [7:0] mask = line_mask[line];
      int rank = 0;
      item.outside = '0;
      item.outside_known = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (mask[lane]) begin
          rank++;
        end else if (rank < LANES && line_bank_known[line][rank]) begin
          item.outside[64*lane +: 64] = line_bank[line][rank];
          item.outside_known[lane] = 1;
        end
      end
    endfunction

    // An armed segment with the start PC that ends with a return, an
    // indirect jump or a backward branch other than the loop branch disarms.
    function bit unfit_start(segment_t segment, entry_t entry);
      logic [2:0] kind = last_kind(segment);
      bit loop_branch = entry.bwd_valid && entry.bwd_pc == detector_branch[armed_index];
      if (kind == KIND_RETURN || kind == KIND_INDIRECT || kind == KIND_RESERVED) return 1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (segment.mask[lane] && segment.kind[3*lane +: 3] == KIND_BACKWARD && !loop_branch) return 1;
      end
      return 0;
    endfunction

    function logic [2:0] last_kind(segment_t segment);
      int lane = last_lane(segment.mask);
      return segment.kind[3*lane +: 3];
    endfunction

    // CAPTURE

    function void start_capture();
      int trip;
      if (verbose) $display("%s %0d: capture starts at %h with %0d free lines", name, now, armed_pc, free_lines());
      if (free_lines() < 8) clear_array();
      capture = CAPTURE_FILL;
      fill = FILL_BODY;
      capture_index = armed_index;
      capture_start = armed_pc;
      capture_branch = detector_branch[armed_index];
      capture_first = -1;
      capture_body_start = body_next;
      capture_leaf_start = leaf_next;
      tracker_added.delete();
      link = -1;
      last_written = -1;
      last_taken_branch = 0;
      last_exit_branch = 0;
      after_return = 0;
      finish_line = -1;
      skipped = 0;
      inner_due = 0;
      link_continues = 0;
      tentative.delete();
    endfunction

    // Action G: nothing is held; lines and call-tracker entries of this
    // capture are freed. The continuations that it wrote into the end lines
    // of held inner loops are cleared, and those rows keep no earlier one.
    function void abort_capture();
      body_next = capture_body_start;
      leaf_next = capture_leaf_start;
      foreach (tracker_added[index]) tracker_valid[tracker_added[index]] = 0;
      tracker_added.delete();
      foreach (tentative[index]) line_next[tentative[index]] = -1;
      tentative.delete();
      capture = CAPTURE_IDLE;
      if (verbose) $display("%s %0d: capture G", name, now);
    endfunction

    // Action F: the body is held up to the given line.
    function void hold_part(int last);
      if (last < 0 || last == capture_first) begin
        abort_capture();
        return;
      end
      line_last_held[last] = 1;
      detector_held[capture_index] = 1;
      detector_first[capture_index] = capture_first;
      line_end[capture_first] = -1;
      tentative.delete();
      count(REG_CAPTURES);
      capture = CAPTURE_IDLE;
      if (verbose) $display("%s %0d: capture F, last line %0d", name, now, last);
    endfunction

    // Action E: the last line written is the end line.
    function void hold_body();
      line_end_mark[last_written] = 1;
      line_end[capture_first] = last_written;
      detector_held[capture_index] = 1;
      detector_first[capture_index] = capture_first;
      allocate_trip(capture_branch, capture_first);
      tentative.delete();
      count(REG_CAPTURES);
      capture = CAPTURE_IDLE;
      if (verbose) $display("%s %0d: capture E, lines %0d to %0d", name, now, capture_first, last_written);
    endfunction

    // A callee that is not a leaf: the body ends with the call line and the
    // callee's lines are freed.
    function void non_leaf();
      leaf_next = leaf_start;
      hold_part(call_line);
    endfunction

    function void record_leaf(int last);
      int index;
      line_return[last] = 1;
      for (index = 0; index < TRACKER_ENTRIES; index++) if (!tracker_valid[index]) break;
      if (index == TRACKER_ENTRIES) begin
        index = tracker_victim;
        tracker_victim = (tracker_victim + 1) % TRACKER_ENTRIES;
      end
      tracker_valid[index] = 1;
      tracker_pc[index] = callee_pc;
      tracker_first[index] = leaf_first;
      tracker_last[index] = last;
      tracker_added.push_back(index);
    endfunction

    function int find_tracker(logic [47:0] pc);
      for (int index = 0; index < TRACKER_ENTRIES; index++) if (tracker_valid[index] && tracker_pc[index] == pc) return index;
      return -1;
    endfunction

    function void leave_callee();
      fill = FILL_BODY;
      link = -1;
      after_return = 1;
    endfunction

    // One segment at body level; returns 1 at action E with a hit.
    function bit body_segment(segment_t segment, entry_t entry);
      int line;
      int inner;
      logic [2:0] kind = last_kind(segment);
      bit returned = after_return;
      bit inner_expected = inner_due;
      after_return = 0;
      inner_due = 0;

      if (capture_first >= 0 && segment.pc == capture_start) begin
        if (last_taken_branch) begin
          hold_body();
          return 1;
        end
        abort_capture();
        return 0;
      end

      inner = find_held(segment.pc, 1);
      if (inner >= 0 && capture_first >= 0) begin
        if (returned || link < 0) begin
          hold_part(last_written);
          return 0;
        end
        line_next[link] = detector_first[inner];
        line_next_start[link] = 1;
        link_continues = 0;
        inner_index = inner;
        fill = FILL_SKIP_INNER;
        last_taken_branch = 0;
        return 0;
      end

      // action G: the target of another loop's backward branch that starts
      // no complete held body
      if (inner_expected) begin
        abort_capture();
        return 0;
      end

      line = allocate_body();
      if (line < 0) begin
        hold_part(last_written);
        return 0;
      end

      // action G: another loop's backward branch, not taken
      if (entry.bwd_valid && entry.bwd_pc != capture_branch && !entry.bwd_taken) begin
        abort_capture();
        return 0;
      end

      write_line(line, segment, entry);
      if (capture_first < 0) begin
        capture_first = line;
        load_trip_copy(line);
      end
      last_taken_branch = 0;

      if (kind == KIND_CALL) begin
        line_call[line] = 1;
        call_line = line;
        fill = FILL_CALLEE;
      end else if (kind == KIND_RETURN || kind == KIND_INDIRECT || kind == KIND_RESERVED) begin
        finish_line = line;
      end else if (entry.bwd_valid && entry.bwd_pc == capture_branch) begin
        last_taken_branch = entry.bwd_taken;
        last_exit_branch = !entry.bwd_taken;
      end else if (entry.bwd_valid) begin
        inner_due = 1;
      end
      return 0;
    endfunction

    // The trip copy of a first line comes from the loop's trip-predictor entry.
    function void load_trip_copy(int line);
      int index = find_trip(capture_branch);
      int trips[$];
      int confidences[$];
      if (index < 0) begin
        set_trip_copy(line, 0, 0, trips, confidences);
        return;
      end
      for (int other = 0; other < other_last[index].size(); other++) begin
        trips.push_back(other_last[index][other]);
        confidences.push_back(other_confidence[index][other]);
      end
      set_trip_copy(line, trip_last[index], trip_confidence[index], trips, confidences);
    endfunction

    // One segment while capture is in FILL; returns 1 at action E with a hit.
    function bit fill_segment(segment_t segment, entry_t entry);
      int line;
      int region;
      logic [2:0] kind = last_kind(segment);
      bit in_callee = fill == FILL_CALLEE || fill == FILL_LEAF;

      // action E after a loop branch not taken, and action F after a
      // return or an indirect jump: the segment that follows writes the
      // successor word, ends the capture and is no hit
      if (fill == FILL_BODY && last_exit_branch) begin
        hold_body();
        return 0;
      end
      if (finish_line >= 0) begin
        hold_part(finish_line);
        return 0;
      end

      // action G: the start PC after any line but the end line
      if (fill != FILL_BODY && segment.pc == capture_start) begin
        abort_capture();
        return 0;
      end

      // a callee with a call, a backward branch or a held loop start
      if ((in_callee || fill == FILL_SKIP_LEAF) && (kind == KIND_CALL || entry.bwd_valid || find_held(segment.pc, 0) >= 0 ||
                        kind == KIND_INDIRECT || kind == KIND_RESERVED)) begin
        if (fill == FILL_LEAF) non_leaf();
        else hold_part(call_line);
        return 0;
      end

      case (fill)
        FILL_BODY: return body_segment(segment, entry);

        // The skipped segments belong to the held inner loop, so only the
        // loop branch of this capture ends it there.
        FILL_SKIP_INNER: begin
          if (segment.pc != detector_next[inner_index]) begin
            if (entry.bwd_valid && entry.bwd_pc == capture_branch) begin
              abort_capture();
              return 0;
            end
            skipped++;
            if (skipped >= SKIP_LIMIT) abort_capture();
            return 0;
          end
          link = line_end[detector_first[inner_index]];
          link_continues = 1;
          fill = FILL_BODY;
          return body_segment(segment, entry);
        end

        FILL_CALLEE: begin
          region = find_tracker(segment.pc);
          if (region >= 0) begin
            line_next[call_line] = tracker_first[region];
            line_next_start[call_line] = 0;
            if (kind == KIND_RETURN) leave_callee();
            else fill = FILL_SKIP_LEAF;
            return 0;
          end
          leaf_start = leaf_next;
          line = allocate_leaf();
          if (line < 0) begin
            hold_part(last_written);
            return 0;
          end
          link = call_line;
          write_line(line, segment, entry);
          leaf_first = line;
          callee_pc = segment.pc;
          fill = FILL_LEAF;
          if (kind == KIND_RETURN) begin
            record_leaf(line);
            leave_callee();
          end
        end

        FILL_LEAF: begin
          line = allocate_leaf();
          if (line < 0) begin
            hold_part(last_written);
            return 0;
          end
          write_line(line, segment, entry);
          if (kind == KIND_RETURN) begin
            record_leaf(line);
            leave_callee();
          end
        end

        FILL_SKIP_LEAF: begin
          skipped++;
          if (kind == KIND_RETURN) leave_callee();
          else if (skipped >= SKIP_LIMIT) abort_capture();
        end
        default: ;
      endcase
      return 0;
    endfunction

    // SEGMENTS FROM DECODE

    function void on_entry(longint cycle, entry_t entry);
      segment_t none;
      if (deferred) begin
        log_event(0, cycle, entry, none, 0, 0);
        return;
      end
      now = cycle;
      if (entries.size() >= QUEUE_ENTRIES && replay != REPLAY_DECIDE) error = $sformatf("predictor entry taken while the queue holds %0d", entries.size());
      entries.push_back(entry);
      entry_cycles.push_back(cycle);
      run();
    endfunction

    // A hit that would end replay at once is no hit: a one-line body whose
    // entry predicts the exit, or a first line with the last-held mark.
    function int hit_body(logic [47:0] pc, entry_t entry);
      int index = find_held(pc, 0);
      int first;
      if (index < 0 || !enable) return -1;
      first = detector_first[index];
      if (line_last_held[first]) return -1;
      if (line_end_mark[first] && !entry.bwd_taken) return -1;
      return index;
    endfunction

    function void on_segment(longint cycle, segment_t segment);
      entry_t entry;
      capture_e state_before;
      int hit_index = -1;
      int prior;
      int counts[$];
      bit ends_capture = 0;
      vlb_expect item;
      entry_t none;

      if (deferred) begin
        log_event(1, cycle, none, segment, 0, 0);
        return;
      end
      now = cycle;
      if (replay != REPLAY_OFF) return;
      if (entries.size() == 0) begin
        error = $sformatf("segment %h taken with no predictor entry in the block", segment.pc);
        return;
      end
      entry = entries.pop_front();
      void'(entry_cycles.pop_front());

      // delayed resolution word of the last line written
      if (successor_line >= 0) begin
        line_successor[successor_line] = segment.pc;
        line_successor_known[successor_line] = 1;
        successor_line = -1;
      end

      // start-address match and capture; a replacement of the armed
      // detector entry by this segment's own entry wins over the capture
      state_before = capture;
      if (capture == CAPTURE_FILL && replaces_armed(entry)) begin
        abort_capture();
      end else if (capture == CAPTURE_FILL) begin
        ends_capture = fill_segment(segment, entry);
        if (ends_capture) hit_index = hit_body(segment.pc, entry);
      end else if (capture == CAPTURE_ARMED && segment.pc == armed_pc && enable && find_held(segment.pc, 0) < 0) begin
        if (unfit_start(segment, entry)) begin
          capture = CAPTURE_IDLE;
        end else if (!replaces_armed(entry)) begin
          start_capture();
          ends_capture = fill_segment(segment, entry);
          if (ends_capture) hit_index = hit_body(segment.pc, entry);
        end
      end else begin
        hit_index = hit_body(segment.pc, entry);
      end

      // pass-through
      item = new();
      item.replayed = 0;
      item.mask = segment.mask;
      item.uop = segment.uop;
      item.open_lane = -1;
      item.line = -1;
      item.accepted = cycle;
      item.detector_index = -1;
      item.alone = outputs.size() == 0 && !from_log;
      outputs.push_back(item);

      // detector, with the count as it was before this entry for a hit
      if (hit_index >= 0) begin
        counts.push_back(detector_count[hit_index]);
        for (int other = 0; other < detector_other[hit_index].size(); other++) counts.push_back(detector_other[hit_index][other]);
      end
      void'(train(entry, entry.bwd_taken, state_before, 0, prior));

      // a hit disarms capture
      if (hit_index >= 0 && capture == CAPTURE_ARMED) capture = CAPTURE_IDLE;
      if (hit_index >= 0) start_replay(hit_index, entry, counts);
    endfunction

    // A segment whose pairing cycle ends at a flush edge is no hit, but an
    // armed capture still starts with it, clears the array if it must, and
    // then ends with G. Capture takes the segment as usual at that edge, so
    // its lines are written before G frees them.
    function void on_flushed_segment(segment_t segment);
      if (deferred || replay != REPLAY_OFF || entries.size() == 0) return;
      if (capture == CAPTURE_FILL) write_flushed(segment);
      if (capture != CAPTURE_ARMED || segment.pc != armed_pc || !enable || find_held(segment.pc, 0) >= 0) return;
      if (!unfit_start(segment, entries[0])) write_flushed(segment);
      if (!unfit_start(segment, entries[0]) && free_lines() < 8) clear_array();
      capture = CAPTURE_IDLE;
    endfunction

    // Capture step of a flushed segment, run on a copy of the model. The
    // lines keep what the step wrote: the line store, banks and line control
    // of a new line, a link, a last-held mark, and the successor word of the
    // line before. Holds, the call tracker and the allocation are left as
    // they were, since the flush blocks them and G undoes them.
    function void write_flushed(segment_t segment);
      vlb_model self = this;
      vlb_model step = new self;
      int written;
      bit aborted;
      int none[$];
      step.verbose = 0;
      step.successor_line = -1;
      if (step.capture == CAPTURE_ARMED) step.start_capture();
      void'(step.fill_segment(segment, entries[0]));
      written = step.successor_line;
      aborted = step.capture == CAPTURE_IDLE && step.counter_low[REG_CAPTURES] == counter_low[REG_CAPTURES];

      // lines as the step left them
      line_pc = step.line_pc;
      line_mask = step.line_mask;
      line_uop = step.line_uop;
      line_bank = step.line_bank;
      line_bank_known = step.line_bank_known;
      line_checked = step.line_checked;
      line_direction = step.line_direction;
      line_next = step.line_next;
      line_next_start = step.line_next_start;
      line_call = step.line_call;
      line_return = step.line_return;
      line_last_held = step.line_last_held;
      line_end_mark = step.line_end_mark;
      line_successor = step.line_successor;
      line_successor_known = step.line_successor_known;
      line_trip = step.line_trip;
      line_confidence = step.line_confidence;
      copy_other_trip = step.copy_other_trip;
      copy_other_confidence = step.copy_other_confidence;
      copy_cycle = step.copy_cycle;
      copy_trip = step.copy_trip;
      copy_confidence = step.copy_confidence;
      tentative = step.tentative;

      // The block writes the end and last-held marks with the line, where
      // the model otherwise sets them when the capture ends, and a line
      // other than the first gets a trip copy of zero.
      if (written >= 0) begin
        line_end_mark[written] = step.last_taken_branch || step.last_exit_branch;
        if (step.finish_line == written) line_last_held[written] = 1;
        if (written != step.capture_first) set_trip_copy(written, 0, 0, none, none);
      end

      // The successor word of the line before is written unless the step
      // ends the capture with G. The new line's own is never written, since
      // G comes first.
      if (capture == CAPTURE_FILL && successor_line >= 0 && !aborted) begin
        line_successor[successor_line] = segment.pc;
        line_successor_known[successor_line] = 1;
      end
      successor_line = -1;
    endfunction

    // LINE VIEW

    // A line as the block should hold it. The loop branch of an end line is
    // left out of the checked branches, as replay decides it.
    function void line_expected(int line, output line_state_t state);
      int trips[$];
      int confidences[$];
      state.pc_word = {8'h00, line_mask[line], line_pc[line]};
      state.successor = line_successor[line];
      state.successor_known = line_successor_known[line];
      foreach (state.bank[bank]) begin
        state.bank[bank] = line_bank[line][bank];
        state.bank_known[bank] = line_bank_known[line][bank];
      end
      state.next = line_next[line];
      state.next_start = line_next_start[line];
      state.end_mark = line_end_mark[line];
      state.call_mark = line_call[line];
      state.return_mark = line_return[line];
      state.last_held = line_last_held[line];
      state.check_mask = line_checked[line];
      if (line_end_mark[line]) state.check_mask[last_lane(line_mask[line])] = 1'b0;
      state.check_taken = state.check_mask & line_direction[line];
      copies_at(line, now, trips, confidences);
      state.trips = trips;
      state.confident.delete();
      foreach (confidences[index]) state.confident.push_back(confidences[index] >= 2 && trips[index] != 255);
    endfunction

    // REPLAY

    function void end_replay();
      replay = REPLAY_OFF;
      after_continuation = 0;
      nest.delete();
      return_line = -1;
      decide_item = null;
    endfunction

    function bit replaying();
      return replay != REPLAY_OFF;
    endfunction

    function void start_replay(int index, entry_t entry, int counts[$]);
      vlb_level level = new();
      int first = detector_first[index];
      int trips[$];
      int confidences[$];
      candidate_t item;

      count(REG_HITS);
      episode++;
      hit_cycle = now;
      replay_since = now;
      first_pending = 1;

      level.start = first;
      level.stop = line_end[first];
      level.window_open = 0;
      copies_at(first, now, trips, confidences);
      foreach (counts[count_index]) begin
        foreach (trips[trip_index]) begin
          item.count = counts[count_index];
          item.trip = trips[trip_index];
          item.confidence = confidences[trip_index];
          add_candidate(level, item);
        end
      end
      nest.push_back(level);
      if (verbose) $display("%s %0d: hit line %0d end %0d candidates %p", name, now, first, level.stop, level.candidates);
      return_line = -1;
      replay = REPLAY_RUN;
      held_since = now;

      // The hit segment is the first line; as it comes from decode, its own
      // end-line decision is the predictor's.
      if (line_end_mark[first]) finish_end(first, entry, entry.bwd_taken, 0);
      else select_next(first, entry);
      run();
    endfunction

    function void expect_redirect(logic [47:0] pc, bit pc_known, bit hold, bit ends, bit exit_check, restart_e kind, int id,
                                  bit weak_check = 0, bit strong_check = 0);
      expected = new();
      expected.pc = pc;
      expected.pc_known = pc_known;
      expected.hold = hold;
      expected.ends = ends;
      expected.exit_check = exit_check;
      expected.weak_check = weak_check;
      expected.strong_check = strong_check;
      expected.kind = kind;
      expected.id = id;
      replay = REPLAY_REDIRECT;
      if (verbose) $display("%s %0d: expect redirect to %h (known %0d) hold %0d, %s after entry %0d", name, now, pc, pc_known, hold, kind.name(), id);
    endfunction

    function void hand_back(int line, entry_t entry);
      if (verbose) $display("%s %0d: hand back after line %0d", name, now, line);
      expect_redirect(line_successor[line], line_successor_known[line], 0, 1, 0, RESTART_AFTER, int'(entry.id));
    endfunction

    // Rules 1, 2, 3 and 5 of the line order.
    function void select_next(int line, entry_t entry);
      next_push = 0;
      if (line_last_held[line]) begin
        hand_back(line, entry);
        return;
      end
      if (line_call[line]) begin
        return_line = line + 1;
        next_line = line_next[line];
      end else if (line_return[line]) begin
        next_line = return_line;
      end else begin
        next_line = line_next[line];
        next_push = line_next_start[line];
      end
      // A line written by a capture that never linked it keeps a stale
      // pointer; the line it leads to fails its PC check.
      if (next_line < 0) begin
        expect_redirect(line_successor[line], 1'b0, 0, 1, 1, RESTART_AFTER, int'(entry.id));
        return;
      end
      replay = REPLAY_RUN;
    endfunction

    // Directions that the top level may take at its end line.
    function void directions(entry_t entry, output bit may_take, output bit may_exit);
      vlb_level level = nest[$];
      may_take = 0;
      may_exit = 0;
      foreach (level.candidates[index]) begin
        candidate_t item = level.candidates[index];
        bit exit_now = confident(item) ? item.count + 1 >= item.trip : !entry.bwd_taken;
        if (exit_now) may_exit = 1;
        else may_take = 1;
      end
    endfunction

    // The redirect, if any, that a direction at an end line gives.
    function bit end_redirect(int line, entry_t entry, bit taken, output logic [47:0] pc, output bit hold);
      pc = 0;
      hold = 0;
      if (taken) begin
        pc = entry.target;
        hold = 1;
        return entry.bwd_taken != taken;
      end
      pc = entry.next_pc;
      if (nest.size() == 1 || line_next[line] < 0) return 1;
      hold = 1;
      return entry.bwd_taken != taken;
    endfunction

    // Rule 4 once the direction is known.
    function void finish_end(int line, entry_t entry, bit taken, bit replayed_line);
      vlb_level level = nest[$];
      int prior;
      candidate_t kept[$];
      if (verbose) $display("%s %0d: end line %0d %s, predictor %0d, candidates %p", name, now, line, taken ? "back" : "out", entry.bwd_taken, level.candidates);

      // the hit segment's own direction says nothing about the candidates
      if (replayed_line) begin
        foreach (level.candidates[index]) begin
          candidate_t item = level.candidates[index];
          bit exit_now = confident(item) ? item.count + 1 >= item.trip : !entry.bwd_taken;
          if (exit_now != taken) kept.push_back(item);
        end
        level.candidates = kept;
        void'(train(entry, taken, capture, 1, prior));
      end

      next_push = 0;
      if (taken) begin
        foreach (level.candidates[index]) if (level.candidates[index].count < 255) level.candidates[index].count++;
        next_line = level.start;
        if (entry.bwd_taken != taken) expect_redirect(entry.target, 1, 1, 0, 0, RESTART_TAKEN, int'(entry.id));
        else replay = REPLAY_RUN;
        return;
      end

      nest.pop_back();
      if (nest.size() == 0 || line_next[line] < 0) begin
        expect_redirect(entry.next_pc, 1, 0, 1, 0, RESTART_NOT_TAKEN, int'(entry.id));
        return;
      end
      next_line = line_next[line];
      next_push = line_next_start[line];
      if (entry.bwd_taken != taken) expect_redirect(entry.next_pc, 1, 1, 0, 0, RESTART_NOT_TAKEN, int'(entry.id));
      else replay = REPLAY_RUN;
    endfunction

    function bit weak_counter(int value);
      return value == 1 || value == 2;
    endfunction

    // Branch check of the exit term: a checked lane whose recorded direction
    // differs from the high bit of its counter, and at an end line an entry
    // without a backward branch. weak_end: every disagreeing counter is weak,
    // which the base counts whatever else ends replay at the line. In the
    // ECO revision such a line is sent (continued) unless it has the end,
    // call or return mark.
    function bit branch_exit(int line, entry_t entry, output bit continued, output bit weak_end, output bit strong_end);
      bit weak_seen = 0;
      bit strong_seen = 0;
      int loop_lane = line_end_mark[line] ? last_lane(line_mask[line]) : -1;
      continued = 0;
      strong_end = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == loop_lane || !line_checked[line][lane]) continue;
        if (line_direction[line][lane] != entry.ctr[2*lane + 1]) begin
          if (weak_counter(int'(entry.ctr[2*lane +: 2]))) weak_seen = 1;
          else strong_seen = 1;
        end
      end
      weak_end = weak_seen && !strong_seen;
      note_strength(line, weak_seen, strong_seen);
      if (eco && weak_end) begin
        if (line_end_mark[line]) weak_stays[0]++;
        else if (line_call[line]) weak_stays[1]++;
        else if (line_return[line]) weak_stays[2]++;
      end
      if (line_end_mark[line] && !entry.bwd_valid) return 1;
      strong_end = strong_seen;
      continued = eco && weak_end && !line_end_mark[line] && !line_call[line] && !line_return[line];
      return (weak_seen || strong_seen) && !continued;
    endfunction

    // Case counts of the ECO revision.
    function void note_strength(int line, bit weak_seen, bit strong_seen);
      int nested = nest.size() > 1;
      int strength = strong_seen ? 2 : weak_seen ? 1 : 0;
      if (weak_seen && strong_seen) weak_and_strong++;
      if (strength == 0) return;
      if (strength == 2) strong_disagreed[nested]++;
      if (strength == 2 && line_strength[line] == 1) weak_to_strong[nested]++;
      if (strength == 1 && line_strength[line] == 2) strong_to_weak[nested]++;
      if (strength == 2 && after_continuation) strong_after_weak++;
      line_strength[line] = strength;
    endfunction

    // Issues one line with its paired entry.
    function void issue(int line, bit push, entry_t entry, longint entry_cycle);
      vlb_expect item;
      bit continued;
      bit weak_end;
      bit strong_end;
      bit check_fail;
      bit pc_fail;
      int prior;
      int index;
      bit may_take;
      bit may_exit;
      vlb_level level;
      int trips[$];
      int confidences[$];
      candidate_t candidate;

      // After a continuation past a line whose next-line pointer was never
      // set, the stale line it leads to fails its PC check.
      if (line < 0) begin
        expect_redirect(entry.pc, 1, 0, 1, 1, RESTART_BEFORE, int'(entry.id));
        return;
      end

      // Exit checks. A push on a full nest stack also ends replay before the
      // line; the checks still count as they fail.
      check_fail = branch_exit(line, entry, continued, weak_end, strong_end);
      if (continued && after_continuation) weak_after_weak++;
      after_continuation = continued;
      pc_fail = entry.pc != line_pc[line];
      if (check_fail || pc_fail || (push && nest.size() == NEST_LEVELS)) begin
        expect_redirect(entry.pc, 1, 0, 1, check_fail || pc_fail, RESTART_BEFORE, int'(entry.id), !eco && weak_end && !pc_fail,
                        strong_end && !pc_fail);
        return;
      end

      // The first line of an inner loop pushes a level when the pointer
      // first holds it, which is no earlier than the entry of the line before.
      if (push) begin
        level = new();
        level.start = line;
        level.stop = line_end[line];
        level.window_open = 1;
        copies_at(line, held_since, trips, confidences);
        foreach (trips[trip_index]) begin
          candidate.count = 0;
          candidate.trip = trips[trip_index];
          candidate.confidence = confidences[trip_index];
          add_candidate(level, candidate);
        end
        nest.push_back(level);
        if (verbose) $display("%s %0d: push line %0d end %0d entry at %0d candidates %p", name, now, line, level.stop, entry_cycle, level.candidates);
      end

      item = new();
      item.replayed = 1;
      item.mask = line_mask[line];
      item.uop = line_uop[line];
      outside_lanes(line, item);
      item.open_lane = -1;
      item.line = line;
      item.accepted = now;
      item.episode = episode;
      item.first_of_episode = first_pending;
      item.hit_cycle = hit_cycle;
      item.entry_cycle = entry_cycle;
      item.loop_pc = line_pc[nest[$].start];
      item.detector_index = -1;
      first_pending = 0;
      outputs.push_back(item);
      if (push) level.window_item = item;

      if (line_end_mark[line] && !line_last_held[line] && !line_call[line] && !line_return[line]) begin
        directions(entry, may_take, may_exit);
        if (!may_take && !may_exit) begin
          error = $sformatf("no direction left for end line %0d", line);
          return;
        end
        if ((may_take && may_exit) || nest[$].window_open) begin
          item.open_lane = last_lane(line_mask[line]);
          decide_line = line;
          decide_entry = entry;
          decide_item = item;
          replay = REPLAY_DECIDE;
          return;
        end
        index = find_branch(entry.bwd_pc);
        item.detector_index = entry.bwd_valid ? index : -1;
        item.detector_before = index >= 0 ? detector_count[index] : 0;
        item.detector_cleared = !may_take;
        set_direction(item, may_take);
        finish_end(line, entry, may_take, 1);
        return;
      end

      // The entry of a continued line trains nothing, since its segment left
      // the recorded path.
      if (!continued) begin
        index = find_branch(entry.bwd_pc);
        item.detector_index = entry.bwd_valid ? index : -1;
        item.detector_before = index >= 0 ? detector_count[index] : 0;
        item.detector_cleared = !entry.bwd_taken;
        void'(train(entry, entry.bwd_taken, capture, 1, prior));
      end
      select_next(line, entry);
      if (!continued) return;

      // ECO: the line goes as recorded, and its redirect moves the predictor
      // to the successor; at a hand-back that one redirect also ends replay
      continuations[nest.size() > 1]++;
      if (line_last_held[line]) begin
        continued_held++;
        expected.weak_check = 1;
        expected.kind = RESTART_PC;
      end else begin
        expect_redirect(line_successor[line], line_successor_known[line], 1, 0, 0, RESTART_PC, int'(entry.id), 1);
      end
    endfunction

    function void set_direction(vlb_expect item, bit taken);
      int lane = last_lane(item.mask);
      item.uop[64*lane + 63] = taken;
      item.open_lane = -1;
    endfunction

    // Resolves a pending end-line decision.
    function void decide(bit taken);
      bit may_take;
      bit may_exit;
      int index;
      directions(decide_entry, may_take, may_exit);
      if ((taken && !may_take) || (!taken && !may_exit)) begin
        error = $sformatf("end line %0d went %s, which no trip copy or count of its level gives", decide_line, taken ? "back" : "out");
      end
      index = find_branch(decide_entry.bwd_pc);
      decide_item.detector_index = decide_entry.bwd_valid ? index : -1;
      decide_item.detector_before = index >= 0 ? detector_count[index] : 0;
      decide_item.detector_cleared = !taken;
      set_direction(decide_item, taken);
      decide_item = null;
      replay = REPLAY_RUN;
      finish_end(decide_line, decide_entry, taken, 1);
    endfunction

    // Issues lines as far as entries allow.
    function void run();
      while (replay == REPLAY_RUN && entries.size() > 0 && error == "") begin
        entry_t entry = entries.pop_front();
        longint entry_cycle = entry_cycles.pop_front();
        longint previous = entry_cycle;
        issue(next_line, next_push, entry, entry_cycle);
        held_since = previous;
      end
    endfunction

    // OBSERVATIONS

    // A line transferred at replay_*.
    function string on_output(longint cycle, logic [7:0] mask, logic [511:0] uop, output vlb_expect item);
      now = cycle;
      item = null;
      if (outputs.size() == 0) return $sformatf("line %h at replay_* where none is expected", lane_word(uop, last_lane(mask)));
      item = outputs.pop_front();
      if (mask != item.mask) return $sformatf("replay_mask %h, expected %h (line %0d, %s)", mask, item.mask, item.line, item.replayed ? "replayed" : "pass-through");
      for (int lane = 0; lane < LANES; lane++) begin
        logic [63:0] seen = lane_word(uop, lane);
        logic [63:0] want = lane_word(item.uop, lane);
        if (!mask[lane]) begin
          want = lane_word(item.outside, lane);
          if (item.replayed && item.outside_known[lane]) outside_checked++;
          if (item.replayed && item.outside_known[lane] && seen != want)
            return $sformatf("lane %0d outside the mask is %h, expected %h from the line's banks (line %0d)", lane, seen, want, item.line);
          continue;
        end
        if (lane == item.open_lane) begin
          if (seen[62:0] != want[62:0]) return $sformatf("lane %0d is %h, expected %h (line %0d)", lane, seen, want, item.line);
        end else if (seen != want) begin
          return $sformatf("lane %0d is %h, expected %h (line %0d, %s)", lane, seen, want, item.line, item.replayed ? "replayed" : "pass-through");
        end
      end
      foreach (nest[level]) if (nest[level].window_item == item) nest[level].window_open = 0;
      if (item.replayed) begin
        count(REG_REPLAY_LINES);
        count(REG_REPLAY_UOPS, count_lanes(mask));
      end
      if (item.open_lane >= 0) begin
        if (item != decide_item) return "open end line does not match the pending decision";
        decide(lane_word(uop, item.open_lane)[63]);
        if (deferred) begin
          deferred = 0;
          run();
          replay_log();
        end
      end
      run();
      return error;
    endfunction

    // The line still in the output register in the cycle after a flush; rename
    // drops it, but the block counts its transfer.
    function string on_stale_output(logic [7:0] mask, logic [511:0] uop);
      if (stale_item == null) return "line at replay_* after a flush where none was in the output register";
      if (mask != stale_item.mask) return $sformatf("line after a flush has mask %h, expected %h", mask, stale_item.mask);
      if (stale_item.replayed) begin
        count(REG_REPLAY_LINES);
        count(REG_REPLAY_UOPS, count_lanes(mask));
      end
      stale_item = null;
      return "";
    endfunction

    // A pulse on pred_redirect. Gives the restart that the front end takes.
    function string on_redirect(longint cycle, logic [47:0] pc, bit hold, output restart_e kind, output int id);
      logic [47:0] want_pc;
      bit want_hold;
      bit may_take;
      bit may_exit;
      bit take_now;
      bit exit_now;
      bit take_goes;
      bit exit_goes;
      entry_t none;
      segment_t nothing;
      kind = RESTART_PC;
      id = 0;

      if (deferred) begin
        log_event(2, cycle, none, nothing, pc, hold);
        return "";
      end
      now = cycle;

      for (int attempt = 0; attempt < 8 && replay == REPLAY_DECIDE; attempt++) begin
        directions(decide_entry, may_take, may_exit);
        take_now = may_take && end_redirect(decide_line, decide_entry, 1, want_pc, want_hold) && want_pc == pc && want_hold == hold;
        exit_now = may_exit && end_redirect(decide_line, decide_entry, 0, want_pc, want_hold) && want_pc == pc && want_hold == hold;
        take_goes = may_take && !end_redirect(decide_line, decide_entry, 1, want_pc, want_hold);
        exit_goes = may_exit && !end_redirect(decide_line, decide_entry, 0, want_pc, want_hold);
        if ((take_now || exit_now) && (take_goes || exit_goes)) begin
          // a direction that redirects here and one that goes on: wait
          kind = take_now ? RESTART_TAKEN : RESTART_NOT_TAKEN;
          id = int'(decide_entry.id);
          defer_taken = take_now;
          deferred = 1;
          log_event(2, cycle, none, nothing, pc, hold);
          return "";
        end
        if (take_now) decide(1);
        else if (exit_now) decide(0);
        else if (take_goes) decide(1);
        else if (exit_goes) decide(0);
        else return $sformatf("redirect to %h hold %0d matches no direction of end line %0d", pc, hold, decide_line);
        run();
      end
      count(REG_REDIRECTS);
      if (replay != REPLAY_REDIRECT) return $sformatf("redirect to %h hold %0d where none is expected", pc, hold);

      if ((expected.pc_known && pc != expected.pc) || hold != expected.hold) begin
        return $sformatf("redirect to %h hold %0d, expected %h hold %0d", pc, hold, expected.pc, expected.hold);
      end
      kind = expected.kind;
      id = expected.id;
      entries.delete();
      entry_cycles.delete();
      if (expected.exit_check) count(REG_EXITS);
      if (expected.weak_check) count(REG_WEAK_EXITS);
      if (expected.strong_check) strong_ends++;
      if (expected.ends) end_replay();
      else replay = REPLAY_RUN;
      expected = null;
      return error;
    endfunction

    // A misprediction or an invalidate transfer.
    function void on_flush(longint cycle, bit invalidate, bit mispredict, logic [47:0] pc, bit taken);
      int values[DETECTOR_ENTRIES];
      int index;
      bit deferred_at_flush = deferred;
      now = cycle;

      // The end line that a deferred redirect waits for is lost in the
      // flush. Its direction is taken to be the one that gave the redirect,
      // so that the waiting segments train the detector as in the block.
      if (deferred) begin
        deferred = 0;
        if (decide_item != null) decide(defer_taken);
        run();
        replay_log();
        now = cycle;
      end
      clear_log();

      // Lines issued but not sent may have trained the detector or not: each
      // count may lie anywhere between its values with and without them.
      for (index = 0; index < DETECTOR_ENTRIES; index++) begin
        int trained = 0;
        bit cleared = 0;
        int highest_before = 0;
        int lowest;
        int highest;
        foreach (outputs[position]) begin
          if (!outputs[position].replayed || outputs[position].detector_index != index) continue;
          trained++;
          if (outputs[position].detector_cleared) cleared = 1;
          if (outputs[position].detector_before > highest_before) highest_before = outputs[position].detector_before;
        end
        if (trained == 0) continue;
        lowest = detector_count[index];
        highest = detector_count[index];
        for (int other = 0; other < detector_other[index].size(); other++) begin
          if (detector_other[index][other] < lowest) lowest = detector_other[index][other];
          if (detector_other[index][other] > highest) highest = detector_other[index][other];
        end
        lowest = cleared ? 0 : (lowest > trained ? lowest - trained : 0);
        if (cleared && highest_before + trained > highest) highest = highest_before + trained;
        if (highest > 255) highest = 255;
        for (int value = lowest; value <= highest; value++) begin
          if (value != detector_count[index] && !contains(detector_other[index], value)) detector_other[index].push_back(value);
        end
      end

      // Blocked on a decision, the model does not know how far the block
      // went on; each loop of the nest may have gone round a few more times
      // or exited.
      if (replay == REPLAY_DECIDE || deferred_at_flush) begin
        foreach (nest[level]) begin
          for (index = 0; index < DETECTOR_ENTRIES; index++) begin
            if (!detector_valid[index] || !detector_held[index] || detector_first[index] != nest[level].start) continue;
            for (int value = 0; value <= detector_count[index] + ISSUE_AHEAD && value <= 255; value++) begin
              if (value != detector_count[index] && !contains(detector_other[index], value)) detector_other[index].push_back(value);
            end
          end
        end
      end
      if (replay == REPLAY_REDIRECT && expected.exit_check) count_maybe(REG_EXITS);
      if (replay == REPLAY_REDIRECT && expected.weak_check) count_maybe(REG_WEAK_EXITS);

      // a loop branch found not taken clears its count
      if (mispredict && !taken) begin
        index = find_branch(pc);
        if (index >= 0) begin
          detector_count[index] = 0;
          detector_other[index].delete();
        end
      end

      stale_item = outputs.size() > 0 ? outputs[0] : null;
      outputs.delete();
      entries.delete();
      entry_cycles.delete();

      // G ends a capture in FILL; an arming that has not started stays
      if (capture == CAPTURE_FILL) abort_capture();
      end_replay();
      expected = null;
      if (successor_line >= 0) line_successor_known[successor_line] = 0;
      successor_line = -1;
      if (invalidate) invalidate_all();
    endfunction

    // Held bodies, detector, call tracker, line control and the trip
    // predictor's first-line links go; the trained trip counts are kept.
    function void invalidate_all();
      for (int index = 0; index < DETECTOR_ENTRIES; index++) begin
        detector_valid[index] = 0;
        detector_held[index] = 0;
        detector_count[index] = 0;
        detector_other[index].delete();
      end
      detector_victim = 0;
      for (int index = 0; index < TRIP_ENTRIES; index++) trip_first_valid[index] = 0;
      clear_tracker();
      for (int line = 0; line < ARRAY_LINES; line++) clear_line(line);
      body_next = 0;
      leaf_next = ARRAY_LINES - 1;
      if (capture == CAPTURE_FILL) abort_capture();
      capture = CAPTURE_IDLE;
      successor_line = -1;
    endfunction

    // REGISTERS

    function logic [31:0] status();
      logic [31:0] value = '0;
      value[1:0] = replaying() ? 2'd2 : capture == CAPTURE_FILL ? 2'd1 : 2'd0;
      value[4:2] = 3'(nest.size());
      value[12:6] = 7'(free_lines());
      return value;
    endfunction

    // Register value: lowest and highest that a read in the window may give.
    function void read_range(int address, output longint low, output longint high);
      low = 0;
      high = 0;
      case (address)
        REG_ID: low = BLOCK_ID;
        REG_CTRL: low = longint'(enable);
        REG_STATUS: low = longint'(status());
        REG_HITS, REG_REPLAY_LINES, REG_REPLAY_UOPS, REG_CAPTURES, REG_EXITS, REG_REDIRECTS, REG_WEAK_EXITS: begin
          low = counter_low[address] & 64'hFFFFFFFF;
          high = counter_high[address] & 64'hFFFFFFFF;
          return;
        end
        default: low = 0;
      endcase
      high = low;
    endfunction

    // A write made somewhere between the request and the acknowledge; events
    // counted in that window may fall before or after it. INVAL is written
    // only while the block is quiet.
    function void write(int address, logic [31:0] data, longint window_events);
      case (address)
        REG_CTRL: begin
          enable = data[0];
          if (!enable && capture == CAPTURE_FILL) abort_capture();
          if (!enable) capture = CAPTURE_IDLE;
        end
        REG_INVAL: if (data[0]) invalidate_all();
        REG_HITS, REG_REPLAY_LINES, REG_REPLAY_UOPS, REG_CAPTURES, REG_EXITS, REG_REDIRECTS, REG_WEAK_EXITS: begin
          counter_low[address] = longint'(data);
          counter_high[address] = longint'(data) + window_events;
        end
        default: ;
      endcase
    endfunction

    function bit quiet();
      return outputs.size() == 0 && replay == REPLAY_OFF && !deferred;
    endfunction
  endclass

endpackage
