module rob_free_list
  import rob_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push_valid,
  input  logic [7:0] push_index,
  input  logic       credit_return,
  output logic       fl_valid,
  output logic [7:0] fl_index
);

  logic [8:0]  fresh_count;
  logic        fresh_active;
  logic [3:0]  credits;
  logic        credit_available;
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        queue_nonempty;
  logic        send_fresh;
  logic        send_queue;
  logic        send;
  logic [63:0] write_mask;
  logic [63:0] ram_rdata;
  logic        pending_valid;
  logic        pending_fresh;
  logic [7:0]  pending_fresh_index;
  logic [2:0]  pending_lane;
  logic [7:0]  queue_index;

  // send decision
  assign fresh_active = !fresh_count[8];
  assign credit_available = credits != 4'd0;
  assign queue_nonempty = write_pointer != read_pointer;
  assign send_fresh = fresh_active && credit_available;
  assign send_queue = !fresh_active && credit_available && queue_nonempty;
  assign send = send_fresh || send_queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_count <= 9'd0;
      credits <= 4'(FLQ_DEPTH);
      read_pointer <= 9'd0;
    end else begin
      if (send_fresh) begin
        fresh_count <= fresh_count + 9'd1;
      end
      if (send_queue) begin
        read_pointer <= read_pointer + 9'd1;
      end
      credits <= credits - {3'd0, send} + {3'd0, credit_return};
    end
  end

  // push, one byte lane a cycle
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      write_mask[8 * lane +: 8] = {8{write_pointer[2:0] == 3'(lane)}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
    end else if (push_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // An entry is read at the earliest one cycle after its write, because a
  // read of the word being written in the same cycle returns the old data.
  // The pointers only count entries written at earlier edges, so no bypass
  // is needed.
  rob_rf_64x64 u_free_ram (
    .clk(clk),
    .ren(send_queue),
    .raddr(read_pointer[8:3]),
    .rdata(ram_rdata),
    .wen(push_valid),
    .waddr(write_pointer[8:3]),
    .wdata({8{push_index}}),
    .wmask(write_mask)
  );

  // one cycle for the read, then the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_fresh <= 1'b0;
      pending_fresh_index <= 8'd0;
      pending_lane <= 3'd0;
    end else begin
      pending_valid <= send;
      pending_fresh <= send_fresh;
      pending_fresh_index <= fresh_count[7:0];
      pending_lane <= read_pointer[2:0];
    end
  end

  assign queue_index = ram_rdata[8 * pending_lane +: 8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= 1'b0;
      fl_index <= 8'd0;
    end else begin
      fl_valid <= pending_valid;
      if (pending_valid && pending_fresh) begin
        fl_index <= pending_fresh_index;
      end else if (pending_valid) begin
        fl_index <= queue_index;
      end
    end
  end

  // never more entries than cells
  assert property (@(posedge clk) disable iff (!rst_n) (write_pointer - read_pointer) <= 9'd256);

endmodule
