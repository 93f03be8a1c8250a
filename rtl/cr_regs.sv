// Register port on cfg_clk and the request half of the crossing to clk_dsp.
module cr_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:2] reg_addr,          // bits 1:0 are ignored
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,        // clk_dsp domain
  input  logic        busy,               // clk_dsp domain
  input  logic [31:0] response_data       // clk_dsp domain, held while acknowledge is high
);

  // SYNCHRONIZERS
  logic acknowledge_sync;
  logic busy_sync;

  cr_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cr_sync u_busy_sync (
    .clk (clk),
    .d   (busy),
    .q   (busy_sync)
  );

  // SETTLE COUNT
  // A request cut short by this reset is still taken by the DSP side if that
  // side leaves its own reset just then, and busy shows it only two cycles
  // later. The port waits seven cycles after a reset before it trusts busy
  // and acknowledge, which also covers both clocks at 100 MHz.
  logic [2:0] settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '1;
    end else if (settle_q != '0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  // HANDSHAKE
  // idle_q is set once the DSP side reads idle. request_q is held until the
  // acknowledge is seen, then the port waits for busy and acknowledge to fall.
  logic        idle_q;
  logic        request_q;
  logic        start;
  logic        done;

  assign start = idle_q & reg_req;
  assign done = request_q & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
      request_q <= 1'b0;
    end else if (start) begin
      idle_q <= 1'b0;
      request_q <= 1'b1;
    end else if (done) begin
      request_q <= 1'b0;
    end else if (!request_q && settle_q == '0 && !acknowledge_sync && !busy_sync) begin
      idle_q <= 1'b1;
    end
  end

  // HELD REQUEST
  logic        write_q;
  logic [15:2] address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= reg_we;
      address_q <= reg_addr;
      write_data_q <= reg_wdata;
    end
  end

  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_write_data = write_data_q;

  // RESPONSE
  logic        ack_q;
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= done;
      rdata_q <= done ? response_data : '0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
