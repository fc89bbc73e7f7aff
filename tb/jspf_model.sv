// ============================================================================
//  jspf_model.sv
//  Reference model of filter, confirm and DFA
// ============================================================================

package jspf_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // table selects
  localparam int TABLE_HASH   = 0;
  localparam int TABLE_LIT    = 1;
  localparam int TABLE_DFA    = 2;
  localparam int TABLE_CLASS  = 3;
  localparam int TABLE_ACCEPT = 4;

  typedef logic [127:0] row_t;

  // hash functions
  function automatic logic [7:0] rotl8(input logic [7:0] value, input int amount);
    logic [15:0] doubled;
    doubled = {value, value};
    return doubled[15 - amount -: 8];
  endfunction

  function automatic logic [7:0] filter_hash(input logic [7:0] x0, input logic [7:0] x1,
                                             input logic [7:0] x2, input logic [7:0] x3);
    return x0 ^ rotl8(x1, 1) ^ rotl8(x2, 3) ^ rotl8(x3, 5);
  endfunction

  function automatic logic [4:0] confirm_hash(input logic [7:0] x0, input logic [7:0] x1,
                                              input logic [7:0] x2, input logic [7:0] x3);
    logic [7:0] folded;
    folded = rotl8(x0, 4) ^ x1 ^ rotl8(x2, 6) ^ rotl8(x3, 2);
    return folded[4:0] ^ {2'b00, folded[7:5]};
  endfunction

  // literal row fields
  function automatic int lit_length(input row_t row);
    return int'(row[67:64]);
  endfunction

  function automatic int lit_rule(input row_t row);
    return int'(row[83:68]);
  endfunction

  function automatic int lit_start(input row_t row);
    return int'(row[91:84]);
  endfunction

  function automatic int lit_replay(input row_t row);
    return int'(row[98:92]);
  endfunction

  function automatic row_t lit_row(input logic [63:0] bytes, input int length, input int rule,
                                   input int start, input int replay);
    row_t row;
    row = '0;
    row[63:0]  = bytes;
    row[67:64] = length[3:0];
    row[83:68] = rule[15:0];
    row[91:84] = start[7:0];
    row[98:92] = replay[6:0];
    return row;
  endfunction

  // ==========================================================================
  //  Table contents as the engine holds them
  // ==========================================================================
  class jspf_tables;
    logic [63:0] hash_rows   [256];
    row_t        lit_rows    [256];
    row_t        dfa_rows    [256];
    logic [63:0] class_rows  [16];
    row_t        accept_rows [2];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (hash_rows[i]) hash_rows[i] = '0;
      foreach (lit_rows[i]) lit_rows[i] = '0;
      foreach (dfa_rows[i]) dfa_rows[i] = '0;
      foreach (class_rows[i]) class_rows[i] = '0;
      foreach (accept_rows[i]) accept_rows[i] = '0;
    endfunction

    function void copy_from(jspf_tables source);
      hash_rows   = source.hash_rows;
      lit_rows    = source.lit_rows;
      dfa_rows    = source.dfa_rows;
      class_rows  = source.class_rows;
      accept_rows = source.accept_rows;
    endfunction

    function int row_count(input int table_select);
      case (table_select)
        TABLE_CLASS:  return 16;
        TABLE_ACCEPT: return 2;
        default:      return 256;
      endcase
    endfunction

    function row_t get_row(input int table_select, input int address);
      case (table_select)
        TABLE_HASH:   return {64'h0, hash_rows[address & 255]};
        TABLE_LIT:    return lit_rows[address & 255];
        TABLE_DFA:    return dfa_rows[address & 255];
        TABLE_CLASS:  return {64'h0, class_rows[address & 15]};
        TABLE_ACCEPT: return accept_rows[address & 1];
        default:      return '0;
      endcase
    endfunction

    // accepted commit, wrapping at 256
    function void commit(input int table_select, input int address, input int count, input row_t data);
      int row;
      for (int index = 0; index <= count; index++) begin
        row = (address + index) & 255;
        case (table_select)
          TABLE_HASH:   hash_rows[row] = data[63:0];
          TABLE_LIT:    lit_rows[row] = data;
          TABLE_DFA:    dfa_rows[row] = data;
          TABLE_CLASS:  class_rows[row & 15] = data[63:0];
          TABLE_ACCEPT: accept_rows[row & 1] = data;
          default:      ;
        endcase
      end
    endfunction

    function int class_of(input logic [7:0] value);
      return int'(class_rows[value[7:4]][4 * value[3:0] +: 4]);
    endfunction

    function int next_state(input int state, input int byte_class);
      return int'(dfa_rows[state & 255][8 * byte_class +: 8]);
    endfunction

    function bit accepting(input int state);
      return accept_rows[(state >> 7) & 1][state & 127];
    endfunction
  endclass

  // ==========================================================================
  //  Expected match records of the accepted beats
  // ==========================================================================
  class jspf_model;
    jspf_tables  tables;

    // open record
    logic [7:0]  ring [128];
    logic [63:0] mask_ring [8];
    int          offset;
    bit          record_open;
    logic [15:0] record_tag;
    longint      record_base;

    // expected multiset
    int unsigned expected [logic [63:0]];
    int unsigned optional [logic [63:0]];
    bit          ignored_tag [logic [15:0]];
    logic [63:0] last_records [$];

    // counts since core reset
    longint unsigned beats;
    longint unsigned candidates;
    longint unsigned confirmed;
    longint unsigned records_expected;
    longint unsigned replayed_bytes;
    longint unsigned history_words;
    bit              counts_defined;
    bit              losing;
    string           protocol_error;

    function new();
      tables = new();
      losing = 0;
      protocol_error = "";
      reset_counts();
      close_record();
    endfunction

    function void reset_counts();
      beats = 0;
      candidates = 0;
      confirmed = 0;
      records_expected = 0;
      replayed_bytes = 0;
      history_words = 0;
      counts_defined = 1;
    endfunction

    function void close_record();
      offset = 0;
      record_open = 0;
      record_tag = '0;
      record_base = 0;
      foreach (ring[i]) ring[i] = 8'h00;
      foreach (mask_ring[i]) mask_ring[i] = '0;
    endfunction

    function logic [7:0] byte_at(input int position);
      if (position < 0) return 8'h00;
      return ring[position & 127];
    endfunction

    // DFA job of one confirmed literal
    function void run_job(input int end_offset, input row_t entry, input logic [15:0] tag);
      int state;
      int distance;
      int literal_start;
      int replay_start;
      int rule;
      logic [63:0] record;
      state = lit_start(entry);
      distance = lit_replay(entry);
      if (distance > 64) distance = 64;
      literal_start = end_offset - lit_length(entry) + 1;
      replay_start = literal_start - distance;
      if (replay_start < 0) replay_start = 0;
      for (int position = replay_start; position <= end_offset; position++) begin
        state = tables.next_state(state, tables.class_of(byte_at(position)));
      end

      // history words by global position, 8 bytes a word
      replayed_bytes += end_offset - replay_start + 1;
      history_words += ((record_base + end_offset) >> 3) - ((record_base + replay_start) >> 3) + 1;
      if (tables.accepting(state) && !ignored_tag.exists(tag)) begin
        rule = lit_rule(entry);
        record = {tag, rule[15:0], end_offset[31:0]};
        if (losing) begin
          if (optional.exists(record)) optional[record]++;
          else optional[record] = 1;
        end
        else begin
          if (expected.exists(record)) expected[record]++;
          else expected[record] = 1;
          records_expected++;
        end
        last_records.push_back(record);
      end
    endfunction

    // filter and confirm at one kept byte
    function void push_byte(input logic [7:0] value, input logic [15:0] tag);
      int          end_offset;
      logic [7:0]  hash;
      logic [4:0]  confirm;
      bit          blocked;
      row_t        entry;
      int          length;
      bit          equal;
      end_offset = offset;
      ring[end_offset & 127] = value;
      hash = filter_hash(byte_at(end_offset), byte_at(end_offset - 1), byte_at(end_offset - 2),
                         byte_at(end_offset - 3));
      confirm = confirm_hash(byte_at(end_offset), byte_at(end_offset - 1), byte_at(end_offset - 2),
                             byte_at(end_offset - 3));
      mask_ring[end_offset & 7] = tables.hash_rows[hash];
      for (int bucket = 0; bucket < 8; bucket++) begin
        blocked = 0;
        for (int k = 0; k < 8; k++) begin
          if (end_offset - k >= 0) blocked |= mask_ring[(end_offset - k) & 7][8 * bucket + k];
        end
        if (!blocked) begin
          candidates++;
          entry = tables.lit_rows[{bucket[2:0], confirm}];
          length = lit_length(entry);
          if (length >= 1 && length <= 8 && end_offset >= length - 1) begin
            equal = 1;
            for (int i = 0; i < length; i++) begin
              if (byte_at(end_offset - i) != entry[8 * i +: 8]) equal = 0;
            end
            if (equal) begin
              confirmed++;
              run_job(end_offset, entry, tag);
            end
          end
        end
      end
      offset++;
    endfunction

    // one accepted input beat
    function void accept_beat(input logic [31:0] data, input logic [3:0] keep, input bit last,
                              input logic [15:0] user);
      bit legal;
      logic [63:0] dropped [$];
      last_records.delete();
      beats++;
      if (!record_open) begin
        close_record();
        record_open = 1;
        record_tag = user;
        record_base = 4 * (longint'(beats) - 1);
      end
      if (user != record_tag && protocol_error == "")
        protocol_error = $sformatf("tuser changed inside a record (%h to %h)", record_tag, user);
      legal = last ? (keep == 4'b0001 || keep == 4'b0011 || keep == 4'b0111 || keep == 4'b1111)
                   : (keep == 4'b1111);
      if (!legal) begin
        ignored_tag[user] = 1;
        counts_defined = 0;
        foreach (expected[record]) begin
          if (record[63:48] == user) dropped.push_back(record);
        end
        foreach (dropped[i]) expected.delete(dropped[i]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (keep[lane]) push_byte(data[8 * lane +: 8], user);
      end
      if (last) record_open = 0;
    endfunction

    // output record, empty string when expected
    function string take(input logic [63:0] record);
      if (ignored_tag.exists(record[63:48])) return "";
      if (expected.exists(record)) begin
        if (expected[record] == 1) expected.delete(record);
        else expected[record]--;
        return "";
      end
      if (optional.exists(record)) begin
        if (optional[record] == 1) optional.delete(record);
        else optional[record]--;
        return "";
      end
      return $sformatf("unexpected or duplicate match record %h (tag %h rule %h offset %0d)",
                       record, record[63:48], record[47:32], record[31:0]);
    endfunction

    function int unsigned missing_count();
      int unsigned total;
      total = 0;
      foreach (expected[record]) total += expected[record];
      return total;
    endfunction

    function string missing_list(input int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (expected[record]) begin
        if (shown < limit) text = {text, $sformatf(" %h", record)};
        shown++;
      end
      return text;
    endfunction

    // Records already in flight may still leave until the synchronizer acts.
    function void core_reset_asserted();
      foreach (expected[record]) begin
        if (optional.exists(record)) optional[record] += expected[record];
        else optional[record] = expected[record];
      end
      expected.delete();
      losing = 1;
    endfunction

    // nothing from before the reset leaves after it
    function void core_reset_released();
      optional.delete();
      expected.delete();
      losing = 0;
      reset_counts();
      close_record();
    endfunction
  endclass

  // ==========================================================================
  //  STATUS.BACKPRESSURE, one step per core_clk edge
  // ==========================================================================
  localparam int FLAG_HISTORY   = 64;
  localparam int FLAG_LOST      = -1;
  localparam int FLAG_UNKNOWN   = 2;
  localparam int FLAG_UNDECIDED = 3;

  // History values are 0, 1, FLAG_UNKNOWN before both resets have been
  // applied, and FLAG_UNDECIDED where the ports do not tell whether a CTRL
  // write was still waiting one core edge before its response.
  class jspf_backpressure;
    // CTRL as the engine holds it
    bit     enable;
    bit     tables_valid;

    int     flag;
    int     flag_after [FLAG_HISTORY];
    longint flag_edge [FLAG_HISTORY];
    longint last_edge;
    bit     core_reset_seen;
    bit     ctl_reset_seen;

    longint refusals;
    longint last_refusal_edge;
    longint last_set_edge;
    longint last_ctrl_edge;
    longint undecided_edges;

    function new();
      enable = 0;
      tables_valid = 0;
      flag = FLAG_UNKNOWN;
      last_edge = 0;
      core_reset_seen = 0;
      ctl_reset_seen = 0;
      refusals = 0;
      last_refusal_edge = -1;
      last_set_edge = -1;
      last_ctrl_edge = -1;
      undecided_edges = 0;
      foreach (flag_edge[i]) begin
        flag_after[i] = FLAG_UNKNOWN;
        flag_edge[i] = -1;
      end
    endfunction

    function void store(input longint edge_number, input int value);
      flag_after[edge_number % FLAG_HISTORY] = value;
      flag_edge[edge_number % FLAG_HISTORY] = edge_number;
    endfunction

    // inputs as held just before the edge
    function void core_edge(input longint edge_number, input bit valid, input bit ready, input bit core_in_reset,
                            input bit ctl_in_reset);
      bit refused;
      if (core_in_reset) core_reset_seen = 1;
      if (ctl_in_reset) begin
        ctl_reset_seen = 1;
        enable = 0;
        tables_valid = 0;
      end
      refused = valid && !ready && enable && tables_valid && !core_in_reset;
      if (refused) begin
        refusals++;
        last_refusal_edge = edge_number;
      end
      if (core_in_reset || ctl_in_reset) flag = 0;
      else if (!(core_reset_seen && ctl_reset_seen)) flag = FLAG_UNKNOWN;
      else if (refused) begin
        if (flag != 1) last_set_edge = edge_number;
        flag = 1;
      end
      last_edge = edge_number;
      store(edge_number, flag);
    endfunction

    // CTRL write answered OKAY, its response raised at a ctl_clk edge and
    // seen one core edge later, so its clears go into the history. The clear
    // one core edge before the response is left out where the write may still
    // have been waiting there, and a flag of 1 at that edge is then undecided.
    function void ctrl_written(input longint edge_number, input logic [31:0] data, input bit executing_before);
      enable = data[0];
      tables_valid = data[1];
      last_ctrl_edge = edge_number;
      if (executing_before || value_after(edge_number - 1) == 0) store(edge_number - 1, 0);
      else begin
        store(edge_number - 1, FLAG_UNDECIDED);
        undecided_edges++;
      end
      store(edge_number, 0);
      if (last_edge == edge_number) flag = 0;
    endfunction

    function void bist_started();
      tables_valid = 0;
    endfunction

    // value held after an edge, FLAG_LOST once it has left the history
    function int value_after(input longint edge_number);
      if (flag_edge[edge_number % FLAG_HISTORY] != edge_number) return FLAG_LOST;
      return flag_after[edge_number % FLAG_HISTORY];
    endfunction
  endclass

endpackage
