// DUT PORTS, INSTANCE AND CLOCKS of the project's own benches under tests/
// (four_state_tb, reset_width_tb). Included inside the bench module, after
// its DSP_LOW_PS, DSP_HIGH_PS and CFG_HALF_PS parameters.

logic clk_dsp = 1'b0;
logic rst_dsp_n = 1'b0;
logic in_valid = 1'b0;
logic [1023:0] in_data = '0;
logic [23:0] in_sc = '0;
logic [7:0] in_pilot = '0;
wire out_valid;
wire [1023:0] out_data;
wire [23:0] out_sc;
wire [7:0] out_pilot;
logic cfg_clk = 1'b0;
logic cfg_rst_n = 1'b0;
logic reg_req = 1'b0;
logic reg_we = 1'b0;
logic [15:0] reg_addr = '0;
logic [31:0] reg_wdata = '0;
wire reg_ack;
wire [31:0] reg_rdata;
logic scan_en = 1'b0;
logic test_mode = 1'b0;
logic [33:0] scan_in = '0;
wire [33:0] scan_out;

sarabande_cr dut (
  .clk_dsp   (clk_dsp),
  .rst_dsp_n (rst_dsp_n),
  .in_valid  (in_valid),
  .in_data   (in_data),
  .in_sc     (in_sc),
  .in_pilot  (in_pilot),
  .out_valid (out_valid),
  .out_data  (out_data),
  .out_sc    (out_sc),
  .out_pilot (out_pilot),
  .cfg_clk   (cfg_clk),
  .cfg_rst_n (cfg_rst_n),
  .reg_req   (reg_req),
  .reg_we    (reg_we),
  .reg_addr  (reg_addr),
  .reg_wdata (reg_wdata),
  .reg_ack   (reg_ack),
  .reg_rdata (reg_rdata),
  .scan_en   (scan_en),
  .test_mode (test_mode),
  .scan_in   (scan_in),
  .scan_out  (scan_out)
);

// CLOCKS
always begin
  #DSP_LOW_PS clk_dsp = 1'b1;
  #DSP_HIGH_PS clk_dsp = 1'b0;
end

always #CFG_HALF_PS cfg_clk = ~cfg_clk;
