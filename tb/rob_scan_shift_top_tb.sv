module rob_scan_shift_top_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 128;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  logic req_ready;
  logic gnt_valid;
  logic [2:0] gnt_status;
  logic [7:0] gnt_tag;
  logic [7:0] gnt_qp;
  logic [31:0] gnt_data;
  logic rsp_ready;
  logic dlv_valid;
  logic [7:0] dlv_tag;
  logic [7:0] dlv_qp;
  logic [11:0] dlv_offset;
  logic dlv_last;
  logic [6:0] dlv_bytes;
  logic dlv_error;
  logic [511:0] dlv_data;

  // functional inputs held idle, shift mode throughout
  rob_top dut (
    .clk(clk),
    .rst_n(1'b0),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_kind(2'd0),
    .req_qp(8'd0),
    .req_len(13'd0),
    .req_addr(12'd0),
    .req_data(32'd0),
    .gnt_valid(gnt_valid),
    .gnt_ready(1'b0),
    .gnt_status(gnt_status),
    .gnt_tag(gnt_tag),
    .gnt_qp(gnt_qp),
    .gnt_data(gnt_data),
    .rsp_valid(1'b0),
    .rsp_ready(rsp_ready),
    .rsp_tag(8'd0),
    .rsp_offset(12'd0),
    .rsp_data(512'd0),
    .dlv_valid(dlv_valid),
    .dlv_ready(1'b0),
    .dlv_tag(dlv_tag),
    .dlv_qp(dlv_qp),
    .dlv_offset(dlv_offset),
    .dlv_last(dlv_last),
    .dlv_bytes(dlv_bytes),
    .dlv_error(dlv_error),
    .dlv_data(dlv_data),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #50 clk = ~clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int emerged [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int longest = 0;
  int failures = 0;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  bit found;
  int value;
  logic [63:0] state = 64'h2545f4914f6cdd1d;

  function automatic logic [63:0] next(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 7);
    mixed = mixed ^ (mixed << 17);
    return mixed;
  endfunction

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      found = $value$plusargs($sformatf("length%0d=%%d", k), value);
      length[k] = value;
      if (!found || length[k] < 1 || length[k] + TAIL > MAX_CYCLES) begin
        $display("SCAN_SHIFT FAIL no usable length for chain %0d", k);
        $finish;
      end
      // every scan flip-flop passes its input inverted to QN, and the links may hold inverters
      found = $value$plusargs($sformatf("inverted%0d=%%d", k), value);
      inverted[k] = value;
      if (!found) begin
        $display("SCAN_SHIFT FAIL no polarity for chain %0d", k);
        $finish;
      end
      emerged[k] = -1;
      mismatches[k] = 0;
      compared[k] = 0;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end

    // drive at the falling edge, sample the chain outputs just before
    for (int cycle = 0; cycle < longest + TAIL; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (emerged[k] < 0 && !$isunknown(scan_out[k])) begin
          emerged[k] = cycle;
        end
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[cycle - length[k]][k] ^ 1'(inverted[k] % 2))) begin
            mismatches[k]++;
          end
        end
      end
      state = next(state);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = state[k * 3 + 5];
      end
      sent[cycle] = scan_in;
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: length %0d, first known output after %0d clocks, %0d of %0d bits mismatched",
               k, length[k], emerged[k], mismatches[k], compared[k]);
      if (emerged[k] != length[k] || mismatches[k] != 0) begin
        failures++;
      end
    end
    $display("FIGURE scan_shift_top_chains %0d", CHAINS);
    $display("FIGURE scan_shift_top_failing_chains %0d", failures);
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
