// Context store of a slice with the loop ports, reloads and software access.
module cr_ctx_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [7:0]       enable_rise,
  input  logic [7:0]       reacq,
  // loop read
  input  logic             stage0_loop,
  input  logic [2:0]       stage0_sc,
  input  logic [5:1]       stage_loop,      // loop blocks in flight
  input  logic [5:1][2:0]  stage_sc,
  output logic             stage2_reload,   // the block read its shadow word
  output logic [183:0]     stage2_word,
  // loop write-back
  input  logic [183:0]     stage5_word,
  input  logic             stage5_lock_loss,
  // software access
  input  logic             ctx_request,
  input  logic             ctx_write,
  input  logic [3:0]       ctx_word,
  input  logic [2:0]       ctx_part,
  input  logic [31:0]      ctx_write_data,
  output logic             ctx_done,
  output logic [31:0]      ctx_read_data
);

  logic         steal_valid_q;
  logic [2:0]   steal_sc_q;
  logic [183:0] steal_word_q;
  logic [7:0]   reload_q;

  // LOOP READ SELECT
  // A block whose subcarrier's word is in the steal register takes it and
  // leaves the read port free. Its reload, if any, waits for the next block.
  logic steal_match;
  logic take_steal;
  logic reload_now;
  logic read_shadow;
  logic loop_read;

  assign steal_match = steal_valid_q && steal_sc_q == stage0_sc;
  assign take_steal = stage0_loop && steal_match;
  assign reload_now = reload_q[stage0_sc] || enable_rise[stage0_sc];
  assign read_shadow = reload_now && !steal_match;
  assign loop_read = stage0_loop && !steal_match;

  // RELOAD
  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (!rst_n) begin
        reload_q[sc] <= 1'b0;
      end else if (loop_read && read_shadow && stage0_sc == 3'(sc)) begin
        reload_q[sc] <= 1'b0;
      end else if (enable_rise[sc]) begin
        reload_q[sc] <= 1'b1;
      end else if (stage5_lock_loss && reacq[sc] && stage_sc[5] == 3'(sc)) begin
        reload_q[sc] <= 1'b1;
      end
    end
  end

  // SOFTWARE ACCESS
  logic [2:0]   access_sc;
  logic         access_shadow;
  logic         access_taken_q;
  logic         shadow_read_q;
  logic         software_read_q;
  logic         request_live;
  logic         access_in_flight;
  logic         steal_start;
  logic         direct_allowed;
  logic         direct_read;
  logic         direct_write;
  logic         steal_flush;

  assign access_sc = ctx_word[2:0];
  assign access_shadow = ctx_word[3];
  assign request_live = ctx_request && !access_taken_q && !ctx_done;

  always_comb begin
    access_in_flight = stage0_loop && stage0_sc == access_sc;
    for (int stage = 1; stage <= 5; stage++) begin
      access_in_flight = access_in_flight || (stage_loop[stage] && stage_sc[stage] == access_sc);
    end
  end

  // An access to a subcarrier in flight waits for its write-back at stage 5.
  // No steal starts while the register is busy or a reload is pending.
  assign steal_start = request_live && stage_loop[5] && stage_sc[5] == access_sc
                       && !steal_valid_q && !reload_q[access_sc];

  assign direct_allowed = request_live && !access_in_flight
                          && !(steal_valid_q && steal_sc_q == access_sc);
  assign direct_read = direct_allowed && !ctx_write && !loop_read;

  // A captured shadow read takes the first read cycle that the loop leaves
  // free, at the latest the one that the subcarrier's next block frees by
  // taking the register. The register is not written back before that read,
  // because a write-back that frees it first can starve the read at full load.
  logic shadow_read_now;

  assign shadow_read_now = shadow_read_q && !loop_read;
  assign steal_flush = steal_valid_q && !stage_loop[5] && !take_steal && !shadow_read_q;
  assign direct_write = direct_allowed && ctx_write && !stage_loop[5] && !steal_flush;

  // PART SELECT
  logic [183:0] part_mask;
  logic [183:0] part_data;
  logic [183:0] merged_word;

  for (genvar part = 0; part < 6; part++) begin : g_part
    localparam int WIDTH = (part == 5) ? 24 : 32;

    assign part_mask[32*part +: WIDTH] = {WIDTH{ctx_part == 3'(part)}};
    assign part_data[32*part +: WIDTH] = ctx_write_data[WIDTH-1:0];
  end
  assign merged_word = (stage5_word & ~part_mask) | (part_data & part_mask);

  // READ PORT
  logic         read_enable;
  logic [4:0]   read_address;
  logic [183:0] read_data;

  always_comb begin
    if (loop_read) begin
      read_address = {1'b0, read_shadow, stage0_sc};
    end else if (shadow_read_now) begin
      read_address = {1'b0, 1'b1, steal_sc_q};
    end else begin
      read_address = {1'b0, ctx_word};
    end
  end

  assign read_enable = loop_read || shadow_read_now || direct_read;

  // WRITE PORT
  logic         steal_shadow_write;
  logic         steal_active_write;
  logic         loop_write;
  logic         write_any;
  logic [4:0]   write_address;
  logic [183:0] write_data;
  logic [183:0] write_mask;
  logic [3:0]   write_enable;

  assign steal_shadow_write = steal_start && ctx_write && access_shadow;
  assign steal_active_write = steal_start && ctx_write && !access_shadow;
  assign loop_write = stage_loop[5] && !steal_shadow_write;
  assign write_any = loop_write || steal_shadow_write || steal_flush || direct_write;

  always_comb begin
    if (loop_write) begin
      write_address = {2'b00, stage_sc[5]};
      write_data = steal_active_write ? merged_word : stage5_word;
      write_mask = '1;
    end else if (steal_flush) begin
      write_address = {2'b00, steal_sc_q};
      write_data = steal_word_q;
      write_mask = '1;
    end else begin
      write_address = {1'b0, ctx_word};
      write_data = part_data;
      write_mask = part_mask;
    end
  end

  // A software write enables only the banks that hold its part.
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_enable
    assign write_enable[bank] = loop_write || steal_flush
                                || ((steal_shadow_write || direct_write) && |part_mask[46*bank +: 46]);
  end

  // MACROS
  cr_sram_rf32x46 u_bank_0 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[45:0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[45:0]),
    .write_mask    (write_mask[45:0])
  );

  cr_sram_rf32x46 u_bank_1 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[91:46]),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[91:46]),
    .write_mask    (write_mask[91:46])
  );

  cr_sram_rf32x46 u_bank_2 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[137:92]),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data[137:92]),
    .write_mask    (write_mask[137:92])
  );

  cr_sram_rf32x46 u_bank_3 (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[183:138]),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data[183:138]),
    .write_mask    (write_mask[183:138])
  );

  // STEAL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steal_valid_q <= 1'b0;
    end else if (steal_start) begin
      steal_valid_q <= 1'b1;
    end else if (take_steal || steal_flush) begin
      steal_valid_q <= 1'b0;
    end
  end

  // The steal register loads only when an access meets its own subcarrier's
  // block, so its clock is stopped otherwise.
  logic steal_clk;

  cr_clock_gate u_steal_gate (
    .clk       (clk),
    .enable    (steal_start),
    .test_mode (test_mode),
    .gclk      (steal_clk)
  );

  always_ff @(posedge steal_clk) begin
    if (steal_start) begin
      steal_sc_q <= access_sc;
      steal_word_q <= steal_active_write ? merged_word : stage5_word;
    end
  end

  // STAGE 1 AND 2 LOOP WORD
  logic stage1_steal;
  logic stage1_reload;

  always_ff @(posedge clk) begin
    if (stage0_loop) begin
      stage1_steal <= take_steal;
      stage1_reload <= loop_read && read_shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_loop[1]) begin
      stage2_word <= stage1_steal ? steal_word_q : read_data;
      stage2_reload <= stage1_reload;
    end
  end

  // ACCESS COMPLETION
  logic [255:0] read_padded;
  logic [255:0] write_back_padded;
  logic         steal_read;

  assign read_padded = 256'(read_data);
  assign write_back_padded = 256'(stage5_word);
  assign steal_read = steal_start && !ctx_write && !access_shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_taken_q <= 1'b0;
      shadow_read_q <= 1'b0;
      software_read_q <= 1'b0;
      ctx_done <= 1'b0;
    end else begin
      if (ctx_done) begin
        access_taken_q <= 1'b0;
      end else if (steal_start || direct_read || direct_write) begin
        access_taken_q <= 1'b1;
      end
      if (steal_start && !ctx_write && access_shadow) begin
        shadow_read_q <= 1'b1;
      end else if (shadow_read_now) begin
        shadow_read_q <= 1'b0;
      end
      software_read_q <= direct_read || shadow_read_now;
      ctx_done <= software_read_q || steal_read || (steal_start && ctx_write) || direct_write;
    end
  end

  always_ff @(posedge clk) begin
    if (software_read_q) begin
      ctx_read_data <= read_padded[32*ctx_part +: 32];
    end else if (steal_read) begin
      ctx_read_data <= write_back_padded[32*ctx_part +: 32];
    end
  end

  // ASSERTIONS
  // The reset registers start unknown too and can show a short false
  // reset ahead of the real one, so assertions wait for 12 reset cycles.
  logic [3:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles != 4'd12) begin
      reset_cycles <= '0;
    end else if (!rst_n && reset_cycles != 4'd12) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  context_port_conflict: assert property (@(posedge clk) disable iff (!rst_n || reset_cycles != 4'd12)
    !(read_enable && write_any && read_address == write_address));

endmodule
