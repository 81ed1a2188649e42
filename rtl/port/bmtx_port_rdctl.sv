module bmtx_port_rdctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [6:0]  wr_gray,
  output logic        end_ren,
  output logic [2:0]  end_raddr,
  input  logic [63:0] end_rdata,
  output logic        pay_ren,
  output logic [5:0]  pay_raddr,
  output logic [6:0]  rd_gray,
  input  logic [6:0]  cursor,
  input  logic        read_request,
  input  logic [5:0]  read_entry,
  output logic [6:0]  skid_landed,
  output logic [6:0]  skid_issued_next,
  output logic [6:0]  skid_landing,
  output logic [6:0]  skid_reading,
  output logic [71:0] skid_view,
  output logic        capture_valid,
  output logic [1:0]  capture_slot
);

  logic        reset_n;
  logic [6:0]  write_pointer;
  logic [6:0]  write_binary;
  logic [6:0]  lookahead;
  logic [6:0]  lookahead_last;
  logic [6:0]  landed;
  logic        lookahead_ready;
  logic        lookahead_go;
  logic        write_in_word;
  logic        landing;
  logic [7:0]  landing_bytes;
  logic [63:0] skid [4];
  logic [1:0]  view_word [2];
  logic [7:0]  view_pair [16];
  logic [6:0]  free_pointer;

  // rst_n comes late in the cycle from the synchronizer at the top, so it is
  // registered before it fans out
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // write pointer from gray
  for (genvar i = 0; i < 7; i++) begin : g_binary
    assign write_binary[i] = ^wr_gray[6:i];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_binary;
    end
  end

  // word reads of the end-offset macro, up to 32 entries from the cursor's word
  assign lookahead_ready = (lookahead != write_pointer) && (7'(lookahead - {cursor[6:3], 3'b000}) < 7'd32);
  assign lookahead_go = !restart && lookahead_ready;

  // A read takes the rest of its word, or stops at the write pointer when that
  // lies in the same word. The pointer is never more than 64 entries ahead, so
  // equal word numbers mean the same lap.
  assign write_in_word = write_pointer[6:3] == lookahead[6:3];

  // The scheduler registers the issued count from its next value. That leaves
  // out reset and restart, which the scheduler applies itself, so the late
  // restart input stays off the arithmetic.
  always_comb begin
    if (!lookahead_ready) begin
      skid_issued_next = lookahead;
    end else if (write_in_word) begin
      skid_issued_next = write_pointer;
    end else begin
      skid_issued_next = {4'(lookahead[6:3] + 4'd1), 3'b000};
    end
  end

  // The lookahead of the cycle before is the first entry of the read at the
  // pins, and one cycle later the end of the read that lands.
  assign end_raddr = lookahead_last[5:3];
  assign skid_landed = landed;
  assign skid_landing = lookahead_last;
  assign skid_reading = lookahead;

  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      lookahead <= '0;
      lookahead_last <= '0;
      landed <= '0;
      end_ren <= 1'b0;
      landing <= 1'b0;
    end else begin
      lookahead <= skid_issued_next;
      lookahead_last <= lookahead;
      landed <= lookahead_last;
      end_ren <= lookahead_go;
      landing <= end_ren;
    end
  end

  // bytes that the landing read took
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      landing_bytes[j] = landing && (3'(j) >= landed[2:0]) && ((lookahead_last[2:0] == 3'd0) || (3'(j) < lookahead_last[2:0]));
    end
  end

  // skid buffer, entry e in byte e[2:0] of word e[4:3]
  // Each byte has its own decoded enable instead of a variable part-select
  // write. Yosys turns that write into a shift by a negative amount, and the
  // Verilog netlist written from it is then simulated wrongly by Verilator.
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 8; j++) begin
        if (landing_bytes[j] && (landed[4:3] == 2'(w))) begin
          skid[w][8*j +: 8] <= end_rdata[8*j +: 8];
        end
      end
    end
  end

  // Entries cursor to cursor + 8, taken from the skid buffer alone. end_rdata
  // arrives late in the cycle, so it only loads the skid buffer, and the
  // scheduler sees a landing one cycle after it.
  always_comb begin
    view_word[0] = cursor[4:3];
    view_word[1] = 2'(cursor[4:3] + 2'd1);
    for (int h = 0; h < 2; h++) begin
      for (int j = 0; j < 8; j++) begin
        view_pair[8*h+j] = '0;
        for (int w = 0; w < 4; w++) begin
          view_pair[8*h+j] = view_pair[8*h+j] | ({8{view_word[h] == 2'(w)}} & skid[w][8*j +: 8]);
        end
      end
    end
    for (int m = 0; m < 9; m++) begin
      skid_view[8*m +: 8] = '0;
      for (int j = 0; j < 8; j++) begin
        skid_view[8*m +: 8] = skid_view[8*m +: 8] | ({8{cursor[2:0] == 3'(j)}} & view_pair[j+m]);
      end
    end
  end

  // payload reads, captured into window slot (entry modulo four) two edges later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pay_ren <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      pay_ren <= read_request;
      capture_valid <= pay_ren;
    end
    pay_raddr <= read_entry;
    capture_slot <= pay_raddr[1:0];
  end

  // An entry is freed after the cursor passes it, after its last macro read.
  // The cursor can step two entries in a beat, and rd_gray may change one bit
  // a cycle, so the freed pointer follows it one entry at a time.
  always_ff @(posedge clk) begin
    if (!reset_n || restart) begin
      free_pointer <= '0;
      rd_gray <= '0;
    end else begin
      if (free_pointer != cursor) begin
        free_pointer <= free_pointer + 7'd1;
      end
      rd_gray <= free_pointer ^ (free_pointer >> 1);
    end
  end

endmodule
