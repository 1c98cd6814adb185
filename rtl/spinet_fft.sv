// Top of the 3D FFT convolution engine.
module spinet_fft #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,

  // grid ports
  input  logic         gin_valid,
  input  logic [127:0] gin_data,
  output logic         gin_ready,
  output logic         gout_valid,
  output logic [127:0] gout_data,
  input  logic         gout_ready,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int PORTS = 2 * LANES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESETS AND CROSSING
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;
  logic core_rst;
  logic fabric_rst;

  spinet_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  spinet_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_sync_n)
  );

  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [13:0] cmd_shift_fwd;
  logic [13:0] cmd_shift_inv;
  logic        cmd_done;
  logic [31:0] cmd_rdata;
  logic        st_busy;
  logic        st_bist_busy;
  logic        st_bist_done;
  logic [9:0]  st_bist_fail;
  logic        st_saturated;

  logic        fab_cmd_start;
  logic [1:0]  fab_cmd_op;
  logic [11:0] fab_cmd_addr;
  logic [31:0] fab_cmd_wdata;
  logic [13:0] fab_cmd_shift_fwd;
  logic [13:0] fab_cmd_shift_inv;
  logic        fab_cmd_idle;
  logic        fab_cmd_ack;
  logic [31:0] fab_cmd_rdata;
  logic        fab_core_in_reset;
  logic        fab_busy;
  logic        fab_conv_done;
  logic        fab_bist_busy;
  logic        fab_bist_done;
  logic [9:0]  fab_bist_fail;
  logic        fab_saturated;

  spinet_cdc u_cdc (
    .clk_core           (clk_core),
    .clk_fabric         (clk_fabric),
    .core_rst_sync_n    (core_rst_sync_n),
    .fabric_rst_sync_n  (fabric_rst_sync_n),
    .core_rst           (core_rst),
    .fabric_rst         (fabric_rst),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_addr           (cmd_addr),
    .cmd_wdata          (cmd_wdata),
    .cmd_shift_fwd      (cmd_shift_fwd),
    .cmd_shift_inv      (cmd_shift_inv),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata),
    .st_busy            (st_busy),
    .st_bist_busy       (st_bist_busy),
    .st_bist_done       (st_bist_done),
    .st_bist_fail       (st_bist_fail),
    .st_saturated       (st_saturated),
    .fab_cmd_start      (fab_cmd_start),
    .fab_cmd_op         (fab_cmd_op),
    .fab_cmd_addr       (fab_cmd_addr),
    .fab_cmd_wdata      (fab_cmd_wdata),
    .fab_cmd_shift_fwd  (fab_cmd_shift_fwd),
    .fab_cmd_shift_inv  (fab_cmd_shift_inv),
    .fab_cmd_idle       (fab_cmd_idle),
    .fab_cmd_ack        (fab_cmd_ack),
    .fab_cmd_rdata      (fab_cmd_rdata),
    .fab_core_in_reset  (fab_core_in_reset),
    .fab_busy           (fab_busy),
    .fab_conv_done      (fab_conv_done),
    .fab_bist_busy      (fab_bist_busy),
    .fab_bist_done      (fab_bist_done),
    .fab_bist_fail      (fab_bist_fail),
    .fab_saturated      (fab_saturated)
  );

  // FABRIC
  spinet_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .clk                (clk_fabric),
    .rst                (fabric_rst),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .fab_cmd_start      (fab_cmd_start),
    .fab_cmd_op         (fab_cmd_op),
    .fab_cmd_addr       (fab_cmd_addr),
    .fab_cmd_wdata      (fab_cmd_wdata),
    .fab_cmd_shift_fwd  (fab_cmd_shift_fwd),
    .fab_cmd_shift_inv  (fab_cmd_shift_inv),
    .fab_cmd_idle       (fab_cmd_idle),
    .fab_cmd_ack        (fab_cmd_ack),
    .fab_cmd_rdata      (fab_cmd_rdata),
    .fab_core_in_reset  (fab_core_in_reset),
    .fab_busy           (fab_busy),
    .fab_conv_done      (fab_conv_done),
    .fab_bist_busy      (fab_bist_busy),
    .fab_bist_done      (fab_bist_done),
    .fab_bist_fail      (fab_bist_fail),
    .fab_saturated      (fab_saturated)
  );

  // SEQUENCER
  logic             load_start;
  logic             load_done;
  logic             pass_start;
  logic [1:0]       pass_kind;
  logic             pass_fused;
  logic             pass_done;
  logic             unload_start;
  logic             unload_done;
  logic             lane_points32;
  logic             lane_inverse;
  logic [4:0]       lane_shift;
  logic [LANES-1:0] lane_sat;
  logic [LANES-1:0] ssm_sat;
  logic             unpack_sat;
  logic             table_valid;
  logic             table_write;
  logic [11:0]      table_address;
  logic [31:0]      table_wdata;
  logic [31:0]      infl_pair;
  logic             bist_start;
  logic             bist_busy;
  logic             bist_done;
  logic [9:0]       bist_fail;
  logic             lane_clock_enable;
  logic             ssm_clock_enable;
  logic             pack_clock_enable;
  logic             unpack_clock_enable;
  logic             bist_clock_enable;

  spinet_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                 (clk_core),
    .rst                 (core_rst),
    .cmd_valid           (cmd_valid),
    .cmd_op              (cmd_op),
    .cmd_addr            (cmd_addr),
    .cmd_wdata           (cmd_wdata),
    .cmd_shift_fwd       (cmd_shift_fwd),
    .cmd_shift_inv       (cmd_shift_inv),
    .cmd_done            (cmd_done),
    .cmd_rdata           (cmd_rdata),
    .st_busy             (st_busy),
    .st_bist_busy        (st_bist_busy),
    .st_bist_done        (st_bist_done),
    .st_bist_fail        (st_bist_fail),
    .st_saturated        (st_saturated),
    .load_start          (load_start),
    .load_done           (load_done),
    .pass_start          (pass_start),
    .pass_kind           (pass_kind),
    .pass_fused          (pass_fused),
    .pass_done           (pass_done),
    .unload_start        (unload_start),
    .unload_done         (unload_done),
    .lane_points32       (lane_points32),
    .lane_inverse        (lane_inverse),
    .lane_shift          (lane_shift),
    .lane_sat            (lane_sat),
    .ssm_sat             (ssm_sat),
    .unpack_sat          (unpack_sat),
    .table_valid         (table_valid),
    .table_write         (table_write),
    .table_address       (table_address),
    .table_wdata         (table_wdata),
    .infl_pair           (infl_pair),
    .bist_start          (bist_start),
    .bist_busy           (bist_busy),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .lane_clock_enable   (lane_clock_enable),
    .ssm_clock_enable    (ssm_clock_enable),
    .pack_clock_enable   (pack_clock_enable),
    .unpack_clock_enable (unpack_clock_enable),
    .bist_clock_enable   (bist_clock_enable)
  );

  // ADDRESSES
  logic [PORTS-1:0]        rd_valid;
  logic [PORTS-1:0][2:0]   rd_bank;
  logic [PORTS-1:0][10:0]  rd_word;
  logic [PORTS-1:0]        wr_valid;
  logic [PORTS-1:0][2:0]   wr_bank;
  logic [PORTS-1:0][10:0]  wr_word;
  logic                    infl_valid;
  logic                    infl_select;
  logic [10:0]             infl_word;
  logic                    lane_in_valid;
  logic                    lane_in_first;
  logic [LANES-1:0]        ssm_in_valid;
  logic                    ssm_in_self;
  logic [3:0]              ssm_in_kx;
  logic [11:0]             load_beat;
  logic [3:0][2:0]         load_bank;
  logic [10:0]             load_word;
  logic [11:0]             unload_beat;
  logic [3:0][2:0]         unload_bank;
  logic [10:0]             unload_word;

  spinet_addr #(
    .LANES (LANES)
  ) u_addr (
    .clk           (clk_core),
    .rst           (core_rst),
    .pass_start    (pass_start),
    .pass_kind     (pass_kind),
    .pass_done     (pass_done),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .infl_valid    (infl_valid),
    .infl_select   (infl_select),
    .infl_word     (infl_word),
    .lane_in_valid (lane_in_valid),
    .lane_in_first (lane_in_first),
    .ssm_in_valid  (ssm_in_valid),
    .ssm_in_self   (ssm_in_self),
    .ssm_in_kx     (ssm_in_kx),
    .load_beat     (load_beat),
    .load_bank     (load_bank),
    .load_word     (load_word),
    .unload_beat   (unload_beat),
    .unload_bank   (unload_bank),
    .unload_word   (unload_word)
  );

  // GRID PORTS
  logic             pack_clk;
  logic             unpack_clk;
  logic             load_valid;
  logic [3:0][2:0]  load_write_bank;
  logic [10:0]      load_write_word;
  logic [3:0][37:0] load_data;
  logic             unload_valid;
  logic [3:0][2:0]  unload_read_bank;
  logic [10:0]      unload_read_word;
  logic [PORTS-1:0][37:0] port_data;

  spinet_clock_gate u_pack_clock_gate (
    .clk         (clk_core),
    .enable      (pack_clock_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  spinet_pack u_pack (
    .clk         (pack_clk),
    .rst         (core_rst),
    .start       (load_start),
    .done        (load_done),
    .gin_valid   (gin_valid),
    .gin_data    (gin_data),
    .gin_ready   (gin_ready),
    .beat        (load_beat),
    .beat_bank   (load_bank),
    .beat_word   (load_word),
    .write_valid (load_valid),
    .write_bank  (load_write_bank),
    .write_word  (load_write_word),
    .write_data  (load_data)
  );

  spinet_clock_gate u_unpack_clock_gate (
    .clk         (clk_core),
    .enable      (unpack_clock_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (unpack_clk)
  );

  spinet_unpack u_unpack (
    .clk        (unpack_clk),
    .rst        (core_rst),
    .start      (unload_start),
    .done       (unload_done),
    .sat        (unpack_sat),
    .beat       (unload_beat),
    .beat_bank  (unload_bank),
    .beat_word  (unload_word),
    .read_valid (unload_valid),
    .read_bank  (unload_read_bank),
    .read_word  (unload_read_word),
    .port_data  (port_data[3:0]),
    .gout_valid (gout_valid),
    .gout_data  (gout_data),
    .gout_ready (gout_ready)
  );

  // LANES AND SPLIT-SCALE-MERGE UNITS
  logic [LANES-1:0]       lane_out_valid;
  logic [LANES-1:0][37:0] lane_out_data;
  logic [LANES-1:0]       ssm_out_valid;
  logic [LANES-1:0]       ssm_out_self;
  logic [LANES-1:0][37:0] ssm_out_z1;
  logic [LANES-1:0][37:0] ssm_out_z2;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic lane_clk;
    logic ssm_clk;
    logic lane_out_first;

    spinet_clock_gate u_lane_clock_gate (
      .clk         (clk_core),
      .enable      (lane_clock_enable | core_rst),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    spinet_fft_lane u_lane (
      .clk           (lane_clk),
      .rst           (core_rst),
      .in_valid      (lane_in_valid),
      .in_first      (lane_in_first),
      .in_data       (port_data[l]),
      .cfg_points32  (lane_points32),
      .cfg_inverse   (lane_inverse),
      .cfg_shift     (lane_shift),
      .out_valid     (lane_out_valid[l]),
      .out_first     (lane_out_first),
      .out_data      (lane_out_data[l]),
      .sat           (lane_sat[l])
    );

    spinet_clock_gate u_ssm_clock_gate (
      .clk         (clk_core),
      .enable      (ssm_clock_enable | core_rst),
      .test_enable (scan_en),
      .gated_clk   (ssm_clk)
    );

    spinet_ssm u_ssm (
      .clk       (ssm_clk),
      .rst       (core_rst),
      .in_valid  (ssm_in_valid[l]),
      .in_a      (port_data[2 * l]),
      .in_b      (port_data[2 * l + 1]),
      .in_g      (infl_pair),
      .in_kx     (ssm_in_kx),
      .in_self   (ssm_in_self),
      .out_valid (ssm_out_valid[l]),
      .out_z1    (ssm_out_z1[l]),
      .out_z2    (ssm_out_z2[l]),
      .out_self  (ssm_out_self[l]),
      .sat       (ssm_sat[l])
    );
  end

  // BIST
  logic         bist_clk;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [10:0]  bist_addr;
  logic [38:0]  bist_wdata;
  logic [389:0] bist_rdata;

  spinet_clock_gate u_bist_clock_gate (
    .clk         (clk_core),
    .enable      (bist_clock_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  spinet_mbist u_mbist (
    .clk    (bist_clk),
    .rst    (core_rst),
    .start  (bist_start),
    .busy   (bist_busy),
    .done   (bist_done),
    .fail   (bist_fail),
    .active (bist_active),
    .ce     (bist_ce),
    .we     (bist_we),
    .addr   (bist_addr),
    .wdata  (bist_wdata),
    .rdata  (bist_rdata)
  );

  // CROSSBAR
  logic [9:0]       sram_ce;
  logic [9:0]       sram_we;
  logic [9:0][10:0] sram_addr;
  logic [9:0][38:0] sram_wdata;
  logic [9:0][38:0] sram_rdata;

  spinet_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk           (clk_core),
    .rst           (core_rst),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_word       (rd_word),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_word       (wr_word),
    .infl_valid    (infl_valid),
    .infl_select   (infl_select),
    .infl_word     (infl_word),
    .fused         (pass_fused),
    .load_valid    (load_valid),
    .load_bank     (load_write_bank),
    .load_word     (load_write_word),
    .load_data     (load_data),
    .unload_valid  (unload_valid),
    .unload_bank   (unload_read_bank),
    .unload_word   (unload_read_word),
    .table_valid   (table_valid),
    .table_write   (table_write),
    .table_address (table_address),
    .table_wdata   (table_wdata),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata),
    .lane_valid    (lane_out_valid),
    .lane_data     (lane_out_data),
    .ssm_valid     (ssm_out_valid),
    .ssm_self      (ssm_out_self),
    .ssm_z1        (ssm_out_z1),
    .ssm_z2        (ssm_out_z2),
    .port_data     (port_data),
    .infl_pair     (infl_pair),
    .sram_ce       (sram_ce),
    .sram_we       (sram_we),
    .sram_addr     (sram_addr),
    .sram_wdata    (sram_wdata),
    .sram_rdata    (sram_rdata)
  );

  // SRAMS
  // Named instances, so the floorplan finds each macro.
  spinet_sram bank0 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[0]),
    .we      (sram_we[0]),
    .addr    (sram_addr[0]),
    .wdata   (sram_wdata[0]),
    .rdata   (sram_rdata[0])
  );

  spinet_sram bank1 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[1]),
    .we      (sram_we[1]),
    .addr    (sram_addr[1]),
    .wdata   (sram_wdata[1]),
    .rdata   (sram_rdata[1])
  );

  spinet_sram bank2 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[2]),
    .we      (sram_we[2]),
    .addr    (sram_addr[2]),
    .wdata   (sram_wdata[2]),
    .rdata   (sram_rdata[2])
  );

  spinet_sram bank3 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[3]),
    .we      (sram_we[3]),
    .addr    (sram_addr[3]),
    .wdata   (sram_wdata[3]),
    .rdata   (sram_rdata[3])
  );

  spinet_sram bank4 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[4]),
    .we      (sram_we[4]),
    .addr    (sram_addr[4]),
    .wdata   (sram_wdata[4]),
    .rdata   (sram_rdata[4])
  );

  spinet_sram bank5 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[5]),
    .we      (sram_we[5]),
    .addr    (sram_addr[5]),
    .wdata   (sram_wdata[5]),
    .rdata   (sram_rdata[5])
  );

  spinet_sram bank6 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[6]),
    .we      (sram_we[6]),
    .addr    (sram_addr[6]),
    .wdata   (sram_wdata[6]),
    .rdata   (sram_rdata[6])
  );

  spinet_sram bank7 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[7]),
    .we      (sram_we[7]),
    .addr    (sram_addr[7]),
    .wdata   (sram_wdata[7]),
    .rdata   (sram_rdata[7])
  );

  spinet_sram infl0 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[8]),
    .we      (sram_we[8]),
    .addr    (sram_addr[8]),
    .wdata   (sram_wdata[8]),
    .rdata   (sram_rdata[8])
  );

  spinet_sram infl1 (
    .clk     (clk_core),
    .rst     (core_rst),
    .scan_en (scan_en),
    .ce      (sram_ce[9]),
    .we      (sram_we[9]),
    .addr    (sram_addr[9]),
    .wdata   (sram_wdata[9]),
    .rdata   (sram_rdata[9])
  );

endmodule
