module rob_ingress
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rsp_valid,
  output logic rsp_ready,
  input  logic [7:0] rsp_tag,
  input  logic [11:0] rsp_offset,
  input  logic [DATA_BITS-1:0] rsp_data,

  input  logic inject_valid,
  input  logic [2:0] inject_word,
  input  logic [6:0] inject_bit,
  input  logic inject_double,
  output logic inject_armed,

  output logic beat_valid,
  input  logic beat_ready,
  output logic [7:0] beat_tag,
  output logic [11:0] beat_offset,
  output logic [CODE_BITS-1:0] beat_code,
  output logic beat_taken
);

  typedef struct packed {
    logic enable;
    logic [2:0] word;
    logic [6:0] bit_index;
    logic pair;
  } flip_t;

  logic rsp_take;
  flip_t armed;

  logic port_valid;
  logic [7:0] port_tag;
  logic [11:0] port_offset;
  logic [DATA_BITS-1:0] port_data;
  flip_t port_flip;
  logic port_clk;
  logic port_open;

  logic skid_valid;
  logic [7:0] skid_tag;
  logic [11:0] skid_offset;
  logic [CODE_BITS-1:0] skid_code;
  logic skid_clk;

  logic beat_clk;
  logic beat_keep;
  logic beat_load;
  logic skid_load;
  logic port_hold;
  logic beat_valid_next;
  logic skid_valid_next;
  logic port_valid_next;

  logic [CHECK_BITS-1:0] port_check;
  logic [71:0] word_flip;
  logic [CODE_BITS-1:0] code_flip;
  logic [CODE_BITS-1:0] port_code;

  logic ready_reg;
  logic ready_next;

  assign rsp_take = rsp_valid & ready_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= rsp_take;
    end
  end

  // error injection arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed.enable <= 1'b0;
    end else if (inject_valid) begin
      armed.enable <= 1'b1;
    end else if (rsp_take) begin
      armed.enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      armed.word <= inject_word;
      armed.bit_index <= inject_bit;
      armed.pair <= inject_double;
    end
  end

  assign inject_armed = armed.enable;

  // buffer moves
  assign beat_keep = beat_valid & ~beat_ready;
  assign beat_load = ~beat_keep & (skid_valid | port_valid);
  assign skid_load = port_valid & (beat_keep ^ skid_valid);
  assign port_hold = port_valid & beat_keep & skid_valid;
  assign beat_valid_next = beat_keep | skid_valid | port_valid;
  assign skid_valid_next = beat_keep ? (skid_valid | port_valid) : (skid_valid & port_valid);
  assign port_valid_next = port_hold | rsp_take;

  // rsp_ready is registered, so it assumes a beat arrives whenever it is high.
  // port_open is a copy that enables the port register clock near the bus,
  // kept apart from ready_reg in synthesis. The reset gates the port, because
  // the register falls only at the end of the first cycle of reset.
  assign rsp_ready = ready_reg & rst_n;
  assign ready_next = ~(beat_valid_next & skid_valid_next & (port_hold | ready_reg));

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      skid_valid <= skid_valid_next;
      beat_valid <= beat_valid_next;
    end
  end

  // port register
  rob_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_open),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_tag <= rsp_tag;
    port_offset <= rsp_offset;
    port_data <= rsp_data;
    port_flip <= armed;
  end

  // encode the port beat
  // The beat is encoded and its injected flips applied before the skid
  // buffer, so the skid holds a finished codeword and the skid select drives
  // only the multiplexer in front of the beat register.
  for (genvar w = 0; w < WORDS; w++) begin : g_encode
    rob_secded_enc u_encode (
      .data(port_data[64*w +: 64]),
      .check(port_check[8*w +: 8])
    );
  end

  // injected flips, bit b and with double also bit (b + 1) mod 72
  always_comb begin
    for (int j = 0; j < 72; j++) begin
      word_flip[j] = (port_flip.bit_index == 7'(j)) | (port_flip.pair & (port_flip.bit_index == 7'((j + 71) % 72)));
    end
  end

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int j = 0; j < 64; j++) begin
        code_flip[64*w + j] = port_flip.enable & (port_flip.word == 3'(w)) & word_flip[j];
      end
      for (int j = 0; j < 8; j++) begin
        code_flip[DATA_BITS + 8*w + j] = port_flip.enable & (port_flip.word == 3'(w)) & word_flip[64 + j];
      end
    end
  end

  assign port_code = {port_check, port_data} ^ code_flip;

  // skid buffer
  rob_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag <= port_tag;
    skid_offset <= port_offset;
    skid_code <= port_code;
  end

  // beat register, loaded with the older beat
  rob_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (skid_valid) begin
      beat_tag <= skid_tag;
      beat_offset <= skid_offset;
      beat_code <= skid_code;
    end else begin
      beat_tag <= port_tag;
      beat_offset <= port_offset;
      beat_code <= port_code;
    end
  end

endmodule
