module rob_scan_shift_tb;

  localparam int CHAINS = 2;
  localparam int TAIL = 256;
  localparam int MAX_CYCLES = 16384;

  logic clk = 1'b0;
  logic [1:0] scan_in = 2'bxx;
  logic [1:0] scan_out;
  logic [7:0] fl_index;
  logic [575:0] rd_data;
  logic fl_valid;
  logic rd_data_valid;
  logic wr_overflow;

  // functional inputs held idle, shift mode throughout
  rob_bank dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wr_valid(1'b0),
    .wr_index(8'd0),
    .wr_data(576'd0),
    .wr_overflow(wr_overflow),
    .rd_valid(1'b0),
    .rd_index(8'd0),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .fl_valid(fl_valid),
    .fl_index(fl_index),
    .fl_credit(1'b0)
  );

  always #50 clk = ~clk;

  int length [CHAINS];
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
      if (k == 0) begin
        found = $value$plusargs("length0=%d", value);
      end else begin
        found = $value$plusargs("length1=%d", value);
      end
      length[k] = value;
      if (!found || length[k] < 1 || length[k] + TAIL > MAX_CYCLES) begin
        $display("SCAN_SHIFT FAIL no usable length for chain %0d", k);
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
        // a scan flip-flop passes its input inverted to QN, so an odd chain inverts
        if (cycle >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (sent[cycle - length[k]][k] ^ 1'(length[k] % 2))) begin
            mismatches[k]++;
          end
        end
      end
      state = next(state);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = state[k * 7];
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
    $display("FIGURE scan_shift_chains %0d", CHAINS);
    $display("FIGURE scan_shift_failing_chains %0d", failures);
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
