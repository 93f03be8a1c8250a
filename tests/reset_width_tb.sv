`timescale 1ps/1ps

module reset_width_tb;

  localparam int SLICES = 8;
  localparam int DSP_HIGH_PS = 470;
  localparam int DSP_LOW_PS = 471;
  localparam int DSP_PERIOD_PS = DSP_HIGH_PS + DSP_LOW_PS;
  localparam int CFG_HALF_PS = 4000;
  localparam int CFG_PERIOD_PS = 2 * CFG_HALF_PS;
  localparam int POWER_UP_CYCLES = 32;      // cfg_clk cycles
  localparam int ACCESS_BOUND = 64;         // cfg_clk cycles from request to reg_ack
  localparam int DSP_ASSERT_PS = 300;       // after a clk_dsp edge
  localparam int CFG_ASSERT_PS = 3000;      // after a cfg_clk edge
  localparam logic [7:0] ACTIVE = 8'hff;
  localparam logic [7:0] REACQUIRE = 8'hf0;
  localparam logic [31:0] ID_VALUE = 32'h5343_0100;

  `include "reset_width_sizes.svh"

  // DUT PORTS, INSTANCE AND CLOCKS
  `include "sarabande_cr_dut.svh"

  // REGISTER RECORDS
  string domain;
  int cycles;
  bit armed = 1'b0;
  bit census_done = 1'b0;
  int errors = 0;

  string entry_name [ENTRIES];
  string entry_domain [ENTRIES];
  int entry_source [ENTRIES];
  bit entry_moved [ENTRIES];                // held another value when the reset began
  bit entry_forced [ENTRIES];
  int entry_judged [ENTRIES];
  bit entry_failed [ENTRIES];
  logic [1023:0] entry_seen [ENTRIES];
  string source_name [SOURCES];
  string source_domain [SOURCES];
  logic source_last [SOURCES];
  bit source_fell [SOURCES];
  bit source_rose [SOURCES];

  function automatic logic bit_of(input logic [1023:0] value, input int position);
    return value[position];
  endfunction

  function automatic logic [1023:0] with_field(input logic [1023:0] value, input int offset, input int width,
                                                input logic [1023:0] field);
    logic [1023:0] mask;
    mask = (width >= 1024) ? '1 : ((1024'b1 << width) - 1);
    return (value & ~(mask << offset)) | ((field & mask) << offset);
  endfunction

  // A register is taken once when the first reset tree flop of the domain
  // falls, before any register has seen the reset, and judged when its own
  // tree flop rises, after the last edge at which it saw the reset. Where
  // traffic left it at its reset value, it is then forced to the complement,
  // so that every register must be brought back by the reset itself.
  function automatic bit take(input int entry, input bit judge, input logic [1023:0] value, input int offset,
                              input int width, input logic [1023:0] expected);
    logic [1023:0] mask;
    logic [1023:0] field;
    mask = (width >= 1024) ? '1 : ((1024'b1 << width) - 1);
    field = (value >> offset) & mask;
    if (!judge) begin
      if (field !== (expected & mask)) begin
        entry_moved[entry] = 1'b1;
        return 1'b0;
      end
      entry_forced[entry] = 1'b1;
      return 1'b1;
    end
    entry_judged[entry]++;
    if (field !== (expected & mask)) begin
      entry_failed[entry] = 1'b1;
      entry_seen[entry] = field;
    end
    return 1'b0;
  endfunction

  `include "reset_width_checks.svh"

  task automatic census();
    for (int source = 0; source < SOURCES; source++) begin
      if (source_domain[source] == domain) visit(source, 1'b0);
    end
  endtask

  task automatic watch(input int source, input logic level);
    if (armed && source_domain[source] == domain) begin
      if (source_last[source] === 1'b1 && level === 1'b0) begin
        source_fell[source] = 1'b1;
        if (!census_done) begin
          census_done = 1'b1;
          census();
        end
      end
      if (source_last[source] === 1'b0 && level === 1'b1 && source_fell[source]) begin
        source_rose[source] = 1'b1;
        visit(source, 1'b1);
      end
    end
    source_last[source] = level;
  endtask

  // RESET WIDTH
  int edges_low = 0;

  always @(posedge clk_dsp) begin
    if (armed && domain == "dsp" && rst_dsp_n === 1'b0) edges_low++;
  end

  always @(posedge cfg_clk) begin
    if (armed && domain == "cfg" && cfg_rst_n === 1'b0) edges_low++;
  end

  // REGISTER ACCESS
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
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
      $display("HUNG access to %04h: no reg_ack within %0d cfg_clk cycles", address, ACCESS_BOUND);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input string label, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, '0, value);
    if (value !== expected) begin
      errors++;
      $display("ACCESS %s (%04h) read %h after the reset, expected %h", label, address, value, expected);
    end
    else begin
      $display("access %s (%04h) read %h after the reset", label, address, value);
    end
  endtask

  function automatic logic [15:0] enable_address(input int slice);
    return 16'h1000 + 16'(slice * 'h400);
  endfunction

  function automatic logic [15:0] context_address(input int slice, input int word, input int part);
    return 16'h1200 + 16'(slice * 'h400) + 16'(word * 'h20) + 16'(part * 4);
  endfunction

  // Shadow state: gains kp 2 and ki 6, a lock threshold that every first
  // block meets and an unlock threshold that random symbols soon exceed,
  // so the loop locks, loses lock and reloads over and over.
  function automatic logic [31:0] shadow_part(input int subcarrier, input int part);
    case (part)
      0: return 32'h0012_3456 ^ 32'(subcarrier << 16);
      1: return 32'h0001_0000;
      2: return {12'h020, 12'hfff, 4'd6, 4'd2};
      default: return 32'h0000_0000;
    endcase
  endfunction

  // TRAFFIC
  // Every slice gets blocks in strict rotation, a pilot every 8 blocks of a
  // subcarrier and data from a 32-bit LFSR. A break repeats one index in
  // slice 2, which gives a rotation error and a collision, and a gap drops
  // in_valid for one cycle.
  logic [31:0] lfsr = 32'h1d87_2b41;
  int traffic_block = 0;
  bit traffic_on = 1'b0;
  bit traffic_break = 1'b0;
  bit traffic_gap = 1'b0;

  always @(negedge clk_dsp) begin
    if (traffic_on && !traffic_gap) begin
      in_valid <= 1'b1;
      for (int word = 0; word < 32; word++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        in_data[32*word +: 32] <= lfsr;
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        in_sc[3*slice +: 3] <= 3'(traffic_block);
        in_pilot[slice] <= (traffic_block % 64) < 8;
      end
      if (traffic_break) in_sc[8:6] <= 3'(traffic_block + 1);
      traffic_block++;
    end
    else begin
      in_valid <= 1'b0;
      in_data <= '0;
      in_sc <= '0;
      in_pilot <= '0;
    end
  end

  // REPORT
  task automatic report();
    int total;
    int moved;
    int forced;
    int failed;
    total = 0;
    moved = 0;
    forced = 0;
    failed = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_domain[entry] != domain) continue;
      total++;
      if (entry_moved[entry]) moved++;
      if (entry_forced[entry]) begin
        forced++;
        $display("FORCED %s", entry_name[entry]);
      end
      if (entry_judged[entry] == 0) begin
        errors++;
        $display("UNJUDGED %s: its reset tree flop %s never released", entry_name[entry],
                 source_name[entry_source[entry]]);
      end
      else if (entry_failed[entry]) begin
        failed++;
        $display("NOT_RESET %s = %0h", entry_name[entry], entry_seen[entry]);
      end
    end
    $display("edges of %s with the reset low: %0d", domain == "dsp" ? "clk_dsp" : "cfg_clk", edges_low);
    if (edges_low != cycles) begin
      errors++;
      $display("WIDTH the reset was low for %0d edges instead of %0d", edges_low, cycles);
    end
    $display("judged %0d registers of the %s reset: %0d left away from their reset value by traffic, %0d forced",
             total, domain, moved, forced);
    if (total == 0) errors++;
    if (failed == 0 && errors == 0) begin
      $display("RESET_WIDTH PASS: %0d registers reset after %0d cycles", total, cycles);
    end
    else begin
      $display("RESET_WIDTH FAIL: %0d of %0d registers not reset after %0d cycles, %0d other errors",
               failed, total, cycles, errors);
    end
  endtask

  // SEQUENCE
  initial begin : main
    if (!$value$plusargs("domain=%s", domain)) domain = "dsp";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 16;
    if (domain != "dsp" && domain != "cfg") begin
      $display("RESET_WIDTH FAIL: unknown domain %s", domain);
      $finish;
    end

    // The register port keeps a cut access in flops without a reset, which
    // come up unknown and would hang every access here. They start idle, since
    // this bench judges reset width and check-four-state judges power-up.
    force dut.u_regs.held_q = 1'b0;
    force dut.u_regs.request_q = 1'b0;
    force dut.u_regs.cut_q = 1'b0;
    #1;
    release dut.u_regs.held_q;
    release dut.u_regs.request_q;
    release dut.u_regs.cut_q;

    // Power-up with both resets asserted together
    repeat (POWER_UP_CYCLES) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    repeat (16) @(negedge clk_dsp);
    traffic_on = 1'b1;

    // Shadow words and provisioning of every slice
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
        if (!ACTIVE[subcarrier]) continue;
        for (int part = 0; part < 6; part++) begin
          write_register(context_address(slice, subcarrier + 8, part), shadow_part(subcarrier, part));
        end
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      write_register(enable_address(slice) + 16'h4, 32'(REACQUIRE));
      write_register(enable_address(slice), 32'(ACTIVE));
    end
    repeat (400) @(negedge clk_dsp);

    // A break where index 1 comes twice, then a gap
    wait (traffic_block % 8 == 0);
    @(negedge clk_dsp);
    traffic_break = 1'b1;
    @(negedge clk_dsp);
    traffic_break = 1'b0;
    repeat (100) @(negedge clk_dsp);
    traffic_gap = 1'b1;
    @(negedge clk_dsp);
    traffic_gap = 1'b0;
    repeat (200) @(negedge clk_dsp);

    // Slices 4 and 7 are disabled and drain, so their clocks are stopped at the reset
    write_register(enable_address(4), 32'h0);
    write_register(enable_address(7), 32'h0);
    repeat (200) @(negedge clk_dsp);
    $display("slice clocks running before the reset: %b", dut.slice_clock_on);
    $display("blocks counted before the reset: slice 0 %0d, slice 4 %0d", dut.u_stats.count_q[0][0],
             dut.u_stats.count_q[4][0]);

    if (domain == "dsp") begin
      @(posedge clk_dsp);
      #DSP_ASSERT_PS;
      armed = 1'b1;
      rst_dsp_n = 1'b0;
      #(cycles * DSP_PERIOD_PS);
      rst_dsp_n = 1'b1;
      expect_register("ENABLE of slice 3", enable_address(3), 32'h0);
    end
    else begin
      // A context read of slice 6 is in flight when the reset asserts, and
      // the master drops it there.
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = context_address(6, 1, 0);
      wait (dut.u_regs.request_q === 1'b1);
      @(posedge cfg_clk);
      #CFG_ASSERT_PS;
      armed = 1'b1;
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      #(cycles * CFG_PERIOD_PS);
      cfg_rst_n = 1'b1;
      expect_register("ID", 16'h0000, ID_VALUE);
      expect_register("ENABLE of slice 3", enable_address(3), 32'(ACTIVE));
    end
    repeat (40) @(negedge clk_dsp);
    report();
    $finish;
  end

  initial begin : watchdog
    #(2_000_000_000);
    $display("RESET_WIDTH FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
