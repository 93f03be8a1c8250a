// Carrier-recovery slice serving eight subcarriers of one input lane group.
module cr_slice #(
  parameter int LANES = 4
) (
  input  logic                clk_dsp,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,
  input  logic                cmd_valid,
  input  logic                cmd_write,
  input  logic [9:0]          cmd_addr,
  input  logic [31:0]         cmd_wdata,
  output logic                rsp_valid,
  output logic [31:0]         rsp_rdata,
  output logic                clock_on,
  output logic [7:0]          locked,
  output logic                evt_block,
  output logic                evt_pilot,
  output logic                evt_slip,
  output logic                evt_lock_loss,
  output logic [4:0]          evt_flags,
  input  logic                in_valid,
  input  logic [32*LANES-1:0] in_data,
  input  logic [2:0]          in_sc,
  input  logic                in_pilot,
  output logic                in_enable,
  output logic [32*LANES-1:0] out_data,
  output logic [2:0]          out_sc,
  output logic                out_pilot
);

  localparam int DATA_BITS = 32 * LANES;

  // SCAN
  // The chains are stitched by the flow, which drives scan_out.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = '0;

  // SLICE CONTROL
  logic        gclk;
  logic [7:0]  enable;
  logic [7:0]  reacq;
  logic [7:0]  enable_rise;
  logic        ctx_request;
  logic        ctx_write;
  logic [3:0]  ctx_word;
  logic [2:0]  ctx_part;
  logic [31:0] ctx_write_data;
  logic        ctx_done;
  logic [31:0] ctx_read_data;

  cr_slice_ctrl u_ctrl (
    .clk            (clk_dsp),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .gclk           (gclk),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .enable         (enable),
    .reacq          (reacq),
    .enable_rise    (enable_rise),
    .in_enable      (in_enable),
    .clock_on       (clock_on),
    .ctx_request    (ctx_request),
    .ctx_write      (ctx_write),
    .ctx_word       (ctx_word),
    .ctx_part       (ctx_part),
    .ctx_write_data (ctx_write_data),
    .ctx_done       (ctx_done),
    .ctx_read_data  (ctx_read_data)
  );

  // STAGE 0 INPUT REGISTER
  logic                 stage0_valid;
  logic [DATA_BITS-1:0] stage0_data;
  logic [2:0]           stage0_sc;
  logic                 stage0_pilot;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (in_valid) begin
      stage0_data <= in_data;
      stage0_sc <= in_sc;
      stage0_pilot <= in_pilot;
    end
  end

  // CLASSIFICATION
  // A subcarrier with a loop block at stages 1 to 7 makes no new context
  // access, so its read and write-back never meet on one word.
  logic [7:1]      stage_valid;
  logic [7:1]      stage_loop;
  logic [7:1][2:0] stage_sc;
  logic [7:1]      stage_pilot;
  logic [7:1][1:0] stage_tag;
  logic            enabled;
  logic            in_flight;
  logic            stage0_loop;
  logic            collision;

  always_comb begin
    in_flight = 1'b0;
    for (int stage = 1; stage <= 7; stage++) begin
      in_flight = in_flight || (stage_loop[stage] && stage_sc[stage] == stage0_sc);
    end
  end

  assign enabled = enable[stage0_sc];
  assign stage0_loop = stage0_valid && enabled && !in_flight;
  assign collision = stage0_valid && enabled && in_flight;

  // ROTATION CHECK
  // The top opens its input gate for this slice one cycle after in_enable,
  // so gate_q follows the gate as seen by the block at stage 0. While it is
  // closed the check forgets the previous block.
  logic       gate_q;
  logic       previous_seen_q;
  logic [2:0] previous_sc_q;
  logic       rotation_error;

  assign rotation_error = stage0_valid && previous_seen_q && stage0_sc != previous_sc_q + 3'd1;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      gate_q <= 1'b0;
    end else begin
      gate_q <= in_enable;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || !gate_q) begin
      previous_seen_q <= 1'b0;
    end else if (stage0_valid) begin
      previous_seen_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (stage0_valid) begin
      previous_sc_q <= stage0_sc;
    end
  end

  // BLOCK PIPELINE, STAGES 1 TO 7
  logic [1:0] stage0_tag;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_loop <= '0;
    end else begin
      stage_valid <= {stage_valid[6:1], stage0_valid};
      stage_loop <= {stage_loop[6:1], stage0_loop};
    end
  end

  always_ff @(posedge gclk) begin
    if (stage0_valid) begin
      stage_sc[1] <= stage0_sc;
      stage_pilot[1] <= stage0_pilot;
      stage_tag[1] <= stage0_tag;
    end
    for (int stage = 2; stage <= 7; stage++) begin
      if (stage_valid[stage-1]) begin
        stage_sc[stage] <= stage_sc[stage-1];
        stage_pilot[stage] <= stage_pilot[stage-1];
        stage_tag[stage] <= stage_tag[stage-1];
      end
    end
  end

  // Symbols wait for their lane phases in stages 1 to 4.
  logic [4:1][DATA_BITS-1:0] stage_data;

  always_ff @(posedge gclk) begin
    if (stage0_loop) begin
      stage_data[1] <= stage0_data;
    end
    for (int stage = 2; stage <= 4; stage++) begin
      if (stage_loop[stage-1]) begin
        stage_data[stage] <= stage_data[stage-1];
      end
    end
  end

  // CONTEXT STORE
  logic         stage2_reload;
  logic [183:0] stage2_word;
  logic [183:0] stage5_word;
  logic         stage5_lock_loss;

  cr_ctx_store u_ctx_store (
    .clk              (gclk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .enable_rise      (enable_rise),
    .reacq            (reacq),
    .stage0_loop      (stage0_loop),
    .stage0_sc        (stage0_sc),
    .stage_loop       (stage_loop[5:1]),
    .stage_sc         (stage_sc[5:1]),
    .stage2_reload    (stage2_reload),
    .stage2_word      (stage2_word),
    .stage5_word      (stage5_word),
    .stage5_lock_loss (stage5_lock_loss),
    .ctx_request      (ctx_request),
    .ctx_write        (ctx_write),
    .ctx_word         (ctx_word),
    .ctx_part         (ctx_part),
    .ctx_write_data   (ctx_write_data),
    .ctx_done         (ctx_done),
    .ctx_read_data    (ctx_read_data)
  );

  // PHASE GENERATOR
  logic [23:0]           stage3_phase_advanced;
  logic [LANES-1:0][8:0] stage4_cosine;
  logic [LANES-1:0][8:0] stage4_sine;

  cr_phase_gen #(
    .LANES (LANES)
  ) u_phase_gen (
    .clk                   (gclk),
    .stage2_loop           (stage_loop[2]),
    .stage2_phase          (stage2_word[23:0]),
    .stage2_step           (stage2_word[63:40]),
    .stage3_loop           (stage_loop[3]),
    .stage3_phase_advanced (stage3_phase_advanced),
    .stage4_cosine         (stage4_cosine),
    .stage4_sine           (stage4_sine)
  );

  // ROTATORS
  logic [DATA_BITS-1:0] stage7_symbols;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cr_rotator u_rotator (
      .clk            (gclk),
      .stage4_loop    (stage_loop[4]),
      .stage4_symbols (stage_data[4][32*lane +: 32]),
      .stage4_cosine  (stage4_cosine[lane]),
      .stage4_sine    (stage4_sine[lane]),
      .stage5_loop    (stage_loop[5]),
      .stage6_valid   (stage_valid[6]),
      .stage6_loop    (stage_loop[6]),
      .stage7_symbols (stage7_symbols[32*lane +: 32])
    );
  end

  // SLICER, PHASE DETECTOR AND LOOP FILTER
  logic [1:0] stage9_slip;

  cr_slicer_pd #(
    .LANES (LANES)
  ) u_slicer_pd (
    .clk                   (gclk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .enable_rise           (enable_rise),
    .stage2_loop           (stage_loop[2]),
    .stage2_reload         (stage2_reload),
    .stage2_word           (stage2_word[183:24]),
    .stage3_loop           (stage_loop[3]),
    .stage3_sc             (stage_sc[3]),
    .stage3_phase_advanced (stage3_phase_advanced),
    .stage4_loop           (stage_loop[4]),
    .stage4_sc             (stage_sc[4]),
    .stage5_word           (stage5_word),
    .stage5_lock_loss      (stage5_lock_loss),
    .stage5_loop           (stage_loop[5]),
    .stage6_loop           (stage_loop[6]),
    .stage7_loop           (stage_loop[7]),
    .stage7_sc             (stage_sc[7]),
    .stage7_symbols        (stage7_symbols),
    .stage9_slip           (stage9_slip)
  );

  // PILOT CHECK
  logic       spacing_error;
  logic       slip_event;
  logic       disagreement;
  logic [2:0] decision_sc;
  logic       decision_valid;
  logic [1:0] decision_tag;
  logic [1:0] decision_q;

  cr_pilot_check u_pilot_check (
    .clk                  (gclk),
    .rst_n                (rst_n),
    .enable_rise          (enable_rise),
    .stage0_loop          (stage0_loop),
    .stage0_sc            (stage0_sc),
    .stage0_pilot         (stage0_pilot),
    .stage0_tag           (stage0_tag),
    .stage0_spacing_error (spacing_error),
    .stage7_loop          (stage_loop[7]),
    .stage7_pilot         (stage_pilot[7]),
    .stage7_sc            (stage_sc[7]),
    .stage7_tag           (stage_tag[7]),
    .stage7_signs         ({stage7_symbols[31], stage7_symbols[23], stage7_symbols[15], stage7_symbols[7]}),
    .stage9_slip          (stage9_slip),
    .stage9_slip_event    (slip_event),
    .stage9_disagreement  (disagreement),
    .decision_sc          (decision_sc),
    .decision_valid       (decision_valid),
    .decision_tag         (decision_tag),
    .decision_q           (decision_q)
  );

  // SYMBOL QUEUE
  logic early_exit;

  cr_symbol_queue #(
    .LANES (LANES)
  ) u_symbol_queue (
    .clk            (gclk),
    .rst_n          (rst_n),
    .write_valid    (stage_valid[7]),
    .write_loop     (stage_loop[7]),
    .write_sc       (stage_sc[7]),
    .write_pilot    (stage_pilot[7]),
    .write_tag      (stage_tag[7]),
    .write_data     (stage7_symbols),
    .decision_sc    (decision_sc),
    .decision_valid (decision_valid),
    .decision_tag   (decision_tag),
    .decision_q     (decision_q),
    .out_data       (out_data),
    .out_sc         (out_sc),
    .out_pilot      (out_pilot),
    .early_exit     (early_exit)
  );

  // STATUS OUTPUTS
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      evt_block <= 1'b0;
      evt_pilot <= 1'b0;
      evt_slip <= 1'b0;
      evt_lock_loss <= 1'b0;
      evt_flags <= '0;
    end else begin
      evt_block <= stage0_loop;
      evt_pilot <= stage0_loop && stage0_pilot;
      evt_slip <= slip_event;
      evt_lock_loss <= stage5_lock_loss;
      evt_flags <= {early_exit, disagreement, spacing_error, collision, rotation_error};
    end
  end

  always_ff @(posedge gclk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (!rst_n) begin
        locked[sc] <= 1'b0;
      end else if (stage_loop[5] && stage_sc[5] == 3'(sc)) begin
        locked[sc] <= stage5_word[116];
      end
    end
  end

  // ASSERTIONS
  // Every command is answered within 32 cycles of reaching the slice.
  logic       command_open_q;
  logic [5:0] command_age_q;

  always_ff @(posedge clk_dsp) begin
    if (!rst_n) begin
      command_open_q <= 1'b0;
      command_age_q <= '0;
    end else if (cmd_valid) begin
      command_open_q <= 1'b1;
      command_age_q <= 6'd1;
    end else if (rsp_valid) begin
      command_open_q <= 1'b0;
      command_age_q <= '0;
    end else if (command_open_q) begin
      command_age_q <= command_age_q + 6'd1;
    end
  end

  // The reset registers start unknown too and can show a short false
  // reset ahead of the real one, so assertions wait for 12 reset cycles.
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk_dsp) begin
    if (rst_n && reset_cycles != 4'd12) begin
      reset_cycles <= '0;
    end else if (!rst_n && reset_cycles != 4'd12) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  command_answered: assert property (@(posedge clk_dsp) disable iff (!rst_n || reset_cycles != 4'd12)
    !(command_open_q && !rsp_valid && command_age_q >= 6'd32));

endmodule
