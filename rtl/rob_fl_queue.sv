module rob_fl_queue
  import rob_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fl_valid,
  input  logic [7:0] fl_index,
  output logic       fl_credit,
  input  logic       pop_admit,
  input  logic       pop_tracker,
  output logic [3:0] flq_count,
  output logic [7:0] flq_head,
  output logic [7:0] flq_next
);

  logic [7:0] entry [FLQ_DEPTH];
  logic [2:0] read_ptr;
  logic [2:0] write_ptr;
  logic [3:0] count;
  logic [3:0] credit_owed;
  logic [1:0] pop_count;
  logic [3:0] credit_sum;

  assign flq_count = count;
  assign flq_head = entry[read_ptr];
  assign flq_next = entry[read_ptr + 3'd1];

  // the tracker wins when both pop, an empty queue ignores the pop
  always_comb begin
    pop_count = 2'd0;
    if (count >= 4'd2) begin
      pop_count = {1'b0, pop_tracker} + {1'b0, pop_admit};
    end else if (count == 4'd1) begin
      pop_count = {1'b0, pop_tracker | pop_admit};
    end
  end

  always_ff @(posedge clk) begin
    if (fl_valid) begin
      entry[write_ptr] <= fl_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= 3'd0;
      write_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      read_ptr <= read_ptr + {1'b0, pop_count};
      if (fl_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      count <= count + {3'd0, fl_valid} - {2'd0, pop_count};
    end
  end

  // credit return, one a cycle, from the pops of the cycle before to keep the
  // grant decision out of this path
  logic [1:0] popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 2'd0;
    end else begin
      popped <= pop_count;
    end
  end

  assign credit_sum = credit_owed + {2'd0, popped};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 4'd0;
      fl_credit <= 1'b0;
    end else begin
      fl_credit <= credit_sum != 4'd0;
      if (credit_sum != 4'd0) begin
        credit_owed <= credit_sum - 4'd1;
      end else begin
        credit_owed <= 4'd0;
      end
    end
  end

endmodule
