`timescale 1ns/1ps

package bmtx_tb_pkg;

  localparam int PORTS = 8;
  localparam int ENTRY_BYTES = 40;
  localparam int FIFO_DEPTH = 64;
  localparam int MAX_BINS = 10;

  // an entry counts for the start threshold within 20 port cycles of its write and a start planned then
  // reaches the PCS 8 cycles later, so a frame whose fourth or end entry was written 30 cycles before the
  // previous terminate is ready at its earliest start
  localparam real READY_CYCLES = 30.0;

  // the first frame after a rate change starts 19 beats after the last terminate, because the rate is
  // applied 3 cycles after the terminate beat leaves, no frame is planned for 8 cycles after that, and a
  // planned beat reaches the PCS register 8 cycles later
  localparam int RATE_RESTART_BEATS = 19;

  localparam bit [63:0] IDLE_WORD = 64'h0707070707070707;
  localparam bit [63:0] ERROR_WORD = 64'hFEFEFEFEFEFEFEFE;
  localparam bit [63:0] START_WORD = 64'hD5555555555555FB;
  localparam bit [319:0] IDLE_BEAT = {5{IDLE_WORD}};

  typedef enum int {KIND_GOOD, KIND_ERROR, KIND_UNDERRUN} frame_kind_t;
  typedef enum int {SEEN_GOOD, SEEN_ERROR, SEEN_ABORT, SEEN_MISMATCH} seen_t;
  typedef enum int {ST_IDLE, ST_DATA, ST_AFTER_ERROR} parse_state_t;
  typedef byte unsigned bytes_t[];

  int unsigned error_count = 0;
  int unsigned frame_ids = 0;
  bit [31:0] crc_table[256];

  function automatic void fail(string message);
    error_count++;
    $display("[%0.3f ns] BENCH FAIL: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] note: %s", $realtime, message);
  endfunction

  function automatic void init_crc_table();
    for (int i = 0; i < 256; i++) begin
      bit [31:0] c;
      c = 32'(i);
      for (int k = 0; k < 8; k++)
        c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      crc_table[i] = c;
    end
  endfunction

  function automatic bit [31:0] crc_byte(bit [31:0] c, byte unsigned b);
    return crc_table[(c[7:0] ^ b)] ^ (c >> 8);
  endfunction

  // wire length includes pad and fcs
  function automatic int line_length(int length);
    return (length < 60 ? 60 : length) + 4;
  endfunction

  function automatic int bin_start(int i);
    case (i)
      0: return 64;
      1: return 65;
      2: return 128;
      3: return 256;
      4: return 512;
      5: return 1024;
      6: return 1519;
      7: return 2048;
      8: return 4096;
      default: return 8192;
    endcase
  endfunction

  function automatic int fine_bin(int length);
    int b;
    b = 0;
    for (int i = 0; i < MAX_BINS; i++)
      if (length >= bin_start(i)) b = i;
    return b;
  endfunction

  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [319:0] wide();
      bit [319:0] v;
      for (int i = 0; i < 10; i++) v[32*i +: 32] = next();
      return v;
    endfunction
  endclass

  class Frame;
    int id;
    int port;
    int epoch;
    int length;
    byte unsigned data[];
    bit err;
    frame_kind_t kind;
    int pause_after;
    bit rest_empty;
    int stall_entry;
    int stall_cycles;
    int target_offset = -1;
    bit corrupt_expect;
    realtime t_first;
    realtime t_threshold;
    bit threshold_written;
    bit threshold_marked;

    function new(int port_number, int frame_length, bit error_flag, Rng rng);
      epoch = 0;
      pause_after = 0;
      rest_empty = 0;
      stall_entry = 0;
      stall_cycles = 0;
      target_offset = -1;
      corrupt_expect = 0;
      t_first = 0;
      t_threshold = 0;
      threshold_written = 0;
      threshold_marked = 0;
      id = frame_ids++;
      port = port_number;
      length = frame_length;
      err = error_flag;
      kind = error_flag ? KIND_ERROR : KIND_GOOD;
      data = new[frame_length];
      for (int i = 0; i < frame_length; i++) data[i] = 8'(rng.next());
    endfunction

    function void resize(int frame_length, Rng rng);
      length = frame_length;
      data = new[frame_length];
      for (int i = 0; i < frame_length; i++) data[i] = 8'(rng.next());
    endfunction

    // frame bytes, zero pad to 60 and fcs as sent on the line
    function bytes_t line_bytes();
      bytes_t w;
      bit [31:0] c;
      int n;
      n = line_length(length);
      w = new[n];
      c = 32'hFFFFFFFF;
      for (int i = 0; i < n - 4; i++) begin
        w[i] = (i < length) ? data[i] : 8'h00;
        c = crc_byte(c, w[i]);
      end
      c = ~c;
      for (int i = 0; i < 4; i++) w[n - 4 + i] = c[8*i +: 8];
      if (corrupt_expect) w[n / 2] = w[n / 2] ^ 8'h10;
      return w;
    endfunction

    function string describe();
      return $sformatf("frame %0d (port %0d, %0d bytes, %s, epoch %0d%s)", id, port, length,
                       kind == KIND_GOOD ? "good" : kind == KIND_ERROR ? "error flag" : "underrun",
                       epoch, stall_cycles > 0 && stall_entry > 0 ?
                       $sformatf(", fabric pause of %0d cycles after its entry %0d", stall_cycles, stall_entry - 1) : "");
    endfunction
  endclass

  class Entry;
    bit [319:0] data;
    bit [7:0] fend;
    int stall_after;
    Frame starts[$];
    Frame threshold[$];

    function new();
      data = '0;
      fend = 8'h3F;
      stall_after = 0;
    endfunction
  endclass

  class Event;
    realtime t;
    seen_t seen;
    int size;
    bit padded;
    bit underrun;
  endclass

  class PortEnv;
    int port;
    Rng rng;

    // generator profile
    bit generate_on;
    int length_min;
    int length_max;
    int jumbo_percent;
    int error_percent;
    int pause_percent;
    int pause_max;
    int rest_empty_percent;
    bit corrupt_next;
    Frame plan[$];
    Frame lookahead;

    // packer
    Entry entries[$];
    bit [319:0] current;
    int position;
    bit [7:0] current_end;
    bit current_has_end;
    Entry current_meta;

    // fabric side
    int epoch;
    bit closing;
    bit ready_seen;
    int credits;
    longint credits_since_ready;
    longint written_since_ready;
    realtime t_ready_rise;
    bit ready_checked;
    realtime reset_fall_t;
    realtime epoch_end_t[int];
    bit garbage_when_not_ready;
    int wait_credits;
    longint entries_written;
    realtime t_last_write;

    // expected frames in fabric order
    Frame expected[$];

    // pcs side
    parse_state_t state;
    longint beats;
    longint starts;
    longint frames_closed;
    longint last_terminate;
    int last_size;
    realtime last_terminate_t;
    bit have_terminate;
    int deficit;
    bit strict_gap;
    longint frame_start;
    realtime frame_start_t;
    realtime frame_period;
    byte unsigned seen_data[$];
    byte unsigned seen_tail[$];
    int error_at;
    longint gap_checked;
    longint gap_late;
    longint gap_ready;
    longint gap_ready_long;
    int long_bytes;
    bit frame_late;
    real latency_min;
    real latency_max;
    longint latency_count;

    // first start after a rate change
    longint terminate_beat;
    bit pause_after_terminate;
    realtime rate_written_t;
    longint rate_starts_checked;
    longint rate_starts_exact;

    // clock and reset view
    real period_a;
    real period_b;
    bit rate_expected;
    bit switch_window;
    realtime t_rise;
    realtime t_fall;
    realtime period;
    realtime longest_pause;
    longint rises;
    int steady_a;
    int steady_b;
    bit port_reset_low;
    realtime port_reset_fall_t;
    realtime port_reset_rise_t;
    bit core_reset_low;
    realtime core_reset_fall_t;
    realtime core_reset_rise_t;
    realtime switch_end_t;
    bit judge;

    // counter model since the last port reset
    longint good_frames;
    longint good_bytes;
    longint error_frames;
    longint underruns;
    longint padded;
    longint padded_aborts;
    longint reset_aborts;
    longint bin_counts[MAX_BINS];
    Event events[$];
    longint cuts;
    longint dropped;

    // line rate window
    bit rate_window_open;
    longint window_first_start;
    longint window_last_start;
    longint window_ideal;
    longint window_frames;
    longint pending_ideal;

    // case compare
    bit case_active;
    bit case_started;
    bit [359:0] case_beats[$];
    int case_index;
    int case_idle_after;
    string case_name;
    bit case_done;

    function new(int port_number, bit [63:0] seed);
      port = 0;
      generate_on = 0;
      length_min = 0;
      length_max = 0;
      jumbo_percent = 0;
      error_percent = 0;
      pause_percent = 0;
      pause_max = 0;
      rest_empty_percent = 0;
      corrupt_next = 0;
      current = '0;
      position = 0;
      current_end = 8'h3F;
      current_has_end = 0;
      epoch = 0;
      closing = 0;
      ready_seen = 0;
      credits = 0;
      credits_since_ready = 0;
      written_since_ready = 0;
      t_ready_rise = 0;
      ready_checked = 0;
      reset_fall_t = 0;
      garbage_when_not_ready = 0;
      wait_credits = 0;
      entries_written = 0;
      t_last_write = 0;
      state = ST_IDLE;
      beats = 0;
      starts = 0;
      frames_closed = 0;
      last_terminate = 0;
      last_size = 0;
      last_terminate_t = 0;
      have_terminate = 0;
      deficit = 0;
      strict_gap = 0;
      frame_start = 0;
      frame_start_t = 0;
      frame_period = 0;
      error_at = -1;
      gap_checked = 0;
      gap_late = 0;
      gap_ready = 0;
      gap_ready_long = 0;
      long_bytes = 0;
      frame_late = 0;
      latency_min = 0;
      latency_max = 0;
      latency_count = 0;
      terminate_beat = 0;
      pause_after_terminate = 0;
      rate_written_t = 0;
      rate_starts_checked = 0;
      rate_starts_exact = 0;
      period_a = 0;
      period_b = 0;
      rate_expected = 0;
      switch_window = 0;
      t_rise = 0;
      t_fall = 0;
      period = 0;
      longest_pause = 0;
      rises = 0;
      steady_a = 0;
      steady_b = 0;
      port_reset_low = 0;
      port_reset_fall_t = 0;
      port_reset_rise_t = 0;
      core_reset_low = 0;
      core_reset_fall_t = 0;
      core_reset_rise_t = 0;
      switch_end_t = 0;
      judge = 0;
      good_frames = 0;
      good_bytes = 0;
      error_frames = 0;
      underruns = 0;
      padded = 0;
      padded_aborts = 0;
      reset_aborts = 0;
      cuts = 0;
      dropped = 0;
      rate_window_open = 0;
      window_first_start = -1;
      window_last_start = 0;
      window_ideal = 0;
      window_frames = 0;
      pending_ideal = 0;
      case_active = 0;
      case_started = 0;
      case_index = 0;
      case_idle_after = 0;
      case_done = 0;
      for (int i = 0; i < MAX_BINS; i++) bin_counts[i] = 0;
      port = port_number;
      rng = new(seed + 64'(port_number) * 64'h1000193);
      length_min = 1;
      length_max = 1500;
      rest_empty_percent = 10;
      reset_packer();
    endfunction

    function void reset_packer();
      current = rng.wide();
      position = 0;
      current_has_end = 0;
      current_end = 8'h3F;
      current_meta = new;
      lookahead = null;
      entries.delete();
    endfunction

    // generator

    function Frame random_frame();
      Frame f;
      int length;
      if (rng.chance(jumbo_percent))
        length = rng.range(1501, 9596);
      else
        length = rng.range(length_min, length_max);
      f = new(port, length, rng.chance(error_percent), rng);
      if (pause_percent > 0 && rng.chance(pause_percent)) f.pause_after = rng.range(1, pause_max);
      return f;
    endfunction

    function Frame next_frame();
      Frame f;
      if (plan.size() > 0)
        f = plan.pop_front();
      else if (generate_on)
        f = random_frame();
      else
        return null;
      if (corrupt_next) begin
        f.corrupt_expect = 1;
        corrupt_next = 0;
      end
      return f;
    endfunction

    function void emit();
      current_meta.data = current;
      current_meta.fend = current_has_end ? current_end : 8'h3F;
      entries.push_back(current_meta);
      current_meta = new;
      current = rng.wide();
      position = 0;
      current_has_end = 0;
      current_end = 8'h3F;
    endfunction

    function void mark_threshold(Frame f);
      if (!f.threshold_marked) begin
        f.threshold_marked = 1;
        current_meta.threshold.push_back(f);
      end
    endfunction

    function void pack(Frame f, Frame next);
      int entry_index;
      int offset;
      int length;
      bit rest_empty;
      entry_index = 0;
      if (f.target_offset >= 0) begin
        length = (f.target_offset - position + ENTRY_BYTES) % ENTRY_BYTES + 1;
        if (length + ENTRY_BYTES <= 59 && rng.chance(50)) length += ENTRY_BYTES;
        f.resize(length, rng);
      end
      // a negative stall entry stalls the fabric before the last entry of the frame
      if (f.stall_entry < 0)
        f.stall_entry = (position == ENTRY_BYTES ? 1 : 0) + ((position % ENTRY_BYTES) + f.length - 1) / ENTRY_BYTES;
      for (int i = 0; i < f.length; i++) begin
        if (position == ENTRY_BYTES) begin
          if (f.stall_entry == entry_index + 1) current_meta.stall_after = f.stall_cycles;
          emit();
          entry_index++;
        end
        if (i == 0) current_meta.starts.push_back(f);
        if (entry_index == 3) mark_threshold(f);
        current[8*position +: 8] = f.data[i];
        position++;
      end
      mark_threshold(f);
      offset = position - 1;
      rest_empty = f.pause_after > 0 || f.rest_empty || next == null || rng.chance(rest_empty_percent);
      if (offset < ENTRY_BYTES - 1 && next != null) begin
        if (next.target_offset >= 0 ? next.target_offset > offset : offset + next.length <= ENTRY_BYTES - 1)
          rest_empty = 1;
      end
      if (offset == ENTRY_BYTES - 1) rest_empty = rng.chance(50);
      current_end = {rest_empty, f.err, 6'(offset)};
      current_has_end = 1;
      if (offset == ENTRY_BYTES - 1 || rest_empty) begin
        current_meta.stall_after = f.pause_after;
        emit();
      end
    endfunction

    function void fill();
      Frame f;
      while (entries.size() < 8) begin
        if (lookahead == null) lookahead = next_frame();
        if (lookahead == null) break;
        f = lookahead;
        lookahead = next_frame();
        pack(f, lookahead);
      end
    endfunction

    function bit busy();
      return entries.size() > 0 || lookahead != null || plan.size() > 0 || generate_on;
    endfunction

    // from a reset pin falling until the driver sees fab_ready low, every frame may be lost
    function bit droppable(Frame f);
      return f.epoch != epoch || closing;
    endfunction

    function int mandatory_pending();
      int n;
      n = 0;
      foreach (expected[i])
        if (!droppable(expected[i])) n++;
      return n;
    endfunction

    // fabric reset seen: everything not yet written is gone
    function void on_ready_low();
      epoch_end_t[epoch] = reset_fall_t;
      epoch++;
      closing = 0;
      reset_packer();
      credits = 0;
      ready_seen = 0;
      wait_credits = 0;
    endfunction

    // pcs side

    function void clear_counters();
      good_frames = 0;
      good_bytes = 0;
      error_frames = 0;
      underruns = 0;
      padded = 0;
      padded_aborts = 0;
      reset_aborts = 0;
      for (int i = 0; i < MAX_BINS; i++) bin_counts[i] = 0;
      events.delete();
    endfunction

    function void on_port_reset_release();
      clear_counters();
      state = ST_IDLE;
      have_terminate = 0;
      deficit = 0;
      rate_expected = 0;
    endfunction

    function void on_rise(realtime now);
      realtime low;
      if (rises > 0 && judge) begin
        low = now - t_fall;
        if (low < 0.3995) fail($sformatf("port %0d pcs_clk low phase %0.3f ns", port, low));
        period = now - t_rise;
        if (period > longest_pause) longest_pause = period;
        if (period > 200.0) fail($sformatf("port %0d pcs_clk stopped for %0.3f ns", port, period));
        if (period > 3.3) pause_after_terminate = 1;
        if (period > period_a - 0.002 && period < period_a + 0.002) begin
          steady_a++;
          steady_b = 0;
        end else if (period > period_b - 0.002 && period < period_b + 0.002) begin
          steady_b++;
          steady_a = 0;
        end else begin
          steady_a = 0;
          steady_b = 0;
        end
        if (!switch_window && !port_reset_low && now - port_reset_rise_t > 5.0 && rises > 4) begin
          if (rate_expected == 0 && steady_a == 0)
            fail($sformatf("port %0d pcs_clk period %0.3f ns, 400G period %0.3f expected", port, period, period_a));
          if (rate_expected == 1 && steady_b == 0)
            fail($sformatf("port %0d pcs_clk period %0.3f ns, 200G period %0.3f expected", port, period, period_b));
        end
      end
      t_rise = now;
      rises++;
    endfunction

    function void on_fall(realtime now);
      realtime high;
      if (rises > 0 && judge) begin
        high = now - t_rise;
        if (high < 0.3995) fail($sformatf("port %0d pcs_clk high phase %0.3f ns", port, high));
      end
      t_fall = now;
    endfunction

    function string word_text(bit [63:0] w, bit [7:0] c);
      return $sformatf("ctl %02h data %016h", c, w);
    endfunction

    function void case_beat(bit [319:0] d, bit [39:0] c, realtime now);
      bit [359:0] want;
      bit [359:0] seen;
      seen = {c, d};
      if (!case_started) begin
        if (c == '1 && d == IDLE_BEAT) return;
        case_started = 1;
      end
      if (case_index < case_beats.size()) begin
        want = case_beats[case_index];
        if (want != seen) begin
          for (int w = 0; w < 5; w++)
            if (want[320 + 8*w +: 8] != seen[320 + 8*w +: 8] || want[64*w +: 64] != seen[64*w +: 64])
              fail($sformatf("case %s port %0d beat %0d word %0d: expected %s, seen %s", case_name, port,
                             case_index, w, word_text(want[64*w +: 64], want[320 + 8*w +: 8]),
                             word_text(seen[64*w +: 64], seen[320 + 8*w +: 8])));
        end
        case_index++;
      end else begin
        if (!(c == '1 && d == IDLE_BEAT))
          fail($sformatf("case %s port %0d beat %0d: idle expected after the last beat, seen ctl %010h",
                         case_name, port, case_index, c));
        case_index++;
        case_idle_after++;
        if (case_idle_after >= 16) begin
          case_done = 1;
          case_active = 0;
        end
      end
    endfunction

    function void on_beat(bit [319:0] d, bit [39:0] c, realtime now);
      longint base;
      base = beats * ENTRY_BYTES;
      beats++;
      if (!judge) return;
      if (case_active) case_beat(d, c, now);
      if (port_reset_low && now - port_reset_fall_t > 8.0 && !(c == '1 && d == IDLE_BEAT))
        fail($sformatf("port %0d: beat during port reset is not idle (ctl %010h)", port, c));
      if (core_reset_low && now - core_reset_fall_t > 30.0 && !(c == '1 && d == IDLE_BEAT))
        fail($sformatf("port %0d: beat during core reset is not idle (ctl %010h)", port, c));
      if (state != ST_IDLE && period > 0 && !cut_allowed(now) && (period > frame_period + 0.002 || period < frame_period - 0.002))
        fail($sformatf("port %0d: pcs_clk period %0.3f ns inside a frame started at %0.3f ns", port, period,
                       frame_period));
      if (state == ST_IDLE && c == '1 && d == IDLE_BEAT) return;
      for (int w = 0; w < 5; w++) on_word(d[64*w +: 64], c[8*w +: 8], base + 8*w, now);
    endfunction

    function bit cut_allowed(realtime now);
      return port_reset_low || (port_reset_fall_t > 0 && now - port_reset_fall_t < 100.0);
    endfunction

    function void on_word(bit [63:0] w, bit [7:0] c, longint pos, realtime now);
      int i;
      case (state)
        ST_IDLE: begin
          if (c == 8'hFF && w == IDLE_WORD) return;
          if (c == 8'h01 && w == START_WORD) begin
            start_frame(pos, now);
            return;
          end
          fail($sformatf("port %0d line byte %0d: idle or start expected, seen %s", port, pos, word_text(w, c)));
        end
        default: begin
          if (c == 8'h00) begin
            if (state == ST_AFTER_ERROR) begin
              fail($sformatf("port %0d line byte %0d: data after the error word, terminate expected", port, pos));
              state = ST_IDLE;
              return;
            end
            for (int k = 0; k < 8; k++) seen_data.push_back(w[8*k +: 8]);
            return;
          end
          if (c == 8'hFF && w == ERROR_WORD) begin
            if (state == ST_AFTER_ERROR) begin
              fail($sformatf("port %0d line byte %0d: second error word", port, pos));
              state = ST_IDLE;
              return;
            end
            error_at = seen_data.size();
            state = ST_AFTER_ERROR;
            return;
          end
          i = 0;
          while (!c[i]) i++;
          if (w[8*i +: 8] == 8'hFD) begin
            for (int k = i + 1; k < 8; k++)
              if (!c[k] || w[8*k +: 8] != 8'h07) begin
                fail($sformatf("port %0d line byte %0d: idles expected after the terminate, seen %s", port, pos,
                               word_text(w, c)));
                break;
              end
            for (int k = 0; k < i; k++) begin
              if (state == ST_AFTER_ERROR)
                seen_tail.push_back(w[8*k +: 8]);
              else
                seen_data.push_back(w[8*k +: 8]);
            end
            close_frame(pos + i, now);
            return;
          end
          if (w[8*i +: 8] == 8'h07 && cut_allowed(now)) begin
            cuts++;
            state = ST_IDLE;
            have_terminate = 0;
            return;
          end
          fail($sformatf("port %0d line byte %0d: bad word inside a frame, %s", port, pos, word_text(w, c)));
          state = ST_IDLE;
          have_terminate = 0;
        end
      endcase
    endfunction

    // a frame whose fourth or end entry was written long before the last terminate must not start late
    function bit next_frame_ready(realtime now);
      if (expected.size() == 0 || droppable(expected[0]) || !expected[0].threshold_written) return 0;
      if (switch_window || now - switch_end_t < 100.0 || port_reset_low || core_reset_low) return 0;
      if (now - port_reset_rise_t < 200.0 || now - core_reset_rise_t < 200.0) return 0;
      return last_terminate_t - expected[0].t_threshold > READY_CYCLES * (rate_expected ? period_b : period_a);
    endfunction

    function void start_frame(longint pos, realtime now);
      int r;
      int gap;
      int rule_gap;
      int rule_deficit;
      if (have_terminate) begin
        r = int'((last_terminate + 12) % 8);
        if (r == 0) begin
          rule_gap = 12;
          rule_deficit = deficit;
        end else if (deficit + r <= 7) begin
          rule_gap = 12 - r;
          rule_deficit = deficit + r;
        end else begin
          rule_gap = 20 - r;
          rule_deficit = deficit + r - 8;
        end
        gap = int'(pos - last_terminate);
        gap_checked++;
        if (next_frame_ready(now)) begin
          gap_ready++;
          if (long_bytes > 0 && last_size >= long_bytes) gap_ready_long++;
        end
        frame_late = gap != rule_gap;
        if (gap == rule_gap) begin
          deficit = rule_deficit;
        end else if (gap > rule_gap && !(strict_gap && frames_closed >= 4) && !next_frame_ready(now)) begin
          deficit = 0;
          gap_late++;
        end else begin
          fail($sformatf("port %0d line byte %0d: gap %0d bytes, rule gives %0d (deficit %0d, terminate at %0d, after a %0d-byte frame, before %s)",
                         port, pos, gap, rule_gap, deficit, last_terminate, last_size,
                         expected.size() > 0 ? $sformatf("%s, its fourth or end entry written %0.1f ns before the terminate",
                         expected[0].describe(), last_terminate_t - expected[0].t_threshold) : "no expected frame"));
          deficit = 0;
        end
      end else begin
        deficit = 0;
        frame_late = 1;
      end
      if (have_terminate && pause_after_terminate) check_rate_restart(now);
      state = ST_DATA;
      frame_start = pos;
      frame_start_t = now;
      frame_period = period;
      seen_data.delete();
      seen_tail.delete();
      error_at = -1;
      starts++;
      if (rate_window_open) begin
        if (window_first_start < 0) begin
          window_first_start = pos;
          pending_ideal = 0;
          window_frames = 0;
        end else begin
          window_last_start = pos;
          window_ideal += pending_ideal;
          window_frames++;
        end
      end
    endfunction

    // the count is exact when the RATE write was answered before the terminate was planned, 8 cycles of at
    // most 1.6 ns before the PCS saw it, and the next frame was ready long before
    function void check_rate_restart(realtime now);
      longint distance;
      bit exact;
      if (cut_allowed(now) || core_reset_low || now - core_reset_rise_t < 200.0 || now - port_reset_rise_t < 200.0)
        return;
      distance = beats - 1 - terminate_beat;
      exact = rate_written_t > 0 && rate_written_t < last_terminate_t - 14.0 && expected.size() > 0
              && !droppable(expected[0]) && expected[0].threshold_written
              && expected[0].t_threshold < last_terminate_t - 26.0;
      rate_starts_checked++;
      if (exact) rate_starts_exact++;
      if (exact && distance != RATE_RESTART_BEATS)
        fail($sformatf("port %0d: first start after a rate change %0d beats after the terminate, %0d expected (RATE written during the frame before, next frame ready)",
                       port, distance, RATE_RESTART_BEATS));
      else if (distance < RATE_RESTART_BEATS)
        fail($sformatf("port %0d: first start after a rate change %0d beats after the terminate, at least %0d expected",
                       port, distance, RATE_RESTART_BEATS));
      rate_written_t = 0;
    endfunction

    function string first_difference(byte unsigned seen[$], bytes_t want, int from, int count, int seen_from);
      for (int k = 0; k < count; k++)
        if (seen[seen_from + k] != want[from + k])
          return $sformatf("byte %0d expected %02h seen %02h", from + k, want[from + k], seen[seen_from + k]);
      return "";
    endfunction

    function seen_t classify(Frame f, output string why);
      bytes_t w;
      int n;
      int e;
      int tail;
      string d;
      w = f.line_bytes();
      n = w.size();
      why = "";
      if (error_at < 0) begin
        if (seen_data.size() != n) begin
          why = $sformatf("%0d bytes seen, %0d expected", seen_data.size(), n);
          return SEEN_MISMATCH;
        end
        d = first_difference(seen_data, w, 0, n, 0);
        if (d != "") begin
          why = d;
          return SEEN_MISMATCH;
        end
        if (f.err) begin
          why = "error flag frame sent without the error word";
          return SEEN_MISMATCH;
        end
        return SEEN_GOOD;
      end
      e = error_at;
      tail = seen_tail.size();
      if (f.err && e + 8 + tail == n) begin
        if (e != 8 * (n / 8 - 1)) begin
          why = $sformatf("error word at frame byte %0d, expected at %0d", e, 8 * (n / 8 - 1));
          return SEEN_MISMATCH;
        end
        d = first_difference(seen_data, w, 0, e, 0);
        if (d == "") d = first_difference(seen_tail, w, e + 8, tail, 0);
        if (d != "") begin
          why = d;
          return SEEN_MISMATCH;
        end
        return SEEN_ERROR;
      end
      if (tail == 0 && e < n + 8) begin
        // the last data word before an abort may carry bytes the fifo never had
        if (e >= 8) d = first_difference(seen_data, w, 0, e - 8, 0);
        if (d != "") begin
          why = $sformatf("aborted frame, %s", d);
          return SEEN_MISMATCH;
        end
        return SEEN_ABORT;
      end
      why = $sformatf("error word at frame byte %0d with %0d bytes after it, %0d bytes expected", e, tail, n);
      return SEEN_MISMATCH;
    endfunction

    function void count(Frame f, seen_t seen, realtime now, bit underrun);
      Event v;
      int n;
      n = line_length(f.length);
      v = new;
      v.t = now;
      v.seen = seen;
      v.size = n;
      v.padded = f.length < 60;
      v.underrun = underrun;
      events.push_back(v);
      if (events.size() > 512) void'(events.pop_front());
      case (seen)
        SEEN_GOOD: begin
          good_frames++;
          good_bytes += n;
          bin_counts[fine_bin(n)]++;
          if (f.length < 60) padded++;
        end
        SEEN_ERROR: begin
          error_frames++;
          if (f.length < 60) padded++;
        end
        default: begin
          if (underrun)
            underruns++;
          else begin
            reset_aborts++;
            if (f.length < 60) padded_aborts++;
          end
        end
      endcase
    endfunction

    function void close_frame(longint pos, realtime now);
      Frame f;
      seen_t seen;
      string why;
      bit done;
      int observed;
      observed = seen_data.size() + (error_at >= 0 ? 8 : 0) + seen_tail.size();
      state = ST_IDLE;
      last_terminate = pos;
      have_terminate = 1;
      terminate_beat = beats - 1;
      pause_after_terminate = 0;
      frames_closed++;
      pending_ideal = 8 + observed + 12;
      last_size = observed;
      last_terminate_t = now;
      done = 0;
      while (!done) begin
        if (expected.size() == 0) begin
          fail($sformatf("port %0d: frame of %0d bytes started at %0.3f ns, none expected", port, observed,
                         frame_start_t));
          return;
        end
        f = expected.pop_front();
        seen = classify(f, why);
        if (droppable(f)) begin
          if (seen == SEEN_MISMATCH) begin
            dropped++;
            continue;
          end
          if (epoch_end_t.exists(f.epoch) && frame_start_t > epoch_end_t[f.epoch] + 20.0)
            fail($sformatf("port %0d: %s started at %0.3f ns, after its reset at %0.3f ns", port, f.describe(),
                           frame_start_t, epoch_end_t[f.epoch]));
          count(f, seen, now, 0);
          done = 1;
        end else begin
          done = 1;
          if (seen == SEEN_MISMATCH) begin
            fail($sformatf("port %0d: %s started at %0.3f ns: %s", port, f.describe(), frame_start_t, why));
          end else if (f.kind == KIND_GOOD && seen != SEEN_GOOD) begin
            fail($sformatf("port %0d: %s started at %0.3f ns seen as %s", port, f.describe(), frame_start_t,
                           seen == SEEN_ERROR ? "error frame" : "abort"));
          end else if (f.kind == KIND_ERROR && seen != SEEN_ERROR) begin
            fail($sformatf("port %0d: %s started at %0.3f ns seen as %s", port, f.describe(), frame_start_t,
                           seen == SEEN_GOOD ? "good frame" : "abort"));
          end else if (f.kind == KIND_UNDERRUN && seen != SEEN_ABORT) begin
            fail($sformatf("port %0d: %s started at %0.3f ns not aborted by underrun", port, f.describe(),
                           frame_start_t));
          end
          if (f.threshold_written && frame_start_t <= f.t_threshold)
            fail($sformatf("port %0d: %s started at %0.3f ns before its fourth or end entry was written at %0.3f ns",
                           port, f.describe(), frame_start_t, f.t_threshold));
          if (!f.threshold_written)
            fail($sformatf("port %0d: %s started at %0.3f ns before its fourth or end entry was written", port,
                           f.describe(), frame_start_t));
          if (frame_late && f.threshold_written) begin
            real latency;
            latency = frame_start_t - f.t_threshold;
            if (latency_count == 0 || latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            latency_count++;
          end
          count(f, seen, now, f.kind == KIND_UNDERRUN);
        end
      end
    endfunction

    // counter i as the design should hold it, from events up to time t
    function longint model_counter(int i, int bin_count, realtime t);
      longint v;
      v = 0;
      case (i)
        0: v = good_frames;
        1: v = good_bytes;
        2: v = error_frames;
        3: v = underruns;
        4: v = padded;
        5: v = reset_aborts;
        default: begin
          for (int b = 0; b < MAX_BINS; b++)
            if (b == i - 6 || (i - 6 == bin_count - 1 && b > i - 6)) v += bin_counts[b];
        end
      endcase
      for (int k = events.size() - 1; k >= 0 && events[k].t > t; k--) begin
        Event x;
        x = events[k];
        case (i)
          0: if (x.seen == SEEN_GOOD) v--;
          1: if (x.seen == SEEN_GOOD) v -= x.size;
          2: if (x.seen == SEEN_ERROR) v--;
          3: if (x.seen == SEEN_ABORT && x.underrun) v--;
          4: if ((x.seen == SEEN_GOOD || x.seen == SEEN_ERROR) && x.padded) v--;
          5: if (x.seen == SEEN_ABORT && !x.underrun) v--;
          default: begin
            if (x.seen == SEEN_GOOD) begin
              int b;
              b = fine_bin(x.size);
              if (b == i - 6 || (i - 6 == bin_count - 1 && b > i - 6)) v--;
            end
          end
        endcase
      end
      return v;
    endfunction

    function bit quiet();
      return state == ST_IDLE && mandatory_pending() == 0 && !busy();
    endfunction
  endclass

  PortEnv env[PORTS];

endpackage
