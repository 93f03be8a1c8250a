// Sarabande-CR top level with eight carrier-recovery slices and the shared logic around them.
module sarabande_cr (
  input  logic          clk_dsp,
  input  logic          rst_dsp_n,
  input  logic          in_valid,
  input  logic [1023:0] in_data,
  input  logic [23:0]   in_sc,
  input  logic [7:0]    in_pilot,
  output logic          out_valid,
  output logic [1023:0] out_data,
  output logic [23:0]   out_sc,
  output logic [7:0]    out_pilot,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          reg_req,
  input  logic          reg_we,
  input  logic [15:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [33:0]   scan_in,
  output logic [33:0]   scan_out
);

  // RESETS
  // The clk_dsp reset is registered once more for every slice column, east
  // along the middle channel. A command travels the same way one cycle
  // behind it, so no slice sees a command while still in reset.
  logic       dsp_reset_n;
  logic       cfg_reset_n;
  logic [3:0] column_reset_n_q;
  logic       bus_reset_n_q;    // cr_regs_dsp and cr_cmd_bus
  logic       stats_reset_n_q;
  logic       north_reset_n_q;
  logic       south_reset_n_q;

  cr_reset_sync u_dsp_reset_sync (
    .clk         (clk_dsp),
    .rst_async_n (rst_dsp_n),
    .test_mode   (test_mode),
    .rst_n       (dsp_reset_n)
  );

  cr_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .test_mode   (test_mode),
    .rst_n       (cfg_reset_n)
  );

  // The column resets are kept too: synthesis merged column_reset_n_q[2]
  // with the command bus's reset copy of the same stage, and the merged
  // register, beside the bus stage, missed setup flat at u_slice_6 by
  // 13.76 ps (run sarabande_cr-3, flat timing at SS).
  (* keep *) always_ff @(posedge clk_dsp) begin
    column_reset_n_q <= {column_reset_n_q[2:0], dsp_reset_n};
  end

  // Each group of top units has its own copy of the column-0 reset, so that
  // no single register drives both strips and the west column. The copies
  // are kept because synthesis merges equal registers.
  (* keep *) always_ff @(posedge clk_dsp) bus_reset_n_q <= dsp_reset_n;
  (* keep *) always_ff @(posedge clk_dsp) stats_reset_n_q <= dsp_reset_n;
  (* keep *) always_ff @(posedge clk_dsp) north_reset_n_q <= dsp_reset_n;
  (* keep *) always_ff @(posedge clk_dsp) south_reset_n_q <= dsp_reset_n;

  // REGISTER PORT
  logic        request;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        busy;
  logic [31:0] response_data;

  cr_regs u_regs (
    .clk                (cfg_clk),
    .rst_n              (cfg_reset_n),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr[15:2]),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .busy               (busy),
    .dsp_reset_n        (bus_reset_n_q),
    .response_data      (response_data)
  );

  logic        cmd_valid;
  logic        cmd_write;
  logic [15:2] cmd_address;
  logic [31:0] cmd_write_data;
  logic        rsp_valid;
  logic [31:0] rsp_read_data;

  cr_regs_dsp u_regs_dsp (
    .clk                (clk_dsp),
    .rst_n              (bus_reset_n_q),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .busy               (busy),
    .response_data      (response_data),
    .cmd_valid          (cmd_valid),
    .cmd_write          (cmd_write),
    .cmd_address        (cmd_address),
    .cmd_write_data     (cmd_write_data),
    .rsp_valid          (rsp_valid),
    .rsp_read_data      (rsp_read_data)
  );

  // COMMAND BUS
  logic         top_valid;
  logic         top_rsp_valid;
  logic [31:0]  top_rsp_read_data;
  logic [7:0]   slice_cmd_valid;
  logic [7:0]   slice_cmd_write;
  logic [79:0]  slice_cmd_addr;
  logic [255:0] slice_cmd_wdata;
  logic [7:0]   slice_rsp_valid;
  logic [255:0] slice_rsp_rdata;

  cr_cmd_bus u_cmd_bus (
    .clk               (clk_dsp),
    .rst_n             (bus_reset_n_q),
    .cmd_valid         (cmd_valid),
    .cmd_write         (cmd_write),
    .cmd_address       (cmd_address),
    .cmd_write_data    (cmd_write_data),
    .rsp_valid         (rsp_valid),
    .rsp_read_data     (rsp_read_data),
    .top_valid         (top_valid),
    .top_rsp_valid     (top_rsp_valid),
    .top_rsp_read_data (top_rsp_read_data),
    .slice_cmd_valid   (slice_cmd_valid),
    .slice_cmd_write   (slice_cmd_write),
    .slice_cmd_addr    (slice_cmd_addr),
    .slice_cmd_wdata   (slice_cmd_wdata),
    .slice_rsp_valid   (slice_rsp_valid),
    .slice_rsp_rdata   (slice_rsp_rdata)
  );

  // STATISTICS
  logic [7:0]  slice_clock_on;
  logic [63:0] slice_locked;
  logic [7:0]  slice_evt_block;
  logic [7:0]  slice_evt_pilot;
  logic [7:0]  slice_evt_slip;
  logic [7:0]  slice_evt_lock_loss;
  logic [39:0] slice_evt_flags;

  cr_stats u_stats (
    .clk            (clk_dsp),
    .rst_n          (stats_reset_n_q),
    .clock_on       (slice_clock_on),
    .locked         (slice_locked),
    .evt_block      (slice_evt_block),
    .evt_pilot      (slice_evt_pilot),
    .evt_slip       (slice_evt_slip),
    .evt_lock_loss  (slice_evt_lock_loss),
    .evt_flags      (slice_evt_flags),
    .cmd_valid      (top_valid),
    .cmd_write      (cmd_write),
    .cmd_address    (cmd_address[11:2]),
    .cmd_write_data (cmd_write_data[4:0]),
    .rsp_valid      (top_rsp_valid),
    .rsp_read_data  (top_rsp_read_data)
  );

  // NORTH STRIP
  logic          accepted;
  logic [7:0]    slice_in_enable;
  logic [7:0]    slice_in_valid;
  logic [1023:0] slice_in_data;
  logic [23:0]   slice_in_sc;
  logic [7:0]    slice_in_pilot;

  cr_in_dist u_in_dist (
    .clk             (clk_dsp),
    .rst_n           (north_reset_n_q),
    .test_mode       (test_mode),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_sc           (in_sc),
    .in_pilot        (in_pilot),
    .slice_in_enable (slice_in_enable),
    .accepted        (accepted),
    .slice_valid     (slice_in_valid),
    .slice_data      (slice_in_data),
    .slice_sc        (slice_in_sc),
    .slice_pilot     (slice_in_pilot)
  );

  // SOUTH STRIP
  logic [1023:0] slice_out_data;
  logic [23:0]   slice_out_sc;
  logic [7:0]    slice_out_pilot;

  cr_out_merge u_out_merge (
    .clk            (clk_dsp),
    .rst_n          (south_reset_n_q),
    .accepted       (accepted),
    .slice_clock_on (slice_clock_on),
    .slice_data     (slice_out_data),
    .slice_sc       (slice_out_sc),
    .slice_pilot    (slice_out_pilot),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sc         (out_sc),
    .out_pilot      (out_pilot)
  );

  // SLICES
  // Slices 0 to 3 form the north row and 4 to 7 the south row, so slice s
  // sits in column s mod 4 and takes that column's reset.
  cr_slice u_slice_0 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cmd_valid     (slice_cmd_valid[0]),
    .cmd_write     (slice_cmd_write[0]),
    .cmd_addr      (slice_cmd_addr[9:0]),
    .cmd_wdata     (slice_cmd_wdata[31:0]),
    .rsp_valid     (slice_rsp_valid[0]),
    .rsp_rdata     (slice_rsp_rdata[31:0]),
    .clock_on      (slice_clock_on[0]),
    .locked        (slice_locked[7:0]),
    .evt_block     (slice_evt_block[0]),
    .evt_pilot     (slice_evt_pilot[0]),
    .evt_slip      (slice_evt_slip[0]),
    .evt_lock_loss (slice_evt_lock_loss[0]),
    .evt_flags     (slice_evt_flags[4:0]),
    .in_valid      (slice_in_valid[0]),
    .in_data       (slice_in_data[127:0]),
    .in_sc         (slice_in_sc[2:0]),
    .in_pilot      (slice_in_pilot[0]),
    .in_enable     (slice_in_enable[0]),
    .out_data      (slice_out_data[127:0]),
    .out_sc        (slice_out_sc[2:0]),
    .out_pilot     (slice_out_pilot[0])
  );

  cr_slice u_slice_1 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cmd_valid     (slice_cmd_valid[1]),
    .cmd_write     (slice_cmd_write[1]),
    .cmd_addr      (slice_cmd_addr[19:10]),
    .cmd_wdata     (slice_cmd_wdata[63:32]),
    .rsp_valid     (slice_rsp_valid[1]),
    .rsp_rdata     (slice_rsp_rdata[63:32]),
    .clock_on      (slice_clock_on[1]),
    .locked        (slice_locked[15:8]),
    .evt_block     (slice_evt_block[1]),
    .evt_pilot     (slice_evt_pilot[1]),
    .evt_slip      (slice_evt_slip[1]),
    .evt_lock_loss (slice_evt_lock_loss[1]),
    .evt_flags     (slice_evt_flags[9:5]),
    .in_valid      (slice_in_valid[1]),
    .in_data       (slice_in_data[255:128]),
    .in_sc         (slice_in_sc[5:3]),
    .in_pilot      (slice_in_pilot[1]),
    .in_enable     (slice_in_enable[1]),
    .out_data      (slice_out_data[255:128]),
    .out_sc        (slice_out_sc[5:3]),
    .out_pilot     (slice_out_pilot[1])
  );

  cr_slice u_slice_2 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cmd_valid     (slice_cmd_valid[2]),
    .cmd_write     (slice_cmd_write[2]),
    .cmd_addr      (slice_cmd_addr[29:20]),
    .cmd_wdata     (slice_cmd_wdata[95:64]),
    .rsp_valid     (slice_rsp_valid[2]),
    .rsp_rdata     (slice_rsp_rdata[95:64]),
    .clock_on      (slice_clock_on[2]),
    .locked        (slice_locked[23:16]),
    .evt_block     (slice_evt_block[2]),
    .evt_pilot     (slice_evt_pilot[2]),
    .evt_slip      (slice_evt_slip[2]),
    .evt_lock_loss (slice_evt_lock_loss[2]),
    .evt_flags     (slice_evt_flags[14:10]),
    .in_valid      (slice_in_valid[2]),
    .in_data       (slice_in_data[383:256]),
    .in_sc         (slice_in_sc[8:6]),
    .in_pilot      (slice_in_pilot[2]),
    .in_enable     (slice_in_enable[2]),
    .out_data      (slice_out_data[383:256]),
    .out_sc        (slice_out_sc[8:6]),
    .out_pilot     (slice_out_pilot[2])
  );

  cr_slice u_slice_3 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cmd_valid     (slice_cmd_valid[3]),
    .cmd_write     (slice_cmd_write[3]),
    .cmd_addr      (slice_cmd_addr[39:30]),
    .cmd_wdata     (slice_cmd_wdata[127:96]),
    .rsp_valid     (slice_rsp_valid[3]),
    .rsp_rdata     (slice_rsp_rdata[127:96]),
    .clock_on      (slice_clock_on[3]),
    .locked        (slice_locked[31:24]),
    .evt_block     (slice_evt_block[3]),
    .evt_pilot     (slice_evt_pilot[3]),
    .evt_slip      (slice_evt_slip[3]),
    .evt_lock_loss (slice_evt_lock_loss[3]),
    .evt_flags     (slice_evt_flags[19:15]),
    .in_valid      (slice_in_valid[3]),
    .in_data       (slice_in_data[511:384]),
    .in_sc         (slice_in_sc[11:9]),
    .in_pilot      (slice_in_pilot[3]),
    .in_enable     (slice_in_enable[3]),
    .out_data      (slice_out_data[511:384]),
    .out_sc        (slice_out_sc[11:9]),
    .out_pilot     (slice_out_pilot[3])
  );

  cr_slice u_slice_4 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .cmd_valid     (slice_cmd_valid[4]),
    .cmd_write     (slice_cmd_write[4]),
    .cmd_addr      (slice_cmd_addr[49:40]),
    .cmd_wdata     (slice_cmd_wdata[159:128]),
    .rsp_valid     (slice_rsp_valid[4]),
    .rsp_rdata     (slice_rsp_rdata[159:128]),
    .clock_on      (slice_clock_on[4]),
    .locked        (slice_locked[39:32]),
    .evt_block     (slice_evt_block[4]),
    .evt_pilot     (slice_evt_pilot[4]),
    .evt_slip      (slice_evt_slip[4]),
    .evt_lock_loss (slice_evt_lock_loss[4]),
    .evt_flags     (slice_evt_flags[24:20]),
    .in_valid      (slice_in_valid[4]),
    .in_data       (slice_in_data[639:512]),
    .in_sc         (slice_in_sc[14:12]),
    .in_pilot      (slice_in_pilot[4]),
    .in_enable     (slice_in_enable[4]),
    .out_data      (slice_out_data[639:512]),
    .out_sc        (slice_out_sc[14:12]),
    .out_pilot     (slice_out_pilot[4])
  );

  cr_slice u_slice_5 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .cmd_valid     (slice_cmd_valid[5]),
    .cmd_write     (slice_cmd_write[5]),
    .cmd_addr      (slice_cmd_addr[59:50]),
    .cmd_wdata     (slice_cmd_wdata[191:160]),
    .rsp_valid     (slice_rsp_valid[5]),
    .rsp_rdata     (slice_rsp_rdata[191:160]),
    .clock_on      (slice_clock_on[5]),
    .locked        (slice_locked[47:40]),
    .evt_block     (slice_evt_block[5]),
    .evt_pilot     (slice_evt_pilot[5]),
    .evt_slip      (slice_evt_slip[5]),
    .evt_lock_loss (slice_evt_lock_loss[5]),
    .evt_flags     (slice_evt_flags[29:25]),
    .in_valid      (slice_in_valid[5]),
    .in_data       (slice_in_data[767:640]),
    .in_sc         (slice_in_sc[17:15]),
    .in_pilot      (slice_in_pilot[5]),
    .in_enable     (slice_in_enable[5]),
    .out_data      (slice_out_data[767:640]),
    .out_sc        (slice_out_sc[17:15]),
    .out_pilot     (slice_out_pilot[5])
  );

  cr_slice u_slice_6 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .cmd_valid     (slice_cmd_valid[6]),
    .cmd_write     (slice_cmd_write[6]),
    .cmd_addr      (slice_cmd_addr[69:60]),
    .cmd_wdata     (slice_cmd_wdata[223:192]),
    .rsp_valid     (slice_rsp_valid[6]),
    .rsp_rdata     (slice_rsp_rdata[223:192]),
    .clock_on      (slice_clock_on[6]),
    .locked        (slice_locked[55:48]),
    .evt_block     (slice_evt_block[6]),
    .evt_pilot     (slice_evt_pilot[6]),
    .evt_slip      (slice_evt_slip[6]),
    .evt_lock_loss (slice_evt_lock_loss[6]),
    .evt_flags     (slice_evt_flags[34:30]),
    .in_valid      (slice_in_valid[6]),
    .in_data       (slice_in_data[895:768]),
    .in_sc         (slice_in_sc[20:18]),
    .in_pilot      (slice_in_pilot[6]),
    .in_enable     (slice_in_enable[6]),
    .out_data      (slice_out_data[895:768]),
    .out_sc        (slice_out_sc[20:18]),
    .out_pilot     (slice_out_pilot[6])
  );

  cr_slice u_slice_7 (
    .clk_dsp       (clk_dsp),
    .rst_n         (column_reset_n_q[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .cmd_valid     (slice_cmd_valid[7]),
    .cmd_write     (slice_cmd_write[7]),
    .cmd_addr      (slice_cmd_addr[79:70]),
    .cmd_wdata     (slice_cmd_wdata[255:224]),
    .rsp_valid     (slice_rsp_valid[7]),
    .rsp_rdata     (slice_rsp_rdata[255:224]),
    .clock_on      (slice_clock_on[7]),
    .locked        (slice_locked[63:56]),
    .evt_block     (slice_evt_block[7]),
    .evt_pilot     (slice_evt_pilot[7]),
    .evt_slip      (slice_evt_slip[7]),
    .evt_lock_loss (slice_evt_lock_loss[7]),
    .evt_flags     (slice_evt_flags[39:35]),
    .in_valid      (slice_in_valid[7]),
    .in_data       (slice_in_data[1023:896]),
    .in_sc         (slice_in_sc[23:21]),
    .in_pilot      (slice_in_pilot[7]),
    .in_enable     (slice_in_enable[7]),
    .out_data      (slice_out_data[1023:896]),
    .out_sc        (slice_out_sc[23:21]),
    .out_pilot     (slice_out_pilot[7])
  );

  // TOP SCAN CHAINS
  // Chains 32 (clk_dsp) and 33 (cfg_clk) are stitched through the top flops
  // in the flow. Until then their inputs are unread and outputs low.
  assign scan_out[33:32] = 2'b00;

  // UNREAD INPUTS
  logic unused_inputs;

  assign unused_inputs = ^{scan_in[33:32], reg_addr[1:0]};

endmodule
