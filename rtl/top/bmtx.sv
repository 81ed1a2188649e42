module bmtx (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         lineA_clk_0,
  input  logic         lineA_clk_1,
  input  logic         lineA_clk_2,
  input  logic         lineA_clk_3,
  input  logic         lineA_clk_4,
  input  logic         lineA_clk_5,
  input  logic         lineA_clk_6,
  input  logic         lineA_clk_7,
  input  logic         lineB_clk_0,
  input  logic         lineB_clk_1,
  input  logic         lineB_clk_2,
  input  logic         lineB_clk_3,
  input  logic         lineB_clk_4,
  input  logic         lineB_clk_5,
  input  logic         lineB_clk_6,
  input  logic         lineB_clk_7,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         port_rst_n_0,
  input  logic         port_rst_n_1,
  input  logic         port_rst_n_2,
  input  logic         port_rst_n_3,
  input  logic         port_rst_n_4,
  input  logic         port_rst_n_5,
  input  logic         port_rst_n_6,
  input  logic         port_rst_n_7,
  input  logic         fab_valid_0,
  input  logic [319:0] fab_data_0,
  input  logic [7:0]   fab_end_0,
  output logic         fab_credit_0,
  output logic         fab_ready_0,
  input  logic         fab_valid_1,
  input  logic [319:0] fab_data_1,
  input  logic [7:0]   fab_end_1,
  output logic         fab_credit_1,
  output logic         fab_ready_1,
  input  logic         fab_valid_2,
  input  logic [319:0] fab_data_2,
  input  logic [7:0]   fab_end_2,
  output logic         fab_credit_2,
  output logic         fab_ready_2,
  input  logic         fab_valid_3,
  input  logic [319:0] fab_data_3,
  input  logic [7:0]   fab_end_3,
  output logic         fab_credit_3,
  output logic         fab_ready_3,
  input  logic         fab_valid_4,
  input  logic [319:0] fab_data_4,
  input  logic [7:0]   fab_end_4,
  output logic         fab_credit_4,
  output logic         fab_ready_4,
  input  logic         fab_valid_5,
  input  logic [319:0] fab_data_5,
  input  logic [7:0]   fab_end_5,
  output logic         fab_credit_5,
  output logic         fab_ready_5,
  input  logic         fab_valid_6,
  input  logic [319:0] fab_data_6,
  input  logic [7:0]   fab_end_6,
  output logic         fab_credit_6,
  output logic         fab_ready_6,
  input  logic         fab_valid_7,
  input  logic [319:0] fab_data_7,
  input  logic [7:0]   fab_end_7,
  output logic         fab_credit_7,
  output logic         fab_ready_7,
  output logic         pcs_clk_0,
  output logic [319:0] pcs_data_0,
  output logic [39:0]  pcs_ctl_0,
  output logic         pcs_clk_1,
  output logic [319:0] pcs_data_1,
  output logic [39:0]  pcs_ctl_1,
  output logic         pcs_clk_2,
  output logic [319:0] pcs_data_2,
  output logic [39:0]  pcs_ctl_2,
  output logic         pcs_clk_3,
  output logic [319:0] pcs_data_3,
  output logic [39:0]  pcs_ctl_3,
  output logic         pcs_clk_4,
  output logic [319:0] pcs_data_4,
  output logic [39:0]  pcs_ctl_4,
  output logic         pcs_clk_5,
  output logic [319:0] pcs_data_5,
  output logic [39:0]  pcs_ctl_5,
  output logic         pcs_clk_6,
  output logic [319:0] pcs_data_6,
  output logic [39:0]  pcs_ctl_6,
  output logic         pcs_clk_7,
  output logic [319:0] pcs_data_7,
  output logic [39:0]  pcs_ctl_7,
  input  logic [15:0]  ring_in,
  output logic [15:0]  ring_out,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [41:0]  scan_in,
  output logic [41:0]  scan_out
);

  localparam int PORTS = 8;

  // ports 0 to 2 lie in the short arm, far from the fabric edge
  localparam logic [PORTS-1:0] SHORT_ARM = 8'b0000_0111;

  logic                   core_clock;
  logic                   ring_clock;
  logic [PORTS-1:0]       line_a_clk;
  logic [PORTS-1:0]       line_b_clk;
  logic [PORTS-1:0]       port_rst_n;
  logic [PORTS-1:0]       port_clk;
  logic [PORTS-1:0]       port_rst_sync_n;
  logic [PORTS-1:0]       restart;
  logic [PORTS-1:0]       write_rst_n;
  logic                   ring_rst_sync_n;
  logic [PORTS-1:0]       fab_valid;
  logic [319:0]           fab_data [PORTS];
  logic [7:0]             fab_end [PORTS];
  logic [PORTS-1:0]       fab_credit;
  logic [PORTS-1:0]       fab_ready;
  logic [PORTS-1:0]       write_valid;
  logic [319:0]           write_data [PORTS];
  logic [7:0]             write_end [PORTS];
  logic [PORTS-1:0]       fifo_credit;
  logic [PORTS-1:0]       fifo_ready;
  logic [PORTS-1:0]       end_ren;
  logic [2:0]             end_raddr [PORTS];
  logic [63:0]            end_rdata [PORTS];
  logic [PORTS-1:0]       pay_ren;
  logic [5:0]             pay_raddr [PORTS];
  logic [319:0]           pay_rdata [PORTS];
  logic [6:0]             wr_gray [PORTS];
  logic [6:0]             rd_gray [PORTS];
  logic [PORTS-1:0]       reg_req;
  logic                   reg_write;
  logic [11:0]            reg_addr;
  logic [15:0]            reg_wdata;
  logic [PORTS-1:0]       reg_ack;
  logic [PORTS-1:0][1:0]  reg_status;
  logic [PORTS-1:0][15:0] reg_rdata;
  logic [PORTS-1:0]       rate_sel;

  // per-port pins
  assign line_a_clk[0] = lineA_clk_0;
  assign line_b_clk[0] = lineB_clk_0;
  assign port_rst_n[0] = port_rst_n_0;
  assign fab_valid[0] = fab_valid_0;
  assign fab_data[0] = fab_data_0;
  assign fab_end[0] = fab_end_0;
  assign fab_credit_0 = fab_credit[0];
  assign fab_ready_0 = fab_ready[0];
  assign pcs_clk_0 = port_clk[0];

  assign line_a_clk[1] = lineA_clk_1;
  assign line_b_clk[1] = lineB_clk_1;
  assign port_rst_n[1] = port_rst_n_1;
  assign fab_valid[1] = fab_valid_1;
  assign fab_data[1] = fab_data_1;
  assign fab_end[1] = fab_end_1;
  assign fab_credit_1 = fab_credit[1];
  assign fab_ready_1 = fab_ready[1];
  assign pcs_clk_1 = port_clk[1];

  assign line_a_clk[2] = lineA_clk_2;
  assign line_b_clk[2] = lineB_clk_2;
  assign port_rst_n[2] = port_rst_n_2;
  assign fab_valid[2] = fab_valid_2;
  assign fab_data[2] = fab_data_2;
  assign fab_end[2] = fab_end_2;
  assign fab_credit_2 = fab_credit[2];
  assign fab_ready_2 = fab_ready[2];
  assign pcs_clk_2 = port_clk[2];

  assign line_a_clk[3] = lineA_clk_3;
  assign line_b_clk[3] = lineB_clk_3;
  assign port_rst_n[3] = port_rst_n_3;
  assign fab_valid[3] = fab_valid_3;
  assign fab_data[3] = fab_data_3;
  assign fab_end[3] = fab_end_3;
  assign fab_credit_3 = fab_credit[3];
  assign fab_ready_3 = fab_ready[3];
  assign pcs_clk_3 = port_clk[3];

  assign line_a_clk[4] = lineA_clk_4;
  assign line_b_clk[4] = lineB_clk_4;
  assign port_rst_n[4] = port_rst_n_4;
  assign fab_valid[4] = fab_valid_4;
  assign fab_data[4] = fab_data_4;
  assign fab_end[4] = fab_end_4;
  assign fab_credit_4 = fab_credit[4];
  assign fab_ready_4 = fab_ready[4];
  assign pcs_clk_4 = port_clk[4];

  assign line_a_clk[5] = lineA_clk_5;
  assign line_b_clk[5] = lineB_clk_5;
  assign port_rst_n[5] = port_rst_n_5;
  assign fab_valid[5] = fab_valid_5;
  assign fab_data[5] = fab_data_5;
  assign fab_end[5] = fab_end_5;
  assign fab_credit_5 = fab_credit[5];
  assign fab_ready_5 = fab_ready[5];
  assign pcs_clk_5 = port_clk[5];

  assign line_a_clk[6] = lineA_clk_6;
  assign line_b_clk[6] = lineB_clk_6;
  assign port_rst_n[6] = port_rst_n_6;
  assign fab_valid[6] = fab_valid_6;
  assign fab_data[6] = fab_data_6;
  assign fab_end[6] = fab_end_6;
  assign fab_credit_6 = fab_credit[6];
  assign fab_ready_6 = fab_ready[6];
  assign pcs_clk_6 = port_clk[6];

  assign line_a_clk[7] = lineA_clk_7;
  assign line_b_clk[7] = lineB_clk_7;
  assign port_rst_n[7] = port_rst_n_7;
  assign fab_valid[7] = fab_valid_7;
  assign fab_data[7] = fab_data_7;
  assign fab_end[7] = fab_end_7;
  assign fab_credit_7 = fab_credit[7];
  assign fab_ready_7 = fab_ready[7];
  assign pcs_clk_7 = port_clk[7];

  // top chains are stitched after synthesis
  assign scan_out[41:32] = '0;

  // clock test muxes
  bmtx_clk_tmux u_core_tmux (
    .func_clk  (core_clk),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (core_clock)
  );

  bmtx_clk_tmux u_ring_tmux (
    .func_clk  (ring_clk),
    .test_clk  (scan_clk),
    .test_mode (scan_mode),
    .clk_out   (ring_clock)
  );

  // resets
  bmtx_rst #(.PORTS(PORTS)) u_rst (
    .core_clk        (core_clock),
    .ring_clk        (ring_clock),
    .port_clk        (port_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .port_rst_n      (port_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .write_rst_n     (write_rst_n),
    .port_rst_sync_n (port_rst_sync_n),
    .restart         (restart)
  );

  // register ring
  bmtx_ring #(.PORTS(PORTS)) u_ring (
    .ring_clk        (ring_clock),
    .rst_n           (ring_rst_sync_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .port_clk        (port_clk),
    .port_rst_n      (port_rst_n),
    .port_rst_sync_n (port_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_status      (reg_status),
    .reg_rdata       (reg_rdata)
  );

  // clock, fabric edge and FIFO of each port
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    bmtx_clkmux u_clkmux (
      .lineA_clk  (line_a_clk[n]),
      .lineB_clk  (line_b_clk[n]),
      .scan_clk   (scan_clk),
      .scan_mode  (scan_mode),
      .port_rst_n (port_rst_n[n]),
      .rate_sel   (rate_sel[n]),
      .port_clk   (port_clk[n])
    );

    bmtx_fab_in #(.STAGES(SHORT_ARM[n] ? 3 : 1)) u_fab_in (
      .clk        (core_clock),
      .rst_n      (write_rst_n[n]),
      .pin_valid  (fab_valid[n]),
      .pin_data   (fab_data[n]),
      .pin_end    (fab_end[n]),
      .pin_credit (fab_credit[n]),
      .pin_ready  (fab_ready[n]),
      .valid      (write_valid[n]),
      .data       (write_data[n]),
      .end_info   (write_end[n]),
      .credit     (fifo_credit[n]),
      .ready      (fifo_ready[n])
    );

    bmtx_fifo u_fifo (
      .core_clk    (core_clock),
      .write_rst_n (write_rst_n[n]),
      .write_valid (write_valid[n]),
      .write_data  (write_data[n]),
      .write_end   (write_end[n]),
      .credit      (fifo_credit[n]),
      .ready       (fifo_ready[n]),
      .port_clk    (port_clk[n]),
      .end_ren     (end_ren[n]),
      .end_raddr   (end_raddr[n]),
      .end_rdata   (end_rdata[n]),
      .pay_ren     (pay_ren[n]),
      .pay_raddr   (pay_raddr[n]),
      .pay_rdata   (pay_rdata[n]),
      .wr_gray     (wr_gray[n]),
      .rd_gray     (rd_gray[n])
    );
  end

  // partitions

  bmtx_port u_port0 (
    .port_clk   (port_clk[0]),
    .rst_n      (port_rst_sync_n[0]),
    .restart    (restart[0]),
    .end_ren    (end_ren[0]),
    .end_raddr  (end_raddr[0]),
    .end_rdata  (end_rdata[0]),
    .pay_ren    (pay_ren[0]),
    .pay_raddr  (pay_raddr[0]),
    .pay_rdata  (pay_rdata[0]),
    .wr_gray    (wr_gray[0]),
    .rd_gray    (rd_gray[0]),
    .reg_req    (reg_req[0]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[0]),
    .reg_status (reg_status[0]),
    .reg_rdata  (reg_rdata[0]),
    .rate_sel   (rate_sel[0]),
    .pcs_data   (pcs_data_0),
    .pcs_ctl    (pcs_ctl_0),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  bmtx_port u_port1 (
    .port_clk   (port_clk[1]),
    .rst_n      (port_rst_sync_n[1]),
    .restart    (restart[1]),
    .end_ren    (end_ren[1]),
    .end_raddr  (end_raddr[1]),
    .end_rdata  (end_rdata[1]),
    .pay_ren    (pay_ren[1]),
    .pay_raddr  (pay_raddr[1]),
    .pay_rdata  (pay_rdata[1]),
    .wr_gray    (wr_gray[1]),
    .rd_gray    (rd_gray[1]),
    .reg_req    (reg_req[1]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[1]),
    .reg_status (reg_status[1]),
    .reg_rdata  (reg_rdata[1]),
    .rate_sel   (rate_sel[1]),
    .pcs_data   (pcs_data_1),
    .pcs_ctl    (pcs_ctl_1),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  bmtx_port u_port2 (
    .port_clk   (port_clk[2]),
    .rst_n      (port_rst_sync_n[2]),
    .restart    (restart[2]),
    .end_ren    (end_ren[2]),
    .end_raddr  (end_raddr[2]),
    .end_rdata  (end_rdata[2]),
    .pay_ren    (pay_ren[2]),
    .pay_raddr  (pay_raddr[2]),
    .pay_rdata  (pay_rdata[2]),
    .wr_gray    (wr_gray[2]),
    .rd_gray    (rd_gray[2]),
    .reg_req    (reg_req[2]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[2]),
    .reg_status (reg_status[2]),
    .reg_rdata  (reg_rdata[2]),
    .rate_sel   (rate_sel[2]),
    .pcs_data   (pcs_data_2),
    .pcs_ctl    (pcs_ctl_2),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  bmtx_port u_port3 (
    .port_clk   (port_clk[3]),
    .rst_n      (port_rst_sync_n[3]),
    .restart    (restart[3]),
    .end_ren    (end_ren[3]),
    .end_raddr  (end_raddr[3]),
    .end_rdata  (end_rdata[3]),
    .pay_ren    (pay_ren[3]),
    .pay_raddr  (pay_raddr[3]),
    .pay_rdata  (pay_rdata[3]),
    .wr_gray    (wr_gray[3]),
    .rd_gray    (rd_gray[3]),
    .reg_req    (reg_req[3]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[3]),
    .reg_status (reg_status[3]),
    .reg_rdata  (reg_rdata[3]),
    .rate_sel   (rate_sel[3]),
    .pcs_data   (pcs_data_3),
    .pcs_ctl    (pcs_ctl_3),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  bmtx_port u_port4 (
    .port_clk   (port_clk[4]),
    .rst_n      (port_rst_sync_n[4]),
    .restart    (restart[4]),
    .end_ren    (end_ren[4]),
    .end_raddr  (end_raddr[4]),
    .end_rdata  (end_rdata[4]),
    .pay_ren    (pay_ren[4]),
    .pay_raddr  (pay_raddr[4]),
    .pay_rdata  (pay_rdata[4]),
    .wr_gray    (wr_gray[4]),
    .rd_gray    (rd_gray[4]),
    .reg_req    (reg_req[4]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[4]),
    .reg_status (reg_status[4]),
    .reg_rdata  (reg_rdata[4]),
    .rate_sel   (rate_sel[4]),
    .pcs_data   (pcs_data_4),
    .pcs_ctl    (pcs_ctl_4),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  bmtx_port u_port5 (
    .port_clk   (port_clk[5]),
    .rst_n      (port_rst_sync_n[5]),
    .restart    (restart[5]),
    .end_ren    (end_ren[5]),
    .end_raddr  (end_raddr[5]),
    .end_rdata  (end_rdata[5]),
    .pay_ren    (pay_ren[5]),
    .pay_raddr  (pay_raddr[5]),
    .pay_rdata  (pay_rdata[5]),
    .wr_gray    (wr_gray[5]),
    .rd_gray    (rd_gray[5]),
    .reg_req    (reg_req[5]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[5]),
    .reg_status (reg_status[5]),
    .reg_rdata  (reg_rdata[5]),
    .rate_sel   (rate_sel[5]),
    .pcs_data   (pcs_data_5),
    .pcs_ctl    (pcs_ctl_5),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  bmtx_port u_port6 (
    .port_clk   (port_clk[6]),
    .rst_n      (port_rst_sync_n[6]),
    .restart    (restart[6]),
    .end_ren    (end_ren[6]),
    .end_raddr  (end_raddr[6]),
    .end_rdata  (end_rdata[6]),
    .pay_ren    (pay_ren[6]),
    .pay_raddr  (pay_raddr[6]),
    .pay_rdata  (pay_rdata[6]),
    .wr_gray    (wr_gray[6]),
    .rd_gray    (rd_gray[6]),
    .reg_req    (reg_req[6]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[6]),
    .reg_status (reg_status[6]),
    .reg_rdata  (reg_rdata[6]),
    .rate_sel   (rate_sel[6]),
    .pcs_data   (pcs_data_6),
    .pcs_ctl    (pcs_ctl_6),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  bmtx_port u_port7 (
    .port_clk   (port_clk[7]),
    .rst_n      (port_rst_sync_n[7]),
    .restart    (restart[7]),
    .end_ren    (end_ren[7]),
    .end_raddr  (end_raddr[7]),
    .end_rdata  (end_rdata[7]),
    .pay_ren    (pay_ren[7]),
    .pay_raddr  (pay_raddr[7]),
    .pay_rdata  (pay_rdata[7]),
    .wr_gray    (wr_gray[7]),
    .rd_gray    (rd_gray[7]),
    .reg_req    (reg_req[7]),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack[7]),
    .reg_status (reg_status[7]),
    .reg_rdata  (reg_rdata[7]),
    .rate_sel   (rate_sel[7]),
    .pcs_data   (pcs_data_7),
    .pcs_ctl    (pcs_ctl_7),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

endmodule
