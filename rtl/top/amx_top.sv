module amx_top
  import amx_pkg::*;
(
  input  logic                              fab_clk,
  input  logic                              fab_rst_n,
  input  logic                              cfg_clk,
  input  logic                              cfg_rst_n,
  input  logic                              scan_clk,
  input  logic [NUM_SLICES-1:0]             pc_clk,
  input  logic [NUM_SLICES-1:0]             pc_rst_n,

  input  logic                              test_mode,
  input  logic                              test_se,
  input  logic [7:0]                        test_si_top,
  output logic [7:0]                        test_so_top,
  input  logic [8*NUM_SLICES-1:0]           test_si_slc,
  output logic [8*NUM_SLICES-1:0]           test_so_slc,

  input  logic [NUM_PORTS-1:0]              cl_valid,
  input  logic [NUM_PORTS*CMD_W-1:0]        cl_cmd,
  output logic [NUM_PORTS-1:0]              cl_ready,
  output logic [NUM_PORTS-1:0]              cl_ack_valid,
  output logic [NUM_PORTS*TAG_W-1:0]        cl_ack_tag,
  output logic [NUM_PORTS*2-1:0]            cl_ack_status,

  output logic [NUM_SLICES-1:0]             sch_cmd_valid,
  output logic [NUM_SLICES*EGRESS_W-1:0]    sch_cmd_data,
  input  logic [NUM_SLICES-1:0]             sch_credit,
  input  logic [NUM_SLICES-1:0]             sch_rtr_valid,
  input  logic [NUM_SLICES*RETIRE_W-1:0]    sch_rtr_data,
  output logic [NUM_SLICES-1:0]             sch_rtr_ready,
  output logic [NUM_SLICES-1:0]             sch_link_up,

  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  output logic                              reg_error
);

  logic                                   fab_clk_core;
  logic                                   cfg_clk_core;
  logic [NUM_SLICES-1:0]                  pc_clk_core;
  logic                                   fab_rst;
  logic                                   cfg_rst;

  logic [NUM_PORTS-1:0]                   col_valid;
  logic [NUM_PORTS-1:0][CMD_W-1:0]        col_cmd;
  logic [NUM_PORTS-1:0][1:0]              win_credit_return;
  logic [NUM_PORTS-1:0]                   slot_free;
  logic [NUM_PORTS-1:0]                   col_idle;
  logic                                   ctrl_enable;

  logic [NUM_SLICES-1:0]                  slc_in_valid;
  logic [NUM_SLICES-1:0][SLC_CMD_W-1:0]   slc_in_cmd;
  logic [NUM_SLICES-1:0]                  slc_ack_valid;
  logic [NUM_SLICES-1:0][SLC_ROUTE_W-1:0] slc_ack_route;
  logic [NUM_SLICES-1:0]                  slc_ack_link_down;
  logic [NUM_SLICES-1:0]                  slc_credit;
  logic [NUM_SLICES-1:0]                  slc_idle;
  logic [NUM_SLICES-1:0]                  slc_link_up;
  logic [1:0]                             csr_sel;
  logic [NUM_SLICES-1:0][31:0]            csr_rdata;

  logic                                   acc_valid;
  logic                                   acc_write;
  logic [15:0]                            acc_addr;
  logic [31:0]                            acc_wdata;
  logic                                   resp_valid;
  logic [31:0]                            resp_rdata;
  logic                                   resp_error;

  // clock muxes
  amx_clock_mux u_fab_clk_mux (
    .clk_func (fab_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (fab_clk_core)
  );

  amx_clock_mux u_cfg_clk_mux (
    .clk_func (cfg_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (cfg_clk_core)
  );

  for (genvar i = 0; i < NUM_SLICES; i++) begin : u_pc_clk_mux
    amx_clock_mux u_mux (
      .clk_func (pc_clk[i]),
      .clk_test (scan_clk),
      .select   (test_mode),
      .clk_out  (pc_clk_core[i])
    );
  end

  // reset synchronizers
  amx_reset_sync u_fab_reset_sync (
    .clk      (fab_clk_core),
    .rst_n_in (fab_rst_n),
    .rst_out  (fab_rst)
  );

  amx_reset_sync u_cfg_reset_sync (
    .clk      (cfg_clk_core),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst)
  );

  // top scan chains are stitched after placement
  assign test_so_top = '0;

  // port columns
  for (genvar i = 0; i < NUM_PORTS; i++) begin : u_column
    amx_port_column u_port (
      .clk               (fab_clk_core),
      .rst               (fab_rst),
      .test_se           (test_se),
      .cl_valid          (cl_valid[i]),
      .cl_cmd            (cl_cmd[CMD_W*i +: CMD_W]),
      .cl_ready          (cl_ready[i]),
      .enable            (ctrl_enable),
      .col_valid         (col_valid[i]),
      .col_cmd           (col_cmd[i]),
      .win_credit_return (win_credit_return[i]),
      .slot_free         (slot_free[i]),
      .idle              (col_idle[i])
    );
  end

  amx_hub u_hub (
    .clk               (fab_clk_core),
    .rst               (fab_rst),
    .test_se           (test_se),
    .col_valid         (col_valid),
    .col_cmd           (col_cmd),
    .win_credit_return (win_credit_return),
    .slot_free         (slot_free),
    .col_idle          (col_idle),
    .ctrl_enable       (ctrl_enable),
    .slc_in_valid      (slc_in_valid),
    .slc_in_cmd        (slc_in_cmd),
    .slc_ack_valid     (slc_ack_valid),
    .slc_ack_route     (slc_ack_route),
    .slc_ack_link_down (slc_ack_link_down),
    .slc_credit        (slc_credit),
    .slc_idle          (slc_idle),
    .slc_link_up       (slc_link_up),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata),
    .cl_ack_valid      (cl_ack_valid),
    .cl_ack_tag        (cl_ack_tag),
    .cl_ack_status     (cl_ack_status),
    .acc_valid         (acc_valid),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .resp_valid        (resp_valid),
    .resp_rdata        (resp_rdata),
    .resp_error        (resp_error)
  );

  amx_cfg_bridge u_cfg_bridge (
    .cfg_clk    (cfg_clk_core),
    .cfg_rst    (cfg_rst),
    .fab_clk    (fab_clk_core),
    .fab_rst    (fab_rst),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .acc_valid  (acc_valid),
    .acc_write  (acc_write),
    .acc_addr   (acc_addr),
    .acc_wdata  (acc_wdata),
    .resp_valid (resp_valid),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error)
  );

  // match slices, reset synchronizers inside
  amx_slice u_slice0 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[0]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[0]),
    .test_se           (test_se),
    .test_si           (test_si_slc[7:0]),
    .test_so           (test_so_slc[7:0]),
    .slc_in_valid      (slc_in_valid[0]),
    .slc_in_cmd        (slc_in_cmd[0]),
    .slc_ack_valid     (slc_ack_valid[0]),
    .slc_ack_route     (slc_ack_route[0]),
    .slc_ack_link_down (slc_ack_link_down[0]),
    .slc_credit        (slc_credit[0]),
    .slc_idle          (slc_idle[0]),
    .slc_link_up       (slc_link_up[0]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[0]),
    .sch_cmd_valid     (sch_cmd_valid[0]),
    .sch_cmd_data      (sch_cmd_data[71:0]),
    .sch_credit        (sch_credit[0]),
    .sch_rtr_valid     (sch_rtr_valid[0]),
    .sch_rtr_data      (sch_rtr_data[15:0]),
    .sch_rtr_ready     (sch_rtr_ready[0]),
    .sch_link_up       (sch_link_up[0])
  );

  amx_slice u_slice1 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[1]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[1]),
    .test_se           (test_se),
    .test_si           (test_si_slc[15:8]),
    .test_so           (test_so_slc[15:8]),
    .slc_in_valid      (slc_in_valid[1]),
    .slc_in_cmd        (slc_in_cmd[1]),
    .slc_ack_valid     (slc_ack_valid[1]),
    .slc_ack_route     (slc_ack_route[1]),
    .slc_ack_link_down (slc_ack_link_down[1]),
    .slc_credit        (slc_credit[1]),
    .slc_idle          (slc_idle[1]),
    .slc_link_up       (slc_link_up[1]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[1]),
    .sch_cmd_valid     (sch_cmd_valid[1]),
    .sch_cmd_data      (sch_cmd_data[143:72]),
    .sch_credit        (sch_credit[1]),
    .sch_rtr_valid     (sch_rtr_valid[1]),
    .sch_rtr_data      (sch_rtr_data[31:16]),
    .sch_rtr_ready     (sch_rtr_ready[1]),
    .sch_link_up       (sch_link_up[1])
  );

  amx_slice u_slice2 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[2]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[2]),
    .test_se           (test_se),
    .test_si           (test_si_slc[23:16]),
    .test_so           (test_so_slc[23:16]),
    .slc_in_valid      (slc_in_valid[2]),
    .slc_in_cmd        (slc_in_cmd[2]),
    .slc_ack_valid     (slc_ack_valid[2]),
    .slc_ack_route     (slc_ack_route[2]),
    .slc_ack_link_down (slc_ack_link_down[2]),
    .slc_credit        (slc_credit[2]),
    .slc_idle          (slc_idle[2]),
    .slc_link_up       (slc_link_up[2]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[2]),
    .sch_cmd_valid     (sch_cmd_valid[2]),
    .sch_cmd_data      (sch_cmd_data[215:144]),
    .sch_credit        (sch_credit[2]),
    .sch_rtr_valid     (sch_rtr_valid[2]),
    .sch_rtr_data      (sch_rtr_data[47:32]),
    .sch_rtr_ready     (sch_rtr_ready[2]),
    .sch_link_up       (sch_link_up[2])
  );

  amx_slice u_slice3 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[3]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[3]),
    .test_se           (test_se),
    .test_si           (test_si_slc[31:24]),
    .test_so           (test_so_slc[31:24]),
    .slc_in_valid      (slc_in_valid[3]),
    .slc_in_cmd        (slc_in_cmd[3]),
    .slc_ack_valid     (slc_ack_valid[3]),
    .slc_ack_route     (slc_ack_route[3]),
    .slc_ack_link_down (slc_ack_link_down[3]),
    .slc_credit        (slc_credit[3]),
    .slc_idle          (slc_idle[3]),
    .slc_link_up       (slc_link_up[3]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[3]),
    .sch_cmd_valid     (sch_cmd_valid[3]),
    .sch_cmd_data      (sch_cmd_data[287:216]),
    .sch_credit        (sch_credit[3]),
    .sch_rtr_valid     (sch_rtr_valid[3]),
    .sch_rtr_data      (sch_rtr_data[63:48]),
    .sch_rtr_ready     (sch_rtr_ready[3]),
    .sch_link_up       (sch_link_up[3])
  );

  amx_slice u_slice4 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[4]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[4]),
    .test_se           (test_se),
    .test_si           (test_si_slc[39:32]),
    .test_so           (test_so_slc[39:32]),
    .slc_in_valid      (slc_in_valid[4]),
    .slc_in_cmd        (slc_in_cmd[4]),
    .slc_ack_valid     (slc_ack_valid[4]),
    .slc_ack_route     (slc_ack_route[4]),
    .slc_ack_link_down (slc_ack_link_down[4]),
    .slc_credit        (slc_credit[4]),
    .slc_idle          (slc_idle[4]),
    .slc_link_up       (slc_link_up[4]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[4]),
    .sch_cmd_valid     (sch_cmd_valid[4]),
    .sch_cmd_data      (sch_cmd_data[359:288]),
    .sch_credit        (sch_credit[4]),
    .sch_rtr_valid     (sch_rtr_valid[4]),
    .sch_rtr_data      (sch_rtr_data[79:64]),
    .sch_rtr_ready     (sch_rtr_ready[4]),
    .sch_link_up       (sch_link_up[4])
  );

  amx_slice u_slice5 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[5]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[5]),
    .test_se           (test_se),
    .test_si           (test_si_slc[47:40]),
    .test_so           (test_so_slc[47:40]),
    .slc_in_valid      (slc_in_valid[5]),
    .slc_in_cmd        (slc_in_cmd[5]),
    .slc_ack_valid     (slc_ack_valid[5]),
    .slc_ack_route     (slc_ack_route[5]),
    .slc_ack_link_down (slc_ack_link_down[5]),
    .slc_credit        (slc_credit[5]),
    .slc_idle          (slc_idle[5]),
    .slc_link_up       (slc_link_up[5]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[5]),
    .sch_cmd_valid     (sch_cmd_valid[5]),
    .sch_cmd_data      (sch_cmd_data[431:360]),
    .sch_credit        (sch_credit[5]),
    .sch_rtr_valid     (sch_rtr_valid[5]),
    .sch_rtr_data      (sch_rtr_data[95:80]),
    .sch_rtr_ready     (sch_rtr_ready[5]),
    .sch_link_up       (sch_link_up[5])
  );

  amx_slice u_slice6 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[6]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[6]),
    .test_se           (test_se),
    .test_si           (test_si_slc[55:48]),
    .test_so           (test_so_slc[55:48]),
    .slc_in_valid      (slc_in_valid[6]),
    .slc_in_cmd        (slc_in_cmd[6]),
    .slc_ack_valid     (slc_ack_valid[6]),
    .slc_ack_route     (slc_ack_route[6]),
    .slc_ack_link_down (slc_ack_link_down[6]),
    .slc_credit        (slc_credit[6]),
    .slc_idle          (slc_idle[6]),
    .slc_link_up       (slc_link_up[6]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[6]),
    .sch_cmd_valid     (sch_cmd_valid[6]),
    .sch_cmd_data      (sch_cmd_data[503:432]),
    .sch_credit        (sch_credit[6]),
    .sch_rtr_valid     (sch_rtr_valid[6]),
    .sch_rtr_data      (sch_rtr_data[111:96]),
    .sch_rtr_ready     (sch_rtr_ready[6]),
    .sch_link_up       (sch_link_up[6])
  );

  amx_slice u_slice7 (
    .fab_clk           (fab_clk_core),
    .pc_clk            (pc_clk_core[7]),
    .fab_rst_n         (fab_rst_n),
    .pc_rst_n          (pc_rst_n[7]),
    .test_se           (test_se),
    .test_si           (test_si_slc[63:56]),
    .test_so           (test_so_slc[63:56]),
    .slc_in_valid      (slc_in_valid[7]),
    .slc_in_cmd        (slc_in_cmd[7]),
    .slc_ack_valid     (slc_ack_valid[7]),
    .slc_ack_route     (slc_ack_route[7]),
    .slc_ack_link_down (slc_ack_link_down[7]),
    .slc_credit        (slc_credit[7]),
    .slc_idle          (slc_idle[7]),
    .slc_link_up       (slc_link_up[7]),
    .csr_sel           (csr_sel),
    .csr_rdata         (csr_rdata[7]),
    .sch_cmd_valid     (sch_cmd_valid[7]),
    .sch_cmd_data      (sch_cmd_data[575:504]),
    .sch_credit        (sch_credit[7]),
    .sch_rtr_valid     (sch_rtr_valid[7]),
    .sch_rtr_data      (sch_rtr_data[127:112]),
    .sch_rtr_ready     (sch_rtr_ready[7]),
    .sch_link_up       (sch_link_up[7])
  );

endmodule
