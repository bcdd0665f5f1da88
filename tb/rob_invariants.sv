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

module rob_top_invariants (
  input logic clk,
  input logic rst_n,
  input logic tag_rec_ren,
  input logic deliver_rec_ren
);

  // the tracker leaves the tag record port to delivery in each pick cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(tag_rec_ren && deliver_rec_ren));

endmodule

bind rob_order rob_order_invariants u_order_invariants (.*);
bind rob_admit rob_admit_invariants u_admit_invariants (.*);
bind rob_top rob_top_invariants u_top_invariants (.clk(clk), .rst_n(core_rst_n), .tag_rec_ren(tag_rec_ren), .deliver_rec_ren(deliver_rec_ren));
