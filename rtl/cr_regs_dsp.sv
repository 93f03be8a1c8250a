// DSP half of the register port crossing, which turns each request into one bus command.
module cr_regs_dsp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,            // cfg_clk domain
  input  logic        request_write,      // cfg_clk domain, held while request is high
  input  logic [15:2] request_address,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic        busy,
  output logic [31:0] response_data,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:2] cmd_address,
  output logic [31:0] cmd_write_data,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_read_data
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  cr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // busy_q rises with the take and falls one cycle after acknowledge_q.
  // A reset clears the handshake only while the request is low. An access
  // that the cfg_clk side still holds keeps its acknowledge through the
  // reset, or is issued again after it if its command was lost, so it is
  // never taken twice or answered in place of a later access.
  logic issue_q;                          // command on the bus this cycle
  logic active_q;                         // command issued, response due
  logic acknowledge_q;
  logic busy_q;
  logic take;
  logic answer;

  assign take = request_sync & ~busy_q;
  assign answer = active_q & rsp_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!request_sync) begin
        issue_q <= 1'b0;
        active_q <= 1'b0;
        acknowledge_q <= 1'b0;
        busy_q <= 1'b0;
      end else if (active_q) begin
        issue_q <= 1'b1;
        active_q <= 1'b0;
      end
    end else begin
      issue_q <= take;
      active_q <= issue_q | (active_q & ~rsp_valid);
      acknowledge_q <= answer | (acknowledge_q & request_sync);
      busy_q <= take | issue_q | active_q | acknowledge_q;
    end
  end

  // COMMAND
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (take && rst_n) begin
      write_q <= request_write;
      address_q <= request_address;
      write_data_q <= request_write_data;
    end
  end

  assign cmd_valid = issue_q;
  assign cmd_write = write_q;
  assign cmd_address = address_q;
  assign cmd_write_data = write_data_q;

  // RESPONSE
  logic [31:0] response_q;

  always_ff @(posedge clk) begin
    if (answer && rst_n) begin
      response_q <= rsp_read_data;
    end
  end

  assign acknowledge = acknowledge_q;
  assign busy = busy_q;
  assign response_data = response_q;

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

  response_expected: assert property (@(posedge clk) disable iff (!rst_n || reset_cycles != 4'd12)
    rsp_valid |-> active_q);

endmodule
