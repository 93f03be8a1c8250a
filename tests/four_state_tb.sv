`timescale 1ps/1ps

module four_state_tb;

  localparam int SLICES = 8;
  localparam int DSP_HIGH_PS = 470;
  localparam int DSP_LOW_PS = 471;
  localparam int CFG_HALF_PS = 4000;
  localparam int RESET_CYCLES = 32;         // cfg_clk cycles, twice the shortest legal reset
  localparam int JUDGE_FROM_EDGE = 16;      // edges of each clock after reset asserts
  localparam int ACCESS_BOUND = 64;         // cfg_clk cycles from request to reg_ack
  localparam int SHOWN_ERRORS = 20;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CLOCK_ON = 16'h0004;

  // DUT PORTS, INSTANCE AND CLOCKS
  `include "sarabande_cr_dut.svh"

  // JUDGING
  int dsp_edges = 0;
  int cfg_edges = 0;
  int errors = 0;
  int judged_dsp = 0;
  int judged_cfg = 0;
  int judged_reads = 0;

  task automatic unknown(string clock, int edge_count, string port, logic [1023:0] value, int width);
    string bits;
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      bits = "";
      for (int index = width - 1; index >= 0; index--) bits = {bits, $sformatf("%b", value[index])};
      $display("UNKNOWN %s edge %0d at %0t ps: %s = %s", clock, edge_count, $time, port, bits);
    end
  endtask

  // Outputs are sampled at the falling edge, half a period after they change.
  always @(negedge clk_dsp) begin
    dsp_edges++;
    if (dsp_edges >= JUDGE_FROM_EDGE) begin
      judged_dsp++;
      if ($isunknown(out_valid)) unknown("clk_dsp", dsp_edges, "out_valid", out_valid, 1);
      if ($isunknown(out_sc)) unknown("clk_dsp", dsp_edges, "out_sc", out_sc, 24);
      if ($isunknown(out_pilot)) unknown("clk_dsp", dsp_edges, "out_pilot", out_pilot, 8);
      if ($isunknown(out_data)) unknown("clk_dsp", dsp_edges, "out_data", out_data, 1024);
      if ($isunknown(scan_out)) unknown("clk_dsp", dsp_edges, "scan_out", scan_out, 34);
    end
  end

  always @(negedge cfg_clk) begin
    cfg_edges++;
    if (cfg_edges >= JUDGE_FROM_EDGE) begin
      judged_cfg++;
      if ($isunknown(reg_ack)) unknown("cfg_clk", cfg_edges, "reg_ack", reg_ack, 1);
      if ($isunknown(reg_rdata)) unknown("cfg_clk", cfg_edges, "reg_rdata", reg_rdata, 32);
    end
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACCESS_BOUND);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (reg_ack !== 1'b1) begin
      errors++;
      if (errors <= SHOWN_ERRORS) $display("HUNG access to %04h: no reg_ack within %0d cfg_clk cycles", address, ACCESS_BOUND);
    end
  endtask

  task automatic read_status(string label, logic [15:0] address);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    judged_reads++;
    $display("read %s = %h", label, value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= SHOWN_ERRORS) $display("UNKNOWN read of %s (%04h): %b", label, address, value);
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_all_status();
    read_status("ID", ADDR_ID);
    read_status("CLOCK_ON", ADDR_CLOCK_ON);
    for (int slice = 0; slice < SLICES; slice++) begin
      read_status($sformatf("BLOCKS of slice %0d", slice), 16'h0100 + 16'(slice * 'h20));
      read_status($sformatf("PILOTS of slice %0d", slice), 16'h0104 + 16'(slice * 'h20));
      read_status($sformatf("SLIPS of slice %0d", slice), 16'h0108 + 16'(slice * 'h20));
      read_status($sformatf("LOCK_LOSSES of slice %0d", slice), 16'h010c + 16'(slice * 'h20));
      read_status($sformatf("FLAGS of slice %0d", slice), 16'h0110 + 16'(slice * 'h20));
      read_status($sformatf("LOCKED of slice %0d", slice), 16'h0114 + 16'(slice * 'h20));
      read_status($sformatf("ENABLE of slice %0d", slice), 16'h1000 + 16'(slice * 'h400));
      read_status($sformatf("REACQ of slice %0d", slice), 16'h1004 + 16'(slice * 'h400));
    end
  endtask

  // TRAFFIC
  // Every slice gets blocks in strict rotation, a pilot every 8 blocks of a
  // subcarrier and data from a 32-bit LFSR, so every input is a known value.
  logic [31:0] lfsr = 32'h1d87_2b41;
  int traffic_block = 0;
  bit traffic_on = 1'b0;

  always @(negedge clk_dsp) begin
    if (traffic_on) begin
      in_valid <= 1'b1;
      for (int word = 0; word < 32; word++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        in_data[32*word +: 32] <= lfsr;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        in_sc[3*slice +: 3] <= 3'(traffic_block);
        in_pilot[slice] <= (traffic_block % 64) < 8;
      end
      traffic_block++;
    end
    else begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_sc <= '0;
      in_pilot <= '0;
    end
  end

  // SEQUENCE
  initial begin : main
    logic [31:0] value;
    int cfg_reset_cycles;
    int dsp_reset_cycles;

    // Both resets are asserted from time zero and held with both clocks running.
    // +cfg_reset_cycles and +dsp_reset_cycles shorten them for the power-up at
    // the shortest legal widths; by default rst_dsp_n rises after cfg_rst_n.
    if (!$value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles)) cfg_reset_cycles = RESET_CYCLES;
    if (!$value$plusargs("dsp_reset_cycles=%d", dsp_reset_cycles)) dsp_reset_cycles = 0;
    fork
      begin
        repeat (cfg_reset_cycles) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
        if (dsp_reset_cycles == 0) begin
          @(negedge clk_dsp);
          rst_dsp_n = 1'b1;
        end
      end
      begin
        if (dsp_reset_cycles > 0) begin
          repeat (dsp_reset_cycles) @(negedge clk_dsp);
          rst_dsp_n = 1'b1;
        end
      end
    join
    if (dsp_reset_cycles == 0) $display("cfg_rst_n held %0d cfg_clk cycles, rst_dsp_n released after it", cfg_reset_cycles);
    else $display("cfg_rst_n held %0d cfg_clk cycles, rst_dsp_n %0d clk_dsp cycles", cfg_reset_cycles, dsp_reset_cycles);
    repeat (16) @(negedge clk_dsp);
    $display("resets released at %0t ps", $time);

    // Unprovisioned traffic
    traffic_on = 1'b1;
    read_all_status();
    $display("status read with no subcarrier provisioned, at clk_dsp edge %0d", dsp_edges);

    // Subcarrier 0 of slice 0 from a written shadow word
    for (int part = 0; part < 6; part++) begin
      write_register(16'h1300 + 16'(4 * part), 32'h0000_0000);
    end
    write_register(16'h1000, 32'h0000_0001);
    repeat (200) @(negedge clk_dsp);
    read_all_status();
    $display("status read with one subcarrier provisioned, at clk_dsp edge %0d", dsp_edges);

    // Drain
    traffic_on = 1'b0;
    write_register(16'h1000, 32'h0000_0000);
    repeat (200) @(negedge clk_dsp);
    read_status("CLOCK_ON after the drain", ADDR_CLOCK_ON);

    $display("judged %0d clk_dsp edges, %0d cfg_clk edges and %0d register reads", judged_dsp, judged_cfg, judged_reads);
    if (errors == 0) begin
      $display("FOUR_STATE PASS");
    end
    else begin
      $display("FOUR_STATE FAIL: %0d unknown or missing values", errors);
    end
    $finish;
  end

  initial begin : watchdog
    #(400_000_000);
    $display("FOUR_STATE FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
