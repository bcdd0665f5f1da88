module rob_secded_dec
  import rob_pkg::*;
(
  input  logic [63:0] data_in,
  input  logic [7:0] check_in,
  output logic [63:0] data_out,
  output logic corrected,
  output logic uncorrectable
);

  logic [7:0] syndrome;
  logic [63:0] flip;
  logic check_hit;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      syndrome[j] = check_in[j] ^ (^(data_in & HSIAO_ROW[64*j +: 64]));
    end
  end

  // locate single error
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = syndrome == HSIAO_COLUMN[8*i +: 8];
    end
  end

  always_comb begin
    check_hit = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check_hit = check_hit | (syndrome == 8'(1 << j));
    end
  end

  assign data_out = data_in ^ flip;
  assign corrected = (|flip) | check_hit;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
