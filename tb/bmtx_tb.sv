`timescale 1ns/1ps

module bmtx_tb;

  import bmtx_tb_pkg::*;

  localparam int RING_TIMEOUT = 250;
  localparam int RESET_WAIT_CYCLES = 16;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         scan_clk = 0;
  logic         line_a_clk [PORTS];
  logic         line_b_clk [PORTS];
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         port_rst_n [PORTS];
  logic         fab_valid [PORTS];
  logic [319:0] fab_data [PORTS];
  logic [7:0]   fab_end [PORTS];
  logic         fab_credit [PORTS];
  logic         fab_ready [PORTS];
  logic         pcs_clk [PORTS];
  logic [319:0] pcs_data [PORTS];
  logic [39:0]  pcs_ctl [PORTS];
  logic [15:0]  ring_in = '0;
  logic [15:0]  ring_out;
  logic [41:0]  scan_out;

  string  test_name;
  int     seed;
  real    core_period;
  real    ring_period;
  real    line_a_period [PORTS];
  real    line_b_period [PORTS];
  Rng     rng;
  longint core_cycle = 0;
  int     n_stats = 0;
  int     core_low_cycles = 0;
  int     port_low_cycles [PORTS];
  longint last_rises [PORTS];
  int     ring_latency_max [3];
  int     ring_latency_min [3];

  initial begin
    for (int n = 0; n < PORTS; n++) begin
      line_a_clk[n] = 0;
      line_b_clk[n] = 0;
      port_rst_n[n] = 0;
      port_low_cycles[n] = 0;
      last_rises[n] = 0;
    end
    for (int k = 0; k < 3; k++) begin
      ring_latency_max[k] = 0;
      ring_latency_min[k] = 0;
    end
  end

  bmtx dut (
    .core_clk   (core_clk),
    .ring_clk   (ring_clk),
    .scan_clk   (scan_clk),
    .lineA_clk_0(line_a_clk[0]),
    .lineB_clk_0(line_b_clk[0]),
    .lineA_clk_1(line_a_clk[1]),
    .lineB_clk_1(line_b_clk[1]),
    .lineA_clk_2(line_a_clk[2]),
    .lineB_clk_2(line_b_clk[2]),
    .lineA_clk_3(line_a_clk[3]),
    .lineB_clk_3(line_b_clk[3]),
    .lineA_clk_4(line_a_clk[4]),
    .lineB_clk_4(line_b_clk[4]),
    .lineA_clk_5(line_a_clk[5]),
    .lineB_clk_5(line_b_clk[5]),
    .lineA_clk_6(line_a_clk[6]),
    .lineB_clk_6(line_b_clk[6]),
    .lineA_clk_7(line_a_clk[7]),
    .lineB_clk_7(line_b_clk[7]),
    .core_rst_n (core_rst_n),
    .ring_rst_n (ring_rst_n),
    .port_rst_n_0(port_rst_n[0]),
    .port_rst_n_1(port_rst_n[1]),
    .port_rst_n_2(port_rst_n[2]),
    .port_rst_n_3(port_rst_n[3]),
    .port_rst_n_4(port_rst_n[4]),
    .port_rst_n_5(port_rst_n[5]),
    .port_rst_n_6(port_rst_n[6]),
    .port_rst_n_7(port_rst_n[7]),
    .fab_valid_0(fab_valid[0]),
    .fab_data_0(fab_data[0]),
    .fab_end_0(fab_end[0]),
    .fab_credit_0(fab_credit[0]),
    .fab_ready_0(fab_ready[0]),
    .pcs_clk_0(pcs_clk[0]),
    .pcs_data_0(pcs_data[0]),
    .pcs_ctl_0(pcs_ctl[0]),
    .fab_valid_1(fab_valid[1]),
    .fab_data_1(fab_data[1]),
    .fab_end_1(fab_end[1]),
    .fab_credit_1(fab_credit[1]),
    .fab_ready_1(fab_ready[1]),
    .pcs_clk_1(pcs_clk[1]),
    .pcs_data_1(pcs_data[1]),
    .pcs_ctl_1(pcs_ctl[1]),
    .fab_valid_2(fab_valid[2]),
    .fab_data_2(fab_data[2]),
    .fab_end_2(fab_end[2]),
    .fab_credit_2(fab_credit[2]),
    .fab_ready_2(fab_ready[2]),
    .pcs_clk_2(pcs_clk[2]),
    .pcs_data_2(pcs_data[2]),
    .pcs_ctl_2(pcs_ctl[2]),
    .fab_valid_3(fab_valid[3]),
    .fab_data_3(fab_data[3]),
    .fab_end_3(fab_end[3]),
    .fab_credit_3(fab_credit[3]),
    .fab_ready_3(fab_ready[3]),
    .pcs_clk_3(pcs_clk[3]),
    .pcs_data_3(pcs_data[3]),
    .pcs_ctl_3(pcs_ctl[3]),
    .fab_valid_4(fab_valid[4]),
    .fab_data_4(fab_data[4]),
    .fab_end_4(fab_end[4]),
    .fab_credit_4(fab_credit[4]),
    .fab_ready_4(fab_ready[4]),
    .pcs_clk_4(pcs_clk[4]),
    .pcs_data_4(pcs_data[4]),
    .pcs_ctl_4(pcs_ctl[4]),
    .fab_valid_5(fab_valid[5]),
    .fab_data_5(fab_data[5]),
    .fab_end_5(fab_end[5]),
    .fab_credit_5(fab_credit[5]),
    .fab_ready_5(fab_ready[5]),
    .pcs_clk_5(pcs_clk[5]),
    .pcs_data_5(pcs_data[5]),
    .pcs_ctl_5(pcs_ctl[5]),
    .fab_valid_6(fab_valid[6]),
    .fab_data_6(fab_data[6]),
    .fab_end_6(fab_end[6]),
    .fab_credit_6(fab_credit[6]),
    .fab_ready_6(fab_ready[6]),
    .pcs_clk_6(pcs_clk[6]),
    .pcs_data_6(pcs_data[6]),
    .pcs_ctl_6(pcs_ctl[6]),
    .fab_valid_7(fab_valid[7]),
    .fab_data_7(fab_data[7]),
    .fab_end_7(fab_end[7]),
    .fab_credit_7(fab_credit[7]),
    .fab_ready_7(fab_ready[7]),
    .pcs_clk_7(pcs_clk[7]),
    .pcs_data_7(pcs_data[7]),
    .pcs_ctl_7(pcs_ctl[7]),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (42'd0),
    .scan_out   (scan_out)
  );

  for (genvar n = 0; n < PORTS; n++) begin : g_port
    bmtx_tb_fabric u_fabric (
      .port   (n),
      .clk    (core_clk),
      .ready  (fab_ready[n]),
      .credit (fab_credit[n]),
      .valid  (fab_valid[n]),
      .data   (fab_data[n]),
      .fend   (fab_end[n])
    );

    bmtx_tb_pcs u_pcs (
      .port     (n),
      .pcs_clk  (pcs_clk[n]),
      .pcs_data (pcs_data[n]),
      .pcs_ctl  (pcs_ctl[n])
    );
  end

  // clocks

  // every clock of one seed stops low once clock_run moves on
  int      clock_run = 0;
  realtime run_start_t = 0;

  task automatic start_clocks();
    int run;
    real phase;
    run = clock_run;
    phase = real'(rng.range(0, 799)) / 1000.0;
    fork
      begin
        #(phase);
        forever begin
          #(core_period / 2.0);
          if (clock_run != run && !core_clk) break;
          core_clk = ~core_clk;
        end
      end
    join_none
    phase = real'(rng.range(0, 3999)) / 1000.0;
    fork
      begin
        #(phase);
        forever begin
          #(ring_period / 2.0);
          if (clock_run != run && !ring_clk) break;
          ring_clk = ~ring_clk;
        end
      end
    join_none
    for (int n = 0; n < PORTS; n++) begin
      automatic int k = n;
      automatic real phase_a = real'(rng.range(0, 799)) / 1000.0;
      automatic real phase_b = real'(rng.range(0, 1599)) / 1000.0;
      fork
        begin
          #(phase_a);
          forever begin
            #(line_a_period[k] / 2.0);
            if (clock_run != run && !line_a_clk[k]) break;
            line_a_clk[k] = ~line_a_clk[k];
          end
        end
        begin
          #(phase_b);
          forever begin
            #(line_b_period[k] / 2.0);
            if (clock_run != run && !line_b_clk[k]) break;
            line_b_clk[k] = ~line_b_clk[k];
          end
        end
      join_none
    end
  endtask

  always @(posedge core_clk) core_cycle++;

  // fab_ready while a reset is held


  always @(posedge core_clk) begin
    core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
    for (int n = 0; n < PORTS; n++) begin
      port_low_cycles[n] = port_rst_n[n] ? 0 : port_low_cycles[n] + 1;
      if ((core_low_cycles > RESET_WAIT_CYCLES || port_low_cycles[n] > RESET_WAIT_CYCLES) && fab_ready[n])
        fail($sformatf("port %0d: fab_ready is 1 while a reset is held", n));
    end
  end

  // ring receiver

  typedef struct {
    bit [15:0] word [3];
    int        words;
    longint    cycle;
    realtime   t;
  } ring_message_t;

  ring_message_t ring_rx [$];
  ring_message_t ring_rx_current;
  int            ring_rx_left = 0;
  longint        ring_cycle = 0;
  int            ring_low_cycles = 0;
  int            ring_resets = 0;
  bit            ring_busy = 0;
  bit [9:0]      ring_tag = 0;
  bit            ring_reset_active = 1;

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_low_cycles = ring_rst_n ? 0 : ring_low_cycles + 1;
    // ring_out holds its power-up value for the first edges of a reset, so nothing is received then
    if (!ring_rst_n) begin
      if (ring_low_cycles > 3 && ring_out != 16'h0000) fail($sformatf("ring_out %04h during ring reset, idle expected", ring_out));
      ring_rx_left = 0;
    end else if (ring_rx_left == 0) begin
      if (ring_out != 16'h0000) begin
        ring_rx_current.word[0] = ring_out;
        ring_rx_current.word[1] = 0;
        ring_rx_current.word[2] = 0;
        ring_rx_current.cycle = ring_cycle;
        ring_rx_current.t = $realtime;
        case (ring_out[15:14])
          2'b10: ring_rx_current.words = 3;
          2'b01, 2'b11: ring_rx_current.words = 2;
          default: begin
            ring_rx_current.words = 1;
            fail($sformatf("ring_out word %04h starts no message", ring_out));
          end
        endcase
        ring_rx_left = ring_rx_current.words - 1;
        if (ring_rx_left == 0) ring_rx.push_back(ring_rx_current);
      end
    end else begin
      ring_rx_current.word[ring_rx_current.words - ring_rx_left] = ring_out;
      ring_rx_left--;
      if (ring_rx_left == 0) ring_rx.push_back(ring_rx_current);
    end
  end

  task automatic ring_lock();
    while (ring_busy) @(negedge ring_clk);
    ring_busy = 1;
  endtask

  event ring_header_sent;

  // words are driven 1 ns after the edge, because a nonblocking write from a task at the edge reaches the
  // design at that same edge in verilator timing mode
  task automatic ring_send(bit [15:0] words [$], output longint last_cycle);
    foreach (words[i]) begin
      @(posedge ring_clk);
      #(1.0);
      ring_in = words[i];
      if (i == 0) -> ring_header_sent;
    end
    @(posedge ring_clk);
    #(1.0);
    ring_in = 16'h0000;
    last_cycle = ring_cycle;
  endtask

  // kind 0 is a block register, 1 a port register, 2 a port held in reset
  task automatic ring_access(input bit write, input bit [15:0] address, input bit [15:0] value, input int kind,
                             output int status, output bit [15:0] rdata, output bit answered,
                             output bit abandoned);
    bit [15:0] words [$];
    bit [15:0] header;
    longint sent;
    int resets_at_start;
    int latency;
    ring_message_t m;
    ring_lock();
    ring_tag++;
    header = {write ? 2'b10 : 2'b01, 4'd0, ring_tag};
    words.push_back(header);
    words.push_back(address);
    if (write) words.push_back(value);
    if (ring_rx.size() > 0) begin
      fail($sformatf("ring_out carried %0d words nobody asked for, first %04h", ring_rx.size(),
                     ring_rx[0].word[0]));
      ring_rx.delete();
    end
    resets_at_start = ring_resets;
    ring_send(words, sent);
    answered = 0;
    abandoned = 0;
    status = -1;
    rdata = 0;
    while (!answered && ring_cycle - sent < RING_TIMEOUT) begin
      if (ring_reset_active || ring_resets != resets_at_start) begin
        abandoned = 1;
        break;
      end
      @(negedge ring_clk);
      if (ring_rx.size() > 0) begin
        m = ring_rx.pop_front();
        if (m.words != 2 || m.word[0][15:14] != 2'b11 || m.word[0][9:0] != ring_tag) begin
          fail($sformatf("ring access %04h: message %04h %04h seen, response with tag %03h expected", address,
                         m.word[0], m.word[1], ring_tag));
        end else begin
          answered = 1;
          status = int'(m.word[0][13:10]);
          rdata = m.word[1];
          latency = int'(m.cycle - sent);
          if (latency > ring_latency_max[kind]) ring_latency_max[kind] = latency;
          if (ring_latency_min[kind] == 0 || latency < ring_latency_min[kind]) ring_latency_min[kind] = latency;
          if (kind == 2 && latency > 16)
            fail($sformatf("ring access %04h to a port in reset answered after %0d ring cycles", address, latency));
        end
      end
    end
    if (!answered && !abandoned)
      fail($sformatf("ring access %04h (%s): no response within %0d ring cycles", address, write ? "write" : "read",
                     RING_TIMEOUT));
    ring_busy = 0;
  endtask

  task automatic reg_read(input bit [15:0] address, output int status, output bit [15:0] rdata);
    bit answered;
    bit abandoned;
    ring_access(0, address, 0, address[15] ? 0 : 1, status, rdata, answered, abandoned);
  endtask

  task automatic reg_write(input bit [15:0] address, input bit [15:0] value, output int status);
    bit answered;
    bit abandoned;
    bit [15:0] rdata;
    ring_access(1, address, value, address[15] ? 0 : 1, status, rdata, answered, abandoned);
  endtask

  task automatic reg_expect(input bit write, input bit [15:0] address, input bit [15:0] value,
                            input int want_status, input bit [15:0] want_data, input bit check_data,
                            input string what);
    int status;
    bit [15:0] rdata;
    bit answered;
    bit abandoned;
    ring_access(write, address, value, address[15] ? 0 : 1, status, rdata, answered, abandoned);
    if (answered && status != want_status)
      fail($sformatf("%s: %s %04h status %0d, %0d expected", what, write ? "write" : "read", address, status,
                     want_status));
    else if (answered && check_data && rdata != want_data)
      fail($sformatf("%s: read %04h data %04h, %04h expected", what, address, rdata, want_data));
  endtask

  function automatic bit [15:0] stat_address(int n, int i, int w);
    return 16'(n << 12) | 16'h0100 | 16'(4 * i + w);
  endfunction

  function automatic bit [15:0] rate_address(int n);
    return 16'(n << 12);
  endfunction

  // resets

  task automatic core_reset_pulse(realtime length);
    for (int n = 0; n < PORTS; n++) begin
      env[n].reset_fall_t = $realtime;
      env[n].closing = 1;
      env[n].core_reset_low = 1;
      env[n].core_reset_fall_t = $realtime;
    end
    core_rst_n = 0;
    #(length);
    core_rst_n = 1;
    for (int n = 0; n < PORTS; n++) begin
      env[n].core_reset_low = 0;
      env[n].core_reset_rise_t = $realtime;
    end
  endtask

  task automatic port_reset_assert(int n);
    env[n].reset_fall_t = $realtime;
    env[n].closing = 1;
    env[n].port_reset_low = 1;
    env[n].port_reset_fall_t = $realtime;
    env[n].switch_window = 1;
    port_rst_n[n] = 0;
  endtask

  task automatic port_reset_release(int n);
    port_rst_n[n] = 1;
    env[n].port_reset_low = 0;
    env[n].port_reset_rise_t = $realtime;
    env[n].on_port_reset_release();
    env[n].switch_window = 0;
    env[n].switch_end_t = $realtime;
  endtask

  task automatic port_reset_pulse(int n, realtime length);
    port_reset_assert(n);
    #(length);
    port_reset_release(n);
  endtask

  task automatic ring_reset_pulse(realtime length);
    ring_reset_active = 1;
    ring_resets++;
    ring_rst_n = 0;
    #(length);
    ring_rst_n = 1;
    ring_reset_active = 0;
    // a message cut by the reset is not a response to anything
    ring_rx.delete();
  endtask

  // every reset pin falls and rises in the same instant
  task automatic all_reset_pulse(realtime length);
    ring_reset_active = 1;
    ring_resets++;
    for (int n = 0; n < PORTS; n++) begin
      env[n].reset_fall_t = $realtime;
      env[n].closing = 1;
      env[n].core_reset_low = 1;
      env[n].core_reset_fall_t = $realtime;
      env[n].port_reset_low = 1;
      env[n].port_reset_fall_t = $realtime;
      env[n].switch_window = 1;
      port_rst_n[n] = 0;
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    #(length);
    core_rst_n = 1;
    ring_rst_n = 1;
    ring_reset_active = 0;
    ring_rx.delete();
    for (int n = 0; n < PORTS; n++) begin
      env[n].core_reset_low = 0;
      env[n].core_reset_rise_t = $realtime;
      port_reset_release(n);
    end
  endtask

  task automatic wait_ready(int mask, realtime timeout);
    realtime t0;
    bit all;
    t0 = $realtime;
    forever begin
      @(posedge core_clk);
      all = 1;
      for (int n = 0; n < PORTS; n++)
        if (mask[n] && !(fab_ready[n] && env[n].ready_seen)) all = 0;
      if (all) return;
      if ($realtime - t0 > timeout) begin
        for (int n = 0; n < PORTS; n++)
          if (mask[n] && !fab_ready[n]) fail($sformatf("port %0d: fab_ready still 0 %0.1f ns after reset", n, timeout));
        return;
      end
    end
  endtask

  task automatic wait_reset_register_clear(int mask);
    int status;
    bit [15:0] value;
    for (int k = 0; k < 40; k++) begin
      reg_read(16'h8001, status, value);
      if (status != 0) fail($sformatf("RESET read status %0d", status));
      if (value[15:8] != 0) fail($sformatf("RESET reads %04h, bits 15 to 8 set", value));
      if ((value & 16'(mask)) == 0) return;
    end
    fail($sformatf("RESET still reads %04h after 40 reads", value));
  endtask

  // traffic

  function automatic void traffic(int n, int length_min, int length_max, int jumbo, int err, int pause_percent,
                                  int pause_max);
    env[n].length_min = length_min;
    env[n].length_max = length_max;
    env[n].jumbo_percent = jumbo;
    env[n].error_percent = err;
    env[n].pause_percent = pause_percent;
    env[n].pause_max = pause_max;
    env[n].generate_on = 1;
  endfunction

  task automatic wait_quiet(int mask, realtime timeout);
    realtime t0;
    bit all;
    t0 = $realtime;
    for (int n = 0; n < PORTS; n++)
      if (mask[n]) env[n].generate_on = 0;
    forever begin
      #(10.0);
      all = 1;
      for (int n = 0; n < PORTS; n++)
        if (mask[n] && !env[n].quiet()) all = 0;
      if (all) break;
      if ($realtime - t0 > timeout) begin
        for (int n = 0; n < PORTS; n++)
          if (mask[n] && !env[n].quiet())
            fail($sformatf("port %0d: %0d frames not seen %0.1f ns after traffic stopped (%0d entries unwritten, %0d credits)",
                           n, env[n].mandatory_pending(), timeout, env[n].entries.size(), env[n].credits));
        return;
      end
    end
    #(150.0);
    for (int n = 0; n < PORTS; n++)
      if (mask[n] && fab_ready[n] && env[n].credits != FIFO_DEPTH)
        fail($sformatf("port %0d: %0d credits held with the fifo drained, 64 expected", n, env[n].credits));
  endtask

  // registers

  task automatic discover_stats(int n);
    int status;
    bit [15:0] value;
    int i;
    if (n_stats > 0) return;
    i = 12;
    reg_read(stat_address(n, i, 0), status, value);
    if (status == 0) begin
      while (status == 0 && i < 16) begin
        i++;
        reg_read(stat_address(n, i, 0), status, value);
      end
      if (status != 2) fail($sformatf("STAT %0d read status %0d, 2 expected beyond the last counter", i, status));
      n_stats = i;
    end else begin
      while (status == 2 && i > 5) begin
        i--;
        reg_read(stat_address(n, i, 0), status, value);
      end
      if (status != 0) fail($sformatf("STAT %0d read status %0d", i, status));
      n_stats = i + 1;
    end
    if (value != 0 && status == 2) fail("unused STAT read returned data");
    note($sformatf("N_STATS reads as %0d", n_stats));
    if (n_stats < 6 || n_stats > 16) fail($sformatf("N_STATS %0d outside 6 to 16", n_stats));
  endtask

  task automatic read_counter(int n, int i, int words, output bit [63:0] value, output bit ok);
    int status;
    bit [15:0] part;
    value = 0;
    ok = 1;
    for (int w = 0; w < words; w++) begin
      reg_read(stat_address(n, i, w), status, part);
      if (status != 0) begin
        fail($sformatf("port %0d STAT %0d word %0d read status %0d", n, i, w, status));
        ok = 0;
      end
      value[16*w +: 16] = part;
    end
  endtask

  // the counters must match the monitor exactly, so the port is quiet here
  task automatic check_counters(int n, int last);
    bit [63:0] value;
    bit [63:0] mask;
    longint model;
    int words;
    bit ok;
    for (int i = 0; i <= last && i < n_stats; i++) begin
      model = env[n].model_counter(i, n_stats - 6, $realtime);
      words = model >= 64'h1_0000_0000 ? 3 : model >= 64'h1_0000 ? 2 : 1;
      if (i == 1 && words < 2) words = 2;
      read_counter(n, i, words, value, ok);
      mask = words >= 4 ? '1 : (64'h1 << (16 * words)) - 1;
      if (!ok) continue;
      if (i == 4 && env[n].padded_aborts > 0) begin
        if (value < 64'(model) || value > 64'(model + env[n].padded_aborts))
          fail($sformatf("port %0d STAT 4 (padded frames) reads %0d, %0d to %0d expected", n, value, model,
                         model + env[n].padded_aborts));
      end else if ((value & mask) != (64'(model) & mask)) begin
        fail($sformatf("port %0d STAT %0d reads %0d, %0d expected", n, i, value & mask, 64'(model) & mask));
      end
    end
  endtask

  task automatic check_counters_exact(int n);
    bit [63:0] value;
    longint model;
    bit ok;
    for (int i = 0; i < n_stats; i++) begin
      model = env[n].model_counter(i, n_stats - 6, $realtime);
      read_counter(n, i, 4, value, ok);
      if (ok && value != 64'(model)) fail($sformatf("port %0d STAT %0d reads %0d, %0d expected", n, i, value, model));
    end
  endtask

  task automatic wait_rate(int n, bit rate, realtime timeout);
    realtime t0;
    t0 = $realtime;
    while ((rate ? env[n].steady_b : env[n].steady_a) < 8) begin
      if ($realtime - t0 > timeout) begin
        fail($sformatf("port %0d: pcs_clk not at the %s period %0.1f ns after RATE was written", n,
                       rate ? "200G" : "400G", timeout));
        return;
      end
      #(4.0);
    end
    env[n].rate_expected = rate;
    env[n].switch_window = 0;
    env[n].switch_end_t = $realtime;
  endtask

  task automatic set_rate(int n, bit rate, bit wait_done);
    int status;
    if (rate != env[n].rate_expected) env[n].switch_window = 1;
    reg_write(rate_address(n), 16'(rate), status);
    if (status != 0) fail($sformatf("port %0d RATE write status %0d", n, status));
    if (rate != env[n].rate_expected) env[n].rate_written_t = $realtime;
    if (wait_done) begin
      wait_rate(n, rate, 3000.0);
      reg_expect(0, rate_address(n), 0, 0, rate ? 16'h0003 : 16'h0000, 1, "RATE after the change");
    end
  endtask

  // line rate

  function automatic void open_rate_window();
    for (int n = 0; n < PORTS; n++) begin
      env[n].rate_window_open = 1;
      env[n].window_first_start = -1;
      env[n].window_last_start = -1;
      env[n].window_ideal = 0;
      env[n].window_frames = 0;
    end
  endfunction

  function automatic real close_rate_window();
    longint ideal;
    longint actual;
    ideal = 0;
    actual = 0;
    for (int n = 0; n < PORTS; n++) begin
      env[n].rate_window_open = 0;
      if (env[n].window_frames > 0) begin
        ideal += env[n].window_ideal;
        actual += env[n].window_last_start - env[n].window_first_start;
        note($sformatf("port %0d: %0d frames, %0d line bytes, %0.3f%% of the 12-byte-gap rate", n,
                       env[n].window_frames, env[n].window_last_start - env[n].window_first_start,
                       100.0 * real'(env[n].window_ideal) / real'(env[n].window_last_start - env[n].window_first_start)));
      end else begin
        fail($sformatf("port %0d: no frame in the line rate window", n));
      end
    end
    if (actual == 0) return 0.0;
    return 100.0 * real'(ideal) / real'(actual);
  endfunction

  // start of every run: all resets held from time zero

  task automatic common_start(realtime reset_length);
    #(reset_length);
    core_rst_n = 1;
    ring_rst_n = 1;
    ring_reset_active = 0;
    for (int n = 0; n < PORTS; n++) begin
      env[n].core_reset_low = 0;
      port_reset_release(n);
      env[n].judge = 1;
    end
    wait_ready(8'hFF, 500.0);
    #(120.0);
    reg_expect(0, 16'h8000, 0, 0, 16'hB7A1, 1, "ID");
    wait_reset_register_clear(8'hFF);
  endtask

  // workload: sustained 400G on every port

  task automatic test_workload();
    real rate;
    realtime t0;
    realtime window;
    int n;
    window = 3000.0;
    void'($value$plusargs("window_ns=%f", window));
    common_start(real'(rng.range(48, 60)));
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 1, 1500, 2, 0, 0, 0);
      env[k].strict_gap = 1;
    end
    #(800.0);
    open_rate_window();
    t0 = $realtime;
    #(window);
    rate = close_rate_window();
    $display("FIGURE line_rate_pct %0.3f", rate);
    $display("FIGURE window_start_ns %0.1f", t0);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    wait_quiet(8'hFF, 4000.0);
    n = seed % PORTS;
    discover_stats(n);
    check_counters(n, 15);
  endtask

  // 200G on every port

  task automatic test_rate200();
    real rate;
    common_start(real'(rng.range(48, 60)));
    for (int k = 0; k < PORTS; k++) set_rate(k, 1, 0);
    for (int k = 0; k < PORTS; k++) begin
      wait_rate(k, 1, 3000.0);
      reg_expect(0, rate_address(k), 0, 0, 16'h0003, 1, "RATE at 200G");
    end
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 1, 1500, 2, 0, 0, 0);
      env[k].strict_gap = 1;
    end
    #(800.0);
    open_rate_window();
    #(2400.0);
    rate = close_rate_window();
    note($sformatf("line rate at 200G %0.3f%%", rate));

    // back to 400G in the middle of long frames, with the next frame waiting in the fifo
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 4000, 9596, 0, 0, 0, 0);
      env[k].strict_gap = 0;
    end
    #(400.0);
    for (int k = 0; k < PORTS; k++) set_rate(k, 0, 0);
    for (int k = 0; k < PORTS; k++) begin
      wait_rate(k, 0, 3000.0);
      reg_expect(0, rate_address(k), 0, 0, 16'h0000, 1, "RATE back at 400G");
    end
    #(400.0);
    wait_quiet(8'hFF, 6000.0);
    check_rate_restarts(4);
  endtask

  // rate switches under traffic

  task automatic test_rateswitch();
    int switches [PORTS];
    bit pending [PORTS];
    bit target [PORTS];
    int status;
    int total;
    longint first_cycle;
    common_start(real'(rng.range(48, 60)));
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 1, 1500, 0, 0, 20, 30);
      switches[k] = 0;
      pending[k] = 0;
    end
    #(200.0);
    first_cycle = core_cycle;
    total = 0;
    while (total < 64 * PORTS) begin
      for (int k = 0; k < PORTS; k++) begin
        if (pending[k] && (target[k] ? env[k].steady_b : env[k].steady_a) >= 8) begin
          pending[k] = 0;
          switches[k]++;
          total++;
          env[k].rate_expected = target[k];
          env[k].switch_window = 0;
          env[k].switch_end_t = $realtime;
        end
        if (!pending[k] && switches[k] < 64) begin
          target[k] = !env[k].rate_expected;
          env[k].switch_window = 1;
          pending[k] = 1;
          reg_write(rate_address(k), 16'(target[k]), status);
          if (status != 0) fail($sformatf("port %0d RATE write status %0d", k, status));
          env[k].rate_written_t = $realtime;
        end
      end
      if (core_cycle - first_cycle > 50000) begin
        fail($sformatf("only %0d of %0d rate switches within 50,000 core_clk cycles", total, 64 * PORTS));
        break;
      end
      @(posedge ring_clk);
    end
    note($sformatf("%0d rate switches in %0d core_clk cycles", total, core_cycle - first_cycle));
    wait_quiet(8'hFF, 4000.0);
    for (int k = 0; k < PORTS; k++)
      reg_expect(0, rate_address(k), 0, 0, env[k].rate_expected ? 16'h0003 : 16'h0000, 1, "RATE after switching");
    check_rate_restarts(64);
  endtask

  task automatic check_rate_restarts(int least);
    longint checked;
    longint exact;
    checked = 0;
    exact = 0;
    for (int k = 0; k < PORTS; k++) begin
      checked += env[k].rate_starts_checked;
      exact += env[k].rate_starts_exact;
    end
    note($sformatf("first start after a rate change timed %0d times, %0d of them exactly", checked, exact));
    if (exact < least)
      fail($sformatf("only %0d first starts after a rate change timed exactly, %0d expected", exact, least));
  endtask

  // model cases, beat by beat

  bit [327:0] case_in [0:255];
  bit [359:0] case_out [0:2047];

  function automatic void unpack_case(int n, int count);
    Frame f;
    Entry first;
    Entry x;
    byte unsigned q [$];
    int fe;
    int pos;
    int o;
    int b;
    f = null;
    first = null;
    pos = 0;
    fe = 0;
    for (int k = 0; k < count; k++) begin
      x = new;
      x.data = case_in[k][319:0];
      x.fend = case_in[k][327:320];
      o = int'(x.fend[5:0]);
      b = pos;
      pos = 0;
      if (f == null) begin
        f = new(n, 0, 0, env[n].rng);
        x.starts.push_back(f);
        first = x;
        fe = 0;
        q.delete();
      end
      fe++;
      if (fe == 4) begin
        f.threshold_marked = 1;
        x.threshold.push_back(f);
      end
      if (o != 63) begin
        if (o > 39 || o < b) fail($sformatf("case entry %0d: end offset %0d cannot end the frame from byte %0d", k, o, b));
        for (int i = b; i <= o; i++) q.push_back(x.data[8*i +: 8]);
        f.length = q.size();
        f.data = new[q.size()];
        foreach (q[i]) f.data[i] = q[i];
        f.err = x.fend[6];
        f.kind = f.err ? KIND_ERROR : KIND_GOOD;
        if (!f.threshold_marked) begin
          f.threshold_marked = 1;
          x.threshold.push_back(f);
        end
        f = null;
        if (!x.fend[7] && o < 39) begin
          f = new(n, 0, 0, env[n].rng);
          x.starts.push_back(f);
          first = x;
          fe = 1;
          q.delete();
          for (int i = o + 1; i < ENTRY_BYTES; i++) q.push_back(x.data[8*i +: 8]);
        end
      end else begin
        for (int i = b; i < ENTRY_BYTES; i++) q.push_back(x.data[8*i +: 8]);
      end
      env[n].entries.push_back(x);
    end
    if (f != null) void'(first.starts.pop_back());
  endfunction

  task automatic load_case(int n, string name, bit corrupt);
    string file_in;
    string file_out;
    int count_in;
    int count_out;
    file_in = {"tests/cases/", name, "_in.hex"};
    file_out = {"tests/cases/", name, "_out.hex"};
    for (int i = 0; i < 256; i++) case_in[i] = '0;
    for (int i = 0; i < 2048; i++) case_out[i] = '0;
    $readmemh(file_in, case_in);
    $readmemh(file_out, case_out);
    count_in = -1;
    count_out = -1;
    for (int i = 0; i < 256; i++)
      if (count_in < 0 && case_in[i] == '1) count_in = i;
    for (int i = 0; i < 2048; i++)
      if (count_out < 0 && case_out[i] == '1) count_out = i;
    if (count_in <= 0 || count_out <= 0) begin
      fail($sformatf("case %s: %s or %s missing, empty or without its closing line", name, file_in, file_out));
      return;
    end
    if (count_in > FIFO_DEPTH) fail($sformatf("case %s: %0d entries, more than the fifo holds", name, count_in));
    unpack_case(n, count_in);
    env[n].wait_credits = count_in > FIFO_DEPTH ? FIFO_DEPTH : count_in;
    env[n].case_beats.delete();
    for (int i = 0; i < count_out; i++) env[n].case_beats.push_back(case_out[i]);
    if (corrupt) env[n].case_beats[count_out / 2][8] = !env[n].case_beats[count_out / 2][8];
    env[n].case_name = name;
    env[n].case_index = 0;
    env[n].case_idle_after = 0;
    env[n].case_started = 0;
    env[n].case_done = 0;
    env[n].case_active = 1;
    note($sformatf("case %s on port %0d: %0d entries, %0d beats", name, n, count_in, count_out));
  endtask

  task automatic read_case_index(input string index, output string names [$]);
    int fd;
    string text;
    string name;
    names.delete();
    void'($value$plusargs("case_index=%s", index));
    fd = $fopen(index, "r");
    if (fd == 0) begin
      fail($sformatf("%s cannot be read", index));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      if ($sscanf(text, "%s", name) == 1) names.push_back(name);
    end
    $fclose(fd);
    if (names.size() == 0) fail($sformatf("%s names no case", index));
  endtask

  // a port reset returns the port to 400G, so a 200G round sets the rate again after it
  task automatic test_cases(bit corrupt, bit rate, string index);
    string names [$];
    realtime t0;
    bit all;
    read_case_index(index, names);
    common_start(real'(rng.range(48, 60)));
    for (int round = 0; round * PORTS < names.size(); round++) begin
      if (round > 0) begin
        for (int k = 0; k < PORTS; k++) port_reset_assert(k);
        #(50.0);
        for (int k = 0; k < PORTS; k++) port_reset_release(k);
        wait_ready(8'hFF, 500.0);
        #(120.0);
      end
      if (rate) begin
        for (int k = 0; k < PORTS; k++) set_rate(k, 1, 0);
        for (int k = 0; k < PORTS; k++) wait_rate(k, 1, 3000.0);
      end
      for (int k = 0; k < PORTS && round * PORTS + k < names.size(); k++)
        load_case(k, names[round * PORTS + k], corrupt && k == 0);
      t0 = $realtime;
      forever begin
        #(20.0);
        all = 1;
        for (int k = 0; k < PORTS; k++)
          if (env[k].case_active) all = 0;
        if (all) break;
        if ($realtime - t0 > 20000.0) begin
          for (int k = 0; k < PORTS; k++)
            if (env[k].case_active)
              fail($sformatf("case %s on port %0d: %0d of %0d beats seen", env[k].case_name, k, env[k].case_index,
                             env[k].case_beats.size()));
          break;
        end
      end
      wait_quiet(8'hFF, 2000.0);
    end
  endtask

  // short frames and a pause after every end offset

  task automatic test_short();
    Frame f;
    int order [$];
    common_start(real'(rng.range(48, 60)));
    for (int k = 0; k < PORTS; k++) begin
      order.delete();
      for (int i = 0; i < 40; i++) order.push_back(i);
      for (int i = 1; i < 60; i++) order.push_back(100 + i);
      for (int i = 0; i < 30; i++) order.push_back(200);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int t;
        j = env[k].rng.range(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      foreach (order[i]) begin
        if (order[i] < 100) begin
          f = new(k, 1, 0, env[k].rng);
          f.target_offset = order[i];
          f.pause_after = env[k].rng.range(4, 24);
        end else if (order[i] < 200) begin
          f = new(k, order[i] - 100, 0, env[k].rng);
        end else begin
          f = new(k, env[k].rng.range(1, 59), 0, env[k].rng);
          f.rest_empty = env[k].rng.chance(30);
        end
        env[k].plan.push_back(f);
      end

      // past 8192 counts, with the error flag on odd ports
      for (int i = 0; i < 8200; i++) begin
        f = new(k, env[k].rng.range(1, 59), k % 2, env[k].rng);
        env[k].plan.push_back(f);
      end
    end
    wait_quiet(8'hFF, 24000.0);
    discover_stats(0);
    for (int k = 0; k < PORTS; k++) check_counters_exact(k);
  endtask

  // underrun, start threshold and error flag

  task automatic test_underrun();
    Frame f;
    int order [$];
    common_start(real'(rng.range(48, 60)));
    for (int k = 0; k < PORTS; k++) begin
      order.delete();
      for (int i = 0; i < 12; i++) order.push_back(0);
      for (int i = 1; i <= 3; i++) order.push_back(i);
      for (int i = 0; i < 3; i++) order.push_back(10);
      for (int i = 0; i < 3; i++) order.push_back(20);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int t;
        j = env[k].rng.range(0, i);
        t = order[i];
        order[i] = order[j];
        order[j] = t;
      end
      for (int i = 0; i < 3; i++) begin
        f = new(k, env[k].rng.range(60, 300), 0, env[k].rng);
        env[k].plan.push_back(f);
      end
      foreach (order[i]) begin
        case (order[i])
          0: begin
            int length;
            case (env[k].rng.range(0, 3))
              0: length = env[k].rng.range(1, 59);
              1: length = env[k].rng.range(60, 70);
              default: length = env[k].rng.range(71, 1500);
            endcase
            f = new(k, length, 1, env[k].rng);
          end
          10: begin
            f = new(k, env[k].rng.range(400, 1500), 0, env[k].rng);
            f.kind = KIND_UNDERRUN;
            f.stall_entry = env[k].rng.range(4, 8);
            f.stall_cycles = 250;
          end
          20: begin
            f = new(k, env[k].rng.range(240, 400), 0, env[k].rng);
            f.kind = KIND_UNDERRUN;
            f.stall_entry = -1;
            f.stall_cycles = 250;
          end
          default: begin
            f = new(k, env[k].rng.range(300, 800), 0, env[k].rng);
            f.stall_entry = order[i];
            f.stall_cycles = 150;
          end
        endcase
        env[k].plan.push_back(f);
        f = new(k, env[k].rng.range(1, 200), 0, env[k].rng);
        env[k].plan.push_back(f);
      end
    end
    wait_quiet(8'hFF, 12000.0);
    discover_stats(0);
    for (int k = 0; k < PORTS; k++) check_counters(k, 5);
  endtask

  // ready frames with the fifo empty or partly filled behind them

  // At 200G the fabric fills the fifo while the long frame is sent, so the frame after it is written about
  // 50 port cycles before the terminate and counts as ready there. The fabric then pauses, mostly for longer
  // than that, so the skid buffer holds the ready frame alone or with the first entries of the next one. The
  // long frame itself starts late after the pause, in word 0 with the deficit count cleared, so its length
  // sets the terminate position and the start word of the frame after it. Every other long frame is followed
  // by a short one that is ready as well. With short pauses the long frame is ready at the terminate before it
  // too.
  //
  // At 400G the fabric writes about one entry a port cycle and gains on the port only where the line needs
  // more beats than fifo entries. Each long frame therefore follows 32 one-entry frames of 2.1 beats each,
  // which leave the fifo about 35 entries ahead, enough for the frames behind the long one to be written
  // 30 cycles before its terminate. They come from a stream of their own, so a seed sends the same long
  // frames, short frames and pauses at both rates.
  task automatic test_boundary(int pause_min, bit rate);
    Frame f;
    Rng lead;
    int pairs;
    int length;
    int lead_frames;
    longint timed;
    longint timed_long;
    pairs = 48;
    lead_frames = rate ? 0 : 32;
    common_start(real'(rng.range(48, 60)));
    if (rate) begin
      for (int k = 0; k < PORTS; k++) set_rate(k, 1, 0);
      for (int k = 0; k < PORTS; k++) wait_rate(k, 1, 3000.0);
    end
    for (int k = 0; k < PORTS; k++) begin
      lead = new(64'(seed) * 64'h9E37_79B9 + 64'(k) + 64'h4000);
      env[k].gap_ready = 0;
      env[k].gap_ready_long = 0;
      // 3,200 bytes and the fcs, the shortest long frame on the line
      env[k].long_bytes = 3204;
      for (int i = 0; i < pairs; i++) begin
        for (int j = 0; j < lead_frames; j++) begin
          f = new(k, lead.range(1, 40), 0, lead);
          f.rest_empty = 1;
          env[k].plan.push_back(f);
        end
        f = new(k, 3200 + env[k].rng.range(0, 39), 0, env[k].rng);
        f.rest_empty = env[k].rng.chance(50);
        env[k].plan.push_back(f);
        if (env[k].rng.chance(50)) begin
          f = new(k, env[k].rng.range(1, 59), 0, env[k].rng);
          f.rest_empty = env[k].rng.chance(50);
          env[k].plan.push_back(f);
        end
        case (env[k].rng.range(0, 3))
          0: length = env[k].rng.range(25, 40);
          1: length = env[k].rng.range(81, 120);
          default: length = env[k].rng.range(1, 130);
        endcase
        f = new(k, length, env[k].rng.chance(10), env[k].rng);
        f.pause_after = env[k].rng.range(pause_min, 150);
        env[k].plan.push_back(f);
      end
    end
    wait_quiet(8'hFF, 30000.0);
    timed = 0;
    timed_long = 0;
    for (int k = 0; k < PORTS; k++) begin
      timed += env[k].gap_ready;
      timed_long += env[k].gap_ready_long;
      env[k].long_bytes = 0;
    end
    note($sformatf("%0d starts timed with the frame ready, %0d of them behind the %0d long frames", timed, timed_long,
                   pairs * PORTS));
    if (timed_long < pairs * PORTS * 3 / 4)
      fail($sformatf("only %0d starts behind %0d long frames had the frame ready 30 cycles before the terminate",
                     timed_long, pairs * PORTS));
    discover_stats(0);
    for (int k = 0; k < PORTS; k++) check_counters(k, 5);
  endtask

  // each reset alone in mid-traffic

  task automatic first_port_access(int n);
    int status;
    bit [15:0] value;
    bit answered;
    bit abandoned;
    ring_access(0, rate_address(n), 0, 1, status, value, answered, abandoned);
    if (answered && !((status == 1 || status == 0) && value == 0))
      fail($sformatf("port %0d RATE read right after its reset: status %0d data %04h", n, status, value));
  endtask

  task automatic test_resets();
    int status;
    bit [15:0] value;
    bit answered;
    bit abandoned;
    bit fast [PORTS];
    int p;
    common_start(real'(rng.range(48, 60)));
    discover_stats(0);
    for (int k = 0; k < PORTS; k++) begin
      fast[k] = (k % 2) == (seed % 2);
      if (fast[k]) set_rate(k, 1, 0);
    end
    for (int k = 0; k < PORTS; k++)
      if (fast[k]) wait_rate(k, 1, 3000.0);
    for (int k = 0; k < PORTS; k++) begin
      traffic(k, 1, 1500, 1, 5, 20, 20);
      env[k].garbage_when_not_ready = 1;
    end
    #(600.0);

    // core reset, then a port register read in the first ring cycle
    p = rng.range(0, PORTS - 1);
    core_reset_pulse(real'(rng.range(48, 56)));
    ring_access(0, stat_address(p, 0, 0), 0, 1, status, value, answered, abandoned);
    if (answered && !(status == 0 || (status == 1 && value == 0)))
      fail($sformatf("STAT read right after core reset: status %0d data %04h", status, value));
    note($sformatf("STAT read of port %0d right after core reset: status %0d", p, status));
    wait_ready(8'hFF, 500.0);
    #(600.0);

    // ring reset landing on an access, then an access in the first ring cycle
    fork
      ring_access(0, stat_address(p, 0, 0), 0, 1, status, value, answered, abandoned);
      begin
        #(real'(rng.range(0, 30000)) / 1000.0);
        ring_reset_pulse(real'(rng.range(48, 56)));
        for (int k = 0; k < PORTS; k++)
          if (fast[k]) begin
            reg_expect(0, rate_address(k), 0, 0, 16'h0003, 1, "RATE right after ring reset");
            break;
          end
      end
    join
    for (int k = 0; k < PORTS; k++)
      reg_expect(0, rate_address(k), 0, 0, fast[k] ? 16'h0003 : 16'h0000, 1, "RATE after ring reset");
    #(300.0);

    // every port reset alone
    for (int k = 0; k < PORTS; k++) begin
      fork
        begin
          port_reset_pulse(k, real'(rng.range(60, 66)));
          first_port_access(k);
        end
        begin
          #(12.0);
          reg_expect(0, 16'h8001, 0, 0, 16'(1 << k), 1, "RESET during a port reset");
        end
      join
      wait_reset_register_clear(1 << k);
      reg_expect(0, rate_address(k), 0, 0, 16'h0000, 1, "RATE after port reset");
      wait_ready(1 << k, 500.0);
      #(250.0);
    end
    wait_quiet(8'hFF, 8000.0);
    for (int k = 0; k < PORTS; k++) check_counters(k, 5);
  endtask

  // core reset swept over the beats of a long frame and the padded frame behind it

  task automatic restart_trial(int head_length, real offset_cycles);
    Frame f;
    longint starts;
    realtime t0;
    realtime target;
    for (int k = 0; k < PORTS; k++) begin
      f = new(k, head_length, 0, env[k].rng);
      env[k].plan.push_back(f);
      f = new(k, 1, 0, env[k].rng);
      env[k].plan.push_back(f);
      env[k].wait_credits = (head_length - 1) / ENTRY_BYTES + 2;
    end
    starts = env[0].starts;
    t0 = $realtime;
    while (env[0].starts == starts && $realtime - t0 < 1000.0) @(posedge pcs_clk[0]);
    if (env[0].starts == starts) begin
      fail("restart sweep: no frame started on port 0");
      return;
    end
    target = env[0].frame_start_t + offset_cycles * line_a_period[0];
    if (target > $realtime) #(target - $realtime);
    core_reset_pulse(48.0);
    wait_ready(8'hFF, 500.0);
  endtask

  // the padded frame starts in word 1 (after 786 bytes) or word 3 (after 804), so its data ends in its
  // start beat and the next beat carries only pad and FCS, and a reset landing in that beat must abort it
  task automatic test_restart();
    int heads [2];
    longint tail_aborts;
    longint head_aborts;
    longint padded_before;
    longint aborts_before;
    heads = '{786, 804};
    common_start(real'(rng.range(48, 60)));
    discover_stats(0);
    foreach (heads[h]) begin
      padded_before = env[0].padded_aborts;
      aborts_before = env[0].reset_aborts;
      for (int j = 0; j < 45; j++) restart_trial(heads[h], 2.0 + 0.4 * real'(j));
      wait_quiet(8'hFF, 4000.0);
      tail_aborts = env[0].padded_aborts - padded_before;
      head_aborts = env[0].reset_aborts - aborts_before - tail_aborts;
      note($sformatf("port 0 after %0d-byte frames: %0d long and %0d padded frames aborted by 45 core resets",
                     heads[h], head_aborts, tail_aborts));
      if (tail_aborts == 0 || head_aborts == 0)
        fail($sformatf("restart sweep after %0d-byte frames aborted %0d long and %0d padded frames, both expected",
                       heads[h], head_aborts, tail_aborts));
    end
    check_counters_exact(0);
    for (int k = 1; k < PORTS; k++) check_counters(k, 5);
  endtask

  // all resets at the minimum length, and swept over transfers between clocks

  bit background_on = 0;
  bit background_done = 1;

  task automatic background_reads();
    int status;
    bit [15:0] value;
    bit answered;
    bit abandoned;
    background_done = 0;
    while (background_on)
      ring_access(0, stat_address(rng.range(0, PORTS - 1), rng.range(0, 5), 0), 0, 1, status, value, answered,
                  abandoned);
    background_done = 1;
  endtask

  task automatic credit_step(int p, int k);
    int mask;
    int first;
    longint written;
    realtime t0;
    mask = p < 0 ? 8'hFF : 1 << p;
    first = p < 0 ? 0 : p;
    for (int n = 0; n < PORTS; n++)
      if (mask[n]) begin
        Frame f;
        f = new(n, 20, 0, env[n].rng);
        f.pause_after = 1;
        env[n].plan.push_back(f);
      end
    written = env[first].entries_written;
    t0 = $realtime;
    while (env[first].entries_written == written && $realtime - t0 < 200.0) @(posedge core_clk);
    repeat (k) @(posedge core_clk);
    #(real'(rng.range(0, int'(core_period * 900.0))) / 1000.0);
    fork
      if (p < 0)
        core_reset_pulse(48.0);
      else
        port_reset_pulse(p, 48.0);
      begin
        #(40.0);
        for (int n = 0; n < PORTS; n++)
          if (mask[n]) begin
            Frame g;
            g = new(n, rng.range(1, 100), 0, env[n].rng);
            env[n].plan.push_back(g);
          end
      end
    join
    wait_ready(mask, 500.0);
    wait_quiet(mask, 2000.0);
  endtask

  task automatic test_minreset();
    longint c0;
    longint written;
    int latency;
    common_start(48.0);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < PORTS; k++) begin
        if (rng.chance(40)) set_rate(k, 1, 0);
        traffic(k, 1, 1500, 1, 5, 20, 20);
        env[k].garbage_when_not_ready = 1;
      end
      background_on = 1;
      fork
        background_reads();
      join_none
      #(real'(rng.range(300, 700)));
      background_on = 0;
      all_reset_pulse(48.0);
      while (!background_done) @(negedge ring_clk);
      wait_ready(8'hFF, 500.0);
      #(120.0);
      reg_expect(0, 16'h8000, 0, 0, 16'hB7A1, 1, "ID after all resets");
      wait_reset_register_clear(8'hFF);
      for (int k = 0; k < PORTS; k++)
        reg_expect(0, rate_address(k), 0, 0, 16'h0000, 1, "RATE after all resets");
      #(300.0);
      wait_quiet(8'hFF, 6000.0);
      if (round == 0) discover_stats(0);
      check_counters(rng.range(0, PORTS - 1), 5);
    end

    // credit return time of one entry on an idle port
    for (int k = 0; k < PORTS; k++) env[k].garbage_when_not_ready = 1;
    begin
      Frame f;
      f = new(0, 20, 0, env[0].rng);
      env[0].plan.push_back(f);
    end
    written = env[0].entries_written;
    while (env[0].entries_written == written) @(posedge core_clk);
    c0 = core_cycle;
    while (env[0].credits < FIFO_DEPTH && core_cycle - c0 < 400) @(posedge core_clk);
    latency = int'(core_cycle - c0);
    note($sformatf("credit return of one entry takes %0d core_clk cycles", latency));
    #(100.0);
    for (int k = 0; k <= latency + 2; k++) credit_step(-1, k);
    for (int k = 0; k <= latency + 2; k++) credit_step(rng.range(0, PORTS - 1), k);
  endtask

  // register ring

  task automatic pass_through(bit [15:0] words [$], bit [15:0] want [$]);
    realtime t_sent;
    ring_message_t m;
    ring_lock();
    if (ring_rx.size() > 0) ring_rx.delete();
    @(posedge ring_clk);
    t_sent = $realtime;
    #(1.0);
    ring_in = words[0];
    for (int i = 1; i < words.size(); i++) begin
      @(posedge ring_clk);
      #(1.0);
      ring_in = words[i];
    end
    @(posedge ring_clk);
    #(1.0);
    ring_in = 16'h0000;
    repeat (4) @(negedge ring_clk);
    if (ring_rx.size() != 1) begin
      fail($sformatf("ring message %04h passed as %0d messages, one expected", words[0], ring_rx.size()));
    end else begin
      m = ring_rx.pop_front();
      if (m.words != want.size()) fail($sformatf("ring message %04h passed with %0d words", words[0], m.words));
      for (int i = 0; i < want.size() && i < m.words; i++)
        if (m.word[i] != want[i])
          fail($sformatf("ring message %04h word %0d passed as %04h, %04h expected", words[0], i, m.word[i],
                         want[i]));
      if (m.t - t_sent > 2.0 * ring_period + 0.01 || m.t - t_sent < 2.0 * ring_period - 0.01)
        fail($sformatf("ring message %04h passed after %0.2f ring cycles, one expected", words[0],
                       (m.t - t_sent) / ring_period - 1.0));
    end
    ring_rx.delete();
    ring_busy = 0;
  endtask

  task automatic snapshot_check(int n);
    bit [63:0] value;
    bit [15:0] again;
    int status;
    realtime t_request;
    realtime t_response;
    longint low;
    longint high;
    t_request = $realtime;
    reg_read(stat_address(n, 1, 0), status, value[15:0]);
    t_response = $realtime;
    for (int w = 1; w < 4; w++) reg_read(stat_address(n, 1, w), status, value[16*w +: 16]);
    #(10.0);
    low = env[n].model_counter(1, n_stats - 6, t_request - 10.0);
    high = env[n].model_counter(1, n_stats - 6, t_response + 10.0);
    if (value < 64'(low) || value > 64'(high))
      fail($sformatf("port %0d STAT 1 snapshot %0d outside %0d to %0d", n, value, low, high));
    #(1600.0);
    reg_read(stat_address(n, 1, 1), status, again);
    if (again != value[31:16])
      fail($sformatf("port %0d STAT 1 word 1 reads %04h, then %04h without a word 0 read", n, value[31:16], again));
  endtask

  task automatic test_ring();
    int p;
    int q;
    int r;
    int s;
    int status;
    int ring_cycles;
    bit [15:0] value;
    bit answered;
    bit abandoned;
    realtime t0;
    bit [15:0] tx [$];
    bit [15:0] rx [$];
    bit [15:0] bad_addresses [$];
    common_start(real'(rng.range(48, 60)));
    discover_stats(0);

    // block registers
    reg_expect(1, 16'h8000, 16'h1234, 0, 0, 0, "write to ID");
    reg_expect(0, 16'h8000, 0, 0, 16'hB7A1, 1, "ID after a write");
    reg_expect(1, 16'h8001, 16'h00FF, 0, 0, 0, "write to RESET");
    reg_expect(0, 16'h8001, 0, 0, 16'h0000, 1, "RESET after a write");
    bad_addresses = '{16'h8002, 16'h80FF, 16'h8FFF, 16'h9000, 16'hA123, 16'hFFFF};
    foreach (bad_addresses[i]) reg_expect(0, bad_addresses[i], 0, 2, 0, 1, "read of an unused address");
    reg_expect(1, 16'h9000, 16'h0001, 2, 0, 0, "write to an unused address");

    // traffic, then every register
    for (int k = 0; k < PORTS; k++) traffic(k, 1, 1500, 1, 5, 10, 10);
    #(1500.0);
    wait_quiet(8'hFF, 6000.0);
    p = seed % PORTS;
    reg_expect(0, rate_address(p), 0, 0, 16'h0000, 1, "RATE");
    check_counters_exact(p);
    for (int k = 0; k < PORTS; k++)
      if (k != p) check_counters(k, 15);
    for (int k = 0; k < PORTS; k += 3) begin
      reg_expect(0, 16'(k << 12) | 16'h0001, 0, 2, 0, 1, "read of an unused port address");
      reg_expect(0, 16'(k << 12) | 16'h00FF, 0, 2, 0, 1, "read of an unused port address");
      reg_expect(0, stat_address(k, n_stats, 0), 0, 2, 0, 1, "read beyond the last counter");
      reg_expect(0, 16'(k << 12) | 16'h0FFF, 0, 2, 0, 1, "read of an unused port address");
      reg_expect(1, 16'(k << 12) | 16'h0002, 16'h0001, 2, 0, 0, "write to an unused port address");
    end
    reg_expect(1, stat_address(p, 0, 0), 16'h1234, 0, 0, 0, "write to a counter");
    reg_expect(0, stat_address(p, 0, 0), 0, 0, 16'(env[p].good_frames), 1, "counter after a write");
    reg_expect(1, rate_address(p), 16'hFFFE, 0, 0, 0, "RATE write with bit 0 clear");
    reg_expect(0, rate_address(p), 0, 0, 16'h0000, 1, "RATE after a write with bit 0 clear");

    // requests for other blocks and their responses pass, at every hop count
    tx = '{16'h4D55, 16'h8000};
    rx = '{16'h4955, 16'h8000};
    pass_through(tx, rx);
    tx = '{16'h87AA, 16'hC001, 16'h4000};
    rx = '{16'h83AA, 16'hC001, 16'h4000};
    pass_through(tx, rx);
    for (int hop = 1; hop < 16; hop++) begin
      bit [9:0] tag;
      bit [15:0] address;
      tag = 10'(rng.range(0, 1023));
      address = 16'(rng.range(0, 65535));
      if (hop % 2 == 0) begin
        tx = '{{2'b01, 4'(hop), tag}, address};
        rx = '{{2'b01, 4'(hop - 1), tag}, address};
      end else begin
        tx = '{{2'b10, 4'(hop), tag}, address, 16'(rng.range(0, 65535))};
        rx = '{{2'b10, 4'(hop - 1), tag}, address, tx[2]};
      end
      pass_through(tx, rx);
    end
    tx = '{16'hC8F0, 16'h8002};
    rx = '{16'hC8F0, 16'h8002};
    pass_through(tx, rx);
    tx = '{16'hC001, 16'h0000};
    rx = '{16'hC001, 16'h0000};
    pass_through(tx, rx);

    // counter snapshots under traffic
    q = (p + 1) % PORTS;
    traffic(q, 1, 1500, 0, 0, 0, 0);
    #(300.0);
    repeat (3) snapshot_check(q);
    wait_quiet(1 << q, 4000.0);

    // a port held in reset answers at once
    r = (p + 3) % PORTS;
    port_reset_assert(r);
    #(30.0);
    ring_access(0, rate_address(r), 0, 2, status, value, answered, abandoned);
    if (status != 1 || value != 0) fail($sformatf("RATE read of port %0d in reset: status %0d data %04h", r, status, value));
    ring_access(0, stat_address(r, 0, 0), 0, 2, status, value, answered, abandoned);
    if (status != 1 || value != 0) fail($sformatf("STAT read of port %0d in reset: status %0d data %04h", r, status, value));
    ring_access(1, rate_address(r), 16'h0001, 2, status, value, answered, abandoned);
    if (status != 1) fail($sformatf("RATE write to port %0d in reset: status %0d", r, status));
    reg_expect(0, 16'h8001, 0, 0, 16'(1 << r), 1, "RESET with one port held");
    #(real'(rng.range(0, 40)));
    port_reset_release(r);
    wait_reset_register_clear(1 << r);
    reg_expect(0, rate_address(r), 0, 0, 16'h0000, 1, "RATE after a write lost in reset");

    // port reset landing in each ring cycle of an access
    s = (p + 5) % PORTS;
    t0 = $realtime;
    reg_expect(0, stat_address(s, 0, 0), 0, 0, 0, 0, "STAT read");
    ring_cycles = int'(($realtime - t0) / ring_period) + 2;
    note($sformatf("port register access takes %0d ring cycles with the request", ring_cycles - 2));
    for (int k = 0; k <= ring_cycles; k++) begin
      longint model;
      model = env[s].model_counter(0, n_stats - 6, $realtime);
      fork
        begin
          ring_access(0, stat_address(s, 0, 0), 0, 1, status, value, answered, abandoned);
          if (!(status == 0 && value == 16'(model)) && !(status == 1 && value == 0))
            fail($sformatf("STAT read met by port reset %0d ring cycles in: status %0d data %04h", k, status, value));
        end
        begin
          #(real'(k) * ring_period + real'(rng.range(0, 3999)) / 1000.0);
          port_reset_pulse(s, 48.0);
        end
      join
      wait_reset_register_clear(1 << s);
      env[s].switch_window = 1;
      reg_expect(1, rate_address(s), 16'h0001, 0, 0, 0, "RATE write after a port reset");
      reg_read(rate_address(s), status, value);
      if (status != 0 || value[0] != 1 || value[15:3] != 0)
        fail($sformatf("RATE read after a port reset: status %0d data %04h, bit 0 set expected", status, value));
    end
    wait_rate(s, 1, 3000.0);

    // ring reset landing in each ring cycle of an access
    for (int k = 0; k <= ring_cycles; k++) begin
      fork
        begin
          ring_access(0, stat_address(s, 0, 0), 0, 1, status, value, answered, abandoned);
          if (answered && !(status == 0 && value == 0))
            fail($sformatf("STAT read met by ring reset %0d ring cycles in: status %0d data %04h", k, status, value));
        end
        begin
          #(real'(k) * ring_period + real'(rng.range(0, 3999)) / 1000.0);
          ring_reset_pulse(48.0);
          reg_expect(0, rate_address(s), 0, 0, 16'h0003, 1, "RATE read in the first cycle after ring reset");
        end
      join
    end
  endtask

  // frames written back to back

  // the pause after a frame's first entry is swept, so that its other entries, written in consecutive cycles,
  // reach the port around the terminate before it
  task automatic burst_frames(int n, bit known, int pause);
    Frame f;
    int lengths [$];
    if (known) begin
      lengths = '{1, 1, 60, 73};
    end else begin
      case (env[n].rng.range(0, 2))
        0: lengths.push_back(env[n].rng.range(1, 8));
        1: lengths.push_back(env[n].rng.range(9, 80));
        default: lengths.push_back(env[n].rng.range(81, 200));
      endcase
      lengths.push_back(env[n].rng.range(41, 240));
      lengths.push_back(env[n].rng.range(1, 120));
    end
    foreach (lengths[i]) begin
      f = new(n, lengths[i], 0, env[n].rng);
      f.rest_empty = known || env[n].rng.chance(40);
      if (!known && i == 1) begin
        f.stall_entry = 1;
        f.stall_cycles = pause;
      end
      if (i == lengths.size() - 1) f.pause_after = 1;
      env[n].plan.push_back(f);
    end
  endtask

  task automatic wait_drained(int mask, realtime timeout);
    realtime t0;
    bit all;
    t0 = $realtime;
    forever begin
      #(10.0);
      all = 1;
      for (int n = 0; n < PORTS; n++)
        if (mask[n] && !(env[n].quiet() && fab_ready[n] && env[n].credits == FIFO_DEPTH)) all = 0;
      if (all) return;
      if ($realtime - t0 > timeout) begin
        for (int n = 0; n < PORTS; n++)
          if (mask[n] && !(env[n].quiet() && fab_ready[n] && env[n].credits == FIFO_DEPTH))
            fail($sformatf("port %0d: not drained %0.1f ns after its frames were planned (%0d frames not seen, %0d credits, fab_ready %0d)",
                           n, timeout, env[n].mandatory_pending(), env[n].credits, fab_ready[n]));
        return;
      end
    end
  endtask

  task automatic test_burst();
    bit slow [PORTS];
    int counters [2];
    bit [63:0] value;
    bit ok;
    longint model;
    counters = '{0, 3};
    common_start(real'(rng.range(48, 60)));
    discover_stats(0);
    for (int k = 0; k < PORTS; k++) begin
      slow[k] = (k % 2) != (seed % 2);
      if (slow[k]) set_rate(k, 1, 0);
    end
    for (int k = 0; k < PORTS; k++)
      if (slow[k]) wait_rate(k, 1, 3000.0);
    for (int trial = 0; trial < 12; trial++) begin
      if (trial % 4 == 2) begin
        core_reset_pulse(48.0);
        wait_ready(8'hFF, 500.0);
        wait_drained(8'hFF, 500.0);
      end
      #(real'(rng.range(0, 31999)) / 1000.0);
      for (int k = 0; k < PORTS; k++) burst_frames(k, trial % 8 == 0, (trial + 3 * k) % 24);
      wait_drained(8'hFF, 3000.0);
    end

    // good frames and underrun aborts
    for (int k = 0; k < PORTS; k++)
      foreach (counters[i]) begin
        read_counter(k, counters[i], 1, value, ok);
        model = env[k].model_counter(counters[i], n_stats - 6, $realtime);
        if (ok && value[15:0] != 16'(model))
          fail($sformatf("port %0d STAT %0d reads %0d, %0d expected", k, counters[i], value[15:0], 16'(model)));
      end
  endtask

  // port reset after the answer

  task automatic reset_read_trial(int n, real delay, inout int served, inout int met);
    int status;
    bit [15:0] value;
    bit answered;
    bit abandoned;
    longint model;
    realtime t0;
    t0 = $realtime;
    while (!(env[n].quiet() && fab_ready[n] && env[n].good_frames > 0)) begin
      if ($realtime - t0 > 1000.0) begin
        fail($sformatf("port %0d: no frame sent within 1000 ns of its last reset", n));
        return;
      end
      #(4.0);
    end
    model = env[n].model_counter(1, n_stats - 6, $realtime);
    fork
      ring_access(0, stat_address(n, 1, 0), 0, 1, status, value, answered, abandoned);
      begin
        @(ring_header_sent);
        #(delay);
        fork
          begin
            Frame f;
            port_reset_pulse(n, 48.0);
            wait_ready(1 << n, 500.0);
            f = new(n, env[n].rng.range(40, 200), 0, env[n].rng);
            env[n].plan.push_back(f);
          end
        join_none
      end
    join
    if (status == 0 && value == 16'(model))
      served++;
    else if (status == 1 && value == 0)
      met++;
    else
      fail($sformatf("port %0d STAT 1 read with port reset %0.1f ns after the header: status %0d data %04h, status 0 data %04h or status 1 data 0000 expected",
                     n, delay, status, value, 16'(model)));
  endtask

  // port 3 takes every step, ports 0, 5 and 6 take them in turn
  task automatic test_reset_read();
    int others [3];
    int served [PORTS];
    int met [PORTS];
    real delay;
    others = '{0, 5, 6};
    common_start(real'(rng.range(48, 60)));
    discover_stats(0);
    for (int k = 0; k < PORTS; k++) begin
      Frame f;
      served[k] = 0;
      met[k] = 0;
      f = new(k, 106, 0, env[k].rng);
      env[k].plan.push_back(f);
    end
    for (int i = 0; i < 40; i++) begin
      delay = 22.0 + 0.2 * real'(i);
      reset_read_trial(3, delay, served[3], met[3]);
      reset_read_trial(others[i % 3], delay, served[others[i % 3]], met[others[i % 3]]);
    end
    for (int k = 0; k < PORTS; k++)
      if (k == 3 || k inside {others}) begin
        note($sformatf("port %0d: %0d reads met by port reset, %0d served, %0d answered in reset", k, served[k] + met[k],
                       served[k], met[k]));
        if (served[k] == 0 || met[k] == 0)
          fail($sformatf("port %0d: the port reset sweep does not reach from served reads to reads answered in reset", k));
      end
    wait_drained(8'hFF, 2000.0);
  endtask

  // run control

  task automatic close_seed();
    for (int n = 0; n < PORTS; n++) begin
      if (env[n].mandatory_pending() > 0)
        fail($sformatf("port %0d: %0d frames written and never seen", n, env[n].mandatory_pending()));
      note($sformatf("port %0d: %0d frames, %0d gaps checked (%0d late), %0d cut, %0d dropped by reset",
                     n, env[n].frames_closed, env[n].gap_checked, env[n].gap_late, env[n].cuts, env[n].dropped));
      if (env[n].longest_pause > 1.7)
        note($sformatf("port %0d: longest pcs_clk period %0.3f ns", n, env[n].longest_pause));
      if (env[n].latency_count > 0)
        note($sformatf("port %0d: fabric write of the enabling entry to start word %0.2f to %0.2f ns over %0d frames",
                       n, env[n].latency_min, env[n].latency_max, env[n].latency_count));
    end
    note($sformatf("ring response after the request: block %0d to %0d, port %0d to %0d, port in reset %0d to %0d cycles",
                   ring_latency_min[0], ring_latency_max[0], ring_latency_min[1], ring_latency_max[1],
                   ring_latency_min[2], ring_latency_max[2]));
  endtask

  task automatic finish_run();
    close_seed();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d check failures", error_count);
    $finish;
  endtask

  always begin
    #(500.0);
    for (int n = 0; n < PORTS; n++)
      if (env[n] != null) begin
        if (env[n].rises == last_rises[n]) fail($sformatf("port %0d: pcs_clk has not toggled for 500 ns", n));
        last_rises[n] = env[n].rises;
      end
  end

  // clocks, port models and random stream of one seed, with every reset held
  function automatic void setup_seed(realtime reset_fall);
    rng = new(64'(seed));
    for (int n = 0; n < PORTS; n++) begin
      line_a_period[n] = 0.8 + 0.002 * real'(rng.range(0, 2));
      line_b_period[n] = 1.6 + 0.004 * real'(rng.range(0, 2));
      env[n] = new(n, 64'(seed) * 64'h9E37_79B9 + 64'(n));
      env[n].period_a = line_a_period[n];
      env[n].period_b = line_b_period[n];
      env[n].port_reset_low = 1;
      env[n].port_reset_fall_t = reset_fall;
      env[n].core_reset_low = 1;
      env[n].core_reset_fall_t = reset_fall;
      env[n].switch_window = 1;
      last_rises[n] = 0;
    end
    ring_reset_active = 1;
  endfunction

  task automatic run_test(bit inject);
    case (test_name)
      "workload":   test_workload();
      "rate200":    test_rate200();
      "rateswitch": test_rateswitch();
      "cases":      test_cases(inject, 0, "tests/cases/index.txt");
      "cases200":   test_cases(inject, 1, "tests/cases/index.txt");
      "end_beat":   test_cases(inject, 0, "tests/cases/end_beat.txt");
      "end_beat200": test_cases(inject, 1, "tests/cases/end_beat.txt");
      "short":      test_short();
      "underrun":   test_underrun();
      "boundary":   test_boundary(110, 1);
      "boundary_mixed": test_boundary(20, 1);
      "boundary400": test_boundary(110, 0);
      "boundary_mixed400": test_boundary(20, 0);
      "resets":     test_resets();
      "minreset":   test_minreset();
      "restart":    test_restart();
      "ring":       test_ring();
      "burst":      test_burst();
      "reset_read": test_reset_read();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // A later test and seed of the same run starts as a run of its own would.
  // Every reset is held, the clocks stop low and start again at the phases of
  // the new seed, so its traffic meets the design in the same cycles.
  task automatic next_seed(string name, int value);
    close_seed();
    ring_reset_active = 1;
    ring_resets++;
    for (int n = 0; n < PORTS; n++) begin
      env[n].core_reset_low = 1;
      env[n].core_reset_fall_t = $realtime;
      port_reset_assert(n);
    end
    core_rst_n = 0;
    ring_rst_n = 0;
    #(100.0);
    clock_run++;
    #(10.0);
    ring_rx.delete();
    ring_rx_left = 0;
    ring_busy = 0;
    test_name = name;
    seed = value;
    setup_seed($realtime);
    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    start_clocks();
    run_start_t = $realtime;
    run_test(0);
  endtask

  function automatic realtime watchdog_limit();
    realtime limit;
    case (test_name)
      "workload":   limit = 20000.0;
      "rateswitch": limit = 60000.0;
      "minreset":   limit = 60000.0;
      "restart":    limit = 60000.0;
      "ring":       limit = 60000.0;
      default:      limit = 40000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit));
    return limit;
  endfunction

  initial begin
    realtime limit;
    bit inject;
    string more;
    string names [$];
    int values [$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    core_period = 0.8;
    void'($value$plusargs("period_ns=%f", core_period));
    ring_period = 4.0;
    inject = $test$plusargs("inject_bad_expect");

    // further tests and seeds as TEST:SEED, separated by commas
    if ($value$plusargs("then=%s", more)) begin
      int first;
      int colon;
      first = 0;
      colon = -1;
      for (int i = 0; i <= more.len(); i++) begin
        if (i == more.len() || more[i] == ",") begin
          if (colon < 0) begin
            fail($sformatf("+then entry %s is not TEST:SEED", more.substr(first, i - 1)));
          end else begin
            names.push_back(more.substr(first, colon - 1));
            values.push_back(more.substr(colon + 1, i - 1).atoi());
          end
          first = i + 1;
          colon = -1;
        end else if (more[i] == ":") begin
          colon = i;
        end
      end
    end

    init_crc_table();
    setup_seed(8.0);
    if (inject && !(test_name inside {"cases", "cases200", "end_beat", "end_beat200"}))
      env[seed % PORTS].corrupt_next = 1;
    $display("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period);
    start_clocks();
    fork
      forever begin
        #(100.0);
        limit = watchdog_limit();
        if ($realtime - run_start_t > limit) begin
          fail($sformatf("watchdog: test %s seed %0d still running %0.1f ns after its start", test_name, seed, limit));
          $display("BENCH FAIL: watchdog");
          $finish;
        end
      end
    join_none
    run_test(inject);
    foreach (names[i]) next_seed(names[i], values[i]);
    finish_run();
  end

endmodule
