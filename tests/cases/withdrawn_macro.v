module queue_bank (
  input  wire        clk,
  input  wire [5:0]  addr,
  input  wire        we,
  input  wire [255:0] wdata,
  output wire [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk(clk),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .ce_in(1'b1),
    .rd_out(rdata)
  );

endmodule
