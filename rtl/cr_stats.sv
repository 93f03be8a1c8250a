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
  input  logic        cmd_write,          // held from the cycle before cmd_valid
  input  logic [11:2] cmd_address,        // held from the cycle before cmd_valid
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
  // counters, 4 the flags and 5 the lock state. The command fields are held
  // from the cycle before cmd_valid, so the decode is registered at no cost
  // in latency and the read mux sees one-hot selects.
  logic       id_select_q;
  logic       clock_on_select_q;
  logic [7:0] slice_select_q;
  logic [7:0] word_select_q;
  logic       write;

  always_ff @(posedge clk) begin
    id_select_q <= (cmd_address == 10'h000);
    clock_on_select_q <= (cmd_address == 10'h001);
    slice_select_q <= (cmd_address[11:8] == 4'h1) ? 8'b1 << cmd_address[7:5] : 8'b0;
    word_select_q <= 8'b1 << cmd_address[4:2];
  end

  assign write = cmd_valid & cmd_write;

  // COUNTERS AND FLAGS
  // Any write clears a counter. An event in the cycle of the write is kept,
  // as is a flag set in the cycle of its clearing write.
  logic [31:0]      count_q [8][COUNTERS];
  logic [FLAGS-1:0] flags_q [8];

  for (genvar s = 0; s < 8; s++) begin : g_slice
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic clear;

      assign clear = write & slice_select_q[s] & word_select_q[k];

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

    assign flag_clear = cmd_write_data & {FLAGS{write & slice_select_q[s] & word_select_q[4]}};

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
    read_data = ID & {32{id_select_q}};
    read_data = read_data | ({24'b0, running_q} & {32{clock_on_select_q}});
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < COUNTERS; k++) begin
        read_data = read_data | (count_q[s][k] & {32{slice_select_q[s] & word_select_q[k]}});
      end
      read_data = read_data | (32'(flags_q[s]) & {32{slice_select_q[s] & word_select_q[4]}});
      read_data = read_data | (32'(locked_q[8*s +: 8]) & {32{slice_select_q[s] & word_select_q[5]}});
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

  command_fields_held: assert property (@(posedge clk) disable iff (!rst_n || reset_cycles != 4'd12)
    cmd_valid |-> $stable(cmd_address) && $stable(cmd_write));

endmodule
