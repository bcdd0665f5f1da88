module rob_secded_enc
  import rob_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0] check
);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & HSIAO_ROW[64*j +: 64]);
    end
  end

endmodule
