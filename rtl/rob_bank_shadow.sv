module rob_bank_shadow
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rd_issue,
  input  logic wr_issue,
  output logic full
);

  logic [1:0] occupancy;
  logic [1:0] occupancy_next;

  // same rule as the bank port register, applied at issue
  always_comb begin
    occupancy_next = occupancy;
    if (rd_issue && wr_issue) begin
      if (occupancy != 2'(STAGE_DEPTH)) begin
        occupancy_next = occupancy + 2'd1;
      end
    end else if (!rd_issue && !wr_issue) begin
      if (occupancy != 2'd0) begin
        occupancy_next = occupancy - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 2'd0;
      full <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      full <= occupancy_next == 2'(STAGE_DEPTH);
    end
  end

endmodule
