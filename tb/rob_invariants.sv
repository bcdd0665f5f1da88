module rob_order_invariants (
  input logic         clk,
  input logic         rst_n,
  input logic         abort_close_valid,
  input logic [7:0]   abort_close_tag,
  input logic [255:0] open_flag
);

  // A tag is marked held only while it is open, that is after a grant, so a
  // delivered flag left on a free tag is cleared before a release reads it.
  assert property (@(posedge clk) disable iff (!rst_n) abort_close_valid |-> open_flag[abort_close_tag]);

endmodule

module rob_admit_invariants (
  input logic clk,
  input logic rst_n,
  input logic s2_valid,
  input logic s2_unlink,
  input logic advance
);

  // only a read stalls stage 2, so an unlink there is always decided
  assert property (@(posedge clk) disable iff (!rst_n) s2_unlink |-> s2_valid && advance);

endmodule

module rob_deliver_invariants (
  input logic clk,
  input logic rst_n,
  input logic fetch_any
);

  // the tracker yields the tag record port in the cycle after delivery lost it
  assert property (@(posedge clk) disable iff (!rst_n) fetch_any |=> !fetch_any);

endmodule

bind rob_order rob_order_invariants u_order_invariants (.*);
bind rob_admit rob_admit_invariants u_admit_invariants (.*);
bind rob_deliver rob_deliver_invariants u_deliver_invariants (.*);
