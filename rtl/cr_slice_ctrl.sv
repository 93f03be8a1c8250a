// Slice command target, provisioning registers and slice clock gate control.
module cr_slice_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        gclk,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic [7:0]  enable,
  output logic [7:0]  reacq,
  output logic [7:0]  enable_rise,
  output logic        in_enable,
  output logic        clock_on,
  output logic        ctx_request,
  output logic        ctx_write,
  output logic [3:0]  ctx_word,
  output logic [2:0]  ctx_part,
  output logic [31:0] ctx_write_data,
  input  logic        ctx_done,
  input  logic [31:0] ctx_read_data
);

  // Cycles the gate stays open after the last enable bit clears and after
  // reset. A block spends 60 cycles in the slice.
  localparam int DRAIN_CYCLES = 64;

  // COMMAND REGISTER
  // The command is registered before the decode, because the top takes half
  // the cycle to bring it here and the fields change with cmd_valid. One
  // command is open at a time, so these registers also hold the context
  // access until ctx_done.
  logic        command_valid_q;
  logic        command_write_q;
  logic [9:2]  command_address_q;
  logic [31:0] command_data_q;
  logic        unused_byte_offset;        // bits 1:0 of the byte address are ignored

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= 1'b0;
    end else begin
      command_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_write_q <= cmd_write;
      command_address_q <= cmd_addr[9:2];
      command_data_q <= cmd_wdata;
    end
  end

  assign unused_byte_offset = ^cmd_addr[1:0];

  // COMMAND DECODE
  logic select_enable;
  logic select_reacq;
  logic select_context;
  logic context_part_valid;
  logic context_start;
  logic context_finish;
  logic register_response;

  assign select_enable = command_address_q == 8'h00;
  assign select_reacq = command_address_q == 8'h01;
  assign select_context = command_address_q[9];
  assign context_part_valid = ~(command_address_q[4] & command_address_q[3]);
  assign context_start = command_valid_q & select_context & context_part_valid;
  assign context_finish = ctx_request & ctx_done;
  assign register_response = command_valid_q & ~context_start;

  // PROVISIONING REGISTERS
  logic [7:0] enable_next;

  assign enable_next = (command_valid_q && command_write_q && select_enable) ? command_data_q[7:0] : enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      reacq <= '0;
      enable_rise <= '0;
      in_enable <= 1'b0;
    end else begin
      enable <= enable_next;
      if (command_valid_q && command_write_q && select_reacq) begin
        reacq <= command_data_q[7:0];
      end
      enable_rise <= enable_next & ~enable;
      in_enable <= |enable_next;
    end
  end

  // CONTEXT ACCESS
  // The request stays high up to and including the cycle of ctx_done.
  logic ctx_request_next;

  assign ctx_request_next = context_start | (ctx_request & ~ctx_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_request <= 1'b0;
    end else begin
      ctx_request <= ctx_request_next;
    end
  end

  assign ctx_write = command_write_q;
  assign ctx_word = command_address_q[8:5];
  assign ctx_part = command_address_q[4:2];
  assign ctx_write_data = command_data_q;

  // RESPONSE
  logic [31:0] register_read_data;
  logic [31:0] response_data;

  always_comb begin
    if (command_write_q) begin
      register_read_data = '0;
    end else if (select_enable) begin
      register_read_data = {24'd0, enable};
    end else if (select_reacq) begin
      register_read_data = {24'd0, reacq};
    end else begin
      register_read_data = '0;
    end
  end

  always_comb begin
    if (register_response) begin
      response_data = register_read_data;
    end else if (context_finish && !ctx_write) begin
      response_data = ctx_read_data;
    end else begin
      response_data = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= register_response | context_finish;
      rsp_rdata <= response_data;
    end
  end

  // CLOCK GATE ENABLE
  // The hold count sits at its full value while any subcarrier is enabled or
  // rst_n is low, and runs down once both have gone.
  logic [6:0] hold_q;
  logic [6:0] hold_next;

  always_comb begin
    if (|enable_next) begin
      hold_next = 7'(DRAIN_CYCLES);
    end else if (hold_q != 7'd0) begin
      hold_next = hold_q - 7'd1;
    end else begin
      hold_next = 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 7'(DRAIN_CYCLES);
      clock_on <= 1'b1;
    end else begin
      hold_q <= hold_next;
      clock_on <= (|enable_next) | ctx_request_next | (hold_q != 7'd0);
    end
  end

  cr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_on),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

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

  single_command: assert property (@(posedge clk) disable iff (!rst_n || reset_cycles != 4'd12)
    cmd_valid |-> !command_valid_q && !ctx_request);

endmodule
