module rob_cell_store (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [575:0] wdata,
  output logic [575:0] rdata
);

  // payload quarters
  rob_sram_256x128 u_payload0 (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[127:0]),
    .rdata(rdata[127:0])
  );

  rob_sram_256x128 u_payload1 (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[255:128]),
    .rdata(rdata[255:128])
  );

  rob_sram_256x128 u_payload2 (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[383:256]),
    .rdata(rdata[383:256])
  );

  rob_sram_256x128 u_payload3 (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[511:384]),
    .rdata(rdata[511:384])
  );

  // check bytes
  rob_sram_256x64 u_check (
    .clk(clk),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata[575:512]),
    .rdata(rdata[575:512])
  );

endmodule
