module bmtx_port_regs #(
  parameter int N_STATS = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [15:0] reg_rdata,
  output logic        rate_want,
  input  logic        rate_applied,
  input  logic        rate_busy,
  output logic [3:0]  stat_index,
  input  logic [63:0] stat_value
);

  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  logic        start;
  logic        captured;
  logic        decoded;
  logic        selected;
  logic        loaded;
  logic        access_write;
  logic [11:0] access_addr;
  logic        access_rate;
  logic        hit_rate;
  logic        hit_stat;
  logic [1:0]  stat_word;
  logic [63:0] snapshot;

  // the request arrives through a synchronizer, while address and data are
  // held by the ring side, so they are captured once and then decoded. the
  // statistics unit takes two cycles from the index to the counter value.
  assign start = reg_req & ~reg_ack & ~captured & ~decoded & ~selected & ~loaded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 1'b0;
      decoded <= 1'b0;
      selected <= 1'b0;
      loaded <= 1'b0;
    end else begin
      captured <= start;
      decoded <= captured;
      selected <= decoded;
      loaded <= selected;
    end
    if (start) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_rate <= reg_wdata[0];
    end
  end

  // decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_rate <= 1'b0;
      hit_stat <= 1'b0;
      stat_word <= 2'd0;
      stat_index <= 4'd0;
    end else if (captured) begin
      hit_rate <= access_addr == 12'h000;
      hit_stat <= (access_addr[11:6] == 6'b000100) & (32'(access_addr[5:2]) < N_STATS);
      stat_word <= access_addr[1:0];
      stat_index <= access_addr[5:2];
    end
  end

  // answer, held until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      rate_want <= 1'b0;
      snapshot <= 64'd0;
    end else if (loaded) begin
      reg_ack <= 1'b1;
      if (hit_rate & access_write) begin
        rate_want <= access_rate;
      end
      if (hit_stat & !access_write & (stat_word == 2'd0)) begin
        snapshot <= stat_value;
      end
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // The ring node can still take an answer up to two ring_clk cycles after a
  // port reset has cleared reg_ack, so status and data have no reset and
  // change only when the next access is answered.
  always_ff @(posedge clk) begin
    if (rst_n && loaded) begin
      reg_status <= (hit_rate | hit_stat) ? STATUS_GOOD : STATUS_NO_REGISTER;
      reg_rdata <= 16'd0;
      if (hit_rate & !access_write) begin
        reg_rdata <= {13'd0, rate_busy, rate_applied, rate_want};
      end
      if (hit_stat & !access_write & (stat_word == 2'd0)) begin
        reg_rdata <= stat_value[15:0];
      end
      if (hit_stat & !access_write & (stat_word != 2'd0)) begin
        reg_rdata <= snapshot[16*stat_word +: 16];
      end
    end
  end

endmodule
