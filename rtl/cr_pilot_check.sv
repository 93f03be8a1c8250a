// Pilot tracking, pilot quadrant decision and the decision table of a slice.
module cr_pilot_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  enable_rise,
  // stage 0 loop block
  input  logic        stage0_loop,
  input  logic [2:0]  stage0_sc,
  input  logic        stage0_pilot,
  output logic [1:0]  stage0_tag,
  output logic        stage0_spacing_error,
  // stage 7 pilot block
  input  logic        stage7_loop,
  input  logic        stage7_pilot,
  input  logic [2:0]  stage7_sc,
  input  logic [1:0]  stage7_tag,
  input  logic [3:0]  stage7_signs,         // lane 0 sign bits {Y Q, Y I, X Q, X I}
  output logic [1:0]  stage9_slip,          // q of a pilot block, else 0
  output logic        stage9_slip_event,
  output logic        stage9_disagreement,
  // stage 57 lookup of the entry that stage 58 will see
  input  logic [2:0]  decision_sc,
  output logic        decision_valid,
  output logic [1:0]  decision_tag,
  output logic [1:0]  decision_q
);

  // PILOT TRACKING
  // An enable in the same cycle as a block of its subcarrier is seen by that
  // block, which then starts from the cleared state.
  logic [7:0][1:0] count_q;
  logic [7:0][2:0] position_q;
  logic [1:0]      count;
  logic [2:0]      position;
  logic [1:0]      count_next;
  logic [2:0]      position_next;

  always_comb begin
    if (enable_rise[stage0_sc]) begin
      count = 2'd0;
      position = 3'd7;
    end else begin
      count = count_q[stage0_sc];
      position = position_q[stage0_sc];
    end
  end

  always_comb begin
    if (stage0_pilot) begin
      count_next = count + 2'd1;
      position_next = 3'd0;
    end else begin
      count_next = count;
      position_next = (position == 3'd7) ? 3'd7 : position + 3'd1;
    end
  end

  assign stage0_tag = (position_next <= 3'd1) ? count_next : count_next + 2'd1;
  assign stage0_spacing_error = stage0_loop && stage0_pilot && position != 3'd7;

  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (!rst_n) begin
        count_q[sc] <= 2'd0;
        position_q[sc] <= 3'd7;
      end else if (stage0_loop && stage0_sc == 3'(sc)) begin
        count_q[sc] <= count_next;
        position_q[sc] <= position_next;
      end else if (enable_rise[sc]) begin
        count_q[sc] <= 2'd0;
        position_q[sc] <= 3'd7;
      end
    end
  end

  // STAGE 8 QUADRANTS
  // Quadrants 0 to 3 run counterclockwise from (+, +), which is {Q sign, Q sign ^ I sign}.
  logic       stage8_pilot;
  logic [2:0] stage8_sc;
  logic [1:0] stage8_tag;
  logic [1:0] stage8_quadrant_x;
  logic [1:0] stage8_quadrant_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage8_pilot <= 1'b0;
    end else begin
      stage8_pilot <= stage7_loop && stage7_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (stage7_loop && stage7_pilot) begin
      stage8_sc <= stage7_sc;
      stage8_tag <= stage7_tag;
      stage8_quadrant_x <= {stage7_signs[1], stage7_signs[1] ^ stage7_signs[0]};
      stage8_quadrant_y <= {stage7_signs[3], stage7_signs[3] ^ stage7_signs[2]};
    end
  end

  // STAGE 9 DECISION
  logic       agree;
  logic [1:0] slip;
  logic       stage9_pilot;
  logic [1:0] stage9_q;
  logic       stage9_agree;

  assign agree = stage8_quadrant_x == stage8_quadrant_y;
  assign slip = agree ? stage8_quadrant_x : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage9_pilot <= 1'b0;
    end else begin
      stage9_pilot <= stage8_pilot;
    end
  end

  always_ff @(posedge clk) begin
    if (stage8_pilot) begin
      stage9_q <= slip;
      stage9_agree <= agree;
    end
  end

  assign stage9_slip = stage9_pilot ? stage9_q : 2'd0;
  assign stage9_slip_event = stage9_pilot && stage9_q != 2'd0;
  assign stage9_disagreement = stage9_pilot && !stage9_agree;

  // DECISION TABLE
  logic [7:0]      table_valid_q;
  logic [7:0][1:0] table_tag_q;
  logic [7:0][1:0] table_q_q;

  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (!rst_n || enable_rise[sc]) begin
        table_valid_q[sc] <= 1'b0;
      end else if (stage8_pilot && stage8_sc == 3'(sc)) begin
        table_valid_q[sc] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sc = 0; sc < 8; sc++) begin
      if (stage8_pilot && stage8_sc == 3'(sc)) begin
        table_tag_q[sc] <= stage8_tag;
        table_q_q[sc] <= slip;
      end
    end
  end

  // LOOKUP
  // The queue looks up a block one cycle before it turns it, so the lookup
  // takes the pilot decision and the enable that change the entry at this
  // edge, as a stage 58 lookup of the table would.
  logic lookup_write;

  assign lookup_write = stage8_pilot && stage8_sc == decision_sc;
  assign decision_valid = !enable_rise[decision_sc] && (lookup_write || table_valid_q[decision_sc]);
  assign decision_tag = lookup_write ? stage8_tag : table_tag_q[decision_sc];
  assign decision_q = lookup_write ? slip : table_q_q[decision_sc];

endmodule
