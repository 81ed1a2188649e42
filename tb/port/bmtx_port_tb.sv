`timescale 1ns/1ps

module bmtx_port_tb;

  import bmtx_port_tb_pkg::*;

  string test_name;
  int seed;
  Rng rng;
  Rng meta_rng;

  // clocks

  logic port_clk = 0;
  logic core_clk = 0;
  real period_a = 0.8;
  real period_b = 1.6;
  real core_period = 0.8;
  bit clock_rate = 0;
  realtime pause_longest = 0;

  // partition pins

  logic         rst_n = 0;
  logic         restart = 0;
  logic         end_ren;
  logic [2:0]   end_raddr;
  logic [63:0]  end_rdata;
  logic         pay_ren;
  logic [5:0]   pay_raddr;
  logic [319:0] pay_rdata;
  logic [6:0]   wr_gray = 0;
  logic [6:0]   rd_gray;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [11:0]  reg_addr = 0;
  logic [15:0]  reg_wdata = 0;
  logic         reg_ack;
  logic [1:0]   reg_status;
  logic [15:0]  reg_rdata;
  logic         rate_sel;
  logic [319:0] pcs_data;
  logic [39:0]  pcs_ctl;
  logic [3:0]   scan_out;

  bmtx_port dut (
    .port_clk   (port_clk),
    .rst_n      (rst_n),
    .restart    (restart),
    .end_ren    (end_ren),
    .end_raddr  (end_raddr),
    .end_rdata  (end_rdata),
    .pay_ren    (pay_ren),
    .pay_raddr  (pay_raddr),
    .pay_rdata  (pay_rdata),
    .wr_gray    (wr_gray),
    .rd_gray    (rd_gray),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_status (reg_status),
    .reg_rdata  (reg_rdata),
    .rate_sel   (rate_sel),
    .pcs_data   (pcs_data),
    .pcs_ctl    (pcs_ctl),
    .scan_en    (1'b0),
    .scan_in    (4'b0000),
    .scan_out   (scan_out)
  );

  // port clock and its mux: a change of rate holds the clock low, then runs it at the new period

  initial begin
    realtime pause;
    forever begin
      #((clock_rate ? period_b : period_a) / 2.0);
      port_clk = 1;
      #((clock_rate ? period_b : period_a) / 2.0);
      port_clk = 0;
      if (rate_sel === !clock_rate) begin
        pause = real'(rng.range(100, 400)) / 10.0;
        if (pause > pause_longest) pause_longest = pause;
        #(pause);
        clock_rate = !clock_rate;
      end
    end
  end

  initial begin
    #(0.1);
    #(real'(rng.range(0, 799)) / 1000.0);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // fifo write side on core_clk

  logic         write_rst_n = 0;
  logic         write_valid = 0;
  logic [319:0] write_data = 0;
  logic [7:0]   write_end = 0;
  logic [6:0]   write_pointer = 0;
  logic [6:0]   write_gray = 0;
  logic [6:0]   write_gray_old = 0;
  realtime      write_gray_t = 0;
  logic [6:0]   next_pointer = 0;
  logic [6:0]   read_sync [3];
  logic [6:0]   read_pointer = 0;

  Entry pending [$];
  Entry by_pointer [128];
  Entry in_flight;
  bit writes_on = 0;
  int hold_cycles = 0;
  longint serial = 0;

  for (genvar m = 0; m < 5; m++) begin : g_payload
    fakeregfile_64x64 u_macro (
      .rclk      (port_clk),
      .wclk      (core_clk),
      .ren_in    (pay_ren),
      .wen_in    (write_valid),
      .raddr_in  (pay_raddr),
      .waddr_in  (write_pointer[5:0]),
      .wdata_in  (write_data[64*m +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rdata_out (pay_rdata[64*m +: 64])
    );
  end

  // the end offsets of eight entries a word, written a byte at a time under the mask
  fakeregfile_64x64 u_end_macro (
    .rclk      (port_clk),
    .wclk      (core_clk),
    .ren_in    (end_ren),
    .wen_in    (write_valid),
    .raddr_in  ({3'b000, end_raddr}),
    .waddr_in  ({3'b000, write_pointer[5:3]}),
    .wdata_in  ({8{write_end}}),
    .wmask_in  (64'hFF << (8 * write_pointer[2:0])),
    .rdata_out (end_rdata)
  );

  always @(posedge core_clk) begin
    logic [6:0] next_gray;
    Entry e;
    if (!write_rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
    next_gray = write_rst_n ? gray(write_pointer) : '0;
    if (next_gray != write_gray) begin
      write_gray_old = write_gray;
      write_gray_t = $realtime;
    end
    write_gray <= next_gray;

    read_sync[0] <= rd_gray;
    read_sync[1] <= read_sync[0];
    read_sync[2] <= read_sync[1];
    read_pointer <= binary(read_sync[2]);

    if (write_valid && in_flight != null) begin
      if (in_flight.pointer != write_pointer) fail("bench: write pointer out of step with the entry records");
      in_flight.written = 1;
      in_flight.t_write = $realtime;
      in_flight = null;
    end
    if (!write_rst_n) begin
      write_valid <= 0;
      hold_cycles = 0;
      next_pointer = 0;
      in_flight = null;
    end else begin
      if (hold_cycles > 0) hold_cycles--;
      if (writes_on) generate_entries();
      if (writes_on && hold_cycles == 0 && pending.size() > 0 && 7'(next_pointer - read_pointer) < 7'(DEPTH)) begin
        e = pending.pop_front();
        e.pointer = next_pointer;
        e.serial = serial++;
        by_pointer[next_pointer] = e;
        next_pointer = next_pointer + 1'b1;
        write_valid <= 1;
        write_data <= e.data;
        write_end <= e.fend;
        hold_cycles = e.stall_after + 1;
        in_flight = e;
      end else begin
        write_valid <= 0;
        write_data <= rng.wide();
        write_end <= 8'(rng.next());
      end
    end
  end

  // three-stage synchronizer; a first stage that meets a changing bit may keep its old value
  logic [6:0] write_sync [2];
  bit [15:0] crossing_holds = 0;
  int crossing_edge = -1;

  always @(posedge port_clk) begin
    logic [6:0] captured;
    captured = write_gray;
    if ($realtime - write_gray_t < 0.05)
      for (int b = 0; b < 7; b++)
        if (captured[b] != write_gray_old[b] && meta_rng.chance(50)) captured[b] = write_gray_old[b];

    // edges held from the first move on
    if (crossing_edge < 0 && crossing_holds != 0 && captured != write_sync[0]) crossing_edge = 0;
    if (crossing_edge >= 0 && crossing_edge < 16) begin
      if (crossing_holds[crossing_edge]) captured = write_sync[0];
      crossing_edge++;
    end
    write_sync[0] <= captured;
    write_sync[1] <= write_sync[0];
    wr_gray <= write_sync[1];
  end

  // traffic

  Packer packer;
  Frame expected [$];
  int epoch = 0;
  int frame_ids = 0;
  bit generate_on = 0;
  int frames_left = 0;
  int length_min = 1;
  int length_max = 300;
  int long_percent = 0;
  int jumbo_percent = 0;
  int error_percent = 0;
  int pause_percent = 0;
  int pause_max = 0;
  int rest_empty_percent = 10;
  int stall_percent = 0;
  int stall_max = 0;
  int trickle = 0;

  function automatic Frame new_frame(int length);
    Frame f;
    f = new(frame_ids++, epoch);
    f.data = new[length];
    foreach (f.data[i]) f.data[i] = 8'(rng.next());
    return f;
  endfunction

  function automatic void generate_entries();
    Frame f;
    int length;
    int stall_entry;
    int stall_cycles;
    while (generate_on && pending.size() + packer.done.size() < 8) begin
      if (frames_left == 0) begin
        packer.close();
        generate_on = 0;
        break;
      end
      if (rng.chance(jumbo_percent))
        length = rng.range(1501, MAX_FRAME);
      else if (rng.chance(long_percent))
        length = rng.range(301, 1500);
      else
        length = rng.range(length_min, length_max);
      f = new_frame(length);
      f.err = rng.chance(error_percent);
      stall_entry = -1;
      stall_cycles = 0;
      if (length > 3 * ENTRY_BYTES && rng.chance(stall_percent)) begin
        stall_entry = rng.range(0, length / ENTRY_BYTES - 1);
        stall_cycles = rng.range(1, stall_max);
      end
      packer.add(f, rng.chance(rest_empty_percent), rng.chance(pause_percent) ? rng.range(1, pause_max) : 0,
                 stall_entry, stall_cycles);
      f.make_line();
      if (trickle > 0) f.stalled = 1;
      expected.push_back(f);
      frames_left--;
    end
    while (packer.done.size() > 0) begin
      if (packer.done[0].stall_after < trickle) packer.done[0].stall_after = trickle;
      pending.push_back(packer.done.pop_front());
    end
  endfunction

  // checks at the partition pins, once per port_clk cycle

  longint cycle = 0;
  bit restart_m1 = 0;
  bit rst_n_m1 = 0;
  bit rst_n_m2 = 0;
  bit [6:0] w_m1 = 0;
  bit [6:0] w_m2 = 0;
  bit [6:0] rd_m1 = 0;
  bit [6:0] look = 0;
  bit [6:0] cursor_low = 0;
  int settle = 8;
  longint end_reads = 0;
  longint end_entries = 0;
  longint free_cycles = 0;
  longint pay_reads = 0;
  longint frees = 0;

  // end-offset reads against the read rule, decided one cycle before the pins show them
  function automatic bit [6:0] check_end_read();
    bit may_read;
    int n;
    bit [6:0] next_look;
    next_look = look;
    may_read = cycle >= 3 && !restart_m1 && rst_n_m2 && look != w_m2;
    if (end_ren) begin
      if (!may_read) begin
        fail($sformatf("end-offset read of word %0d with no read allowed (L %0d, W %0d, restart %0d, rst_n %0d)",
                       end_raddr, look, w_m2, restart_m1, rst_n_m2));
      end else begin
        if (end_raddr != look[5:3])
          fail($sformatf("end-offset read of word %0d, word %0d expected (L %0d, W %0d)", end_raddr, look[5:3], look,
                         w_m2));
        n = 8 - int'(look[2:0]);
        if (int'(7'(w_m2 - look)) < n) n = int'(7'(w_m2 - look));
        next_look = look + 7'(n);
        end_reads++;
        end_entries += n;
      end
    end else if (may_read) begin
      if (int'(7'(look - cursor_low)) < LOOKAHEAD_LIMIT)
        fail($sformatf("no end-offset read although the rule allows one (L %0d, W %0d, cursor word at least %0d)", look,
                       w_m2, cursor_low));
      else
        free_cycles++;
    end
    if (restart_m1 || !rst_n_m2) begin
      next_look = '0;
      cursor_low = '0;
    end
    look = next_look;
    return next_look;
  endfunction

  // payload reads and freed entries; the entry read is returned for the read order
  function automatic bit [6:0] check_payload(bit [6:0] w_now, bit [6:0] rd_now);
    bit [6:0] entry;
    Entry e;
    entry = rd_m1 + 7'(6'(pay_raddr - rd_m1[5:0]));
    if (settle > 0) return entry;
    if (pay_ren) begin
      if (7'(entry - rd_m1) >= 7'(w_m1 - rd_m1)) begin
        fail($sformatf("payload read of entry %0d, which the fifo does not hold (freed up to %0d, written up to %0d)",
                       pay_raddr, rd_m1, w_m1));
      end else begin
        e = by_pointer[entry];
        if (e == null || !e.written) fail($sformatf("bench: no record of entry %0d", entry));
        else e.reads.push_back(cycle);
        pay_reads++;
      end
    end
    if (rd_now != rd_m1) begin
      if (7'(rd_now - rd_m1) != 1)
        fail($sformatf("rd_gray moves from entry %0d to %0d in one cycle", rd_m1, rd_now));
      else if (7'(w_m1 - rd_m1) == 0 || 7'(w_m1 - rd_m1) > 7'(DEPTH))
        fail($sformatf("rd_gray frees entry %0d, which was not written (W %0d)", rd_m1, w_m1));
      frees += int'(7'(rd_now - rd_m1));
    end
    if (7'(w_now - rd_now) > 7'(DEPTH))
      fail($sformatf("rd_gray at %0d is past the write pointer %0d", rd_now, w_now));
    return entry;
  endfunction

  // payload reads against the entry bound of the beat seven cycles later
  typedef struct {
    longint cycle;
    longint resets;
    bit [6:0] entry;
  } bound_read_t;

  bound_read_t bound_reads [$];
  longint read_resets = 0;
  longint bound_checked = 0;
  longint bound_across_reset = 0;
  int bound_furthest = -64;

  // a read in a reset cycle of the read side, or one with such a cycle before its cursor byte, has its
  // cursor in another lap of the pointers and is counted apart
  function automatic void hold_read_for_bound(bit in_reset);
    bound_read_t r;
    r.cycle = cycle;
    r.resets = in_reset ? -1 : read_resets;
    r.entry = rd_m1 + 7'(6'(pay_raddr - rd_m1[5:0]));
    bound_reads.push_back(r);
  endfunction

  // the first frame byte sent at or after a read's beat gives its cursor
  function automatic void check_read_bound(Frame f, int index);
    bound_read_t r;
    bit [6:0] cursor;
    int ahead;
    cursor = f.entry_of(index).pointer;
    while (bound_reads.size() > 0 && bound_reads[0].cycle + READ_AHEAD_CYCLES <= cycle) begin
      r = bound_reads.pop_front();
      if (r.resets != read_resets) begin
        bound_across_reset++;
        continue;
      end
      ahead = int'($signed(7'(r.entry - cursor)));
      bound_checked++;
      if (ahead > bound_furthest) bound_furthest = ahead;
      if (ahead > READ_AHEAD_LIMIT)
        fail($sformatf("payload read in cycle %0d of entry %0d is %0d entries past cursor %0d, at most %0d allowed %s",
                       r.cycle, r.entry, ahead, cursor, READ_AHEAD_LIMIT,
                       $sformatf("(%s, byte %0d, sent in cycle %0d)", f.describe(), index, cycle)));
    end
  endfunction

  // pcs stream

  typedef enum int {IDLE, DATA, AFTER_ERROR} parse_t;

  parse_t state = IDLE;
  Frame current;
  Frame last_frame;
  int line_index = 0;
  int error_at = -1;
  bit mismatch = 0;
  string mismatch_text;
  bit late_read = 0;
  longint start_cycle = 0;
  bit have_terminate = 0;
  longint last_terminate = 0;
  realtime terminate_t = 0;
  bit [7:0] deficits = 8'h01;
  bit after_rate = 0;
  longint rate_cycle = -100;
  longint restart_rise = -100;
  bit restart_seen = 0;
  bit reset_active = 0;
  longint reset_low_cycle = -100;
  int latency_min = 99;
  int latency_max = 0;
  longint starts = 0;
  longint gaps_strict = 0;
  longint gaps_late = 0;
  longint dropped = 0;
  longint cuts = 0;

  // statistics as the partition must count them since the last port reset
  longint good_frames = 0;
  longint good_bytes = 0;
  longint error_frames = 0;
  longint underruns = 0;
  longint padded = 0;
  longint reset_aborts = 0;
  longint either_aborts = 0;

  // case compare
  bit case_active = 0;
  bit case_started = 0;
  bit [359:0] case_beats [$];
  int case_index = 0;
  int case_idle = 0;
  string case_name;

  function automatic string word_text(bit [63:0] w, bit [7:0] c);
    return $sformatf("ctl %02h data %016h", c, w);
  endfunction

  function automatic void case_beat(bit [319:0] d, bit [39:0] c);
    bit [359:0] want;
    if (!case_started) begin
      if (c == '1 && d == IDLE_BEAT) return;
      case_started = 1;
    end
    if (case_index < case_beats.size()) begin
      want = case_beats[case_index];
      for (int w = 0; w < 5; w++)
        if (want[320 + 8*w +: 8] != c[8*w +: 8] || want[64*w +: 64] != d[64*w +: 64])
          fail($sformatf("case %s beat %0d word %0d: expected %s, seen %s", case_name, case_index, w,
                         word_text(want[64*w +: 64], want[320 + 8*w +: 8]), word_text(d[64*w +: 64], c[8*w +: 8])));
    end else begin
      if (!(c == '1 && d == IDLE_BEAT))
        fail($sformatf("case %s beat %0d: idle expected after the last beat, seen ctl %010h", case_name, case_index, c));
      case_idle++;
      if (case_idle >= 16) case_active = 0;
    end
    case_index++;
  endfunction

  // the frame that a start word begins: before a reset has passed, the one in progress; after it, the next new one
  function automatic Frame take_frame();
    if (reset_active) begin
      foreach (expected[i])
        if (expected[i].epoch != epoch) return expected[i];
      return null;
    end
    while (expected.size() > 0 && expected[0].epoch != epoch) begin
      void'(expected.pop_front());
      dropped++;
    end
    return expected.size() > 0 ? expected[0] : null;
  endfunction

  function automatic void gap_check(longint position);
    int r;
    int gap;
    int rule_gap;
    bit [7:0] next;
    bit strict;
    bit late_ok;
    gap = int'(position - last_terminate);
    r = int'((last_terminate + 12) % 8);
    strict = !after_rate && current.threshold.written
             && terminate_t - current.threshold.t_write > 30.0 * (clock_rate ? period_b : period_a);
    next = '0;
    late_ok = 0;
    for (int d = 0; d < 8; d++) begin
      if (!deficits[d]) continue;
      if (r == 0) rule_gap = 12;
      else if (d + r <= 7) rule_gap = 12 - r;
      else rule_gap = 20 - r;
      if (gap == rule_gap) next[r == 0 ? d : (d + r) % 8] = 1;
      if (gap > rule_gap) late_ok = 1;
    end
    if (late_ok && !strict) next[0] = 1;
    if (next == '0) begin
      fail($sformatf("gap of %0d bytes after the terminate at %0d of %s, end byte %02h, before %s, against the gap rule (D in %08b, r %0d)%s",
                     gap, last_terminate, last_frame.describe(), last_frame.entries[last_frame.entries.size() - 1].fend,
                     current.describe(), deficits, r, strict ? ", frame ready" : ""));
      next = '1;
    end
    if (strict) gaps_strict++;
    if (gap > 19) gaps_late++;
    deficits = next;
  endfunction

  function automatic void start_frame(longint position);
    Entry first;
    longint read_at;
    int latency;
    current = take_frame();
    if (current == null) begin
      fail($sformatf("start word at line byte %0d with no frame expected", position));
      state = IDLE;
      return;
    end
    if (cycle - rate_cycle < RATE_RESTART_CYCLES)
      fail($sformatf("start %0d cycles after the rate change", cycle - rate_cycle));
    if (have_terminate && current.epoch == epoch) gap_check(position);
    after_rate = 0;
    if (current.epoch == epoch) begin
      first = current.entries[0];
      read_at = first.last_read(cycle - 2);
      if (read_at < 0) begin
        fail($sformatf("%s starts with no payload read of its first entry", current.describe()));
      end else begin
        latency = int'(cycle - read_at - 1);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("%s starts %0d cycles after the payload read of its first entry", current.describe(),
                         latency));
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
      end
    end
    state = DATA;
    line_index = 0;
    error_at = -1;
    mismatch = 0;
    late_read = 0;
    start_cycle = cycle;
    starts++;
  endfunction

  function automatic void data_byte(byte unsigned b);
    Entry e;
    if (line_index >= current.line.size()) begin
      if (!mismatch) mismatch_text = $sformatf("more than %0d bytes", current.line.size());
      mismatch = 1;
    end else if (b != current.line[line_index]) begin
      if (!mismatch) mismatch_text = $sformatf("byte %0d is %02h, %02h expected", line_index, b,
                                                current.line[line_index]);
      mismatch = 1;
    end
    if (line_index < current.data.size()) check_read_bound(current, line_index);
    if (current.epoch == epoch && line_index < current.data.size()) begin
      e = current.entry_of(line_index);
      cursor_low = e.pointer & 7'h78;
      if (e.last_read(cycle - 2) < 0 && !late_read) begin
        late_read = 1;
        fail($sformatf("%s: byte %0d sent with no payload read of entry %0d before it", current.describe(), line_index,
                       e.pointer));
      end
    end
    line_index++;
  endfunction

  function automatic void close_frame(longint position);
    int n;
    int counted;
    bit reset_near;
    n = current.line.size();
    counted = 1;
    reset_near = current.epoch != epoch || restart_rise >= start_cycle - 16;
    state = IDLE;
    have_terminate = 1;
    last_terminate = position;
    terminate_t = $realtime;
    last_frame = current;

    // the counters are cleared at the end of a cycle with rst_n low
    if (!rst_n) counted = 0;
    if (error_at < 0) begin
      if (mismatch || line_index != n)
        fail($sformatf("%s: %s", current.describe(), mismatch ? mismatch_text : $sformatf("%0d bytes, %0d expected",
                       line_index, n)));
      else if (current.err)
        fail($sformatf("%s sent without its error word", current.describe()));
      good_frames += counted;
      good_bytes += counted * n;
      if (current.data.size() < MIN_FRAME) padded += counted;
    end else if (line_index == n && error_at == 8 * (n / 8 - 1) && !mismatch
                 && (current.err || !(current.stalled || reset_near))) begin
      if (!current.err) fail($sformatf("%s sent with an error word", current.describe()));
      error_frames += counted;
      if (current.data.size() < MIN_FRAME) padded += counted;
    end else if (line_index == error_at + 8 && position % 8 == 0 && !mismatch && (current.stalled || reset_near)) begin
      if (current.stalled && reset_near) either_aborts += counted;
      else if (current.stalled) underruns += counted;
      else reset_aborts += counted;
    end else begin
      fail($sformatf("%s ends wrongly: error word at byte %0d, terminate after %0d bytes at line byte %0d%s",
                     current.describe(), error_at, line_index, position, mismatch ? {", ", mismatch_text} : ""));
    end
    foreach (expected[i])
      if (expected[i] == current) begin
        expected.delete(i);
        break;
      end
  endfunction

  function automatic void pcs_word(bit [63:0] w, bit [7:0] c, longint position);
    int i;
    if (state == IDLE) begin
      if (c == 8'hFF && w == IDLE_WORD) return;
      if (c == 8'h01 && w == START_WORD) begin
        start_frame(position);
        return;
      end
      fail($sformatf("line byte %0d: idle or start expected, seen %s", position, word_text(w, c)));
      return;
    end
    if (c == 8'h00) begin
      if (state == AFTER_ERROR) begin
        fail($sformatf("line byte %0d: data after the error word", position));
        state = IDLE;
        return;
      end
      for (int k = 0; k < 8; k++) data_byte(w[8*k +: 8]);
      return;
    end
    if (c == 8'hFF && w == ERROR_WORD) begin
      if (state == AFTER_ERROR) begin
        fail($sformatf("line byte %0d: second error word", position));
        state = IDLE;
        return;
      end
      error_at = line_index;
      line_index += 8;
      state = AFTER_ERROR;
      return;
    end
    i = 0;
    while (!c[i]) i++;
    if (w[8*i +: 8] == 8'hFD) begin
      for (int k = i + 1; k < 8; k++)
        if (!c[k] || w[8*k +: 8] != 8'h07) begin
          fail($sformatf("line byte %0d: idles expected after the terminate, seen %s", position, word_text(w, c)));
          break;
        end
      for (int k = 0; k < i; k++) data_byte(w[8*k +: 8]);
      close_frame(position + i);
      return;
    end
    fail($sformatf("line byte %0d: %s inside %s", position, word_text(w, c), current.describe()));
    state = IDLE;
  endfunction

  // read order seven cycles ahead of a beat inside one frame
  bit read_made [16];
  bit [6:0] read_named [16];
  bit [6:0] look_seen [16];
  longint reset_cycle = -100;
  longint ahead_checked = 0;

  function automatic bit passed(bit [6:0] look_then, bit [6:0] entry);
    return 7'(look_then - entry) != 0 && 7'(look_then - entry) <= 7'd64;
  endfunction

  function automatic bit holds_first(bit [6:0] entry, bit [6:0] look_then);
    bit [7:0] previous;
    bit [7:0] own;
    if (!passed(look_then, entry)) return 0;
    if (by_pointer[7'(entry - 1)] == null || by_pointer[entry] == null) return 0;
    previous = by_pointer[7'(entry - 1)].fend;
    own = by_pointer[entry].fend;
    if (previous[5:0] != 6'd63 && !previous[7] && previous[5:0] != 6'd39) return 0;
    return (previous[5:0] != 6'd63 && (previous[7] || previous[5:0] == 6'd39))
           || (own[5:0] != 6'd63 && !own[7] && own[5:0] != 6'd39);
  endfunction

  function automatic bit in_window(bit [6:0] entry, longint q);
    if (by_pointer[entry] == null) return 0;
    return by_pointer[entry].last_read(q - 1) >= 0;
  endfunction

  function automatic void check_read_ahead(Frame f, int index);
    longint q;
    bit [6:0] cursor;
    bit [6:0] used [$];
    bit [6:0] entry;
    bit want_read;
    bit [6:0] want;
    q = cycle - 7;
    if (q - 4 - reset_cycle < 12) return;
    cursor = f.entry_of(index).pointer;
    used.push_back(cursor);
    if (f.entry_of(index + 39).pointer != cursor) used.push_back(7'(cursor + 1));

    want_read = 0;
    foreach (used[i])
      if (!want_read && !in_window(used[i], q)) begin
        want_read = 1;
        want = used[i];
      end
    for (int k = 1; k < 4 && !want_read; k++) begin
      entry = 7'(cursor + k);
      if (passed(look_seen[(q - 1) % 16], entry) && !in_window(entry, q)
          && !holds_first(entry, look_seen[(q - 4) % 16])) begin
        want_read = 1;
        want = entry;
      end
    end
    for (int k = 1; k < 4 && !want_read; k++) begin
      entry = 7'(cursor + k);
      if (passed(look_seen[(q - 1) % 16], entry) && !in_window(entry, q)) begin
        want_read = 1;
        want = entry;
      end
    end

    ahead_checked++;
    if (read_made[q % 16] != want_read || (want_read && read_named[q % 16] != want))
      fail($sformatf("payload read in cycle %0d %s, %s expected for the beat of %s at byte %0d (cursor %0d)", q,
                     read_made[q % 16] ? $sformatf("of entry %0d", read_named[q % 16]) : "missing",
                     want_read ? $sformatf("entry %0d", want) : "none", f.describe(), index, cursor));
  endfunction

  function automatic void check_beat();
    Frame beat_frame;
    int beat_index;
    bit beat_data;
    if (case_active) case_beat(pcs_data, pcs_ctl);
    if (cycle >= 2 && !rst_n_m1 && !(pcs_ctl == '1 && pcs_data == IDLE_BEAT))
      fail($sformatf("beat during port reset is not idle (ctl %010h)", pcs_ctl));
    if (restart && restart_seen && cycle - restart_rise > 40 && !(pcs_ctl == '1 && pcs_data == IDLE_BEAT))
      fail($sformatf("beat %0d cycles into a restart is not idle (ctl %010h)", cycle - restart_rise, pcs_ctl));
    if (!rst_n_m1) begin
      if (state != IDLE) cuts++;
      state = IDLE;
      return;
    end
    beat_frame = current;
    beat_index = line_index;
    beat_data = state == DATA;
    for (int w = 0; w < 5; w++) pcs_word(pcs_data[64*w +: 64], pcs_ctl[8*w +: 8], cycle * 40 + 8 * w);
    if (beat_data && state == DATA && current == beat_frame && current.epoch == epoch && pcs_ctl == '0
        && beat_index >= 1 && beat_index + 40 < current.data.size())
      check_read_ahead(current, beat_index);
  endfunction

  // register port: four-phase, answer held while acknowledged

  bit ack_m1 = 0;
  bit req_m1 = 0;
  bit [17:0] answer = 0;
  bit answer_taken = 0;

  // the ring side takes the answer before it lowers its request, also when a port reset drops reg_ack
  function automatic void check_register_port();
    if (reg_ack && !ack_m1 && !req_m1) fail("reg_ack rises with no request");
    if (!reg_ack && ack_m1 && req_m1 && rst_n && rst_n_m1) fail("reg_ack falls while the request is still held");
    if (reg_ack && ack_m1 && {reg_status, reg_rdata} != answer)
      fail($sformatf("answer %05h changes to %05h while acknowledged", answer, {reg_status, reg_rdata}));
    if (answer_taken && reg_req && {reg_status, reg_rdata} != answer)
      fail($sformatf("answer %05h changes to %05h while its request is still held%s", answer, {reg_status, reg_rdata},
                     rst_n_m1 ? "" : " (rst_n low)"));
    if (reg_ack && !ack_m1) answer_taken = 1;
    if (!reg_req) answer_taken = 0;
    answer = {reg_status, reg_rdata};
    ack_m1 = reg_ack;
    req_m1 = reg_req;
  endfunction

  bit rate_m1 = 0;

  always @(posedge port_clk) begin
    bit [6:0] w_now;
    bit [6:0] rd_now;
    w_now = binary(wr_gray);
    rd_now = binary(rd_gray);
    if (restart || !rst_n) settle = 4;
    else if (settle > 0) settle--;

    if (restart || !rst_n) reset_cycle = cycle;
    if (restart || !rst_n || !rst_n_m1) read_resets++;
    if (pay_ren) hold_read_for_bound(restart || !rst_n || !rst_n_m1);
    look_seen[cycle % 16] = check_end_read();
    read_named[cycle % 16] = check_payload(w_now, rd_now);
    read_made[cycle % 16] = pay_ren && settle == 0;
    check_beat();
    check_register_port();

    if (rate_sel !== rate_m1 && rst_n_m1 && rst_n) begin
      if (state != IDLE) fail("rate_sel changes inside a frame");
      rate_cycle = cycle;
      after_rate = 1;
    end
    if (restart && !restart_m1) begin
      restart_rise = cycle;
      restart_seen = 1;
    end
    if (!rst_n || restart) begin
      have_terminate = 0;
      deficits = restart ? 8'hFF : 8'h01;
    end

    rate_m1 = rate_sel;
    restart_m1 = restart;
    rst_n_m2 = rst_n_m1;
    rst_n_m1 = rst_n;
    w_m2 = w_m1;
    w_m1 = w_now;
    rd_m1 = rd_now;
    cycle++;
  end

  // bench actions, driven just after a port_clk edge

  task automatic port_cycles(int n);
    repeat (n) @(posedge port_clk);
    #(0.05);
  endtask

  task automatic reg_access(bit write, bit [11:0] address, bit [15:0] value, output bit [1:0] status,
                            output bit [15:0] data);
    int waited;
    port_cycles(1);
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1;
    waited = 0;
    while (!reg_ack && waited < 100) begin
      port_cycles(1);
      waited++;
    end
    if (!reg_ack) fail($sformatf("no reg_ack within 100 cycles of a request to %03h", address));
    status = reg_status;
    data = reg_rdata;
    port_cycles(2);
    reg_req = 0;
    waited = 0;
    while (reg_ack && waited < 100) begin
      port_cycles(1);
      waited++;
    end
    if (reg_ack) fail($sformatf("reg_ack still high 100 cycles after the request to %03h fell", address));
    reg_write = rng.chance(50);
    reg_addr = 12'(rng.next());
    reg_wdata = 16'(rng.next());
  endtask

  task automatic reg_expect(bit write, bit [11:0] address, bit [15:0] value, bit [1:0] want_status,
                            bit [15:0] want_data);
    bit [1:0] status;
    bit [15:0] data;
    string access;
    reg_access(write, address, value, status, data);
    access = write ? "write" : "read";
    if (status != want_status || data != want_data)
      fail($sformatf("%s of %03h: status %0d data %04h, status %0d data %04h expected", access, address, status, data,
                     want_status, want_data));
  endtask

  task automatic read_counter(int i, output bit [63:0] value);
    bit [1:0] status;
    bit [15:0] data;
    for (int w = 0; w < 4; w++) begin
      reg_access(0, 12'(12'h100 + 4 * i + w), 16'h0000, status, data);
      if (status != 0) fail($sformatf("STAT %0d word %0d read with status %0d", i, w, status));
      value[16*w +: 16] = data;
    end
  endtask

  task automatic check_counters();
    bit [63:0] value [6];
    longint want [6];
    for (int i = 0; i < 6; i++) read_counter(i, value[i]);
    want[0] = good_frames;
    want[1] = good_bytes;
    want[2] = error_frames;
    want[3] = underruns;
    want[4] = padded;
    want[5] = reset_aborts;
    for (int i = 0; i < 6; i++) begin
      if (i == 3 || i == 5) continue;
      if (value[i] != 64'(want[i])) fail($sformatf("STAT %0d reads %0d, %0d expected", i, value[i], want[i]));
    end
    if (value[3] < 64'(underruns) || value[5] < 64'(reset_aborts)
        || value[3] + value[5] != 64'(underruns + reset_aborts + either_aborts))
      fail($sformatf("STAT 3 and 5 read %0d and %0d, %0d and %0d expected with %0d more in either", value[3], value[5],
                     underruns, reset_aborts, either_aborts));
    reg_expect(0, 12'h118, 16'h0000, 2'd2, 16'h0000);
  endtask

  task automatic set_rate(bit rate);
    int waited;
    bit [1:0] status;
    bit [15:0] data;
    reg_expect(1, 12'h000, 16'(rate), 2'd0, 16'h0000);
    waited = 0;
    while (clock_rate != rate && waited < 20000) begin
      port_cycles(1);
      waited++;
    end
    if (clock_rate != rate) fail($sformatf("rate %0d not applied", rate));
    waited = 0;
    do begin
      reg_access(0, 12'h000, 16'h0000, status, data);
      waited++;
    end while (status == 0 && data[2] && waited < 20);
    if (status != 0 || data != {14'd0, rate, rate})
      fail($sformatf("RATE reads status %0d data %04h after the change to %0d", status, data, rate));
  endtask

  function automatic void clear_counters();
    good_frames = 0;
    good_bytes = 0;
    error_frames = 0;
    underruns = 0;
    padded = 0;
    reset_aborts = 0;
    either_aborts = 0;
  endfunction

  // a reset of the write side reaches the partition as restart or rst_n before its moved pointer does
  task automatic reset_fifo(bit port_reset, int length);
    writes_on = 0;
    generate_on = 0;
    @(posedge core_clk);
    #(0.05);
    write_rst_n = 0;
    pending.delete();
    packer.clear();
    port_cycles(rng.range(0, 2));
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].epoch != epoch) begin
        expected.delete(i);
        dropped++;
      end
    epoch++;
    reset_active = 1;
    $display("%0.3f ns: %s for %0d cycles, epoch %0d", $realtime, port_reset ? "port reset" : "restart", length, epoch);
    if (port_reset) begin
      rst_n = 0;
      clear_counters();
    end else begin
      restart = 1;
    end
    port_cycles(length);
    while (wr_gray != '0) port_cycles(1);
    rst_n = 1;
    restart = 0;
    repeat (rng.range(3, 8)) @(posedge core_clk);
    #(0.05);
    write_rst_n = 1;
    restart_seen = 0;
    reset_active = 0;
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while ((generate_on || pending.size() > 0 || expected.size() > 0 || state != IDLE) && waited < limit) begin
      port_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%0d frames still expected after %0d cycles%s", expected.size(), limit,
                     expected.size() > 0 ? {", first ", expected[0].describe()} : ""));
      expected.delete();
    end
    port_cycles(40);
    if (binary(rd_gray) != binary(wr_gray) || binary(wr_gray) != next_pointer)
      fail($sformatf("quiet fifo: rd_gray at %0d, wr_gray at %0d, %0d entries written", binary(rd_gray),
                     binary(wr_gray), next_pointer));
  endtask

  // cases of the model, exact beats

  bit [327:0] case_in [0:255];
  bit [359:0] case_out [0:2047];

  task automatic load_case(string name);
    int count_in;
    int count_out;
    Frame f;
    Entry x;
    int offset;
    for (int i = 0; i < 256; i++) case_in[i] = '0;
    for (int i = 0; i < 2048; i++) case_out[i] = '0;
    $readmemh({"tests/cases/", name, "_in.hex"}, case_in);
    $readmemh({"tests/cases/", name, "_out.hex"}, case_out);
    count_in = -1;
    count_out = -1;
    for (int i = 0; i < 256; i++)
      if (count_in < 0 && case_in[i] == '1) count_in = i;
    for (int i = 0; i < 2048; i++)
      if (count_out < 0 && case_out[i] == '1) count_out = i;
    if (count_in <= 0 || count_out <= 0 || count_in > DEPTH) begin
      fail($sformatf("case %s: files missing, empty, unclosed or over the fifo depth", name));
      return;
    end

    // frames back from the entries
    f = null;
    for (int k = 0; k < count_in; k++) begin
      x = new(case_in[k][319:0]);
      x.fend = case_in[k][327:320];
      offset = int'(x.fend[5:0]);
      if (f == null) f = new_frame(0);
      f.entries.push_back(x);
      if (f.entries.size() == 4) f.threshold = x;
      if (offset != 63) begin
        f.data = new[(f.entries.size() - 1) * ENTRY_BYTES + offset + 1 - f.first_offset];
        foreach (f.data[i]) f.data[i] = f.entry_of(i).data[8 * ((f.first_offset + i) % ENTRY_BYTES) +: 8];
        f.err = x.fend[6];
        if (f.threshold == null) f.threshold = x;
        f.make_line();
        expected.push_back(f);
        f = null;
        if (!x.fend[7] && offset < ENTRY_BYTES - 1) begin
          f = new_frame(0);
          f.first_offset = offset + 1;
          f.entries.push_back(x);
        end
      end
      pending.push_back(x);
    end
    if (f != null) fail($sformatf("case %s: last frame has no end", name));
    case_beats.delete();
    for (int i = 0; i < count_out; i++) case_beats.push_back(case_out[i]);
    case_name = name;
    case_index = 0;
    case_idle = 0;
    case_started = 0;
    case_active = 1;
  endtask

  task automatic read_case_names(output string names [$]);
    int fd;
    string text;
    string name;
    names.delete();
    fd = $fopen("tests/cases/index.txt", "r");
    if (fd == 0) begin
      fail("tests/cases/index.txt cannot be read");
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      if ($sscanf(text, "%s", name) == 1) names.push_back(name);
    end
    $fclose(fd);
  endtask

  task automatic test_cases(bit rate);
    string names [$];
    int waited;
    read_case_names(names);
    if (names.size() == 0) fail("no case named in tests/cases/index.txt");
    if (rate) set_rate(1);
    foreach (names[i]) begin
      reset_fifo(!rate && i % 2 == 1, rng.range(30, 60));
      port_cycles(rng.range(1, 20));
      load_case(names[i]);
      writes_on = 1;
      waited = 0;
      while (case_active && waited < 5000) begin
        port_cycles(1);
        waited++;
      end
      if (case_active) begin
        fail($sformatf("case %s: %0d of %0d beats seen", case_name, case_index, case_beats.size()));
        case_active = 0;
      end
      wait_quiet(2000);
      if (i % 4 == 3) check_counters();
    end
  endtask

  // random traffic; the fabric stalls inside frames, so some of them underrun

  task automatic traffic(int frames);
    frames_left = frames;
    generate_on = 1;
    writes_on = 1;
  endtask

  task automatic test_traffic();
    length_min = 1;
    length_max = 200;
    long_percent = 12;
    jumbo_percent = 1;
    error_percent = 8;
    pause_percent = 6;
    pause_max = 40;
    rest_empty_percent = 15;
    stall_percent = 10;
    stall_max = 60;
    traffic(1500);
    wait_quiet(400000);
    check_counters();
    set_rate(1);
    traffic(1000);
    wait_quiet(400000);

    // entries a port cycle apart at 200G, so the reads meet the write pointer
    trickle = 1;
    traffic(500);
    wait_quiet(400000);
    trickle = 0;
    check_counters();
    traffic(500);
    port_cycles(rng.range(200, 2000));
    reg_expect(1, 12'h000, 16'h0000, 2'd0, 16'h0000);
    wait_quiet(400000);
    port_cycles(200);
    if (clock_rate != 0) fail("rate 0 not applied after the traffic");
    stall_percent = 0;
    traffic(1000);
    wait_quiet(400000);
    check_counters();
  endtask

  // the read side restarts at random points of the traffic
  task automatic test_restart();
    length_min = 1;
    length_max = 160;
    long_percent = 15;
    jumbo_percent = 0;
    error_percent = 8;
    pause_percent = 4;
    pause_max = 30;
    rest_empty_percent = 15;
    stall_percent = 0;
    for (int round = 0; round < 24; round++) begin
      if (round == 12) set_rate(1);
      traffic(rng.range(20, 80));
      port_cycles(rng.range(10, 250));
      reset_fifo(round % 4 == 3, rng.range(30, 60));
      if (round % 4 == 3 && round >= 12) set_rate(1);
    end
    traffic(100);
    wait_quiet(100000);
    check_counters();
  endtask

  // frames written back to back

  task automatic queue_frame(int length, bit rest_empty, int pause_after_first);
    Frame f;
    f = new_frame(length);
    packer.add(f, rest_empty, 0, 0, pause_after_first);
    f.stalled = 0;
    f.make_line();
    expected.push_back(f);
  endtask

  task automatic release_frames();
    packer.close();
    while (packer.done.size() > 0) pending.push_back(packer.done.pop_front());
    writes_on = 1;
    wait_quiet(2000);
  endtask

  task automatic test_burst();
    int lengths [4];
    bit [7:0] ends [6];

    // known sequence under every pattern of held edges
    lengths = '{1, 1, 60, 73};
    ends = '{8'h80, 8'h80, 8'h3F, 8'h93, 8'h3F, 8'hA0};
    for (int holds = 0; holds < 256; holds++) begin
      reset_fifo(1, rng.range(30, 60));
      port_cycles(rng.range(0, 8));
      crossing_holds = 16'(holds);
      crossing_edge = -1;
      foreach (lengths[i]) queue_frame(lengths[i], 1, 0);
      foreach (ends[i])
        if (packer.done[i].fend != ends[i])
          fail($sformatf("bench: entry %0d packed with end byte %02h, %02h intended", i, packer.done[i].fend, ends[i]));
      release_frames();
    end
    crossing_holds = 0;
    check_counters();

    // pause after a first entry, swept
    for (int rate = 0; rate < 2; rate++) begin
      if (rate == 1) set_rate(1);
      for (int pause = 0; pause < 24; pause++) begin
        queue_frame(rng.chance(50) ? rng.range(1, 8) : rng.range(9, 200), rng.chance(40), 0);
        queue_frame(rng.range(41, 240), rng.chance(40), pause);
        queue_frame(rng.range(1, 120), 1, 0);
        release_frames();
      end
      check_counters();
    end
  endtask

  // port reset after the answer

  task automatic test_reset_answer();
    int waited;
    bit [1:0] status;
    bit [15:0] data;
    for (int delay = 0; delay < 16; delay++) begin
      queue_frame(rng.range(1, 200), 1, 0);
      release_frames();
      port_cycles(1);
      reg_write = 0;
      reg_addr = 12'h104;
      reg_wdata = 16'h0000;
      reg_req = 1;
      waited = 0;
      while (!reg_ack && waited < 100) begin
        port_cycles(1);
        waited++;
      end
      status = reg_status;
      data = reg_rdata;
      if (!reg_ack || status != 0 || data != 16'(good_bytes))
        fail($sformatf("STAT 1 read before a port reset: ack %0d status %0d data %04h, data %04h expected", reg_ack,
                       status, data, 16'(good_bytes)));
      port_cycles(delay);
      fork
        reset_fifo(1, rng.range(60, 80));
        begin
          while (rst_n) port_cycles(1);
          port_cycles(rng.range(1, 15));
          reg_req = 0;
        end
      join
      port_cycles(4);
      reg_expect(0, 12'h104, 16'h0000, 2'd0, 16'h0000);
    end
  endtask

  task automatic run_test();
    case (test_name)
      "cases":     test_cases(0);
      "cases200":  test_cases(1);
      "traffic":   test_traffic();
      "restart":   test_restart();
      "burst":     test_burst();
      "reset_answer": test_reset_answer();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("period_ns=%f", period_a));
    period_b = 2.0 * period_a;
    rng = new(64'(seed));
    meta_rng = new(64'(seed) + 64'd77);
    core_period = period_a * (1.0 - 0.002 * real'(rng.range(0, 3)));
    packer = new(rng);
    init_crc_table();

    // stale contents in every macro word
    for (int i = 0; i < 64; i++) begin
      g_payload[0].u_macro.mem[i] = {rng.next(), rng.next()};
      g_payload[1].u_macro.mem[i] = {rng.next(), rng.next()};
      g_payload[2].u_macro.mem[i] = {rng.next(), rng.next()};
      g_payload[3].u_macro.mem[i] = {rng.next(), rng.next()};
      g_payload[4].u_macro.mem[i] = {rng.next(), rng.next()};
      u_end_macro.mem[i] = {rng.next(), rng.next()};
    end

    limit = 2000000.0;
    fork
      begin
        #(limit);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    $display("test %s seed %0d, port_clk %0.3f ns, core_clk %0.4f ns", test_name, seed, period_a, core_period);
    port_cycles(rng.range(10, 20));
    rst_n = 1;
    port_cycles(rng.range(2, 6));
    @(posedge core_clk);
    #(0.05);
    write_rst_n = 1;
    port_cycles(10);
    run_test();
    port_cycles(20);

    $display("%0d cycles, %0d frames started, %0d end-offset reads of %0d entries, %0d cycles with a read not owed",
             cycle, starts, end_reads, end_entries, free_cycles);
    $display("%0d payload reads, %0d entries freed, latency %0d to %0d cycles, %0d gaps checked exactly, %0d late",
             pay_reads, frees, latency_min, latency_max, gaps_strict, gaps_late);
    $display("since the last port reset %0d good, %0d error, %0d underrun, %0d reset aborts, %0d either",
             good_frames, error_frames, underruns, reset_aborts, either_aborts);
    $display("%0d frames dropped by resets, %0d cut, longest clock pause %0.1f ns", dropped, cuts, pause_longest);
    $display("%0d reads ahead checked against the read order", ahead_checked);
    $display("%0d payload reads checked against the bound of %0d entries past the cursor, furthest %0d",
             bound_checked, READ_AHEAD_LIMIT, bound_furthest);
    $display("%0d payload reads across a reset and %0d with no frame byte after them not checked against the bound",
             bound_across_reset, bound_reads.size());
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d check failures", error_count);
    $finish;
  end

endmodule
