module bmtx_port_sched
  import bmtx_port_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        rate_want,
  output logic        rate_sel,
  output logic        rate_busy,
  input  logic [6:0]  skid_landed,
  input  logic [6:0]  skid_issued_next,
  input  logic [6:0]  skid_landing,
  input  logic [6:0]  skid_reading,
  input  logic [71:0] skid_view,
  output logic [6:0]  cursor,
  output logic        read_request,
  output logic [5:0]  read_entry,
  output plan_t       plan
);

  localparam logic [1:0] PHASE_NONE = 2'd0;
  localparam logic [1:0] PHASE_DATA = 2'd1;
  localparam logic [1:0] PHASE_TAIL = 2'd2;

  typedef struct packed {
    logic       here;
    logic       open;
    logic [2:0] word;
    logic [2:0] pending;
    logic [2:0] deficit;
  } gap_t;

  // kinds of beat after which a frame can start
  localparam int BEAT_END_FIRST = 0;
  localparam int BEAT_END_SECOND = 1;
  localparam int BEAT_TAIL = 2;
  localparam int BEAT_IDLE = 3;

  // payload read choices
  localparam int READ_QUIET = 0;
  localparam int READ_CANDIDATE = 1;
  localparam int READ_START = 2;

  localparam logic [1:0] RATE_RUN = 2'd0;
  localparam logic [1:0] RATE_STOP = 2'd1;
  localparam logic [1:0] RATE_DRAIN = 2'd2;
  localparam logic [1:0] RATE_HOLD = 2'd3;

  logic        reset_n;

  // frame machine state
  logic [6:0]  cursor_entry;
  logic [5:0]  cursor_byte;
  logic [1:0]  phase;
  logic        first_beat;
  logic [13:0] frame_length;
  logic        frame_short;
  logic [7:0]  pad_limit;
  logic [6:0]  tail_position;
  logic        tail_fcs;
  logic [1:0]  tail_kind;
  logic [13:0] tail_length;
  logic        tail_padded;
  logic        gap_pending;
  logic [2:0]  gap_word;
  logic [2:0]  deficit;
  logic        discard;

  // skid entries from the cursor on, and which of them have landed, land in
  // the next cycle or the one after, or have been passed by the lookahead
  logic [7:0]  info [5];
  logic [5:0]  present;
  logic [5:0]  landing;
  logic [5:0]  reading;
  logic [5:0]  issued;

  // window slots of the entries from the cursor on
  logic [3:0]  loaded;
  logic [3:0]  fresh;
  logic [3:0]  fresh_next_beat;

  // rate change
  logic [1:0]  rate_state;
  logic [3:0]  rate_count;

  // next frame seen from each place it can begin
  logic [2:0]  view_relative [5];
  logic [5:0]  view_byte [5];
  logic [4:0]  view_first_end;
  logic [4:0]  view_ready_present;
  logic [4:0]  view_ready_issued;
  logic [4:0]  view_in_time [5];
  take_t       view_head [5][4];
  logic [3:0]  held;

  // a start at each place and word
  logic [4:0]  start_fits [5];
  logic [4:0]  start_feasible [5];
  logic [4:0]  start_reads [5];
  logic [1:0]  start_read [5][5];
  logic [4:0]  start_advance [5][5];
  logic [5:0]  start_byte [5][5];
  logic [7:0]  start_end_info [5][5];
  logic [5:0]  start_high [5][5];
  logic [5:0]  start_rotate [5][5];
  logic [7:0]  start_limit [5][5];

  // terminate candidates
  logic [6:0]  pad_room;
  logic        padded0;
  logic        padded1;
  logic [2:0]  under_words;
  logic [6:0]  shift_pad;
  logic [6:0]  shift_end0;
  logic [6:0]  shift_end1;
  logic [6:0]  shift_tail;
  logic [6:0]  reach_pad;
  logic [6:0]  reach_end0;
  logic [6:0]  reach_end1;
  logic [6:0]  reach_tail;
  gap_t        gap_restart;
  gap_t        gap_underrun;
  gap_t        gap_pad;
  gap_t        gap_end0;
  gap_t        gap_end1;
  gap_t        gap_tail;

  // a start after each kind of beat
  logic [4:0]  beat_place [4];
  logic [3:0]  beat_here;
  logic [2:0]  beat_word [4];
  logic [2:0]  beat_relative [4];
  logic [5:0]  beat_byte [4];
  logic [3:0]  beat_first_end;
  logic [3:0]  beat_fits;
  logic [3:0]  beat_go;
  logic [3:0]  beat_reads;
  logic [1:0]  beat_read [4];
  logic [4:0]  beat_advance [4];
  logic [5:0]  beat_byte_next [4];
  take_t       beat_take [4];
  logic [7:0]  beat_end_info [4];
  logic [5:0]  beat_high [4];
  logic [5:0]  beat_rotate [4];
  logic [7:0]  beat_limit [4];

  // running frame
  logic        in_data;
  logic        in_tail;
  logic        in_none;
  logic        under_beat;
  logic        end_beat;
  logic        mid_beat;
  logic [3:0]  beat_is;
  logic        first_end_here;
  logic        first_runs;
  logic        ended_first;
  logic        ended_second;
  logic        uses_second;
  logic        x_underrun;
  logic        x_data;
  logic [3:0]  x_need;
  logic [5:0]  end_count;
  logic        total_short;
  logic [6:0]  pad_end;
  logic [13:0] length_end0;
  logic [13:0] length_end1;
  logic [13:0] end_length;
  logic [7:0]  end_info;

  // terminate
  gap_t        quiet_gap;
  logic        quiet_here;
  logic [6:0]  quiet_position;
  logic        restart_end;
  gap_t        term_gap;
  logic        term_here;
  logic        term_closes;
  logic [6:0]  term_position;
  logic        term_error;
  logic [1:0]  end_kind;
  logic [13:0] term_length;
  logic        term_padded;
  logic        slot_open;

  // start of the next frame
  logic        allow_start;
  logic        candidate;
  logic        start;
  logic [2:0]  next_relative;
  logic [5:0]  next_byte;
  logic        next_first_end;
  logic [6:0]  next_entry;
  logic [2:0]  start_word;
  logic        start_reads_any;
  logic [1:0]  start_read_offset;
  logic [4:0]  start_step;
  logic [5:0]  start_byte_next;
  take_t       y_take;
  logic [7:0]  y_end_info;
  logic [5:0]  y_high;
  logic [5:0]  y_rotate;
  logic [7:0]  y_limit;
  logic [5:0]  head_low;

  // payload read
  logic [3:0]  prefetch;
  logic [3:0]  ahead;
  logic        waiting;
  logic        discard_end;
  logic [2:0]  head_entry;
  logic        head_missing;
  logic        head_prefetch_quiet;
  logic        head_prefetch_start;
  logic        refresh;
  logic [2:0]  read_choice [3];
  logic [5:0]  read_choice_entry [3];
  logic [3:0]  read_choice_at [3];
  logic [1:0]  read_pick;

  // next state
  logic        clear;
  logic [4:0]  quiet_advance;
  logic [5:0]  quiet_byte;
  logic [5:0]  cursor_byte_next;
  logic [1:0]  phase_next;
  logic        first_beat_next;
  logic [13:0] frame_length_next;
  logic        frame_short_next;
  logic [7:0]  pad_limit_next;
  logic [6:0]  tail_position_next;
  logic        tail_fcs_next;
  logic [1:0]  tail_kind_next;
  logic [13:0] tail_length_next;
  logic        tail_padded_next;
  logic        gap_pending_next;
  logic [2:0]  gap_word_next;
  logic [2:0]  deficit_next;
  logic        discard_next;
  plan_t       plan_next;
  logic [6:0]  step_entry [2];
  logic [5:0]  step_present [2];
  logic [5:0]  step_landing [2];
  logic [5:0]  step_reading [2];
  logic [5:0]  step_issued [2];
  logic [3:0]  step_loaded [3];
  logic [3:0]  step_fresh [3];
  logic [3:0]  step_fresh_next_beat [3];
  logic [7:0]  step_info [2][5];
  logic [6:0]  done_ahead [5];
  logic [6:0]  landing_ahead [5];
  logic [6:0]  reading_ahead [5];
  logic [6:0]  issued_ahead [5];

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return {2'b0, bits[0]} + {2'b0, bits[1]} + {2'b0, bits[2]} + {2'b0, bits[3]};
  endfunction

  function automatic logic [1:0] lowest(input logic [2:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end else if (bits[1]) begin
      return 2'd1;
    end else if (bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [5:0] rotation(input logic [5:0] low, input logic [5:0] first);
    logic [6:0] difference;
    difference = {1'b0, low} + 7'd40 - {1'b0, first};
    return (difference >= 7'd40) ? 6'(difference - 7'd40) : difference[5:0];
  endfunction

  // Gap rule after a terminate, given the terminate position plus 4. The next
  // start is the word after the one that holds that byte, or one word later when
  // the deficit idle count would pass 7.
  function automatic gap_t gap_after(input logic [6:0] shifted, input logic [2:0] deficit_in);
    logic [3:0] sum;
    logic [3:0] earliest;
    gap_t       result;
    sum = {1'b0, deficit_in} + {1'b0, shifted[2:0]};
    earliest = shifted[6:3] + 4'd1 + {3'b0, sum[3]};
    result.deficit = sum[2:0];
    result.here = (shifted >= 7'd4) && (shifted < 7'd44);
    result.open = earliest < 4'd5;
    result.word = earliest[2:0];
    result.pending = 3'(earliest - 4'd5);
    return result;
  endfunction

  // A start after a terminate needs the word that the gap rule gives to be in
  // this beat and to have a go. That word follows the one that holds the
  // terminate position plus 4 plus the deficit idle count (reach).
  function automatic logic start_at(input logic [6:0] reach, input logic here, input logic [4:0] go);
    logic found;
    found = 1'b0;
    for (int w = 1; w < 5; w++) begin
      found = found || ((reach[6:3] == 4'(w - 1)) && go[w]);
    end
    return here && found;
  endfunction

  function automatic logic has_end(input logic [5:0] offset);
    return offset != 6'd63;
  endfunction

  // the next frame starts in the entry after this end
  function automatic logic skips(input logic rest_empty, input logic [5:0] offset);
    return rest_empty || (offset == 6'd39);
  endfunction

  function automatic logic [5:0] after_end(input logic [7:0] entry);
    return skips(entry[7], entry[5:0]) ? 6'd0 : 6'(entry[5:0] + 6'd1);
  endfunction

  function automatic logic [4:0] one_hot(input logic [2:0] value);
    return 5'b00001 << value;
  endfunction

  assign cursor = cursor_entry;
  assign rate_busy = (rate_state != RATE_RUN) || (rate_want != rate_sel);

  // rst_n comes late in the cycle from the synchronizer at the top, so it is
  // registered before it fans out to the frame machine
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // next frame at the cursor, then after an end in the first and in the
  // second entry, each without and with the rest empty
  always_comb begin
    view_relative[0] = 3'd0;
    view_byte[0] = cursor_byte;
    view_relative[1] = 3'd0;
    view_byte[1] = 6'(info[0][5:0] + 6'd1);
    view_relative[2] = 3'd1;
    view_byte[2] = 6'd0;
    view_relative[3] = 3'd1;
    view_byte[3] = 6'(info[1][5:0] + 6'd1);
    view_relative[4] = 3'd2;
    view_byte[4] = 6'd0;
    for (int a = 0; a < 5; a++) begin
      view_first_end[a] = has_end(info[view_relative[a]][5:0]) && (info[view_relative[a]][5:0] >= view_byte[a]);
      view_ready_present[a] = present[view_relative[a]+3]
                              || (present[view_relative[a]] && view_first_end[a])
                              || (present[view_relative[a]+1] && has_end(info[view_relative[a]+1][5:0]))
                              || (present[view_relative[a]+2] && has_end(info[view_relative[a]+2][5:0]));
      view_ready_issued[a] = issued[view_relative[a]+3];
      // A start on issued entries needs its fourth entry in the view two beats
      // before the beat that first needs it. Entries read in one word land
      // together, so an earlier entry can still be on its way when the fourth
      // is issued, and the entries written after it may come a cycle apart.
      for (int w = 0; w < 5; w++) begin
        logic [6:0] head_end;
        head_end = {1'b0, view_byte[a]} + 7'(32 - 8 * w);
        if (head_end > 7'd40) begin
          view_in_time[a][w] = present[view_relative[a]+3];
        end else if (head_end != 7'd0) begin
          view_in_time[a][w] = landing[view_relative[a]+3];
        end else begin
          view_in_time[a][w] = reading[view_relative[a]+3];
        end
      end
      for (int w = 0; w < 4; w++) begin
        view_head[a][w] = take_bytes(info[view_relative[a]][5:0], info[view_relative[a]+1][5:0], present[view_relative[a]],
                                     present[view_relative[a]+1], view_byte[a], 6'(32 - 8 * w));
      end
    end
    held[0] = 1'b0;
    for (int k = 1; k < 4; k++) begin
      held[k] = (has_end(info[k-1][5:0]) && skips(info[k-1][7], info[k-1][5:0])) || (has_end(info[k][5:0]) && !skips(info[k][7], info[k][5:0]));
      held[k] = held[k] && present[k] && !(has_end(info[k-1][5:0]) && !skips(info[k-1][7], info[k-1][5:0]));
    end
  end

  // a start at every place and word, worked out in full
  always_comb begin
    for (int a = 0; a < 5; a++) begin
      logic [3:0] frame_need;
      // places 1 to 4 follow an end in the beat, which still reads its own entries
      frame_need = '0;
      if (a != 0) begin
        frame_need[0] = !(loaded[0] && (fresh[0] || !first_beat));
      end
      if (a >= 3) begin
        frame_need[1] = !loaded[1];
      end
      for (int w = 0; w < 5; w++) begin
        take_t      take;
        logic [3:0] now_need;
        logic [3:0] all_need;
        logic [2:0] end_relative;
        logic [7:0] end_entry;
        take = view_head[a][w % 4];
        now_need = frame_need;
        all_need = frame_need;
        if (w != 4) begin
          now_need[view_relative[a][1:0]] = now_need[view_relative[a][1:0]] || !fresh[view_relative[a][1:0]];
          now_need[2'(view_relative[a] + 3'd1)] = now_need[2'(view_relative[a] + 3'd1)]
                                                  || (take.use_next && !loaded[2'(view_relative[a] + 3'd1)]);
          all_need = now_need;
        end else begin
          all_need[view_relative[a][1:0]] = all_need[view_relative[a][1:0]] || !fresh_next_beat[view_relative[a][1:0]];
          all_need[2'(view_relative[a] + 3'd1)] = all_need[2'(view_relative[a] + 3'd1)]
                                                  || ((view_byte[a] != 6'd0) && !loaded[2'(view_relative[a] + 3'd1)]
                                                      && !view_first_end[a]);
        end
        start_fits[a][w] = !take.underrun;
        start_feasible[a][w] = (count4(now_need) <= 3'd1) && (count4(all_need) <= 3'd2);
        start_reads[a][w] = all_need != 4'd0;
        start_read[a][w] = lowest(all_need[2:0]);
        end_relative = view_relative[a] + {2'b0, take.end_in_next};
        end_entry = info[end_relative];
        start_end_info[a][w] = end_entry;
        start_high[a][w] = 6'(8 * w + 8) + take.count;
        start_rotate[a][w] = rotation(6'(8 * w + 8), view_byte[a]);
        // a head that does not end takes all of its space, so the limit of the
        // frame only depends on the entry that the next beat starts in
        if ((w != 4) && take.next_entry) begin
          start_limit[a][w] = 8'd19 + {2'b0, view_byte[a]};
        end else begin
          start_limit[a][w] = 8'd59 + {2'b0, view_byte[a]};
        end
        if (w == 4) begin
          start_advance[a][w] = one_hot(view_relative[a]);
          start_byte[a][w] = view_byte[a];
        end else if (take.ended) begin
          start_advance[a][w] = one_hot(end_relative + {2'b0, skips(end_entry[7], end_entry[5:0])});
          start_byte[a][w] = after_end(end_entry);
        end else begin
          start_advance[a][w] = one_hot(view_relative[a] + {2'b0, take.next_entry});
          start_byte[a][w] = take.next_byte;
        end
      end
    end
  end

  // terminate candidates, as the terminate position plus 4, and that plus the
  // deficit idle count, whose word is the start word
  always_comb begin
    pad_room = 7'd60 - frame_length[6:0];
    padded0 = frame_short && ({2'b0, info[0][5:0]} < pad_limit);
    padded1 = frame_short && (pad_limit >= 8'd40) && ({2'b0, info[1][5:0]} < 8'(pad_limit - 8'd40));
    under_words = present[0] ? 3'(7'(7'd40 - {1'b0, cursor_byte}) >> 3) : 3'd0;
    shift_pad = 7'd68 - frame_length[6:0];
    shift_end0 = {1'b0, info[0][5:0]} + 7'(7'd9 - {1'b0, cursor_byte});
    shift_end1 = {1'b0, info[1][5:0]} + 7'(7'd49 - {1'b0, cursor_byte});
    shift_tail = tail_position + 7'd4;
    reach_pad = 7'(7'd68 + {4'b0, deficit} - frame_length[6:0]);
    reach_end0 = {1'b0, info[0][5:0]} + 7'(7'd9 + {4'b0, deficit} - {1'b0, cursor_byte});
    reach_end1 = {1'b0, info[1][5:0]} + 7'(7'd49 + {4'b0, deficit} - {1'b0, cursor_byte});
    reach_tail = tail_position + 7'(7'd4 + {4'b0, deficit});
    gap_restart = gap_after(7'd12, deficit);
    gap_underrun = gap_after({1'b0, under_words, 3'b0} + 7'd12, deficit);
    gap_pad = gap_after(shift_pad, deficit);
    gap_end0 = gap_after(shift_end0, deficit);
    gap_end1 = gap_after(shift_end1, deficit);
    gap_tail = gap_after(shift_tail, deficit);
  end

  // Each kind of beat that can let a frame start (an end in the first or the
  // second entry, a tail, an idle beat) decides its start here, before the
  // running frame tells which kind this beat is.
  always_comb begin
    beat_place[BEAT_END_FIRST] = skips(info[0][7], info[0][5:0]) ? 5'b00100 : 5'b00010;
    beat_here[BEAT_END_FIRST] = 1'b1;
    beat_place[BEAT_END_SECOND] = skips(info[1][7], info[1][5:0]) ? 5'b10000 : 5'b01000;
    beat_here[BEAT_END_SECOND] = 1'b1;
    beat_place[BEAT_TAIL] = 5'b00001;
    beat_here[BEAT_TAIL] = tail_position < 7'd40;
    beat_place[BEAT_IDLE] = 5'b00001;
    // An idle beat that holds a start word put off from the terminate's beat
    // counts issued entries as that beat did, so a frame that was ready there
    // does not lose its start word while its fourth entry is still in flight.
    beat_here[BEAT_IDLE] = gap_pending;
    beat_word[BEAT_END_FIRST] = padded0 ? gap_pad.word : gap_end0.word;
    beat_word[BEAT_END_SECOND] = padded1 ? gap_pad.word : gap_end1.word;
    beat_word[BEAT_TAIL] = gap_tail.word;
    beat_word[BEAT_IDLE] = gap_pending ? gap_word : 3'd0;
    for (int c = 0; c < 4; c++) begin
      logic [4:0] place_fits;
      logic [4:0] place_go;
      logic [4:0] ready;
      ready = '0;
      place_fits = '0;
      place_go = '0;
      beat_relative[c] = '0;
      beat_byte[c] = '0;
      beat_first_end[c] = 1'b0;
      for (int a = 0; a < 5; a++) begin
        if (beat_place[c][a]) begin
          ready = ready | {5{view_ready_present[a]}} | ({5{beat_here[c] & view_ready_issued[a]}} & view_in_time[a]);
          place_fits = place_fits | start_fits[a];
          place_go = place_go | (start_fits[a] & start_feasible[a]);
          beat_relative[c] = beat_relative[c] | view_relative[a];
          beat_byte[c] = beat_byte[c] | view_byte[a];
          beat_first_end[c] = beat_first_end[c] | view_first_end[a];
        end
      end
      place_fits = place_fits & ready;
      place_go = place_go & ready;
      case (c)
        BEAT_END_FIRST: begin
          beat_fits[c] = padded0 ? start_at(reach_pad, gap_pad.here, place_fits) : start_at(reach_end0, gap_end0.here, place_fits);
          beat_go[c] = padded0 ? start_at(reach_pad, gap_pad.here, place_go) : start_at(reach_end0, gap_end0.here, place_go);
        end
        BEAT_END_SECOND: begin
          beat_fits[c] = padded1 ? start_at(reach_pad, gap_pad.here, place_fits) : start_at(reach_end1, gap_end1.here, place_fits);
          beat_go[c] = padded1 ? start_at(reach_pad, gap_pad.here, place_go) : start_at(reach_end1, gap_end1.here, place_go);
        end
        BEAT_TAIL: begin
          beat_fits[c] = beat_here[c] && start_at(reach_tail, gap_tail.here, place_fits);
          beat_go[c] = beat_here[c] && start_at(reach_tail, gap_tail.here, place_go);
        end
        default: begin
          beat_fits[c] = place_fits[beat_word[c]];
          beat_go[c] = place_go[beat_word[c]];
        end
      endcase

      // what the start does at the word it takes
      beat_reads[c] = 1'b0;
      beat_read[c] = '0;
      beat_advance[c] = '0;
      beat_byte_next[c] = '0;
      beat_take[c] = '0;
      beat_end_info[c] = '0;
      beat_high[c] = '0;
      beat_rotate[c] = '0;
      beat_limit[c] = '0;
      for (int a = 0; a < 5; a++) begin
        for (int w = 0; w < 5; w++) begin
          if (beat_place[c][a] && (beat_word[c] == 3'(w))) begin
            beat_reads[c] = beat_reads[c] | start_reads[a][w];
            beat_read[c] = beat_read[c] | start_read[a][w];
            beat_advance[c] = beat_advance[c] | start_advance[a][w];
            beat_byte_next[c] = beat_byte_next[c] | start_byte[a][w];
            beat_take[c] = beat_take[c] | view_head[a][w % 4];
            beat_end_info[c] = beat_end_info[c] | start_end_info[a][w];
            beat_high[c] = beat_high[c] | start_high[a][w];
            beat_rotate[c] = beat_rotate[c] | start_rotate[a][w];
            beat_limit[c] = beat_limit[c] | start_limit[a][w];
          end
        end
      end
    end
  end

  // The running frame tells the kind of this beat. Restart arrives late from
  // the top, so the beat is worked out without it first and restart then
  // overrides the result.
  always_comb begin
    in_data = phase == PHASE_DATA;
    in_tail = phase == PHASE_TAIL;
    in_none = phase == PHASE_NONE;

    // bytes of the running frame, at most a beat from the cursor on
    first_end_here = has_end(info[0][5:0]) && (info[0][5:0] >= cursor_byte);
    first_runs = first_end_here || (cursor_byte == 6'd0) || (cursor_byte > 6'd40);
    ended_first = present[0] && first_end_here && ({1'b0, info[0][5:0]} < ({1'b0, cursor_byte} + 7'd40));
    ended_second = present[0] && !first_runs && present[1] && has_end(info[1][5:0]) && (info[1][5:0] < cursor_byte);
    uses_second = present[0] && !first_runs && present[1];
    x_underrun = !present[0] || (!first_runs && !present[1]);
    under_beat = in_data && x_underrun;
    end_beat = in_data && (ended_first || ended_second);
    mid_beat = in_data && !x_underrun && !ended_first && !ended_second;
    beat_is[BEAT_END_FIRST] = in_data && ended_first;
    beat_is[BEAT_END_SECOND] = in_data && ended_second;
    beat_is[BEAT_TAIL] = in_tail;
    beat_is[BEAT_IDLE] = in_none;
    x_data = (under_beat && (under_words != 3'd0)) || end_beat || mid_beat;
    x_need[0] = x_data && !(loaded[0] && (fresh[0] || !first_beat));
    x_need[1] = (end_beat || mid_beat) && uses_second && !loaded[1];
    x_need[3:2] = 2'b00;

    // length of a frame that ends here
    end_count = ended_second ? 6'(shift_end1 - 7'd8) : 6'(shift_end0 - 7'd8);
    total_short = ended_second ? padded1 : padded0;
    pad_end = total_short ? pad_room : {1'b0, end_count};
    length_end0 = frame_length + {7'b0, shift_end0} - 14'd4;
    length_end1 = frame_length + {7'b0, shift_end1} - 14'd4;
    if (total_short) begin
      end_length = 14'd64;
    end else begin
      end_length = ended_second ? length_end1 : length_end0;
    end
    end_info = ended_second ? info[1] : info[0];

    // terminate
    if (under_beat) begin
      quiet_gap = gap_underrun;
      quiet_position = {1'b0, under_words, 3'b0} + 7'd8;
    end else if (end_beat) begin
      if (ended_second) begin
        quiet_gap = padded1 ? gap_pad : gap_end1;
      end else begin
        quiet_gap = padded0 ? gap_pad : gap_end0;
      end
      quiet_position = pad_end + 7'd4;
    end else begin
      quiet_gap = gap_tail;
      quiet_position = tail_position;
    end
    quiet_here = under_beat || end_beat || (in_tail && (tail_position < 7'd40));
    restart_end = restart && (in_data || (in_tail && tail_fcs && (tail_position >= 7'd40)));
    term_here = restart_end || quiet_here;
    term_gap = restart_end ? gap_restart : quiet_gap;
    term_closes = term_here && term_gap.here;
    term_position = restart_end ? 7'd8 : quiet_position;
    slot_open = term_closes ? term_gap.open : in_none;
    if (restart_end) begin
      end_kind = KIND_RESET;
      term_error = 1'b0;
      term_length = '0;
      term_padded = 1'b0;
    end else if (under_beat) begin
      end_kind = KIND_UNDERRUN;
      term_error = 1'b0;
      term_length = '0;
      term_padded = 1'b0;
    end else if (end_beat) begin
      end_kind = end_info[6] ? KIND_ERROR : KIND_GOOD;
      term_error = end_info[6];
      term_length = end_length;
      term_padded = total_short;
    end else begin
      end_kind = tail_kind;
      term_error = tail_kind == KIND_ERROR;
      term_length = tail_length;
      term_padded = tail_padded;
    end

    // start of the next frame
    allow_start = !restart && !discard && (rate_state == RATE_RUN) && (rate_want == rate_sel);
    candidate = allow_start && ((beat_is & beat_fits) != 4'd0);
    start = allow_start && ((beat_is & beat_go) != 4'd0);
    next_relative = '0;
    next_byte = '0;
    next_first_end = 1'b0;
    start_word = '0;
    start_reads_any = 1'b0;
    start_read_offset = '0;
    start_step = '0;
    start_byte_next = '0;
    y_take = '0;
    y_end_info = '0;
    y_high = '0;
    y_rotate = '0;
    y_limit = '0;
    for (int c = 0; c < 4; c++) begin
      if (beat_is[c]) begin
        next_relative = next_relative | beat_relative[c];
        next_byte = next_byte | beat_byte[c];
        next_first_end = next_first_end | beat_first_end[c];
        start_reads_any = start_reads_any | beat_reads[c];
        start_read_offset = start_read_offset | beat_read[c];
        start_step = start_step | beat_advance[c];
        start_byte_next = start_byte_next | beat_byte_next[c];
        y_take = y_take | beat_take[c];
        y_end_info = y_end_info | beat_end_info[c];
        y_high = y_high | beat_high[c];
        y_rotate = y_rotate | beat_rotate[c];
        y_limit = y_limit | beat_limit[c];
        start_word = start_word | beat_word[c];
      end
    end
    next_entry = cursor_entry + {4'b0, next_relative};
    head_low = {start_word, 3'b0} + 6'd8;
  end

  // Payload read priority. It is chosen for a beat without a start candidate,
  // for a candidate that does not start and for a start, and the candidate and
  // the start select one at the end.
  // Reads that no beat needs yet take entries that the lookahead has passed,
  // two cycles before their end offsets land. A cycle that nothing else claims
  // reads ahead, so a running frame keeps a lead of one entry, and entries with
  // a frame's first byte come last there because they are read again when too old.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ahead[k] = (k != 0) && issued[k] && !loaded[k];
      prefetch[k] = ahead[k] && !held[k];
    end
    // Between frames, and in the beat that ends a frame without a start, the
    // second entry of the next frame is read even if it holds the first byte
    // of a later frame, and the first entry is read again whenever it would be
    // too old for a start in the next beat, so that a start needs at most one
    // read in its own cycle. Only the first entry is bound by the latency.
    waiting = !discard && !restart && !under_beat && (in_tail || in_none);
    discard_end = discard && !restart && present[0] && has_end(info[0][5:0]);
    head_missing = 1'b0;
    if (discard_end) begin
      head_entry = {2'b0, skips(info[0][7], info[0][5:0])} + 3'd1;
      head_prefetch_quiet = issued[head_entry] && !loaded[head_entry[1:0]]
                            && !(skips(info[0][7], info[0][5:0]) && has_end(info[1][5:0]));
      head_prefetch_start = head_prefetch_quiet;
    end else begin
      head_entry = next_relative + 3'd1;
      head_missing = issued[head_entry] && !loaded[head_entry[1:0]] && !next_first_end;
      head_prefetch_quiet = head_missing && (waiting || (end_beat && !discard && !restart));
      head_prefetch_start = head_missing && waiting;
    end
    // A start reads its own first entry when that is too old, so a refresh in
    // the start's choice would spend the cycle's read that a later beat of
    // three entries needs for its prefetch.
    refresh = waiting && !in_data && issued[0] && !fresh_next_beat[0];
    for (int r = 0; r < 3; r++) begin
      read_choice[r] = 3'b100;
      if (!restart && (x_need != 4'd0)) begin
        read_choice[r][1:0] = lowest(x_need[2:0]);
      end else if ((r != READ_QUIET) && start_reads_any) begin
        read_choice[r][1:0] = start_read_offset;
      end else if ((r == READ_START) ? head_prefetch_start : head_prefetch_quiet) begin
        read_choice[r][1:0] = head_entry[1:0];
      end else if (refresh && (r != READ_START)) begin
        read_choice[r][1:0] = '0;
      end else if (!restart && !discard && (prefetch != 4'd0)) begin
        read_choice[r][1:0] = lowest(prefetch[2:0]);
      end else if (!restart && !discard && (ahead != 4'd0)) begin
        read_choice[r][1:0] = lowest(ahead[2:0]);
      end else begin
        read_choice[r] = '0;
      end
      read_choice_entry[r] = 6'(cursor_entry + {5'b0, read_choice[r][1:0]});
      read_choice_at[r] = read_choice[r][2] ? (4'b0001 << read_choice[r][1:0]) : 4'b0000;
    end
    read_pick = start ? 2'(READ_START) : candidate ? 2'(READ_CANDIDATE) : 2'(READ_QUIET);
    read_request = read_choice[read_pick][2];
    read_entry = read_choice_entry[read_pick];
  end

  // next state of the frame machine
  always_comb begin
    first_beat_next = first_beat;
    frame_length_next = frame_length;
    frame_short_next = frame_short;
    pad_limit_next = pad_limit;
    tail_position_next = tail_position;
    tail_fcs_next = tail_fcs;
    tail_kind_next = tail_kind;
    tail_length_next = tail_length;
    tail_padded_next = tail_padded;
    gap_pending_next = gap_pending;
    gap_word_next = gap_word;
    deficit_next = deficit;

    // cursor step without a start
    if (discard && present[0] && has_end(info[0][5:0])) begin
      quiet_advance = skips(info[0][7], info[0][5:0]) ? 5'b00010 : 5'b00001;
      quiet_byte = after_end(info[0]);
    end else if (discard && present[0]) begin
      quiet_advance = 5'b00010;
      quiet_byte = cursor_byte;
    end else if (under_beat) begin
      quiet_advance = present[0] ? 5'b00010 : 5'b00001;
      quiet_byte = '0;
    end else if (end_beat) begin
      quiet_advance = one_hot(next_relative);
      quiet_byte = next_byte;
    end else if (mid_beat) begin
      quiet_advance = 5'b00010;
      quiet_byte = cursor_byte;
    end else begin
      quiet_advance = 5'b00001;
      quiet_byte = cursor_byte;
    end
    // A frame under 60 bytes is padded. The limit is 59 bytes less the frame
    // so far plus the cursor byte, so an end offset below it pads the frame.
    if (mid_beat && !restart) begin
      frame_length_next = frame_length + 14'd40;
      frame_short_next = frame_length < 14'd20;
      pad_limit_next = pad_limit - 8'd40;
      first_beat_next = 1'b0;
    end

    // terminate
    if (term_closes) begin
      phase_next = PHASE_NONE;
      deficit_next = term_gap.deficit;
      if (!term_gap.open) begin
        gap_pending_next = 1'b1;
        gap_word_next = term_gap.pending;
      end
    end else if (term_here) begin
      phase_next = PHASE_TAIL;
      tail_position_next = term_position - 7'd40;
      tail_fcs_next = (end_kind == KIND_GOOD) || (end_kind == KIND_ERROR);
      tail_kind_next = end_kind;
      tail_length_next = term_length;
      tail_padded_next = term_padded;
    end else begin
      phase_next = phase;
      if (in_tail) begin
        tail_position_next = tail_position - 7'd40;
      end
    end

    // start of the next frame
    cursor_byte_next = quiet_byte;
    if (start) begin
      cursor_byte_next = start_byte_next;
      if (start_word == 3'd4) begin
        phase_next = PHASE_DATA;
        first_beat_next = 1'b1;
        frame_length_next = '0;
        frame_short_next = 1'b1;
        pad_limit_next = y_limit;
      end else if (y_take.ended) begin
        phase_next = PHASE_TAIL;
        tail_position_next = {1'b0, head_low} + 7'd24;
        tail_fcs_next = 1'b1;
        tail_kind_next = y_end_info[6] ? KIND_ERROR : KIND_GOOD;
        tail_length_next = 14'd64;
        tail_padded_next = 1'b1;
      end else begin
        phase_next = PHASE_DATA;
        first_beat_next = 1'b0;
        frame_length_next = {8'b0, y_take.count};
        frame_short_next = 1'b1;
        pad_limit_next = y_limit;
      end
    end else if (slot_open) begin
      gap_pending_next = 1'b0;
      deficit_next = '0;
    end

    // discard the rest of an underrun frame up to its end
    discard_next = discard;
    if (under_beat && !restart) begin
      discard_next = 1'b1;
    end
    if (discard && present[0] && has_end(info[0][5:0])) begin
      discard_next = 1'b0;
    end

    clear = !reset_n || restart;
    if (restart) begin
      cursor_byte_next = '0;
      discard_next = 1'b0;
    end
  end

  // beat plan
  always_comb begin
    plan_next = '0;
    if (in_data) begin
      plan_next.crc_keep = !first_beat;
      plan_next.crc_split = first_beat;
      plan_next.a_valid = x_data && !restart;
      plan_next.first_valid = x_data && first_beat && !restart;
      plan_next.first_slot = cursor_entry[1:0];
      plan_next.a_slot = cursor_entry[1:0];
      plan_next.a_byte = cursor_byte;
      plan_next.a_rotate = rotation(6'd0, cursor_byte);
      if (x_underrun) begin
        plan_next.a_high = restart ? 6'd0 : {under_words, 3'b0};
      end else begin
        plan_next.a_high = end_beat ? end_count : 6'd40;
      end
      if (restart) begin
        plan_next.error_valid = 1'b1;
      end else if (under_beat) begin
        plan_next.region_end = {under_words, 3'b0};
        plan_next.error_valid = 1'b1;
        plan_next.error_word = under_words;
      end else if (end_beat) begin
        plan_next.region_end = (pad_end > 7'd40) ? 6'd40 : pad_end[5:0];
        plan_next.crc_done = pad_end <= 7'd40;
        plan_next.crc_zeros = 6'(7'd40 - pad_end);
        plan_next.fcs_valid = pad_end <= 7'd39;
        plan_next.fcs_position = pad_end;
      end else begin
        plan_next.region_end = 6'd40;
      end
    end else if (in_tail && restart_end) begin
      plan_next.error_valid = 1'b1;
    end else if (in_tail && tail_fcs) begin
      plan_next.crc_keep = tail_position > 7'd4;
      plan_next.crc_done = (tail_position > 7'd4) && (tail_position <= 7'd44);
      plan_next.crc_zeros = 6'(7'd44 - tail_position);
      plan_next.region_end = (tail_position <= 7'd4) ? 6'd0 : (tail_position >= 7'd44) ? 6'd40 : 6'(tail_position - 7'd4);
      plan_next.fcs_valid = tail_position <= 7'd43;
      plan_next.fcs_position = tail_position - 7'd4;
    end

    // terminate, error word and statistics
    if (term_closes) begin
      plan_next.term_valid = 1'b1;
      plan_next.term_position = term_position[5:0];
      if (term_error) begin
        plan_next.error_valid = term_position[5:3] != 3'd0;
        plan_next.error_word = term_position[5:3] - 3'd1;
        plan_next.error_previous = term_position[5:3] == 3'd0;
      end
      plan_next.count_valid = 1'b1;
      plan_next.count_kind = end_kind;
      plan_next.count_length = term_length;
      plan_next.count_padded = term_padded;
    end

    // start and head of the next frame
    if (start) begin
      plan_next.start_valid = 1'b1;
      plan_next.start_word = start_word;
      if (start_word != 3'd4) begin
        plan_next.crc_split = 1'b1;
        plan_next.crc_split_lane = start_word + 3'd1;
        plan_next.first_valid = 1'b1;
        plan_next.first_slot = next_entry[1:0];
        if (x_data) begin
          plan_next.b_valid = 1'b1;
          plan_next.b_slot = next_entry[1:0];
          plan_next.b_byte = next_byte;
          plan_next.b_rotate = y_rotate;
          plan_next.b_low = head_low;
          plan_next.b_high = y_high;
        end else begin
          plan_next.a_valid = 1'b1;
          plan_next.a_slot = next_entry[1:0];
          plan_next.a_byte = next_byte;
          plan_next.a_rotate = y_rotate;
          plan_next.a_low = head_low;
          plan_next.a_high = y_high;
        end
      end
    end
  end

  // Skid view, counts and window slots at the next cursor, for a step without
  // a start and for the step of a start. The start selects one as the last step.
  always_comb begin
    for (int d = 0; d < 5; d++) begin
      done_ahead[d] = skid_landed - cursor_entry - 7'(d);
      landing_ahead[d] = skid_landing - cursor_entry - 7'(d);
      reading_ahead[d] = skid_reading - cursor_entry - 7'(d);
      issued_ahead[d] = skid_issued_next - cursor_entry - 7'(d);
    end
    for (int v = 0; v < 2; v++) begin
      logic [4:0] step;
      step = (v == 1) ? start_step : quiet_advance;
      step_entry[v] = '0;
      step_present[v] = '0;
      step_landing[v] = '0;
      step_reading[v] = '0;
      step_issued[v] = '0;
      for (int k = 0; k < 5; k++) begin
        step_info[v][k] = '0;
      end
      for (int d = 0; d < 5; d++) begin
        if (step[d]) begin
          step_entry[v] = step_entry[v] | 7'(cursor_entry + 7'(d));
          for (int k = 0; k < 6; k++) begin
            step_present[v][k] = step_present[v][k] | (done_ahead[d] > 7'(k));
          end
          for (int k = 0; k < 6; k++) begin
            step_landing[v][k] = step_landing[v][k] | (landing_ahead[d] > 7'(k));
            step_reading[v][k] = step_reading[v][k] | (reading_ahead[d] > 7'(k));
            step_issued[v][k] = step_issued[v][k] | (issued_ahead[d] > 7'(k));
          end
          for (int k = 0; k < 5; k++) begin
            step_info[v][k] = step_info[v][k] | skid_view[8*(d + k) +: 8];
          end
        end
      end
    end
    for (int r = 0; r < 3; r++) begin
      logic [4:0] step;
      step = (r == READ_START) ? start_step : quiet_advance;
      step_loaded[r] = '0;
      step_fresh[r] = '0;
      step_fresh_next_beat[r] = '0;
      for (int d = 0; d < 5; d++) begin
        for (int k = 0; k < 4; k++) begin
          if (step[d] && (d + k < 4)) begin
            step_loaded[r][k] = step_loaded[r][k] | loaded[d+k] | read_choice_at[r][d+k];
            step_fresh[r][k] = step_fresh[r][k] | fresh_next_beat[d+k] | read_choice_at[r][d+k];
            step_fresh_next_beat[r][k] = step_fresh_next_beat[r][k] | read_choice_at[r][d+k];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      cursor_entry <= '0;
      present <= '0;
      landing <= '0;
      reading <= '0;
      issued <= '0;
      for (int k = 0; k < 5; k++) begin
        info[k] <= skid_view[8*k +: 8];
      end
    end else if (start) begin
      cursor_entry <= step_entry[1];
      present <= step_present[1];
      landing <= step_landing[1];
      reading <= step_reading[1];
      issued <= step_issued[1];
      for (int k = 0; k < 5; k++) begin
        info[k] <= step_info[1][k];
      end
    end else begin
      cursor_entry <= step_entry[0];
      present <= step_present[0];
      landing <= step_landing[0];
      reading <= step_reading[0];
      issued <= step_issued[0];
      for (int k = 0; k < 5; k++) begin
        info[k] <= step_info[0][k];
      end
    end
    if (clear) begin
      loaded <= '0;
      fresh <= '0;
      fresh_next_beat <= '0;
    end else begin
      loaded <= step_loaded[read_pick];
      fresh <= step_fresh[read_pick];
      fresh_next_beat <= step_fresh_next_beat[read_pick];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cursor_byte <= '0;
      phase <= PHASE_NONE;
      first_beat <= 1'b0;
      gap_pending <= 1'b0;
      deficit <= '0;
      discard <= 1'b0;
      tail_fcs <= 1'b0;
      plan <= '0;
    end else begin
      cursor_byte <= cursor_byte_next;
      phase <= phase_next;
      first_beat <= first_beat_next;
      gap_pending <= gap_pending_next;
      deficit <= deficit_next;
      discard <= discard_next;
      tail_fcs <= tail_fcs_next;
      plan <= plan_next;
    end
    frame_length <= frame_length_next;
    frame_short <= frame_short_next;
    pad_limit <= pad_limit_next;
    tail_position <= tail_position_next;
    tail_kind <= tail_kind_next;
    tail_length <= tail_length_next;
    tail_padded <= tail_padded_next;
    gap_word <= gap_word_next;
  end

  // rate change at a frame boundary
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rate_state <= RATE_RUN;
      rate_count <= '0;
      rate_sel <= 1'b0;
    end else begin
      case (rate_state)
        RATE_RUN: begin
          if (rate_want != rate_sel) begin
            rate_state <= RATE_STOP;
          end
        end
        RATE_STOP: begin
          if (phase == PHASE_NONE) begin
            rate_state <= RATE_DRAIN;
            rate_count <= 4'd8;
          end
        end
        RATE_DRAIN: begin
          rate_count <= rate_count - 4'd1;
          if (rate_count == 4'd0) begin
            rate_sel <= rate_want;
            rate_state <= RATE_HOLD;
            rate_count <= 4'd7;
          end
        end
        default: begin
          rate_count <= rate_count - 4'd1;
          if (rate_count == 4'd0) begin
            rate_state <= RATE_RUN;
          end
        end
      endcase
    end
  end

endmodule
