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
  input  logic        dsp_reset_n,        // clk_dsp domain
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

  logic dsp_reset_n_sync;

  cr_sync u_dsp_reset_sync (
    .clk (clk),
    .d   (dsp_reset_n),
    .q   (dsp_reset_n_sync)
  );

  // HANDSHAKE
  // An access starts whatever the DSP side is doing, also in the cycles in
  // which the release of a reset is still on its way through the reset
  // synchronizer, and is held until the DSP side has answered it. held_q,
  // request_q and the held request are not cleared by this port's reset, so
  // that an access cut by it still completes on the DSP side, once. The
  // master lowers reg_req when a reset cuts its access, so an access whose
  // reg_req falls before its acknowledge is cut and gets none. An access
  // that is not cut waits for the end of the reset to be offered and to
  // finish.
  //
  // While both resets are asserted the held access is dropped. That state
  // is also the power-up state, in which the three flops come up unknown,
  // and a kept access could not be told from it.
  logic        held_q;
  logic        request_q;
  logic        cut_q;
  logic        ack_q;
  logic        start;
  logic        cut;
  logic        offer;
  logic        done;
  logic        drop;

  assign start = reg_req & ~held_q & ~ack_q;
  assign cut = held_q & (cut_q | ~reg_req);
  assign offer = (start | held_q) & ~request_q & ~acknowledge_sync & ~busy_sync & (rst_n | cut);
  assign done = request_q & acknowledge_sync & (rst_n | cut);
  assign drop = ~rst_n & ~dsp_reset_n_sync;

  always_ff @(posedge clk) begin
    if (drop) begin
      held_q <= 1'b0;
      request_q <= 1'b0;
      cut_q <= 1'b0;
    end else begin
      if (start) begin
        held_q <= 1'b1;
      end else if (done) begin
        held_q <= 1'b0;
      end
      if (offer) begin
        request_q <= 1'b1;
      end else if (done) begin
        request_q <= 1'b0;
      end
      if (start) begin
        cut_q <= 1'b0;
      end else if (cut) begin
        cut_q <= 1'b1;
      end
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
  logic [31:0] rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ack_q <= done & ~cut;
      rdata_q <= (done & ~cut) ? response_data : '0;
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
