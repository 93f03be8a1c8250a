module sarabande_cr_tb;

  localparam int SLICES = 8;
  localparam int LANES = 4;
  localparam int LATENCY = 62;
  localparam int MAX_LINES = 8192;
  localparam int MAX_OPS = 4096;
  localparam int SHOWN_ERRORS = 40;
  localparam int ACCESS_BOUND = 64;         // cfg_clk cycles from start to reg_ack

  // Reset episodes are judged by port level. A clk_dsp reset takes about nine
  // edges to reach the slices through the column stages, so the edges after
  // an assertion get a margin. A release is judged exactly. The two
  // synchronizer flops, the two flops after them and the column-0 stage make
  // the block sampled at the fifth edge after the release edge the first one
  // accepted. The register port sees its own reset two edges after assertion.
  localparam int ASSERT_MARGIN = 12;
  localparam int RELEASE_EDGES = 5;
  localparam int CFG_ASSERT_MARGIN = 4;
  localparam int MIN_RESET_CYCLES = 16;     // shortest legal reset, of its own clock
  localparam int RESET_HOLD_CYCLES = 40;    // clk_dsp reset in mid-traffic

  // The reset meets the REACQ write on the command bus when it is asserted 0
  // to 6 clk_dsp edges after the request's cfg_clk edge, so the middle is used.
  localparam int IN_FLIGHT_EDGES = 3;

  localparam int RULE_LOW = 0;
  localparam int RULE_HIGH = 1;
  localparam int RULE_SKIP = 2;

  localparam int KIND_WRITE = 1;
  localparam int KIND_READ = 2;
  localparam int KIND_READ_SET = 3;
  localparam int KIND_WAIT = 4;
  localparam int KIND_LAUNCH_WRITE = 5;
  localparam int KIND_LAUNCH_READ = 6;
  localparam int KIND_END = 15;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CLOCK_ON = 16'h0004;
  localparam int LOCKED_OFFSET = 'h14;      // last word of a slice's statistics

  // DUT PORTS
  logic clk_dsp = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1023:0] in_data = '0;
  logic [23:0] in_sc = '0;
  logic [7:0] in_pilot = '0;
  wire out_valid;
  wire [1023:0] out_data;
  wire [23:0] out_sc;
  wire [7:0] out_pilot;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;

  sarabande_cr dut (
    .clk_dsp   (clk_dsp),
    .rst_dsp_n (rst_dsp_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_sc     (in_sc),
    .in_pilot  (in_pilot),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sc    (out_sc),
    .out_pilot (out_pilot),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RESULTS
  int errors = 0;
  int shown = 0;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (shown < SHOWN_ERRORS) begin
      $display("ERROR test=%s %s", test_name, message);
      shown++;
    end
    else if (shown == SHOWN_ERRORS) begin
      $display("ERROR test=%s further errors are counted but not shown", test_name);
      shown++;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail_now(string message);
    fail(message);
    finish_run();
  endfunction

  // CLOCKS
  realtime dsp_period_ns = 0.9412;
  realtime dsp_high_ns = 0.471;
  realtime dsp_low_ns = 0.470;

  initial begin : dsp_clock
    void'($value$plusargs("period_ns=%f", dsp_period_ns));
    dsp_high_ns = $rtoi(dsp_period_ns * 500.0 + 0.5) / 1000.0;
    dsp_low_ns = $rtoi(dsp_period_ns * 1000.0 + 0.5) / 1000.0 - dsp_high_ns;
    forever begin
      #(dsp_low_ns) clk_dsp = 1'b1;
      #(dsp_high_ns) clk_dsp = 1'b0;
    end
  end

  // The cfg_clk phase (3.3 ns) is no multiple of the clk_dsp period, so the
  // two clocks keep drifting against each other as they would in the system.
  initial begin : cfg_clock
    #3.3;
    forever begin
      cfg_clk = 1'b1;
      #4.0;
      cfg_clk = 1'b0;
      #4.0;
    end
  end

  // CASE FILES
  string case_root = "tests/cases";
  string case_name = "";
  string case_dir = "";
  logic [1056:0] stim [MAX_LINES];
  logic [1055:0] expected [MAX_LINES];
  logic [95:0] ops [MAX_OPS];
  int block_line [MAX_LINES];
  int line_count = 0;
  int block_count = 0;
  int op_count = 0;
  int wait_total = 0;
  int figures [string];

  function automatic int count_lines(string path);
    int fd;
    int count;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", path));
      return 0;
    end
    count = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 1) count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void read_figures(string path);
    int fd;
    int items;
    int value;
    string name;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    while (!$feof(fd)) begin
      items = $fscanf(fd, "%s %d\n", name, value);
      if (items == 2) begin
        figures[name] = value;
      end
      else if (items > 0) begin
        fail_now($sformatf("unreadable line in %s after '%s'", path, name));
      end
      else begin
        break;
      end
    end
    $fclose(fd);
  endfunction

  function automatic int figure(string name);
    if (!figures.exists(name)) begin
      fail_now($sformatf("%s/figures.txt has no '%s'", case_dir, name));
      return 0;
    end
    return figures[name];
  endfunction

  function automatic void load_case();
    int count;
    int previous_line;
    int kind;
    case_dir = {case_root, "/", case_name};
    line_count = count_lines({case_dir, "/stim.hex"});
    count = count_lines({case_dir, "/expect.hex"});
    op_count = count_lines({case_dir, "/ops.hex"});
    if (line_count > MAX_LINES || count > MAX_LINES || op_count > MAX_OPS) begin
      fail_now($sformatf("%s is larger than the bench holds", case_dir));
    end
    $readmemh({case_dir, "/stim.hex"}, stim);
    $readmemh({case_dir, "/expect.hex"}, expected);
    $readmemh({case_dir, "/ops.hex"}, ops);
    read_figures({case_dir, "/figures.txt"});

    block_count = 0;
    for (int line = 0; line < line_count; line++) begin
      if (stim[line][1056]) begin
        block_line[block_count] = line;
        block_count++;
      end
    end
    if (block_count != count) begin
      fail_now($sformatf("%s has %0d valid stim lines but %0d expected blocks", case_dir, block_count, count));
    end

    previous_line = 0;
    wait_total = 0;
    for (int index = 0; index < op_count; index++) begin
      kind = int'(ops[index][63:60]);
      if (kind == KIND_END) begin
        if (index != op_count - 1) fail_now($sformatf("%s/ops.hex has its end marker at op %0d", case_dir, index));
      end
      else if (kind < KIND_WRITE || kind > KIND_LAUNCH_READ) begin
        fail_now($sformatf("%s/ops.hex op %0d has unknown kind %0d", case_dir, index, kind));
      end
      else if (int'(ops[index][95:64]) < previous_line) begin
        fail_now($sformatf("%s/ops.hex op %0d is out of line order", case_dir, index));
      end
      else begin
        previous_line = int'(ops[index][95:64]);
      end
      if (kind == KIND_WAIT) wait_total += int'(ops[index][31:0]);
    end
    if (op_count == 0 || int'(ops[op_count - 1][63:60]) != KIND_END) begin
      fail_now($sformatf("%s/ops.hex has no end marker", case_dir));
    end

    $display("case %s: %0d lines, %0d blocks, %0d ops", case_dir, line_count, block_count, op_count - 1);
  endfunction

  bit use_dont_care = 1'b1;

  function automatic bit dont_care(int block);
    if (!use_dont_care || !figures.exists("dont_care_from")) return 1'b0;
    return block >= figures["dont_care_from"] && block <= figure("dont_care_to");
  endfunction

  // INPUT RECORDER
  // Edges are numbered from 1. A block sampled at edge n must be launched on
  // the outputs at edge n+61 and sampled there at edge n+62.
  typedef struct {
    int due;
    int block;
  } pending_t;

  pending_t pending [$];
  int probe_blocks [$];
  int probe_block = -1;
  int probe_edge = 0;
  int probe_latency [$];
  int dsp_edge = 0;
  int in_block = -1;
  int window_first_block = -1;
  int window_last_block = -1;
  realtime steady_from_ns = 0.0;
  realtime steady_to_ns = 0.0;
  bit sampled_valid [128] = '{default: 1'b0};
  bit dsp_in_reset = 1'b0;
  int dsp_assert_edge = 0;
  int dsp_release_edge = 32'h7fff_ffff;

  always @(posedge clk_dsp) begin : input_recorder
    dsp_edge++;
    if (!rst_dsp_n && !dsp_in_reset) begin
      dsp_in_reset = 1'b1;
      dsp_assert_edge = dsp_edge;
      dsp_release_edge = 32'h7fff_ffff;
    end
    if (rst_dsp_n && dsp_in_reset) begin
      dsp_in_reset = 1'b0;
      dsp_release_edge = dsp_edge;
    end
    sampled_valid[dsp_edge % 128] = in_valid;
    if (in_valid) begin
      pending.push_back('{dsp_edge + LATENCY - 1, in_block});
      if (in_block == window_last_block) steady_to_ns = $realtime;
      if (probe_block < 0 && probe_blocks.size() > 0 && probe_blocks[0] == in_block) begin
        probe_block = probe_blocks.pop_front();
        probe_edge = dsp_edge;
      end
    end
  end

  // OUTPUT MONITOR
  bit lanes_all_zero = 1'b0;
  int judged_blocks = 0;
  int exact_blocks = 0;
  int window_first_edge = 0;
  int window_last_edge = 0;
  longint window_symbols = 0;

  logic [1055:0] loop_reference [3];
  int loop_probe_block = -1;
  int loop_probe_slice = 0;
  int loop_probe_edge [3] = '{0, 0, 0};
  bit loop_probe_seen [3] = '{0, 0, 0};
  bit loop_probe_changed [3] = '{0, 0, 0};

  function automatic int out_valid_rule(int launch_edge);
    int sample_edge;
    sample_edge = launch_edge - LATENCY + 1;
    if (launch_edge >= dsp_assert_edge && launch_edge < dsp_assert_edge + ASSERT_MARGIN) return RULE_SKIP;
    if (sample_edge < 1) return RULE_LOW;
    if (!sampled_valid[sample_edge % 128]) return RULE_LOW;
    if (sample_edge - RELEASE_EDGES < dsp_release_edge) return RULE_LOW;
    return RULE_HIGH;
  endfunction

  function automatic void report_block(int launch_edge, int block);
    logic [1055:0] want;
    logic [31:0] want_lane;
    logic [31:0] seen_lane;
    want = expected[block];
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        want_lane = want[128*slice + 32*lane +: 32];
        seen_lane = out_data[128*slice + 32*lane +: 32];
        if (want_lane != seen_lane) begin
          fail($sformatf("edge=%0d block=%0d line=%0d slice=%0d lane=%0d data expected=%08h seen=%08h",
                         launch_edge + 1, block, block_line[block], slice, lane, want_lane, seen_lane));
        end
      end
      if (want[1024 + 3*slice +: 3] != out_sc[3*slice +: 3]) begin
        fail($sformatf("edge=%0d block=%0d line=%0d slice=%0d sc expected=%0d seen=%0d",
                       launch_edge + 1, block, block_line[block], slice, want[1024 + 3*slice +: 3], out_sc[3*slice +: 3]));
      end
      if (want[1048 + slice] != out_pilot[slice]) begin
        fail($sformatf("edge=%0d block=%0d line=%0d slice=%0d pilot expected=%0d seen=%0d",
                       launch_edge + 1, block, block_line[block], slice, want[1048 + slice], out_pilot[slice]));
      end
    end
  endfunction

  // Inside a reset window a slice may carry its expected block or a block
  // that skipped the loop (zero symbols, with or without index and pilot).
  function automatic void check_loose(int launch_edge, int block);
    logic [1055:0] want;
    bit data_ok;
    bit sc_ok;
    bit pilot_ok;
    want = expected[block];
    for (int slice = 0; slice < SLICES; slice++) begin
      data_ok = out_data[128*slice +: 128] == want[128*slice +: 128] || out_data[128*slice +: 128] == '0;
      sc_ok = out_sc[3*slice +: 3] == want[1024 + 3*slice +: 3] || out_sc[3*slice +: 3] == '0;
      pilot_ok = out_pilot[slice] == want[1048 + slice] || !out_pilot[slice];
      if (!(data_ok && sc_ok && pilot_ok)) begin
        fail($sformatf("edge=%0d block=%0d line=%0d slice=%0d in the reset window is neither the expected block nor zero: data=%032h sc=%0d pilot=%0d",
                       launch_edge + 1, block, block_line[block], slice, out_data[128*slice +: 128], out_sc[3*slice +: 3], out_pilot[slice]));
      end
    end
  endfunction

  function automatic void check_exact(int launch_edge, int block);
    logic [1055:0] want;
    logic [1055:0] seen;
    int symbols;
    want = expected[block];
    seen = {out_pilot, out_sc, out_data};
    judged_blocks++;
    if (seen != want) begin
      report_block(launch_edge, block);
      return;
    end
    exact_blocks++;
    if (block >= window_first_block && block <= window_last_block) begin
      symbols = 0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (want[128*slice +: 128] != '0) symbols += LANES;
      end
      window_symbols += longint'(symbols);
    end
  endfunction

  // The latency is measured on the data alone: the first edge after a probe
  // block's sampling edge at which the outputs carry that block.
  function automatic void track_probe(int launch_edge);
    if (probe_block < 0 || launch_edge <= probe_edge) return;
    if (out_valid && {out_pilot, out_sc, out_data} == expected[probe_block]) begin
      probe_latency.push_back(launch_edge + 1 - probe_edge);
      probe_block = -1;
    end
    else if (launch_edge > probe_edge + 2 * LATENCY) begin
      fail($sformatf("probe block %0d sampled at edge %0d never appeared at the outputs", probe_block, probe_edge));
      probe_block = -1;
    end
  endfunction

  // Blocks 0, 8 and 16 after the hit belong to the probe subcarrier. Each is
  // compared with the output that the model gives for the same traffic
  // without the hit.
  function automatic void track_loop_probe(int launch_edge, int block);
    int step;
    logic [127:0] reference;
    if (loop_probe_block < 0 || block < loop_probe_block) return;
    if ((block - loop_probe_block) % 8 != 0 || block > loop_probe_block + 16) return;
    step = (block - loop_probe_block) / 8;
    reference = loop_reference[step][128*loop_probe_slice +: 128];
    loop_probe_seen[step] = 1'b1;
    loop_probe_edge[step] = launch_edge - LATENCY + 1;
    loop_probe_changed[step] = out_data[128*loop_probe_slice +: 128] != reference;
  endfunction

  function automatic void report_nonzero_lanes(int launch_edge, string why);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (out_data[128*slice +: 128] != '0 || out_sc[3*slice +: 3] != '0 || out_pilot[slice]) begin
        fail($sformatf("edge=%0d slice=%0d lanes are not zero %s: data=%032h sc=%0d pilot=%0d",
                       launch_edge + 1, slice, why, out_data[128*slice +: 128], out_sc[3*slice +: 3], out_pilot[slice]));
      end
    end
  endfunction

  always @(negedge clk_dsp) begin : output_monitor
    int launch_edge;
    int rule;
    int block;
    launch_edge = dsp_edge;
    rule = out_valid_rule(launch_edge);
    block = -1;
    if (pending.size() > 0 && pending[0].due < launch_edge) begin
      fail_now($sformatf("edge=%0d internal: expected block %0d was passed over", launch_edge + 1, pending[0].block));
    end
    if (pending.size() > 0 && pending[0].due == launch_edge) begin
      block = pending.pop_front().block;
      if (block == window_first_block) begin
        window_first_edge = launch_edge;
        steady_from_ns = $realtime;
      end
      if (block == window_last_block) window_last_edge = launch_edge;
    end

    if (rule == RULE_SKIP) begin
      if (block >= 0 && !dont_care(block)) begin
        fail($sformatf("edge=%0d block=%0d leaves while clk_dsp reset asserts, outside the case's dont-care window", launch_edge + 1, block));
      end
    end
    else begin
      if (rule == RULE_LOW && out_valid) begin
        fail($sformatf("edge=%0d out_valid is high without an accepted block 62 cycles earlier", launch_edge + 1));
      end
      if (rule == RULE_HIGH && !out_valid) begin
        fail($sformatf("edge=%0d out_valid is low, block %0d was sampled 62 cycles earlier", launch_edge + 1, block));
      end
      if (!out_valid) begin
        report_nonzero_lanes(launch_edge, "while out_valid is low");
      end
      else if (lanes_all_zero) begin
        report_nonzero_lanes(launch_edge, "with no subcarrier provisioned");
      end

      if (block >= 0) begin
        if (rule == RULE_LOW && !dont_care(block)) begin
          fail($sformatf("edge=%0d block=%0d was lost to a clk_dsp reset outside the case's dont-care window", launch_edge + 1, block));
        end
        else if (out_valid && dont_care(block)) begin
          check_loose(launch_edge, block);
        end
        else if (out_valid) begin
          check_exact(launch_edge, block);
        end
      end
      track_probe(launch_edge);
      if (block >= 0 && out_valid) track_loop_probe(launch_edge, block);
    end
  end

  // REGISTER PORT AGENT
  typedef struct {
    int id;
    bit we;
    logic [15:0] addr;
    logic [31:0] wdata;
  } access_t;

  access_t access_queue [$];
  access_t access_now;
  logic [31:0] access_result [int];
  bit access_dropped [int];
  int access_next_id = 0;
  bit port_busy = 1'b0;
  bit ack_previous = 1'b0;
  bit ack_forbidden = 1'b0;
  int access_wait = 0;
  int access_bound = ACCESS_BOUND;
  int access_longest = 0;

  int cfg_edge = 0;
  bit cfg_in_reset = 1'b0;
  int cfg_assert_edge = 0;
  int cfg_release_edge = 32'h7fff_ffff;

  always @(posedge cfg_clk) begin : cfg_recorder
    cfg_edge++;
    if (!cfg_rst_n && !cfg_in_reset) begin
      cfg_in_reset = 1'b1;
      cfg_assert_edge = cfg_edge;
      cfg_release_edge = 32'h7fff_ffff;
    end
    if (cfg_rst_n && cfg_in_reset) begin
      cfg_in_reset = 1'b0;
      cfg_release_edge = cfg_edge;
    end
  end

  function automatic access_t new_access(bit we, logic [15:0] addr, logic [31:0] wdata);
    access_t access;
    access.id = access_next_id;
    access.we = we;
    access.addr = addr;
    access.wdata = we ? wdata : '0;
    access_next_id++;
    return access;
  endfunction

  // Requests are presented by the agent, or by a reset sequence at a time
  // between cfg_clk edges.
  function automatic void present_access(access_t access);
    reg_req = 1'b1;
    reg_we = access.we;
    reg_addr = access.addr;
    reg_wdata = access.wdata;
    access_now = access;
    port_busy = 1'b1;
    access_wait = 0;
  endfunction

  function automatic void release_port(bit dropped, logic [31:0] rdata);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    port_busy = 1'b0;
    access_dropped[access_now.id] = dropped;
    access_result[access_now.id] = rdata;
  endfunction

  always @(negedge cfg_clk) begin : port_agent
    bit judged;
    judged = !(cfg_edge >= cfg_assert_edge && cfg_edge < cfg_assert_edge + CFG_ASSERT_MARGIN && cfg_edge < cfg_release_edge);

    if (judged) begin
      if (reg_ack && ack_previous) begin
        fail($sformatf("cfg edge=%0d reg_ack is high for more than one cycle", cfg_edge + 1));
      end
      if (!reg_ack && reg_rdata != '0) begin
        fail($sformatf("cfg edge=%0d reg_rdata=%08h without reg_ack", cfg_edge + 1, reg_rdata));
      end
      if (reg_ack && !port_busy) begin
        fail($sformatf("cfg edge=%0d reg_ack with no access outstanding (rdata=%08h)", cfg_edge + 1, reg_rdata));
      end
      if (reg_ack && ack_forbidden) begin
        fail($sformatf("cfg edge=%0d access to %04h acknowledged while clk_dsp reset is asserted", cfg_edge + 1, access_now.addr));
      end
    end
    ack_previous = judged && reg_ack;

    if (port_busy && !cfg_rst_n) begin
      release_port(1'b1, '0);
    end
    else if (port_busy && judged && reg_ack) begin
      if (access_wait + 1 > access_longest) access_longest = access_wait + 1;
      release_port(1'b0, reg_rdata);
    end
    else if (port_busy) begin
      access_wait++;
      if (access_wait > access_bound) begin
        fail_now($sformatf("cfg edge=%0d access to %04h not acknowledged within %0d cfg_clk cycles", cfg_edge + 1, access_now.addr, access_bound));
      end
    end
    else if (access_queue.size() > 0 && cfg_rst_n) begin
      present_access(access_queue.pop_front());
    end
  end

  task automatic port_access(input bit we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    access_t access;
    access = new_access(we, addr, wdata);
    access_queue.push_back(access);
    wait (access_result.exists(access.id));
    rdata = access_result[access.id];
  endtask

  task automatic port_read_check(input logic [15:0] addr, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    port_access(1'b0, addr, '0, rdata);
    if (rdata != want) begin
      fail($sformatf("%s: read of %04h expected %08h seen %08h", what, addr, want, rdata));
    end
  endtask

  // STIMULUS
  logic [31:0] written [logic [15:0]];
  int op_index = 0;
  int line_now = 0;
  int next_block = 0;

  function automatic void clear_inputs();
    in_valid = 1'b0;
    in_data = '0;
    in_sc = '0;
    in_pilot = '0;
    in_block = -1;
  endfunction

  task automatic drive_line(int line);
    @(negedge clk_dsp);
    {in_valid, in_pilot, in_sc, in_data} = stim[line];
    in_block = in_valid ? next_block : -1;
    if (in_valid) next_block++;
    line_now = line;
  endtask

  int background_running = 0;

  task automatic check_launched(access_t access, logic [31:0] want, string label);
    logic [31:0] rdata;
    bit dropped;
    wait_access(access, rdata, dropped);
    if (!access.we && rdata != want) begin
      fail($sformatf("%s launched read of %04h expected %08h seen %08h", label, access.addr, want, rdata));
    end
    background_running--;
  endtask

  // A launched access is presented in a traffic pause, and the traffic goes
  // on a few clk_dsp cycles later without waiting for reg_ack, so that the
  // access reaches the slice while the next blocks are in flight. The case
  // gives the delay, and the access meets the same block in every run.
  task automatic launch_access(bit we, logic [15:0] addr, logic [31:0] data, string label);
    access_t access;
    wait (!port_busy && access_queue.size() == 0);
    @(negedge cfg_clk);
    access = new_access(we, addr, data);
    present_access(access);
    if (we) written[addr] = data;
    background_running++;
    fork
      check_launched(access, data, label);
    join_none
    repeat (figure("launch_resume_cycles")) @(negedge clk_dsp);
  endtask

  task automatic perform_op(int kind, logic [15:0] addr, logic [31:0] data, string label);
    logic [31:0] rdata;
    case (kind)
      KIND_WRITE: begin
        port_access(1'b1, addr, data, rdata);
        written[addr] = data;
      end
      KIND_READ: begin
        port_access(1'b0, addr, '0, rdata);
        if (rdata != data) begin
          fail($sformatf("%s read of %04h expected %08h seen %08h", label, addr, data, rdata));
        end
      end
      KIND_READ_SET: begin
        port_access(1'b0, addr, '0, rdata);
        if ((rdata & data) != data) begin
          fail($sformatf("%s read of %04h expected bits %08h set, seen %08h", label, addr, data, rdata));
        end
      end
      KIND_WAIT: begin
        repeat (data) @(negedge clk_dsp);
      end
      KIND_LAUNCH_WRITE: begin
        launch_access(1'b1, addr, data, label);
      end
      KIND_LAUNCH_READ: begin
        launch_access(1'b0, addr, data, label);
      end
      default: ;
    endcase
  endtask

  task automatic run_op(int index);
    perform_op(int'(ops[index][63:60]), ops[index][47:32], ops[index][31:0],
               $sformatf("op=%0d line=%0d", index, ops[index][95:64]));
  endtask

  // Ops due before this line pause the traffic, with in_valid low throughout.
  task automatic run_ops(int line);
    bit paused;
    paused = 1'b0;
    while (op_index < op_count && int'(ops[op_index][63:60]) != KIND_END && int'(ops[op_index][95:64]) <= line) begin
      if (!paused) begin
        @(negedge clk_dsp);
        clear_inputs();
        paused = 1'b1;
      end
      run_op(op_index);
      op_index++;
    end
  endtask

  function automatic logic [31:0] written_value(logic [15:0] addr);
    return written.exists(addr) ? written[addr] : '0;
  endfunction

  function automatic logic [15:0] enable_addr(int slice);
    return 16'(32'h1000 + 32'h0400 * slice);
  endfunction

  function automatic logic [15:0] reacq_addr(int slice);
    return 16'(32'h1004 + 32'h0400 * slice);
  endfunction

  function automatic logic [15:0] blocks_addr(int slice);
    return 16'(32'h0100 + 32'h0020 * slice);
  endfunction

  function automatic logic [15:0] statistics_addr(int slice, int offset);
    return 16'(32'h0100 + 32'h0020 * slice + offset);
  endfunction

  function automatic logic [15:0] context_addr(int slice, int word, int part);
    return 16'(32'h1200 + 32'h0400 * slice + 32'h0020 * word + 32'h0004 * part);
  endfunction

  // RESET SEQUENCES

  task automatic wait_access(input access_t access, output logic [31:0] rdata, output bit dropped);
    wait (access_result.exists(access.id));
    rdata = access_result[access.id];
    dropped = access_dropped[access.id];
  endtask

  // A clk_dsp reset in mid-traffic. The access presented in the first cfg_clk
  // cycle after release is a REACQ write, and the reads after it show that the
  // write was done and that the reset cleared ENABLE.
  task automatic reset_dsp_in_traffic();
    access_t access;
    logic [31:0] rdata;
    bit dropped;
    @(negedge clk_dsp);
    #(dsp_period_ns * 0.3);
    rst_dsp_n = 1'b0;
    $display("clk_dsp reset asserted before edge %0d, line %0d", dsp_edge + 1, line_now);
    repeat (RESET_HOLD_CYCLES) @(negedge clk_dsp);
    wait (!port_busy && access_queue.size() == 0);
    @(negedge cfg_clk);
    #1.0;
    rst_dsp_n = 1'b1;
    access = new_access(1'b1, reacq_addr(3), 32'h0000_005a);
    present_access(access);
    $display("clk_dsp reset released before edge %0d, REACQ write presented in the same cfg_clk cycle", dsp_edge + 1);
    wait_access(access, rdata, dropped);
    port_read_check(reacq_addr(3), 32'h0000_005a, "first access after clk_dsp reset: REACQ of slice 3");
    port_read_check(enable_addr(3), '0, "after clk_dsp reset: ENABLE of slice 3");
  endtask

  // The second clk_dsp reset finds slices 0 to 3 with their clocks stopped.
  // LOCKED still holds the lock state of their last blocks, which the reset
  // must clear like the rest of the statistics.
  task automatic stop_north_row();
    logic [31:0] rdata;
    for (int slice = 0; slice < 4; slice++) begin
      port_access(1'b0, statistics_addr(slice, LOCKED_OFFSET), '0, rdata);
      if (rdata == '0) begin
        fail($sformatf("stopped slices: LOCKED of slice %0d is already zero before the reset", slice));
      end
      perform_op(KIND_WRITE, enable_addr(slice), '0, "stopped slices");
    end
    repeat (200) @(negedge clk_dsp);
    port_read_check(ADDR_CLOCK_ON, 32'h0000_00f0, "stopped slices: CLOCK_ON before the second clk_dsp reset");
  endtask

  task automatic check_statistics_cleared(string what);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int offset = 0; offset <= LOCKED_OFFSET; offset += 4) begin
        port_read_check(statistics_addr(slice, offset), '0, $sformatf("%s: statistics word %02h of slice %0d", what, offset, slice));
      end
    end
  endtask

  // A clk_dsp reset while an access reaches the DSP side. The access must
  // wait without reg_ack and be acknowledged after release.
  task automatic reset_dsp_with_held_access();
    access_t access;
    logic [31:0] rdata;
    bit dropped;
    int hold_cfg_cycles;
    hold_cfg_cycles = 20;
    @(negedge clk_dsp);
    #(dsp_period_ns * 0.6);
    rst_dsp_n = 1'b0;
    repeat (4) @(negedge clk_dsp);
    access_bound = ACCESS_BOUND + hold_cfg_cycles;
    ack_forbidden = 1'b1;
    access = new_access(1'b0, enable_addr(5), '0);
    access_queue.push_back(access);
    repeat (hold_cfg_cycles) @(negedge cfg_clk);
    if (!port_busy) begin
      fail("held access: the access was not outstanding at the end of the clk_dsp reset");
    end
    #1.7;
    rst_dsp_n = 1'b1;
    #(dsp_period_ns * 4);
    ack_forbidden = 1'b0;
    wait_access(access, rdata, dropped);
    access_bound = ACCESS_BOUND;
    if (rdata != '0) begin
      fail($sformatf("held access: ENABLE of slice 5 after clk_dsp reset expected 00000000 seen %08h", rdata));
    end
    $display("held access acknowledged after release with %08h", rdata);
    check_provisioning_cleared("after the second clk_dsp reset");
  endtask

  // A clk_dsp reset that reaches the DSP side while a REACQ write to slice 5
  // is on the command bus. Like an access that arrives during the reset, the
  // write must be done after release, so REACQ keeps the written value.
  task automatic reset_dsp_with_access_in_flight();
    access_t access;
    logic [31:0] rdata;
    bit dropped;
    // The pause lets the port see the DSP side idle, so the request leaves at
    // the next cfg_clk edge.
    wait (!port_busy && access_queue.size() == 0);
    repeat (8) @(negedge cfg_clk);
    access = new_access(1'b1, reacq_addr(5), 32'h0000_003c);
    present_access(access);
    @(posedge cfg_clk);
    repeat (IN_FLIGHT_EDGES) @(posedge clk_dsp);
    #(dsp_period_ns * 0.4);
    rst_dsp_n = 1'b0;
    access_bound = ACCESS_BOUND + 8;
    repeat (4) @(negedge clk_dsp);
    ack_forbidden = 1'b1;
    repeat (2 * MIN_RESET_CYCLES) @(negedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b1;
    #(dsp_period_ns * 4);
    ack_forbidden = 1'b0;
    wait_access(access, rdata, dropped);
    access_bound = ACCESS_BOUND;
    if (dropped) begin
      fail("write in flight at a clk_dsp reset: the access was abandoned");
    end
    port_read_check(reacq_addr(5), 32'h0000_003c, "write in flight at a clk_dsp reset: REACQ of slice 5");
    port_read_check(enable_addr(5), '0, "write in flight at a clk_dsp reset: ENABLE of slice 5");
  endtask

  // A cfg_clk reset in the middle of a long context write. The write must still
  // be done on the DSP side, without reg_ack. The access presented in the
  // first cycle after release clears the BLOCKS counter of a loaded slice. The
  // counter read after it must be no larger than the cycles since that write
  // started, which shows that the write was done and was not answered by the
  // dropped access. The shadow word is restored before the case's reload.
  task automatic reset_cfg_in_traffic();
    access_t context_write;
    access_t clear_write;
    logic [15:0] shadow;
    logic [31:0] original;
    logic [31:0] rdata;
    bit dropped;
    int clear_edge;
    shadow = context_addr(6, 8, 2);
    original = written_value(shadow);

    wait (!port_busy && access_queue.size() == 0);
    @(negedge cfg_clk);
    context_write = new_access(1'b1, shadow, original ^ 32'h0000_0ff0);
    access_queue.push_back(context_write);
    repeat (3) @(negedge cfg_clk);
    #1.3;
    if (access_result.exists(context_write.id)) begin
      fail("cfg_clk reset: the context write was no longer in flight when the reset asserted");
    end
    cfg_rst_n = 1'b0;
    $display("cfg_clk reset asserted before cfg edge %0d during a write of %04h", cfg_edge + 1, context_write.addr);
    repeat (MIN_RESET_CYCLES) @(negedge cfg_clk);
    #1.0;

    // The first access after release may wait for the dropped one to finish
    // on the DSP side before it starts, so it gets two bounds.
    access_bound = 2 * ACCESS_BOUND;
    cfg_rst_n = 1'b1;
    clear_write = new_access(1'b1, blocks_addr(6), '0);
    present_access(clear_write);
    clear_edge = dsp_edge;
    wait_access(clear_write, rdata, dropped);
    access_bound = ACCESS_BOUND;
    if (dropped) begin
      fail("cfg_clk reset: the access after release was abandoned");
    end
    port_access(1'b0, blocks_addr(6), '0, rdata);
    if (rdata == '0 || rdata > 32'(dsp_edge - clear_edge)) begin
      fail($sformatf("cfg_clk reset: BLOCKS of slice 6 read %0d after the clearing write, expected 1 to %0d", rdata, dsp_edge - clear_edge));
    end
    else begin
      $display("cfg_clk reset released, BLOCKS of slice 6 reads %0d within %0d cycles of its clearing write", rdata, dsp_edge - clear_edge);
    end
    port_read_check(enable_addr(6), written_value(enable_addr(6)), "cfg_clk reset: ENABLE of slice 6");
    port_read_check(shadow, original ^ 32'h0000_0ff0, "cfg_clk reset: the context write in flight at the reset");
    perform_op(KIND_WRITE, shadow, original, "cfg_clk reset: restore");
    port_read_check(shadow, original, "cfg_clk reset: restored shadow word");
  endtask

  // CUT WRITES
  // Each point presents a write, and a cfg_clk reset cuts it a set time after
  // the edge at which the write starts by the interface's rule. The master
  // lowers reg_req as it asserts the reset. A write cut after an acknowledge
  // or at a release must still be done, so the register reads the new value
  // after the release. A write cut inside a clk_dsp reset meets both resets
  // and must be dropped, so the register keeps its old value. ID is read
  // first, so that an acknowledge left over from the cut write shows as wrong
  // ID data.
  localparam real CFG_PERIOD_NS = 8.0;
  localparam int CUT_RESET_CYCLES = 17;
  localparam int CUT_DSP_LEAD = 40;         // clk_dsp cycles from rst_dsp_n low to the cut write

  // Cut times in ns after the start edge. The points are dense while the
  // write has not yet crossed to the DSP side, and a few come later. No point
  // falls on a cfg_clk edge, to avoid a race between the reset and the edge.
  real after_ack_cuts [15] = '{0.5, 1.6, 2.9, 4.3, 5.4, 6.6, 7.5, 9.2, 10.7, 12.5, 13.9, 15.5, 18.3, 23.1, 29.7};
  real at_release_cuts [16] = '{0.5, 7.3, 14.1, 20.9, 27.7, 34.5, 41.3, 48.1, 54.9, 61.7, 68.5, 75.3, 82.1, 88.9, 101.5, 117.5};
  real in_dsp_reset_cuts [14] = '{0.5, 3.7, 6.9, 10.1, 13.3, 17.5, 20.7, 25.9, 29.1, 33.3, 36.5, 39.0, 49.7, 65.5};

  int cut_points = 0;
  int cut_in_flight = 0;
  int cut_kept_points = 0;
  int cut_lost = 0;
  int cut_dropped_points = 0;
  int cut_done = 0;
  bit cut_ack_watch = 1'b0;

  // The DSP side is in reset throughout a cut in a clk_dsp reset, so reg_ack
  // must stay low from the write's presentation to the release. The port
  // agent skips the edges just after a cfg_clk assertion, and this monitor
  // covers them too.
  always @(negedge cfg_clk) begin : cut_ack_monitor
    if (cut_ack_watch && reg_ack) begin
      fail($sformatf("cfg edge=%0d reg_ack for a write cut in a clk_dsp reset (rdata=%08h)", cfg_edge + 1, reg_rdata));
    end
  end

  // The write must be presented before the start edge, which is the next
  // rising edge of cfg_clk.
  task automatic cut_write(input access_t access, input real after_ns);
    @(posedge cfg_clk);
    #(after_ns);
    if (!access_result.exists(access.id)) cut_in_flight++;
    cfg_rst_n = 1'b0;
    if (port_busy) release_port(1'b1, '0);
    #(CUT_RESET_CYCLES * CFG_PERIOD_NS);
    cfg_rst_n = 1'b1;
  endtask

  task automatic judge_cut(input logic [15:0] addr, input logic [31:0] old_value, input logic [31:0] new_value,
                           input bit dropped, input string what);
    logic [31:0] rdata;
    logic [31:0] want;
    access_bound = 2 * ACCESS_BOUND;
    port_read_check(ADDR_ID, 32'h5343_0100, {what, ": ID after the release"});
    access_bound = ACCESS_BOUND;
    port_access(1'b0, addr, '0, rdata);
    cut_points++;
    want = dropped ? old_value : new_value;
    if (dropped) cut_dropped_points++;
    else cut_kept_points++;

    if (dropped && rdata == new_value) begin
      cut_done++;
      fail($sformatf("%s: the write was done in both resets, %04h reads %08h, expected %08h", what, addr, rdata, old_value));
    end
    else if (!dropped && rdata == old_value) begin
      cut_lost++;
      fail($sformatf("%s: the write was lost, %04h reads %08h", what, addr, rdata));
    end
    else if (rdata != want) begin
      fail($sformatf("%s: read of %04h expected %08h seen %08h", what, addr, want, rdata));
    end
    else begin
      $display("%s: %04h reads %08h%s", what, addr, rdata, dropped ? ", dropped" : "");
    end
  endtask

  // The first write ends with reg_ack in cycle n, reg_req is low in cycle
  // n+1, and the second write is presented in cycle n+2.
  task automatic cut_after_ack(int point, real after_ns);
    access_t access;
    int slice;
    logic [31:0] first;
    logic [31:0] second;
    string what;
    slice = point % SLICES;
    first = 32'(23 * point + 1) & 32'h0000_00ff;
    second = first ^ 32'h0000_00ff;
    what = $sformatf("REACQ write to slice %0d cut %.1f ns after its start", slice, after_ns);

    wait (!port_busy && access_queue.size() == 0);
    perform_op(KIND_WRITE, reacq_addr(slice), first, what);
    repeat (2) @(negedge cfg_clk);
    access = new_access(1'b1, reacq_addr(slice), second);
    present_access(access);
    cut_write(access, after_ns);

    judge_cut(reacq_addr(slice), first, second, 1'b0, what);
  endtask

  // A first cfg_clk reset on an idle port, and the write rises with its
  // release.
  task automatic cut_at_release(int point, real after_ns);
    access_t access;
    int slice;
    logic [31:0] first;
    logic [31:0] second;
    string what;
    slice = (point + 3) % SLICES;
    first = 32'(41 * point + 7) & 32'h0000_00ff;
    second = first ^ 32'h0000_00ff;
    what = $sformatf("REACQ write to slice %0d at a release, cut %.1f ns after its start", slice, after_ns);

    wait (!port_busy && access_queue.size() == 0);
    perform_op(KIND_WRITE, reacq_addr(slice), first, what);
    repeat (8) @(negedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b0;
    #(CUT_RESET_CYCLES * CFG_PERIOD_NS);
    cfg_rst_n = 1'b1;
    access = new_access(1'b1, reacq_addr(slice), second);
    present_access(access);
    cut_write(access, after_ns);

    judge_cut(reacq_addr(slice), first, second, 1'b0, what);
  endtask

  // The write starts while rst_dsp_n is low, so the DSP side holds it, and
  // the cfg_clk reset comes and goes within the clk_dsp reset. The clk_dsp
  // reset is held 300 to 400 cycles. The two resets are low together for the
  // whole cfg_clk reset, so the port must drop the write.
  task automatic cut_in_dsp_reset(int point, real after_ns);
    access_t access;
    logic [15:0] address;
    logic [31:0] first;
    logic [31:0] second;
    int hold;
    int assert_edge;
    string what;
    address = context_addr(point % SLICES, 8 + (5 * point) % 8, point % 2);
    first = 32'h96c3_5a0f ^ (32'(point) * 32'h0103_0507);
    second = ~first;
    hold = 300 + (37 * point) % 101;
    what = $sformatf("shadow write to %04h in a clk_dsp reset, cut %.1f ns after its start", address, after_ns);

    wait (!port_busy && access_queue.size() == 0);
    perform_op(KIND_WRITE, address, first, what);
    repeat (8) @(negedge cfg_clk);

    @(negedge clk_dsp);
    #(dsp_period_ns * 0.3);
    rst_dsp_n = 1'b0;
    assert_edge = dsp_edge;
    repeat (4) @(negedge clk_dsp);
    ack_forbidden = 1'b1;
    repeat (CUT_DSP_LEAD - 4) @(negedge clk_dsp);

    @(negedge cfg_clk);
    access = new_access(1'b1, address, second);
    present_access(access);
    cut_ack_watch = 1'b1;
    cut_write(access, after_ns);
    if (dsp_edge - assert_edge >= hold) begin
      fail($sformatf("%s: the cfg_clk reset ended after the clk_dsp reset was due to end", what));
    end

    while (dsp_edge - assert_edge < hold) @(negedge clk_dsp);
    #(dsp_period_ns * 0.3);
    rst_dsp_n = 1'b1;
    #(dsp_period_ns * 4);
    ack_forbidden = 1'b0;
    cut_ack_watch = 1'b0;

    judge_cut(address, first, second, 1'b1, what);
  endtask

  task automatic cut_sweep();
    foreach (after_ack_cuts[point]) cut_after_ack(point, after_ack_cuts[point]);
    foreach (at_release_cuts[point]) cut_at_release(point, at_release_cuts[point]);
    foreach (in_dsp_reset_cuts[point]) cut_in_dsp_reset(point, in_dsp_reset_cuts[point]);
    $display("%0d writes cut, %0d of them before reg_ack, %0d of %0d lost after an acknowledge or at a release, %0d of %0d done in a clk_dsp reset",
             cut_points, cut_in_flight, cut_lost, cut_kept_points, cut_done, cut_dropped_points);
    if (cut_in_flight == 0) begin
      fail("no cut met a write before its reg_ack");
    end
  endtask

  // RUNS
  bit measure_workload = 1'b0;

  // BACKGROUND ACCESSES
  // A background op is done while the traffic runs, without a pause.
  task automatic run_background_op();
    background_running++;
    $display("background op at line %0d: kind %0d, address %04h", line_now + 1, figure("background_kind"), figure("background_addr"));
    perform_op(figure("background_kind"), 16'(figure("background_addr")), 32'(figure("background_data")),
               $sformatf("background op at line %0d", figure("background_line")));
    $display("background op acknowledged at line %0d", line_now);
    background_running--;
  endtask

  // Context accesses at full load, where the loop takes every port cycle and
  // each access goes through the steal register. Part 2 (gains and lock
  // thresholds) is never changed by the loop, so the active word holds what
  // was written to the shadow word before the enable. The rewrite of that
  // value must leave every output block as the case expects. The shadow word
  // takes a new value, which no reload reads in this run.
  task automatic steal_accesses();
    logic [15:0] active;
    logic [15:0] shadow;
    logic [31:0] value;
    int sc;
    background_running++;
    for (int slice = 0; slice < SLICES; slice++) begin
      sc = (3 * slice + 1) % 8;
      active = context_addr(slice, sc, 2);
      shadow = context_addr(slice, 8 + sc, 2);
      if (!written.exists(shadow)) begin
        fail($sformatf("steal accesses: the case never writes %04h", shadow));
        continue;
      end
      value = written[shadow];
      port_read_check(active, value, $sformatf("steal read of slice %0d sc %0d at line %0d", slice, sc, line_now));
      perform_op(KIND_WRITE, active, value, "steal write");
      perform_op(KIND_WRITE, shadow, value ^ 32'h0f0f_0f0f, "shadow write");
      port_read_check(shadow, value ^ 32'h0f0f_0f0f, $sformatf("shadow read of slice %0d sc %0d at line %0d", slice, sc, line_now));
    end
    $display("steal accesses done at line %0d", line_now);
    background_running--;
  endtask

  task automatic check_provisioning_cleared(string what);
    for (int slice = 0; slice < SLICES; slice++) begin
      port_read_check(enable_addr(slice), '0, $sformatf("%s: ENABLE of slice %0d", what, slice));
      port_read_check(reacq_addr(slice), '0, $sformatf("%s: REACQ of slice %0d", what, slice));
    end
  endtask

  // Provisioning registers after the traffic, with patterns. Each REACQ is
  // read back after the ENABLE writes, so a write that lands on the wrong
  // register or takes the wrong data shows. CLOCK_ON must follow ENABLE.
  task automatic register_sweep();
    check_provisioning_cleared("sweep after reset");
    for (int slice = 0; slice < SLICES; slice++) begin
      perform_op(KIND_WRITE, reacq_addr(slice), 32'(8'ha5 ^ 8'(slice * 'h11)), "sweep");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      perform_op(KIND_WRITE, enable_addr(slice), slice == 3 ? '0 : 32'(8'h5a ^ 8'(slice * 'h11)), "sweep");
    end
    repeat (200) @(negedge clk_dsp);
    port_read_check(ADDR_CLOCK_ON, 32'h0000_00f7, "sweep: CLOCK_ON with every slice but 3 enabled");
    for (int slice = 0; slice < SLICES; slice++) begin
      port_read_check(reacq_addr(slice), written_value(reacq_addr(slice)), $sformatf("sweep: REACQ of slice %0d", slice));
      port_read_check(enable_addr(slice), written_value(enable_addr(slice)), $sformatf("sweep: ENABLE of slice %0d", slice));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      perform_op(KIND_WRITE, enable_addr(slice), '0, "sweep");
      perform_op(KIND_WRITE, reacq_addr(slice), '0, "sweep");
    end
    repeat (200) @(negedge clk_dsp);
    port_read_check(ADDR_CLOCK_ON, '0, "sweep: CLOCK_ON after every slice is disabled");
  endtask

  // TRAFFIC HOOKS
  // The tasks that drive the ports in mid-traffic run in static processes,
  // started by an event from the traffic loop. A forked process does the same
  // on RTL, but Verilator 5.046 stops with an internal error (V3Localize) on a
  // forked process that drives traced netlist logic under --trace-saif.
  event background_op_start;
  event reset_dsp_start;
  event reset_cfg_start;
  event steal_start;

  initial begin : background_op_process
    @(background_op_start);
    run_background_op();
  end

  initial begin : reset_dsp_process
    @(reset_dsp_start);
    reset_dsp_in_traffic();
  end

  initial begin : reset_cfg_process
    @(reset_cfg_start);
    reset_cfg_in_traffic();
  end

  initial begin : steal_process
    @(steal_start);
    steal_accesses();
  end

  task automatic start_traffic_hooks(int line);
    if (figures.exists("background_line") && line == figures["background_line"]) -> background_op_start;
    if (test_name == "reset_dsp" && line == figure("reset_line")) -> reset_dsp_start;
    if (test_name == "reset_cfg" && line == figure("reset_line")) -> reset_cfg_start;
    if (test_name == "workload" && line == 300) -> steal_start;
    if (test_name == "idle" && line == line_count / 2) begin
      fork
        port_read_check(ADDR_CLOCK_ON, '0, "idle: CLOCK_ON with no subcarrier provisioned");
      join_none
    end
  endtask

  task automatic run_traffic();
    for (int line = 0; line < line_count; line++) begin
      run_ops(line);
      start_traffic_hooks(line);
      drive_line(line);
    end
    @(negedge clk_dsp);
    clear_inputs();
    run_ops(32'h7fff_ffff);
    wait (background_running == 0 && !port_busy && access_queue.size() == 0);
    repeat (LATENCY + 8) @(negedge clk_dsp);
  endtask

  function automatic void choose_windows();
    int first_line;
    int first_block;
    first_line = 0;
    for (int index = 0; index < op_count - 1; index++) begin
      if (int'(ops[index][95:64]) < line_count && int'(ops[index][95:64]) >= first_line) begin
        first_line = int'(ops[index][95:64]);
      end
    end
    first_block = -1;
    for (int block = 0; block < block_count; block++) begin
      if (first_block < 0 && block_line[block] >= first_line) first_block = block;
    end
    window_first_block = first_block;
    window_last_block = block_count - 1;
    for (int block = first_block + LATENCY; block < block_count - LATENCY; block += 3 * LATENCY) begin
      if (expected[block][1023:0] != '0) probe_blocks.push_back(block);
    end
  endfunction

  task automatic report_figures();
    int cycles;
    int latency;
    cycles = window_last_edge - window_first_edge + 1;
    if (window_first_block < 0 || cycles <= 1) begin
      fail("no steady window to measure throughput");
    end
    else begin
      $display("FIGURE symbols_per_cycle %0.3f", real'(window_symbols) / real'(cycles));
    end
    if (probe_latency.size() == 0) begin
      fail("latency not measured: no probe block appeared at the outputs");
    end
    else begin
      latency = probe_latency[0];
      foreach (probe_latency[index]) begin
        if (probe_latency[index] != latency) fail($sformatf("latency differs between probes: %0d and %0d", latency, probe_latency[index]));
      end
      $display("FIGURE latency_cycles %0d", latency);
      if (figures.exists("latency_cycles") && latency != figures["latency_cycles"]) begin
        fail($sformatf("measured latency %0d cycles, the case gives %0d", latency, figures["latency_cycles"]));
      end
    end

    if (!(loop_probe_seen[0] && loop_probe_seen[1] && loop_probe_seen[2])) begin
      fail("loop update not measured: a probe block never left with out_valid");
    end
    else if (!loop_probe_changed[0]) begin
      fail("loop update not measured: the phase hit does not show in its own block");
    end
    else if (loop_probe_changed[1]) begin
      $display("FIGURE loop_update_cycles %0d", loop_probe_edge[1] - loop_probe_edge[0]);
    end
    else if (loop_probe_changed[2]) begin
      $display("FIGURE loop_update_cycles %0d", loop_probe_edge[2] - loop_probe_edge[0]);
    end
    else begin
      fail("loop update not measured: the phase hit never reached a later block of its subcarrier");
    end
  endtask

  initial begin : main
    longint budget_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      fail_now("no +test given");
    end
    void'($value$plusargs("case_root=%s", case_root));
    case (test_name)
      "workload", "idle", "gap_break", "slip_positions", "idle_slice", "sw_access",
      "pilot_gap", "collision", "reacq", "stuck_index": case_name = test_name;
      "reset_dsp", "reset_cfg": case_name = "reset_traffic";
      default: fail_now($sformatf("unknown test '%s'", test_name));
    endcase
    load_case();
    lanes_all_zero = test_name == "idle";
    measure_workload = test_name == "workload";
    // The case's dont-care window belongs to the clk_dsp reset of reset_dsp.
    // Every other run of the case keeps the DSP side running through it.
    use_dont_care = test_name == "reset_dsp" || case_name != "reset_traffic";
    if (measure_workload || test_name == "idle") choose_windows();
    if (measure_workload) begin
      loop_probe_block = figure("loop_probe_block");
      loop_probe_slice = figure("loop_probe_slice");
      if (count_lines({case_dir, "/loop_probe.hex"}) != 3) fail_now("loop_probe.hex must hold three blocks");
      $readmemh({case_dir, "/loop_probe.hex"}, loop_reference);
    end

    // Every access is bounded on its own, so this only catches a run that
    // stops making progress elsewhere.
    budget_ns = longint'((line_count + wait_total + 2000) * dsp_period_ns)
              + longint'(op_count + 16) * ACCESS_BOUND * 8;
    fork
      begin
        #(budget_ns * 1.0);
        fail_now($sformatf("watchdog: run still going after %0d ns, at line %0d op %0d", budget_ns, line_now, op_index));
      end
    join_none

    // Both resets are asserted from time zero, so nothing is judged before
    // the reset has acted.
    repeat (MIN_RESET_CYCLES) @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 1'b1;
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    repeat (16) @(negedge clk_dsp);
    port_read_check(ADDR_ID, 32'h5343_0100, "ID after reset");

    run_traffic();

    if (test_name == "reset_dsp") begin
      stop_north_row();
      reset_dsp_with_held_access();
      repeat (100) @(negedge clk_dsp);
      check_statistics_cleared("after the second clk_dsp reset");
      reset_dsp_with_access_in_flight();
      repeat (LATENCY + 8) @(negedge clk_dsp);
    end
    if (test_name == "idle") register_sweep();
    if (test_name == "reset_cfg") cut_sweep();

    if (pending.size() != 0) fail($sformatf("%0d expected blocks never came due", pending.size()));
    $display("judged %0d blocks exactly, %0d matched; %0d register accesses, longest %0d cfg_clk cycles",
             judged_blocks, exact_blocks, access_next_id, access_longest);
    if (measure_workload) report_figures();
    if (measure_workload || test_name == "idle") begin
      if (steady_to_ns <= steady_from_ns) begin
        fail("no steady traffic window for power");
      end
      else begin
        $display("FIGURE steady_from_ns %0d", $rtoi(steady_from_ns));
        $display("FIGURE steady_to_ns %0d", $rtoi(steady_to_ns));
      end
    end
    $display("FIGURE cycles %0d", dsp_edge);
    finish_run();
  end

endmodule
