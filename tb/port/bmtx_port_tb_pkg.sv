`timescale 1ns/1ps

package bmtx_port_tb_pkg;

  localparam int ENTRY_BYTES = 40;
  localparam int DEPTH = 64;
  localparam int MIN_FRAME = 60;
  localparam int MAX_FRAME = 9596;
  localparam int LATENCY_LIMIT = 8;
  localparam int LOOKAHEAD_LIMIT = 32;
  localparam int READ_AHEAD_LIMIT = 3;
  localparam int READ_AHEAD_CYCLES = 7;
  localparam int RATE_RESTART_CYCLES = 8;
  localparam bit [7:0] NO_END = 8'h3F;
  localparam bit [63:0] IDLE_WORD = 64'h0707070707070707;
  localparam bit [63:0] ERROR_WORD = 64'hFEFEFEFEFEFEFEFE;
  localparam bit [63:0] START_WORD = 64'hD5555555555555FB;
  localparam bit [319:0] IDLE_BEAT = {5{IDLE_WORD}};

  typedef byte unsigned bytes_t[];

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30) $display("%0.3f ns: BENCH FAIL: %s", $realtime, message);
  endfunction

  // crc-32 of ieee 802.3, reflected

  bit [31:0] crc_table [256];

  function automatic void init_crc_table();
    bit [31:0] c;
    for (int i = 0; i < 256; i++) begin
      c = 32'(i);
      repeat (8) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[i] = c;
    end
  endfunction

  function automatic bit [31:0] crc_byte(bit [31:0] c, byte unsigned b);
    return (c >> 8) ^ crc_table[(c[7:0] ^ b)];
  endfunction

  function automatic bit [6:0] gray(bit [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic bit [6:0] binary(bit [6:0] code);
    bit [6:0] b;
    b[6] = code[6];
    for (int i = 5; i >= 0; i--) b[i] = b[i+1] ^ code[i];
    return b;
  endfunction

  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [319:0] wide();
      bit [319:0] w;
      for (int i = 0; i < 10; i++) w[32*i +: 32] = next();
      return w;
    endfunction
  endclass

  // one fifo entry as the write side holds it, and what the read side did with it
  class Entry;
    bit [319:0] data;
    bit [7:0] fend;
    int stall_after;
    longint serial;
    bit [6:0] pointer;
    realtime t_write;
    bit written;
    longint reads [$];

    function new(bit [319:0] fill);
      data = fill;
      fend = NO_END;
      stall_after = 0;
      serial = -1;
      pointer = 0;
      t_write = 0;
      written = 0;
    endfunction

    // latest payload read at or before a cycle
    function longint last_read(longint cycle);
      for (int i = reads.size() - 1; i >= 0; i--)
        if (reads[i] <= cycle) return reads[i];
      return -1;
    endfunction
  endclass

  class Frame;
    int id;
    int epoch;
    byte unsigned data [];
    bit err;
    bit stalled;
    Entry entries [$];
    int first_offset;
    Entry threshold;
    bytes_t line;

    function new(int frame_id, int frame_epoch);
      id = frame_id;
      epoch = frame_epoch;
      err = 0;
      stalled = 0;
      first_offset = 0;
      threshold = null;
    endfunction

    // frame, pad and fcs as the pcs must carry them after the start word
    function void make_line();
      int n;
      bit [31:0] c;
      n = data.size() < MIN_FRAME ? MIN_FRAME : data.size();
      line = new[n + 4];
      c = 32'hFFFFFFFF;
      for (int i = 0; i < n; i++) begin
        line[i] = i < data.size() ? data[i] : 8'h00;
        c = crc_byte(c, line[i]);
      end
      c = ~c;
      for (int i = 0; i < 4; i++) line[n + i] = c[8*i +: 8];
    endfunction

    function Entry entry_of(int index);
      return entries[(first_offset + index) / ENTRY_BYTES];
    endfunction

    function string describe();
      string flags;
      flags = "";
      if (err) flags = {flags, ", error flag"};
      if (stalled) flags = {flags, ", stalled"};
      return $sformatf("frame %0d of epoch %0d (%0d bytes%s, first entry %0d byte %0d)", id, epoch, data.size(), flags,
                       entries.size() > 0 ? int'(entries[0].pointer) : -1, first_offset);
    endfunction
  endclass

  // byte packing of the fabric: one end per entry, bit 7 when the rest of the entry is empty
  class Packer;
    Rng rng;
    Entry current;
    int position;
    bit open_end;
    Entry done [$];

    function new(Rng source);
      rng = source;
      clear();
    endfunction

    function void clear();
      current = new(rng.wide());
      position = 0;
      open_end = 0;
      done.delete();
    endfunction

    function void emit();
      done.push_back(current);
      current = new(rng.wide());
      position = 0;
      open_end = 0;
    endfunction

    // stall_entry counts entries of the frame from 0; the stall follows that entry
    function void add(Frame f, bit rest_empty, int pause_after, int stall_entry, int stall_cycles);
      int length;
      int entry_index;
      length = f.data.size();
      if (open_end && position + length <= ENTRY_BYTES) begin
        current.fend[7] = 1;
        emit();
      end
      entry_index = 0;
      for (int i = 0; i < length; i++) begin
        if (position == ENTRY_BYTES) begin
          if (entry_index == stall_entry && stall_cycles > 0) begin
            current.stall_after = stall_cycles;
            f.stalled = 1;
          end
          emit();
          entry_index++;
        end
        if (i == 0) begin
          f.first_offset = position;
          f.entries.push_back(current);
        end else if (position == 0) begin
          f.entries.push_back(current);
        end
        if (f.entries.size() == 4 && f.threshold == null) f.threshold = current;
        current.data[8*position +: 8] = f.data[i];
        position++;
      end
      if (f.threshold == null) f.threshold = current;
      current.fend = {1'b0, f.err, 6'(position - 1)};
      if (position == ENTRY_BYTES) begin
        current.fend[7] = rng.chance(50);
        current.stall_after = pause_after;
        emit();
      end else if (rest_empty || pause_after > 0) begin
        current.fend[7] = 1;
        current.stall_after = pause_after;
        emit();
      end else begin
        open_end = 1;
      end
    endfunction

    // the last frame before the fabric stops has the rest of its entry empty
    function void close();
      if (open_end) begin
        current.fend[7] = 1;
        emit();
      end
    endfunction
  endclass

endpackage
