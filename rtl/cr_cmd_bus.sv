// Command bus from the register port to the top registers and along the middle channel to the slices.
module cr_cmd_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:2]  cmd_address,
  input  logic [31:0]  cmd_write_data,
  output logic         rsp_valid,
  output logic [31:0]  rsp_read_data,
  output logic         top_valid,          // fields are cmd_write, cmd_address and cmd_write_data
  input  logic         top_rsp_valid,
  input  logic [31:0]  top_rsp_read_data,
  output logic [7:0]   slice_cmd_valid,
  output logic [7:0]   slice_cmd_write,
  output logic [79:0]  slice_cmd_addr,
  output logic [255:0] slice_cmd_wdata,
  input  logic [7:0]   slice_rsp_valid,
  input  logic [255:0] slice_rsp_rdata
);

  // Every target drives zero read data outside its response and for a
  // write, so responses are merged by OR and a write answers with zero.

  localparam int COLUMNS = 4;

  // DECODE
  // Slice s owns 0x1000 + 0x400s, so bit 13 gives its row and bits 11:10 its
  // column. Addresses from 0x3000 up are answered here with zero.
  logic       top_space;
  logic       slice_space;
  logic       row;
  logic [1:0] column;

  assign top_space = (cmd_address[15:12] == 4'h0);
  assign slice_space = (cmd_address[15:14] == 2'b00) & (cmd_address[13] != cmd_address[12]);
  assign row = cmd_address[13];
  assign column = cmd_address[11:10];

  logic top_valid_q;
  logic unmapped_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_valid_q <= 1'b0;
      unmapped_q <= 1'b0;
    end else begin
      top_valid_q <= cmd_valid & top_space;
      unmapped_q <= cmd_valid & ~top_space & ~slice_space;
    end
  end

  assign top_valid = top_valid_q;

  // RESET STAGES
  // The reset travels east with the stages, one register a column, so that
  // each stage's reset is driven from beside it and a stage leaves reset
  // together with the slices of its column. Stage 0 takes the bus's reset
  // itself. One copy for all four stages missed setup at the east end of
  // the middle channel (run sarabande_cr-2). The copies are kept, since
  // synthesis merges equal registers.
  logic stage_rst_n [COLUMNS];

  assign stage_rst_n[0] = rst_n;

  for (genvar c = 1; c < COLUMNS; c++) begin : g_reset
    (* keep *) logic reset_n_q;

    (* keep *) always_ff @(posedge clk) reset_n_q <= stage_rst_n[c-1];

    assign stage_rst_n[c] = reset_n_q;
  end

  // OUTBOUND STAGES
  // One register stage for each slice column. hit_q addresses the north
  // (bit 0) or south (bit 1) slice of the stage's own column, and pass_q
  // carries the command on to a column further east.
  logic [1:0]  hit_q [COLUMNS];
  logic        pass_q [COLUMNS];
  logic        row_q [COLUMNS];
  logic [1:0]  column_q [COLUMNS];
  logic        write_q [COLUMNS];
  logic [7:0]  word_q [COLUMNS];
  logic [31:0] write_data_q [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q[0] <= '0;
      pass_q[0] <= 1'b0;
    end else begin
      hit_q[0][0] <= cmd_valid & slice_space & (column == 2'd0) & ~row;
      hit_q[0][1] <= cmd_valid & slice_space & (column == 2'd0) & row;
      pass_q[0] <= cmd_valid & slice_space & (column != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    row_q[0] <= row;
    column_q[0] <= column;
    write_q[0] <= cmd_write;
    word_q[0] <= cmd_address[9:2];
    write_data_q[0] <= cmd_write_data;
  end

  for (genvar c = 1; c < COLUMNS; c++) begin : g_outbound
    always_ff @(posedge clk) begin
      if (!stage_rst_n[c]) begin
        hit_q[c] <= '0;
        pass_q[c] <= 1'b0;
      end else begin
        hit_q[c][0] <= pass_q[c-1] & (column_q[c-1] == 2'(c)) & ~row_q[c-1];
        hit_q[c][1] <= pass_q[c-1] & (column_q[c-1] == 2'(c)) & row_q[c-1];
        pass_q[c] <= pass_q[c-1] & (column_q[c-1] != 2'(c));
      end
    end

    always_ff @(posedge clk) begin
      row_q[c] <= row_q[c-1];
      column_q[c] <= column_q[c-1];
      write_q[c] <= write_q[c-1];
      word_q[c] <= word_q[c-1];
      write_data_q[c] <= write_data_q[c-1];
    end
  end

  // SLICE PORTS
  // Slices s and s + 4 share column s.
  for (genvar s = 0; s < 8; s++) begin : g_slice
    assign slice_cmd_valid[s] = hit_q[s % COLUMNS][s / COLUMNS];
    assign slice_cmd_write[s] = write_q[s % COLUMNS];
    assign slice_cmd_addr[10*s +: 10] = {word_q[s % COLUMNS], 2'b00};
    assign slice_cmd_wdata[32*s +: 32] = write_data_q[s % COLUMNS];
  end

  // RETURN STAGES
  // Stage c merges the two slices of column c with the stage east of it.
  logic        return_valid_q [COLUMNS];
  logic [31:0] return_data_q [COLUMNS];
  logic        east_valid [COLUMNS];
  logic [31:0] east_data [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_return
    if (c == COLUMNS - 1) begin : g_east_end
      assign east_valid[c] = 1'b0;
      assign east_data[c] = '0;
    end else begin : g_east
      assign east_valid[c] = return_valid_q[c + 1];
      assign east_data[c] = return_data_q[c + 1];
    end

    always_ff @(posedge clk) begin
      if (!stage_rst_n[c]) begin
        return_valid_q[c] <= 1'b0;
      end else begin
        return_valid_q[c] <= slice_rsp_valid[c] | slice_rsp_valid[c + COLUMNS] | east_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      return_data_q[c] <= slice_rsp_rdata[32*c +: 32] | slice_rsp_rdata[32*(c + COLUMNS) +: 32] | east_data[c];
    end
  end

  // RESPONSE
  assign rsp_valid = return_valid_q[0] | top_rsp_valid | unmapped_q;
  assign rsp_read_data = return_data_q[0] | top_rsp_read_data;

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

  single_response: assert property (@(posedge clk) disable iff (!rst_n || reset_cycles != 4'd12)
    $onehot0({return_valid_q[0], top_rsp_valid, unmapped_q}));

endmodule
