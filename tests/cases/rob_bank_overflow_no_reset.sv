module rob_bank
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [7:0]   wr_index,
  input  logic [575:0] wr_data,
  output logic         wr_overflow,
  input  logic         rd_valid,
  input  logic [7:0]   rd_index,
  output logic [575:0] rd_data,
  output logic         rd_data_valid,
  output logic         fl_valid,
  output logic [7:0]   fl_index,
  input  logic         fl_credit,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic                   port_wr_valid;
  logic [7:0]             port_wr_index;
  logic [575:0]           port_wr_data;
  logic                   port_rd_valid;
  logic [7:0]             port_rd_index;
  logic                   port_fl_credit;

  logic                   read_and_write;
  logic                   idle;
  logic [STAGE_DEPTH-1:0] stage_occupied;
  logic [STAGE_DEPTH-1:0] stage_live;
  logic [7:0]             stage_index [STAGE_DEPTH];
  logic [575:0]           stage_data [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] stage_free_pick;
  logic [STAGE_DEPTH-1:0] stage_drain_pick;
  logic [STAGE_DEPTH-1:0] stage_load;
  logic [STAGE_DEPTH-1:0] stage_drain;
  logic [STAGE_DEPTH-1:0] stage_hit;
  logic                   stage_full;
  logic                   drain_live;
  logic [7:0]             drain_index;
  logic [575:0]           drain_data;

  logic                   store_ce;
  logic                   store_we;
  logic [7:0]             store_addr;
  logic [575:0]           store_wdata;
  logic [575:0]           store_rdata;

  logic                   read_pending;
  logic [STAGE_DEPTH-1:0] hit_pending;
  logic [575:0]           hit_data;
  logic [575:0]           read_data;
  logic                   output_load;
  logic                   output_clk;

  assign scan_out = 2'b00;

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_wr_valid <= 1'b0;
      port_rd_valid <= 1'b0;
      port_fl_credit <= 1'b0;
    end else begin
      port_wr_valid <= wr_valid;
      port_rd_valid <= rd_valid;
      port_fl_credit <= fl_credit;
    end
  end

  always_ff @(posedge clk) begin
    port_wr_index <= wr_index;
    port_wr_data <= wr_data;
    port_rd_index <= rd_index;
  end

  assign read_and_write = port_rd_valid && port_wr_valid;
  assign idle = !port_rd_valid && !port_wr_valid;
  assign stage_full = &stage_occupied;

  // slot picks, lowest first
  always_comb begin
    stage_free_pick = '0;
    stage_drain_pick = '0;
    for (int slot = STAGE_DEPTH - 1; slot >= 0; slot--) begin
      if (!stage_occupied[slot]) begin
        stage_free_pick = '0;
        stage_free_pick[slot] = 1'b1;
      end
      if (stage_occupied[slot]) begin
        stage_drain_pick = '0;
        stage_drain_pick[slot] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      stage_load[slot] = read_and_write && stage_free_pick[slot];
      stage_drain[slot] = idle && stage_drain_pick[slot];
      stage_hit[slot] = port_rd_valid && stage_live[slot] && stage_index[slot] == port_rd_index;
    end
  end

  // staging state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_occupied <= '0;
      stage_live <= '0;
    end else begin
      stage_occupied <= (stage_occupied | stage_load) & ~stage_drain;
      stage_live <= (stage_live | stage_load) & ~stage_drain & ~stage_hit;
    end
  end

  // overflow flag left without reset
  always_ff @(posedge clk) begin
    if (read_and_write && stage_full) begin
      wr_overflow <= 1'b1;
    end
  end

  // staging entries
  for (genvar slot = 0; slot < STAGE_DEPTH; slot++) begin : g_stage
    logic entry_clk;
    logic [7:0] entry_index;
    logic [575:0] entry_data;

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(stage_load[slot]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_index <= port_wr_index;
      entry_data <= port_wr_data;
    end

    assign stage_index[slot] = entry_index;
    assign stage_data[slot] = entry_data;
  end

  // drain source
  always_comb begin
    drain_live = 1'b0;
    drain_index = '0;
    drain_data = '0;
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      drain_live = drain_live | (stage_drain_pick[slot] & stage_live[slot]);
      drain_index = drain_index | (stage_index[slot] & {8{stage_drain_pick[slot]}});
      drain_data = drain_data | (stage_data[slot] & {576{stage_drain_pick[slot]}});
    end
  end

  // cell store access
  assign store_ce = port_rd_valid || port_wr_valid || (idle && drain_live);
  assign store_we = !port_rd_valid;

  always_comb begin
    if (port_rd_valid) begin
      store_addr = port_rd_index;
    end else if (port_wr_valid) begin
      store_addr = port_wr_index;
    end else begin
      store_addr = drain_index;
    end
  end

  always_comb begin
    if (port_wr_valid) begin
      store_wdata = port_wr_data;
    end else begin
      store_wdata = drain_data;
    end
  end

  rob_cell_store u_cell_store (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  // read return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      hit_pending <= '0;
      rd_data_valid <= 1'b0;
    end else begin
      read_pending <= port_rd_valid;
      hit_pending <= stage_hit;
      rd_data_valid <= read_pending;
    end
  end

  // The entry that hit keeps its data until the output register has taken
  // it, because its slot cannot drain or reload before the next cycle.
  always_comb begin
    hit_data = '0;
    for (int slot = 0; slot < STAGE_DEPTH; slot++) begin
      hit_data = hit_data | (stage_data[slot] & {576{hit_pending[slot]}});
    end
  end

  assign read_data = |hit_pending ? hit_data : store_rdata;

  // own flop for the gate enable, kept out of the reset logic
  always_ff @(posedge clk) begin
    output_load <= port_rd_valid;
  end

  rob_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= read_data;
  end

  // free list
  rob_free_list u_free_list (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(port_rd_valid),
    .push_index(port_rd_index),
    .credit_return(port_fl_credit),
    .fl_valid(fl_valid),
    .fl_index(fl_index)
  );

  // a cell is never read and written in one cycle
  assert property (@(posedge clk) disable iff (!rst_n) !(read_and_write && port_rd_index == port_wr_index));

  // no two live entries hold one index
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(stage_hit));

endmodule
