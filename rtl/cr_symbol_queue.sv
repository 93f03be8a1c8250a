// Fixed-delay symbol queue with the pilot quadrant correction at its output.
module cr_symbol_queue #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write_valid,
  input  logic                  write_loop,
  input  logic [2:0]            write_sc,
  input  logic                  write_pilot,
  input  logic [1:0]            write_tag,
  input  logic [32*LANES-1:0]   write_data,
  output logic [2:0]            decision_sc,
  input  logic                  decision_valid,
  input  logic [1:0]            decision_tag,
  input  logic [1:0]            decision_q,
  output logic [32*LANES-1:0]   out_data,
  output logic [2:0]            out_sc,
  output logic                  out_pilot,
  output logic                  early_exit
);

  localparam int DATA_BITS = 32 * LANES;
  localparam int BANKS_PER_PAIR = (DATA_BITS + 63) / 64;
  localparam int PAIR_BITS = 64 * BANKS_PER_PAIR;
  localparam int MACRO_DELAY = 49;
  localparam int LINE_LENGTH = MACRO_DELAY + 2;   // stages 8 to 58

  // BANK ADDRESSING
  // Pair A is written in even cycles and pair B in odd ones. The delay is
  // odd, so the pair not written in a cycle is the one due for a read.
  logic [7:0] cycle_q;                    // free-running, bit 0 is the write pair
  logic [6:0] write_address;
  logic [6:0] read_address;
  logic       write_a;
  logic       write_b;
  logic [6:0] address_a;
  logic [6:0] address_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 8'd1;
    end
  end

  assign write_address = cycle_q[7:1];
  assign read_address = 7'((cycle_q - 8'(MACRO_DELAY)) >> 1);
  assign write_a = ~cycle_q[0];
  assign write_b = cycle_q[0];
  assign address_a = cycle_q[0] ? read_address : write_address;
  assign address_b = cycle_q[0] ? write_address : read_address;

  // MACROS
  logic [PAIR_BITS-1:0] write_word;
  logic [PAIR_BITS-1:0] read_word_a;
  logic [PAIR_BITS-1:0] read_word_b;

  assign write_word = PAIR_BITS'(write_data);

  cr_sram_sp128x64 u_bank_0 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (write_a),
    .address      (address_a),
    .write_data   (write_word[63:0]),
    .read_data    (read_word_a[63:0])
  );

  cr_sram_sp128x64 u_bank_1 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (write_a),
    .address      (address_a),
    .write_data   (write_word[127:64]),
    .read_data    (read_word_a[127:64])
  );

  cr_sram_sp128x64 u_bank_2 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (write_b),
    .address      (address_b),
    .write_data   (write_word[63:0]),
    .read_data    (read_word_b[63:0])
  );

  cr_sram_sp128x64 u_bank_3 (
    .clk          (clk),
    .enable       (1'b1),
    .write_enable (write_b),
    .address      (address_b),
    .write_data   (write_word[127:64]),
    .read_data    (read_word_b[127:64])
  );

  if (BANKS_PER_PAIR > 2) begin : g_fifth_lane
    cr_sram_sp128x64 u_bank_4 (
      .clk          (clk),
      .enable       (1'b1),
      .write_enable (write_a),
      .address      (address_a),
      .write_data   (write_word[191:128]),
      .read_data    (read_word_a[191:128])
    );

    cr_sram_sp128x64 u_bank_5 (
      .clk          (clk),
      .enable       (1'b1),
      .write_enable (write_b),
      .address      (address_b),
      .write_data   (write_word[191:128]),
      .read_data    (read_word_b[191:128])
    );
  end

  // READ REGISTER (STAGE 58)
  // The pair read at the last edge is the one written in this cycle.
  logic [DATA_BITS-1:0] read_data_q;

  always_ff @(posedge clk) begin
    if (cycle_q[0]) begin
      read_data_q <= read_word_b[DATA_BITS-1:0];
    end else begin
      read_data_q <= read_word_a[DATA_BITS-1:0];
    end
  end

  // METADATA LINE
  // Entry n holds stage 8 + n. Index, pilot and tag shift without a load
  // enable because the stage 7 registers hold still between valid blocks.
  logic [LINE_LENGTH-1:0]      valid_line_q;
  logic [LINE_LENGTH-1:0]      loop_line_q;
  logic [LINE_LENGTH-1:0][5:0] info_line_q;           // {sc, pilot, tag}

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line_q <= '0;
      loop_line_q <= '0;
    end else begin
      valid_line_q <= {valid_line_q[LINE_LENGTH-2:0], write_valid};
      loop_line_q <= {loop_line_q[LINE_LENGTH-2:0], write_valid & write_loop};
    end
  end

  always_ff @(posedge clk) begin
    info_line_q <= {info_line_q[LINE_LENGTH-2:0], write_sc, write_pilot, write_tag};
  end

  logic       block_valid;
  logic       block_loop;
  logic [2:0] block_sc;
  logic       block_pilot;

  assign block_valid = valid_line_q[LINE_LENGTH-1];
  assign block_loop = loop_line_q[LINE_LENGTH-1];
  assign block_sc = info_line_q[LINE_LENGTH-1][5:3];
  assign block_pilot = info_line_q[LINE_LENGTH-1][2];

  // DECISION LOOKUP (STAGE 57)
  // The decision is looked up a cycle early and registered, which leaves
  // only the quarter turn between stage 58 and the output register.
  logic       lookup_valid;
  logic [1:0] lookup_tag;
  logic       lookup_match;
  logic       decision_match_q;
  logic [1:0] turn_q;

  assign lookup_valid = valid_line_q[LINE_LENGTH-2];
  assign decision_sc = info_line_q[LINE_LENGTH-2][5:3];
  assign lookup_tag = info_line_q[LINE_LENGTH-2][1:0];
  assign lookup_match = decision_valid && decision_tag == lookup_tag;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      decision_match_q <= lookup_match;
      turn_q <= lookup_match ? decision_q : 2'd0;
    end
  end

  // QUADRANT CORRECTION (STAGE 58)
  logic [DATA_BITS-1:0] turned_data;

  for (genvar pair = 0; pair < 2 * LANES; pair++) begin : g_turn
    logic [7:0] in_phase;
    logic [7:0] quadrature;
    logic [7:0] negated_in_phase;
    logic [7:0] negated_quadrature;
    logic [7:0] turned_in_phase;
    logic [7:0] turned_quadrature;

    assign in_phase = read_data_q[16*pair +: 8];
    assign quadrature = read_data_q[16*pair+8 +: 8];
    assign negated_in_phase = -in_phase;
    assign negated_quadrature = -quadrature;

    always_comb begin
      case (turn_q)
        2'd1: begin
          turned_in_phase = quadrature;
          turned_quadrature = negated_in_phase;
        end
        2'd2: begin
          turned_in_phase = negated_in_phase;
          turned_quadrature = negated_quadrature;
        end
        2'd3: begin
          turned_in_phase = negated_quadrature;
          turned_quadrature = in_phase;
        end
        default: begin
          turned_in_phase = in_phase;
          turned_quadrature = quadrature;
        end
      endcase
    end

    assign turned_data[16*pair +: 16] = {turned_quadrature, turned_in_phase};
  end

  // OUTPUT REGISTER (STAGE 59)
  always_ff @(posedge clk) begin
    if (!rst_n || !block_valid) begin
      out_data <= '0;
      out_sc <= '0;
      out_pilot <= 1'b0;
    end else begin
      out_data <= turned_data;
      out_sc <= block_sc;
      out_pilot <= block_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_exit <= 1'b0;
    end else begin
      early_exit <= block_loop & ~decision_match_q;
    end
  end

endmodule
