module rob_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic [1:0] sample;
  logic [3:0] stretch;

  always_ff @(posedge clk) begin
    sample <= {sample[0], rst_n};
  end

  // hold reset for eight cycles after the synchronised release
  always_ff @(posedge clk) begin
    if (!sample[1]) begin
      stretch <= 4'd0;
    end else if (!stretch[3]) begin
      stretch <= stretch + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    sync_rst_n <= sample[1] & stretch[3];
  end

endmodule
