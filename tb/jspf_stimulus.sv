// ============================================================================
//  jspf_stimulus.sv
//  Table and stream generators for the testbench
// ============================================================================

package jspf_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import jspf_model_pkg::*;

  typedef struct {
    logic [31:0] data;
    logic [3:0]  keep;
    bit          last;
    logic [15:0] user;
    int          gap;
    int          mark;
  } beat_t;

  // byte plan
  localparam int PLAN_BACKGROUND = 0;
  localparam int PLAN_NOISE      = 1;
  localparam int PLAN_LITERAL    = 2;
  localparam int PLAN_MARKER     = 3;
  localparam int PLAN_PARITY     = 4;
  localparam int PLAN_CLEAN      = 5;

  // byte kinds
  localparam int KIND_ANY    = 0;
  localparam int KIND_NORMAL = 1;
  localparam int KIND_MARKER = 2;
  localparam int KIND_PARITY = 3;

  // ==========================================================================
  //  xorshift64* generator, independent of the simulator's seed
  // ==========================================================================
  class jspf_random;
    logic [63:0] state;

    function new(input longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1) return 0;
      return int'(next() % limit);
    endfunction

    function int between(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit percent(input int chance);
      return below(100) < chance;
    endfunction

    function logic [63:0] word64();
      return {next(), next()};
    endfunction
  endclass

  // ==========================================================================
  //  Common part: record packing and literal rows
  // ==========================================================================
  class jspf_builder;
    jspf_random  random;
    jspf_tables  tables;
    bit          lit_used [256];
    int          next_rule;
    beat_t       beats [$];

    // record under construction
    logic [7:0]  record_bytes [$];
    logic [15:0] record_tag;
    int          record_mark;

    function new(input longint unsigned seed);
      random = new(seed);
      tables = new();
      foreach (lit_used[i]) lit_used[i] = 0;
      next_rule = 1;
    endfunction

    function logic [7:0] previous(input int distance);
      int position;
      position = record_bytes.size() - distance;
      if (position < 0) return 8'h00;
      return record_bytes[position];
    endfunction

    function logic [7:0] hash_base();
      return rotl8(previous(1), 1) ^ rotl8(previous(2), 3) ^ rotl8(previous(3), 5);
    endfunction

    function void begin_record(input logic [15:0] tag, input int mark = 0);
      record_bytes.delete();
      record_tag = tag;
      record_mark = mark;
    endfunction

    // pack the record into beats, tkeep on the last only
    function void end_record(input int gap = 0);
      beat_t beat;
      int count;
      count = record_bytes.size();
      for (int base = 0; base < count; base += 4) begin
        beat.data = '0;
        beat.keep = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (base + lane < count) begin
            beat.data[8 * lane +: 8] = record_bytes[base + lane];
            beat.keep[lane] = 1'b1;
          end
        end
        beat.last = (base + 4 >= count);
        beat.user = record_tag;
        beat.gap = gap;
        beat.mark = record_mark;
        beats.push_back(beat);
      end
    endfunction

    // literal row from the bytes that end at the newest byte
    function void make_literal(input int bucket, input int length, input int start, input int replay);
      logic [63:0] bytes;
      logic [4:0] confirm;
      int end_offset;
      end_offset = record_bytes.size() - 1;
      if (length > end_offset + 1) length = end_offset + 1;
      bytes = '0;
      for (int i = 0; i < length; i++) bytes[8 * i +: 8] = previous(i + 1);
      confirm = confirm_hash(previous(1), previous(2), previous(3), previous(4));
      tables.lit_rows[{bucket[2:0], confirm}] = lit_row(bytes, length, next_rule, start, replay);
      lit_used[{bucket[2:0], confirm}] = 1;
      next_rule++;
    endfunction

    function void push_gap(input int gap);
      foreach (beats[i]) beats[i].gap = gap;
    endfunction
  endclass

  // ==========================================================================
  //  Tables where each bucket fires on its hash range at end offset 0,
  //  with hash-steered stream bytes
  // ==========================================================================
  class jspf_simple_builder extends jspf_builder;
    int hit_base;
    int class_flip;
    int state_base;
    int literal_length;
    int replay_choices [$];
    int start_choices [$];
    int marker_percent;
    int parity_percent;
    int noise_literal_percent;

    // realized plan
    int noise_made;
    int literals_made;
    int plan_misses;
    int marker_misses;

    // even spacing over the whole stream
    longint global_position;
    longint next_literal_position;

    function new(input longint unsigned seed, input int variant);
      super.new(seed);
      if (variant == 0) begin
        hit_base = 8'hC0;
        class_flip = 0;
        state_base = 0;
      end
      else begin
        hit_base = 8'h00;
        class_flip = 15;
        state_base = 130;
      end
      literal_length = 8;
      replay_choices = '{0, 64, 100};
      start_choices = '{state_base, state_base + 2, state_base + 4};
      marker_percent = 2;
      parity_percent = 4;
      noise_literal_percent = 40;
      noise_made = 0;
      literals_made = 0;
      plan_misses = 0;
      marker_misses = 0;
      global_position = 0;
      next_literal_position = 0;
      build_tables();
    endfunction

    function int state_always_accept();
      return state_base + 1;
    endfunction

    function bit is_background(input int hash);
      return ((hash - hit_base) & 255) >= 64;
    endfunction

    function bit is_hit(input int hash, input int bucket);
      return (((hash - hit_base) & 255) >> 3) == bucket;
    endfunction

    function row_t dfa_row_all(input int next);
      row_t row;
      for (int c = 0; c < 16; c++) row[8 * c +: 8] = next[7:0];
      return row;
    endfunction

    function void build_tables();
      logic [63:0] background;
      row_t row;
      int marker_class;
      int parity_class;
      tables.clear();

      // hash rows decided at end offset 0 only
      background = 64'h0101_0101_0101_0101;
      for (int hash = 0; hash < 256; hash++) begin
        tables.hash_rows[hash] = background;
        for (int bucket = 0; bucket < 8; bucket++) begin
          if (is_hit(hash, bucket)) tables.hash_rows[hash][8 * bucket] = 1'b0;
        end
      end

      // byte class is the high nibble, flipped in the second variant
      for (int row_index = 0; row_index < 16; row_index++) begin
        for (int j = 0; j < 16; j++) begin
          tables.class_rows[row_index][4 * j +: 4] = 4'(row_index ^ class_flip);
        end
      end
      marker_class = 15;
      parity_class = 14;

      // DFA for marker seen, parity byte parity, two markers seen
      for (int state = 0; state < 256; state++) tables.dfa_rows[state] = dfa_row_all(state_base);
      row = dfa_row_all(state_base);
      row[8 * marker_class +: 8] = 8'(state_base + 1);
      tables.dfa_rows[state_base] = row;
      tables.dfa_rows[state_base + 1] = dfa_row_all(state_base + 1);
      row = dfa_row_all(state_base + 2);
      row[8 * parity_class +: 8] = 8'(state_base + 3);
      tables.dfa_rows[state_base + 2] = row;
      row = dfa_row_all(state_base + 3);
      row[8 * parity_class +: 8] = 8'(state_base + 2);
      tables.dfa_rows[state_base + 3] = row;
      row = dfa_row_all(state_base + 4);
      row[8 * marker_class +: 8] = 8'(state_base + 5);
      tables.dfa_rows[state_base + 4] = row;
      row = dfa_row_all(state_base + 5);
      row[8 * marker_class +: 8] = 8'(state_base + 6);
      tables.dfa_rows[state_base + 5] = row;
      tables.dfa_rows[state_base + 6] = dfa_row_all(state_base + 6);

      // accept map
      tables.accept_rows[0] = '0;
      tables.accept_rows[1] = '0;
      tables.accept_rows[(state_base + 1) >> 7][(state_base + 1) & 127] = 1'b1;
      tables.accept_rows[(state_base + 3) >> 7][(state_base + 3) & 127] = 1'b1;
      tables.accept_rows[(state_base + 6) >> 7][(state_base + 6) & 127] = 1'b1;

      // bucket 0 literal rows of illegal length
      for (int index = 0; index < 256; index++) tables.lit_rows[index] = '0;
      for (int index = 0; index < 32; index++) begin
        tables.lit_rows[index] = lit_row(64'h0, 9 + (index % 7), 16'hDEAD, state_base + 1, 0);
        lit_used[index] = 1;
      end
    endfunction

    function bit byte_fits(input logic [7:0] value, input int kind);
      int byte_class;
      byte_class = tables.class_of(value);
      case (kind)
        KIND_NORMAL: return byte_class < 14;
        KIND_MARKER: return byte_class == 15;
        KIND_PARITY: return byte_class == 14;
        default:     return 1;
      endcase
    endfunction

    // pick a byte whose hash is in the range asked for
    function bit try_byte(input int bucket, input int kind, input bit need_free_row, output logic [7:0] value);
      logic [7:0] base;
      logic [7:0] option;
      logic [7:0] options [$];
      logic [4:0] confirm;
      bit in_range;
      base = hash_base();
      for (int hash = 0; hash < 256; hash++) begin
        in_range = (bucket < 0) ? is_background(hash) : is_hit(hash, bucket);
        if (in_range) begin
          option = 8'(hash) ^ base;
          if (byte_fits(option, kind)) begin
            if (need_free_row) begin
              confirm = confirm_hash(option, previous(1), previous(2), previous(3));
              if (!lit_used[{bucket[2:0], confirm}]) options.push_back(option);
            end
            else options.push_back(option);
          end
        end
      end
      if (options.size() == 0) return 0;
      value = options[random.below(options.size())];
      return 1;
    endfunction

    function void add_background(input int kind);
      logic [7:0] value;
      if (!try_byte(-1, kind, 0, value)) begin
        marker_misses++;
        void'(try_byte(-1, KIND_ANY, 0, value));
      end
      record_bytes.push_back(value);
    endfunction

    function bit add_noise();
      logic [7:0] value;
      int first;
      int bucket;
      first = random.percent(noise_literal_percent) ? random.between(1, 7) : 0;
      for (int attempt = 0; attempt < 8; attempt++) begin
        bucket = (first + attempt) % 8;
        if (try_byte(bucket, KIND_NORMAL, 0, value)) begin
          record_bytes.push_back(value);
          noise_made++;
          return 1;
        end
      end
      plan_misses++;
      add_background(KIND_NORMAL);
      return 0;
    endfunction

    function bit add_literal(input int start, input int replay);
      logic [7:0] value;
      int first;
      int bucket;
      first = random.between(1, 7);
      for (int attempt = 0; attempt < 7; attempt++) begin
        bucket = 1 + (first - 1 + attempt) % 7;
        if (try_byte(bucket, KIND_NORMAL, 1, value)) begin
          record_bytes.push_back(value);
          make_literal(bucket, literal_length, start, replay);
          literals_made++;
          return 1;
        end
      end
      plan_misses++;
      void'(add_noise());
      return 0;
    endfunction

    function void add_planned(input int plan);
      case (plan)
        PLAN_NOISE:   void'(add_noise());
        PLAN_LITERAL: void'(add_literal(start_choices[random.below(start_choices.size())],
                                        replay_choices[random.below(replay_choices.size())]));
        PLAN_MARKER:  add_background(KIND_MARKER);
        PLAN_PARITY:  add_background(KIND_PARITY);
        PLAN_CLEAN:   add_background(KIND_NORMAL);
        default: begin
          if (random.percent(marker_percent)) add_background(KIND_MARKER);
          else if (random.percent(parity_percent)) add_background(KIND_PARITY);
          else add_background(KIND_NORMAL);
        end
      endcase
      global_position++;
    endfunction

    // candidates evenly spread at rate numerator/denominator per byte,
    // confirmed ones every literal_spacing bytes
    function void add_even_record(input int length, input logic [15:0] tag, input int numerator,
                                  input int denominator, input int literal_spacing, input int mark = 0);
      longint due;
      begin_record(tag, mark);
      for (int position = 0; position < length; position++) begin
        due = ((global_position + 1) * numerator) / denominator - (global_position * numerator) / denominator;
        if (due > 0) begin
          if (literal_spacing > 0 && global_position >= next_literal_position && position >= 7) begin
            next_literal_position += literal_spacing;
            add_planned(PLAN_LITERAL);
          end
          else add_planned(PLAN_NOISE);
        end
        else add_planned(PLAN_BACKGROUND);
      end
      end_record();
    endfunction

    // one plan entry per byte
    function void add_planned_record(input int plan [$], input logic [15:0] tag, input int mark = 0);
      begin_record(tag, mark);
      foreach (plan[i]) add_planned(plan[i]);
      end_record();
    endfunction

    // Record of 256 bytes in which offset p selects HASH row p, with a
    // literal at the first hit row of buckets 1 to 7. Returns the candidates
    // that intact tables give, one for each hit row.
    function int add_row_sweep(input logic [15:0] tag, input int start);
      int hits;
      int bucket;
      hits = 0;
      begin_record(tag);
      for (int row = 0; row < 256; row++) begin
        record_bytes.push_back(8'(row) ^ hash_base());
        if (!is_background(row)) begin
          hits++;
          bucket = ((row - hit_base) & 255) >> 3;
          if (bucket != 0 && ((row - hit_base) & 7) == 0
              && !lit_used[{bucket[2:0], confirm_hash(previous(1), previous(2), previous(3), previous(4))}]) begin
            make_literal(bucket, literal_length, start, 0);
            literals_made++;
          end
        end
        global_position++;
      end
      end_record();
      return hits;
    endfunction
  endclass

  // ==========================================================================
  //  Random tables with literal-derived masks
  // ==========================================================================
  class jspf_random_builder extends jspf_builder;
    int          bucket_kind [8];
    int          bucket_length [8];
    logic [63:0] literal_bytes [$];
    int          literal_lengths [$];
    int          dfa_states [$];
    logic [7:0]  alphabet [$];
    int          simple_hits [8][$];

    function new(input longint unsigned seed);
      super.new(seed);
      build_tables();
    endfunction

    function int random_state();
      return dfa_states[random.below(dfa_states.size())];
    endfunction

    function void build_tables();
      row_t row;
      logic [63:0] bytes;
      int length;
      int bucket;
      logic [7:0] hash;
      logic [4:0] confirm;
      int count;
      tables.clear();

      // alphabet that literals and stream share
      alphabet.delete();
      count = random.between(6, 20);
      for (int i = 0; i < count; i++) alphabet.push_back(8'(random.next()));

      // DFA on a small random state set, every row written
      dfa_states.delete();
      count = random.between(6, 14);
      while (dfa_states.size() < count) begin
        int state;
        bit seen;
        state = random.below(256);
        seen = 0;
        foreach (dfa_states[i]) if (dfa_states[i] == state) seen = 1;
        if (!seen) dfa_states.push_back(state);
      end
      row = '0;
      for (int c = 0; c < 16; c++) row[8 * c +: 8] = 8'(dfa_states[0]);
      for (int state = 0; state < 256; state++) tables.dfa_rows[state] = row;
      foreach (dfa_states[i]) begin
        for (int c = 0; c < 16; c++) row[8 * c +: 8] = 8'(random_state());
        tables.dfa_rows[dfa_states[i]] = row;
      end
      tables.accept_rows[0] = {random.word64(), random.word64()};
      tables.accept_rows[1] = {random.word64(), random.word64()};

      // classes: few in use so the DFA sees runs
      for (int r = 0; r < 16; r++) begin
        for (int j = 0; j < 16; j++) tables.class_rows[r][4 * j +: 4] = 4'(random.below(random.percent(50) ? 4 : 16));
      end

      // bucket roles
      for (int b = 0; b < 8; b++) begin
        int pick;
        pick = random.below(10);
        bucket_kind[b] = (pick < 6) ? 0 : (pick < 9) ? 1 : 2;
        bucket_length[b] = random.between(4, 8);
      end
      bucket_kind[0] = 0;
      bucket_kind[1] = 1;

      // hash rows
      for (int h = 0; h < 256; h++) begin
        logic [63:0] mask;
        mask = '0;
        for (int b = 0; b < 8; b++) begin
          case (bucket_kind[b])
            0: for (int k = 0; k < 8; k++) mask[8 * b + k] = (k <= bucket_length[b] - 4);
            1: mask[8 * b] = 1'b1;
            default: mask[8 * b +: 8] = 8'hFF;
          endcase
        end
        tables.hash_rows[h] = mask;
      end
      for (int b = 0; b < 8; b++) begin
        simple_hits[b].delete();
        if (bucket_kind[b] == 1) begin
          count = random.between(4, 24);
          for (int i = 0; i < count; i++) begin
            hash = 8'(random.below(256));
            tables.hash_rows[hash][8 * b] = 1'b0;
            simple_hits[b].push_back(hash);
          end
        end
      end

      // stray clear bits
      count = random.between(0, 12);
      for (int i = 0; i < count; i++) tables.hash_rows[random.below(256)][random.below(64)] = 1'b0;

      // literal rows: background junk first
      for (int index = 0; index < 256; index++) begin
        bytes = random.word64();
        case (random.below(4))
          0: length = 0;
          1: length = random.between(9, 15);
          default: length = random.between(1, 8);
        endcase
        tables.lit_rows[index] = lit_row(bytes, length, random.below(65536), random_state(), random.below(128));
        lit_used[index] = 0;
      end

      // short literals of alphabet bytes in single-offset buckets
      for (int b = 0; b < 8; b++) begin
        if (bucket_kind[b] == 1) begin
          for (int c = 0; c < 32; c++) begin
            if (random.percent(60)) begin
              bytes = '0;
              length = random.between(1, 3);
              for (int i = 0; i < length; i++) bytes[8 * i +: 8] = alphabet[random.below(alphabet.size())];
              tables.lit_rows[{b[2:0], c[4:0]}] = lit_row(bytes, length, next_rule, random_state(), random.below(128));
              next_rule++;
            end
          end
        end
      end

      // literal-derived buckets
      literal_bytes.delete();
      literal_lengths.delete();
      for (int b = 0; b < 8; b++) begin
        if (bucket_kind[b] == 0) begin
          count = random.between(2, 8);
          for (int n = 0; n < count; n++) begin
            length = random.between(bucket_length[b], 8);
            bytes = '0;
            for (int i = 0; i < length; i++) begin
              bytes[8 * i +: 8] = random.percent(70) ? alphabet[random.below(alphabet.size())] : 8'(random.next());
            end
            confirm = confirm_hash(bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]);
            if (!lit_used[{b[2:0], confirm}]) begin
              lit_used[{b[2:0], confirm}] = 1;
              tables.lit_rows[{b[2:0], confirm}] = lit_row(bytes, length, next_rule, random_state(),
                                                          random.percent(30) ? random.between(65, 127) : random.below(65));
              next_rule++;
              for (int k = 0; k <= bucket_length[b] - 4; k++) begin
                hash = filter_hash(bytes[8 * k +: 8], bytes[8 * (k + 1) +: 8], bytes[8 * (k + 2) +: 8], bytes[8 * (k + 3) +: 8]);
                tables.hash_rows[hash][8 * b + k] = 1'b0;
              end
              literal_bytes.push_back(bytes);
              literal_lengths.push_back(length);
            end
          end
        end
      end
    endfunction

    // alphabet runs, random bytes and spoiled literals
    function void add_random_record(input int length, input logic [15:0] tag, input int mark = 0);
      int choice;
      int pick;
      int literal_length;
      begin_record(tag, mark);
      while (record_bytes.size() < length) begin
        choice = random.below(100);
        if (choice < 12 && literal_bytes.size() > 0) begin
          pick = random.below(literal_bytes.size());
          literal_length = literal_lengths[pick];
          for (int i = literal_length - 1; i >= 0; i--) begin
            if (record_bytes.size() < length) begin
              if (random.percent(4)) record_bytes.push_back(8'(random.next()));
              else record_bytes.push_back(literal_bytes[pick][8 * i +: 8]);
            end
          end
        end
        else if (choice < 70) record_bytes.push_back(alphabet[random.below(alphabet.size())]);
        else record_bytes.push_back(8'(random.next()));
      end
      end_record();
    endfunction
  endclass

  // ==========================================================================
  //  Tables built from literals, with an accepting sink DFA
  // ==========================================================================
  localparam int SINK_STATE = 9;

  class jspf_literal_builder extends jspf_builder;
    logic [63:0] literal_bytes [$];
    int          literal_lengths [$];
    int          literal_buckets [$];
    int          literal_rules [$];
    logic [63:0] planted [$];

    function new(input longint unsigned seed);
      super.new(seed);
    endfunction

    // every state goes to the accepting sink
    function void set_sink_dfa();
      row_t row;
      for (int c = 0; c < 16; c++) row[8 * c +: 8] = 8'(SINK_STATE);
      for (int state = 0; state < 256; state++) tables.dfa_rows[state] = row;
      foreach (tables.class_rows[i]) tables.class_rows[i] = '0;
      tables.accept_rows[0] = '0;
      tables.accept_rows[1] = '0;
      tables.accept_rows[0][SINK_STATE] = 1'b1;
    endfunction

    // Masks as tight as the candidate rule allows: bucket b has literals of
    // minimum[b] to 8 bytes and blocks every end offset past its shortest.
    function void build_tight(input int minimum [8], input int count_low, input int count_high,
                              input int replay_mode);
      bit          used [256];
      logic [63:0] bytes;
      logic [4:0]  confirm;
      logic [7:0]  hash;
      int          length;
      int          count;
      int          replay;
      tables.clear();
      set_sink_dfa();
      literal_bytes.delete();
      literal_lengths.delete();
      literal_buckets.delete();
      literal_rules.delete();
      foreach (used[i]) used[i] = 0;
      for (int h = 0; h < 256; h++) tables.hash_rows[h] = '1;
      for (int b = 0; b < 8; b++) begin
        for (int k = minimum[b] - 3; k < 8; k++) begin
          for (int h = 0; h < 256; h++) tables.hash_rows[h][8 * b + k] = 1'b0;
        end
        count = random.between(count_low, count_high);
        for (int n = 0; n < count; n++) begin
          length = (n == 0) ? minimum[b] : random.between(minimum[b], 8);
          bytes = '0;
          for (int i = 0; i < length; i++) bytes[8 * i +: 8] = 8'(random.next());
          confirm = confirm_hash(bytes[7:0], bytes[15:8], bytes[23:16], bytes[31:24]);
          if (!used[{b[2:0], confirm}]) begin
            used[{b[2:0], confirm}] = 1;
            case (replay_mode)
              0:       replay = 0;
              1:       replay = random.percent(50) ? 0 : 64;
              3:       replay = 64;
              default: replay = random.below(128);
            endcase
            tables.lit_rows[{b[2:0], confirm}] = lit_row(bytes, length, 16'h100 + literal_bytes.size(), SINK_STATE,
                                                        replay);
            for (int k = 0; k <= length - 4; k++) begin
              hash = filter_hash(bytes[8 * k +: 8], bytes[8 * (k + 1) +: 8], bytes[8 * (k + 2) +: 8],
                                 bytes[8 * (k + 3) +: 8]);
              tables.hash_rows[hash][8 * b + k] = 1'b0;
            end
            literal_rules.push_back(16'h100 + literal_bytes.size());
            literal_bytes.push_back(bytes);
            literal_lengths.push_back(length);
            literal_buckets.push_back(b);
          end
        end
      end
    endfunction

    // A bucket that fires only where a later commit clears its hash rows
    function void close_bucket(input int bucket);
      for (int l = literal_bytes.size() - 1; l >= 0; l--) begin
        if (literal_buckets[l] == bucket) begin
          literal_bytes.delete(l);
          literal_lengths.delete(l);
          literal_buckets.delete(l);
          literal_rules.delete(l);
        end
      end
      for (int h = 0; h < 256; h++) tables.hash_rows[h][8 * bucket +: 8] = 8'h01;
      for (int c = 0; c < 32; c++) tables.lit_rows[{3'(bucket), 5'(c)}] = '0;
    endfunction

    // Mask bits set at random at every end offset, and 1- and 2-byte
    // literals of a 4-byte alphabet, so that candidates show as records
    function void build_dense(input int percent, ref logic [7:0] alphabet [4]);
      logic [63:0] bytes;
      int          length;
      tables.clear();
      set_sink_dfa();
      foreach (alphabet[i]) alphabet[i] = 8'(random.next());
      for (int h = 0; h < 256; h++) begin
        for (int bit_index = 0; bit_index < 64; bit_index++) tables.hash_rows[h][bit_index] = random.percent(percent);
      end
      for (int row = 0; row < 256; row++) begin
        length = random.between(1, 2);
        bytes = '0;
        for (int i = 0; i < length; i++) bytes[8 * i +: 8] = alphabet[random.below(4)];
        tables.lit_rows[row] = lit_row(bytes, length, 16'h2000 + row, SINK_STATE, random.below(10));
      end
    endfunction

    // literal bytes in stream order, oldest first
    function void push_literal(input int pick);
      for (int i = literal_lengths[pick] - 1; i >= 0; i--) record_bytes.push_back(literal_bytes[pick][8 * i +: 8]);
    endfunction

    function void push_random(input int count);
      repeat (count) record_bytes.push_back(8'(random.next()));
    endfunction

    // literal whose match record must arrive
    function void plant(input int pick);
      int end_offset;
      push_literal(pick);
      end_offset = record_bytes.size() - 1;
      planted.push_back({record_tag, 16'(literal_rules[pick]), 32'(end_offset)});
    endfunction

    function int pick_length(input int length);
      int pick;
      do pick = random.below(literal_bytes.size());
      while (literal_lengths[pick] != length);
      return pick;
    endfunction
  endclass

endpackage
