module bmtx_fifo (
  input  logic         core_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [319:0] write_data,
  input  logic [7:0]   write_end,
  output logic         credit,
  output logic         ready,
  input  logic         port_clk,
  input  logic         end_ren,
  input  logic [2:0]   end_raddr,
  output logic [63:0]  end_rdata,
  input  logic         pay_ren,
  input  logic [5:0]   pay_raddr,
  output logic [319:0] pay_rdata,
  output logic [6:0]   wr_gray,
  input  logic [6:0]   rd_gray
);

  localparam logic [6:0] ENTRIES = 7'd64;

  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_gray_core;
  logic [6:0] read_binary;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_last;
  logic [6:0] freed;
  logic [6:0] owed;
  logic       credit_issue;
  logic [63:0] end_word;
  logic [63:0] end_mask;

  // write pointer
  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // the Gray copy follows the write by one cycle, so an entry is in the
  // macro before its pointer reaches the read side
  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else begin
      write_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  bmtx_sync #(.WIDTH(7), .STAGES(3)) u_write_gray_sync (
    .clk (port_clk),
    .d   (write_gray),
    .q   (wr_gray)
  );

  // payload macros
  for (genvar m = 0; m < 5; m++) begin : g_payload
    bmtx_ram64x64 u_ram (
      .write_clk     (core_clk),
      .write_enable  (write_valid),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*m +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (port_clk),
      .read_enable   (pay_ren),
      .read_address  (pay_raddr),
      .read_data     (pay_rdata[64*m +: 64])
    );
  end

  // end offset macro, eight entries a word
  // Only the entry's own byte is written, because the other bytes of the word
  // can still hold entries that the read side has not taken or freed.
  assign end_word = {8{write_end}};

  for (genvar j = 0; j < 8; j++) begin : g_end_mask
    assign end_mask[8*j +: 8] = {8{write_pointer[2:0] == 3'(j)}};
  end

  bmtx_ram64x64 u_end_ram (
    .write_clk     (core_clk),
    .write_enable  (write_valid),
    .write_address ({3'b000, write_pointer[5:3]}),
    .write_data    (end_word),
    .write_mask    (end_mask),
    .read_clk      (port_clk),
    .read_enable   (end_ren),
    .read_address  ({3'b000, end_raddr}),
    .read_data     (end_rdata)
  );

  // read pointer back in core_clk
  bmtx_sync #(.WIDTH(7), .STAGES(3)) u_read_gray_sync (
    .clk (core_clk),
    .d   (rd_gray),
    .q   (read_gray_core)
  );

  for (genvar i = 0; i < 7; i++) begin : g_binary
    assign read_binary[i] = ^read_gray_core[6:i];
  end

  always_ff @(posedge core_clk) begin
    read_pointer <= read_binary;
    read_pointer_last <= read_pointer;
  end

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      freed <= '0;
    end else begin
      freed <= read_pointer - read_pointer_last;
    end
  end

  // credit return: 64 after reset, then one per freed entry
  assign credit_issue = ready & (owed != '0);

  always_ff @(posedge core_clk) begin
    if (!write_rst_n) begin
      owed <= ENTRIES;
      credit <= 1'b0;
      ready <= 1'b0;
    end else begin
      owed <= owed + freed - {6'd0, credit_issue};
      credit <= credit_issue;
      ready <= 1'b1;
    end
  end

endmodule
