module bmtx_port
  import bmtx_port_pkg::*;
#(
  parameter int N_STATS = 6
) (
  input  logic         port_clk,
  input  logic         rst_n,
  input  logic         restart,
  output logic         end_ren,
  output logic [2:0]   end_raddr,
  input  logic [63:0]  end_rdata,
  output logic         pay_ren,
  output logic [5:0]   pay_raddr,
  input  logic [319:0] pay_rdata,
  input  logic [6:0]   wr_gray,
  output logic [6:0]   rd_gray,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_ack,
  output logic [1:0]   reg_status,
  output logic [15:0]  reg_rdata,
  output logic         rate_sel,
  output logic [319:0] pcs_data,
  output logic [39:0]  pcs_ctl,
  // verilator lint_off UNUSEDSIGNAL
  // scan ports are stitched at scan insertion and have no function in the RTL
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  logic [6:0]   cursor;
  logic         read_request;
  logic [5:0]   read_entry;
  logic [6:0]   skid_landed;
  logic [6:0]   skid_issued_next;
  logic [6:0]   skid_landing;
  logic [6:0]   skid_reading;
  logic [71:0]  skid_view;
  logic         capture_valid;
  logic [1:0]   capture_slot;
  plan_t        plan;
  logic [319:0] slot_data [4];
  logic [3:0]   a_source [40];
  logic [7:0]   a_shift [40];
  logic [4:0]   a_word;
  logic [3:0]   b_source [40];
  logic [7:0]   b_shift [40];
  logic [4:0]   b_word;
  crc_t         parse_crc;
  mark_t        parse_mark;
  logic [319:0] beat_data;
  crc_t         beat_crc;
  mark_t        beat_mark;
  logic         fcs_done;
  logic [31:0]  fcs;
  logic         count_valid;
  logic [1:0]   count_kind;
  logic [13:0]  count_length;
  logic         count_padded;
  logic         first_valid;
  logic [4:0]   first_age;
  logic [4:0]   slot_age [4];
  // verilator lint_off PROCASSINIT
  logic         reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT
  logic         rate_want;
  logic         rate_busy;
  logic [3:0]   stat_index;
  logic [63:0]  stat_value;

  assign scan_out = '0;

  bmtx_port_rdctl u_rdctl (
    .clk           (port_clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .wr_gray       (wr_gray),
    .end_ren       (end_ren),
    .end_raddr     (end_raddr),
    .end_rdata     (end_rdata),
    .pay_ren       (pay_ren),
    .pay_raddr     (pay_raddr),
    .rd_gray       (rd_gray),
    .cursor        (cursor),
    .read_request  (read_request),
    .read_entry    (read_entry),
    .skid_landed      (skid_landed),
    .skid_issued_next (skid_issued_next),
    .skid_landing     (skid_landing),
    .skid_reading     (skid_reading),
    .skid_view        (skid_view),
    .capture_valid (capture_valid),
    .capture_slot  (capture_slot)
  );

  bmtx_port_sched u_sched (
    .clk          (port_clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .rate_want    (rate_want),
    .rate_sel     (rate_sel),
    .rate_busy    (rate_busy),
    .skid_landed      (skid_landed),
    .skid_issued_next (skid_issued_next),
    .skid_landing     (skid_landing),
    .skid_reading     (skid_reading),
    .skid_view        (skid_view),
    .cursor       (cursor),
    .read_request (read_request),
    .read_entry   (read_entry),
    .plan         (plan)
  );

  bmtx_port_parse u_parse (
    .clk           (port_clk),
    .rst_n         (rst_n),
    .plan          (plan),
    .capture_valid (capture_valid),
    .capture_slot  (capture_slot),
    .pay_rdata     (pay_rdata),
    .slot_data     (slot_data),
    .a_source      (a_source),
    .a_shift       (a_shift),
    .a_word        (a_word),
    .b_source      (b_source),
    .b_shift       (b_shift),
    .b_word        (b_word),
    .crc           (parse_crc),
    .mark          (parse_mark)
  );

  bmtx_port_rotate u_rotate (
    .clk       (port_clk),
    .rst_n     (rst_n),
    .slot_data (slot_data),
    .a_source  (a_source),
    .a_shift   (a_shift),
    .a_word    (a_word),
    .b_source  (b_source),
    .b_shift   (b_shift),
    .b_word    (b_word),
    .crc_in    (parse_crc),
    .mark_in   (parse_mark),
    .slot_age  (slot_age),
    .data      (beat_data),
    .crc       (beat_crc),
    .mark      (beat_mark)
  );

  bmtx_port_crc u_crc (
    .clk      (port_clk),
    .rst_n    (rst_n),
    .data     (beat_data),
    .control  (beat_crc),
    .fcs_done (fcs_done),
    .fcs      (fcs)
  );

  bmtx_port_encode u_encode (
    .clk          (port_clk),
    .rst_n        (rst_n),
    .data         (beat_data),
    .mark         (beat_mark),
    .fcs_done     (fcs_done),
    .fcs          (fcs),
    .pcs_data     (pcs_data),
    .pcs_ctl      (pcs_ctl),
    .count_valid  (count_valid),
    .count_kind   (count_kind),
    .count_length (count_length),
    .count_padded (count_padded),
    .first_valid  (first_valid),
    .first_age    (first_age)
  );

  // The PCS register must load the beat with a frame's first byte at most 8
  // cycles after the payload read whose data fills that byte. The age of each
  // window slot counts from its read, the beat takes the age of the slot with
  // the first byte and ages with it. These counters only feed this check, so
  // synthesis removes them with it.
  // The check waits until rst_n has been low at an edge, because the pipeline
  // holds arbitrary values before that. The flag alone has an initial value so
  // that it needs no reset of its own.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        slot_age[s] <= 5'd31;
      end else if (capture_valid && (capture_slot == 2'(s))) begin
        slot_age[s] <= 5'd2;
      end else begin
        slot_age[s] <= age_step(slot_age[s]);
      end
    end
    if (reset_seen && rst_n && first_valid) begin
      assert (first_age <= 5'd8);
    end
  end

  bmtx_port_stats #(
    .N_STATS (N_STATS)
  ) u_stats (
    .clk          (port_clk),
    .rst_n        (rst_n),
    .count_valid  (count_valid),
    .count_kind   (count_kind),
    .count_length (count_length),
    .count_padded (count_padded),
    .read_index   (stat_index),
    .read_value   (stat_value)
  );

  bmtx_port_regs #(
    .N_STATS (N_STATS)
  ) u_regs (
    .clk          (port_clk),
    .rst_n        (rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_status   (reg_status),
    .reg_rdata    (reg_rdata),
    .rate_want    (rate_want),
    .rate_applied (rate_sel),
    .rate_busy    (rate_busy),
    .stat_index   (stat_index),
    .stat_value   (stat_value)
  );

endmodule
