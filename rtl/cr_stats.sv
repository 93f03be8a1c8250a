// Top registers: identification, slice clock state, event counters, sticky flags and lock state.
module cr_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  clock_on,
  input  logic [63:0] locked,
  input  logic [7:0]  evt_block,
  input  logic [7:0]  evt_pilot,
  input  logic [7:0]  evt_slip,
  input  logic [7:0]  evt_lock_loss,
  input  logic [39:0] evt_flags,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [11:2] cmd_address,
  input  logic [4:0]  cmd_write_data,     // only FLAGS takes write data
  output logic        rsp_valid,
  output logic [31:0] rsp_read_data
);

  localparam logic [31:0] ID = 32'h5343_0100;
  localparam int COUNTERS = 4;             // BLOCKS, PILOTS, SLIPS, LOCK_LOSSES
  localparam int FLAGS = 5;

  // SLICE STATUS
  // A slice output moved at the last edge only if clock_on was high the cycle
  // before, so events are taken with clock_on delayed by one register. A
  // stopped slice then adds nothing, whatever its frozen event outputs hold.
  logic [7:0]          running_q;
  logic [63:0]         locked_q;
  logic [COUNTERS-1:0] count_event_q [8];
  logic [FLAGS-1:0]    flag_event_q [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= '0;
      locked_q <= '0;
    end else begin
      running_q <= clock_on;
      locked_q <= locked;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_event
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count_event_q[s] <= '0;
        flag_event_q[s] <= '0;
      end else begin
        count_event_q[s] <= {evt_lock_loss[s], evt_slip[s], evt_pilot[s], evt_block[s]} & {COUNTERS{running_q[s]}};
        flag_event_q[s] <= evt_flags[FLAGS*s +: FLAGS] & {FLAGS{running_q[s]}};
      end
    end
  end

  // ADDRESS DECODE
  // Slice s has eight words from 0x100 + 0x20s. Words 0 to 3 are the
  // counters, 4 the flags and 5 the lock state.
  logic       slice_space;
  logic [2:0] slice;
  logic [2:0] word;
  logic       write;

  assign slice_space = (cmd_address[11:8] == 4'h1);
  assign slice = cmd_address[7:5];
  assign word = cmd_address[4:2];
  assign write = cmd_valid & cmd_write & slice_space;

  // COUNTERS AND FLAGS
  // Any write clears a counter. An event in the cycle of the write is kept,
  // as is a flag set in the cycle of its clearing write.
  logic [31:0]      count_q [8][COUNTERS];
  logic [FLAGS-1:0] flags_q [8];

  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic clear;

      assign clear = write & (slice == 3'(s)) & (word == 3'(k));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count_q[s][k] <= '0;
        end else if (clear) begin
          count_q[s][k] <= {31'b0, count_event_q[s][k]};
        end else if (count_event_q[s][k]) begin
          count_q[s][k] <= count_q[s][k] + 32'd1;
        end
      end
    end

    logic [FLAGS-1:0] flag_clear;

    assign flag_clear = cmd_write_data & {FLAGS{write & (slice == 3'(s)) & (word == 3'd4)}};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flags_q[s] <= '0;
      end else begin
        flags_q[s] <= (flags_q[s] & ~flag_clear) | flag_event_q[s];
      end
    end
  end

  // READ
  logic [31:0] read_data;
  logic        valid_q;
  logic [31:0] read_data_q;

  always_comb begin
    read_data = '0;
    if (cmd_address[11:2] == 10'h000) begin
      read_data = ID;
    end else if (cmd_address[11:2] == 10'h001) begin
      read_data = {24'b0, running_q};
    end else if (slice_space) begin
      case (word)
        3'd0, 3'd1, 3'd2, 3'd3: read_data = count_q[slice][word[1:0]];
        3'd4: read_data = {{(32-FLAGS){1'b0}}, flags_q[slice]};
        3'd5: read_data = {24'b0, locked_q[8*slice +: 8]};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      read_data_q <= '0;
    end else begin
      valid_q <= cmd_valid;
      read_data_q <= (cmd_valid & ~cmd_write) ? read_data : '0;
    end
  end

  assign rsp_valid = valid_q;
  assign rsp_read_data = read_data_q;

endmodule
