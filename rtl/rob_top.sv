module rob_top
  import rob_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_kind,
  input  logic [7:0]   req_qp,
  input  logic [12:0]  req_len,
  input  logic [11:0]  req_addr,
  input  logic [31:0]  req_data,

  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [2:0]   gnt_status,
  output logic [7:0]   gnt_tag,
  output logic [7:0]   gnt_qp,
  output logic [31:0]  gnt_data,

  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [7:0]   rsp_tag,
  input  logic [11:0]  rsp_offset,
  input  logic [511:0] rsp_data,

  output logic         dlv_valid,
  input  logic         dlv_ready,
  output logic [7:0]   dlv_tag,
  output logic [7:0]   dlv_qp,
  output logic [11:0]  dlv_offset,
  output logic         dlv_last,
  output logic [6:0]   dlv_bytes,
  output logic         dlv_error,
  output logic [511:0] dlv_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchroniser and registered fanout
  logic sync_rst_n;
  logic core_rst_n;
  logic [3:0] bank_rst_n;

  rob_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n)
  );

  // one register for the top units and one for each bank, kept apart in
  // synthesis so that each reset net is a pipeline stage of its own
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= sync_rst_n;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[b] <= sync_rst_n;
    end
  end

  assign scan_out = 16'd0;

  // request path
  logic init_done;
  logic op_valid;
  logic op_ready;
  logic [1:0] op_kind;
  logic [7:0] op_qp;
  logic [12:0] op_len;
  logic [2:0] op_code;
  logic [2:0] op_status;
  logic [31:0] op_data;
  logic armed;

  // abort, release, injection
  logic abort_valid;
  logic abort_ready;
  logic [7:0] abort_tag;
  logic release_valid;
  logic [7:0] release_tag;
  logic inject_valid;
  logic [2:0] inject_word;
  logic [6:0] inject_bit;
  logic inject_double;
  logic inject_armed;

  // tag status lookup
  logic [7:0] status_tag;
  logic [6:0] status_flags;

  // free counts and counters
  logic [10:0] free_cells;
  logic [3:0][8:0] bank_free;
  logic drop_pulse;
  logic corrected_pulse;
  logic uncorrectable_pulse;
  logic [3:0] bank_overflow;

  // unlink and held reads
  logic unlink_valid;
  logic unlink_ready;
  logic [7:0] unlink_tag;
  logic [7:0] unlink_qp;
  logic [6:0] unlink_cells;
  logic unlink_done;
  logic [1:0] held_valid;
  logic [1:0][7:0] held_qp;
  logic [1:0][6:0] held_cells;
  logic free_valid;
  logic [1:0] free_bank;

  // tag pool and order events
  logic pool_valid;
  logic [7:0] pool_tag;
  logic grant_valid;
  logic [7:0] grant_tag;
  logic grant_head;
  logic head_valid;
  logic [7:0] head_tag;
  logic unhead_valid;
  logic [7:0] unhead_tag;
  logic started_valid;
  logic [7:0] started_tag;
  logic done_valid;
  logic [7:0] done_tag;
  logic abort_close_valid;
  logic [7:0] abort_close_tag;
  logic retire_valid;
  logic [7:0] retire_tag;
  logic [255:0] tag_open;
  logic [255:0] tag_started;
  logic pick_valid;
  logic pick_ready;
  logic [7:0] pick_tag;

  // free-index queues
  logic [3:0] fl_valid;
  logic [3:0][7:0] fl_index;
  logic [3:0] fl_credit;
  logic [3:0] pop_admit;
  logic [3:0] pop_tracker;
  logic [3:0][3:0] flq_count;
  logic [3:0][7:0] flq_head;
  logic [3:0][7:0] flq_next;

  // shared tag record and cell link memories
  logic tag_rec_wen;
  logic [6:0] tag_rec_waddr;
  logic [63:0] tag_rec_wdata;
  logic [63:0] tag_rec_wmask;
  logic tag_rec_ren;
  logic [6:0] tag_rec_raddr;
  logic deliver_rec_ren;
  logic [6:0] deliver_rec_raddr;
  logic [63:0] tag_rec_rdata;
  logic cell_link_wen;
  logic [6:0] cell_link_waddr;
  logic [63:0] cell_link_wdata;
  logic [63:0] cell_link_wmask;
  logic cell_link_ren;
  logic [6:0] cell_link_raddr;
  logic [63:0] cell_link_rdata;

  // beat path
  logic beat_valid;
  logic beat_ready;
  logic beat_taken;
  logic beat_decided;
  logic [7:0] beat_tag;
  logic [11:0] beat_offset;
  logic [575:0] beat_code;

  // bank writes and reads
  logic [3:0] wr_valid;
  logic [3:0][7:0] wr_index;
  logic [575:0] wr_data;
  logic [3:0] wr_issue;
  logic [3:0] shadow_full;
  logic [3:0] read_bank;
  logic [3:0] rd_valid;
  logic [3:0][7:0] rd_index;
  logic [3:0][575:0] rd_data;
  logic [3:0] rd_data_valid;

  // egress
  logic issue_valid;
  logic [1:0] issue_bank;
  logic [7:0] issue_tag;
  logic [7:0] issue_qp;
  logic [11:0] issue_offset;
  logic issue_last;
  logic [6:0] issue_bytes;
  logic egress_credit;

  rob_config u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_kind(req_kind),
    .req_qp(req_qp),
    .req_len(req_len),
    .req_addr(req_addr),
    .req_data(req_data),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_qp(op_qp),
    .op_len(op_len),
    .op_code(op_code),
    .op_status(op_status),
    .op_data(op_data),
    .armed(armed),
    .abort_valid(abort_valid),
    .abort_ready(abort_ready),
    .abort_tag(abort_tag),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .beat_taken(beat_taken),
    .beat_decided(beat_decided),
    .inject_valid(inject_valid),
    .inject_word(inject_word),
    .inject_bit(inject_bit),
    .inject_double(inject_double),
    .inject_armed(inject_armed),
    .status_tag(status_tag),
    .status_flags(status_flags),
    .free_cells(free_cells),
    .bank_free(bank_free),
    .drop_pulse(drop_pulse),
    .corrected_pulse(corrected_pulse),
    .uncorrectable_pulse(uncorrectable_pulse),
    .bank_overflow(bank_overflow)
  );

  rob_admit u_admit (
    .clk(clk),
    .rst_n(core_rst_n),
    .init_done(init_done),
    .op_valid(op_valid),
    .op_ready(op_ready),
    .op_kind(op_kind),
    .op_qp(op_qp),
    .op_len(op_len),
    .op_code(op_code),
    .op_status(op_status),
    .op_data(op_data),
    .armed(armed),
    .unlink_valid(unlink_valid),
    .unlink_ready(unlink_ready),
    .unlink_tag(unlink_tag),
    .unlink_qp(unlink_qp),
    .unlink_cells(unlink_cells),
    .unlink_done(unlink_done),
    .held_valid(held_valid),
    .held_qp(held_qp),
    .held_cells(held_cells),
    .free_valid(free_valid),
    .free_bank(free_bank),
    .pool_valid(pool_valid),
    .pool_tag(pool_tag),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_head(grant_head),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .unhead_valid(unhead_valid),
    .unhead_tag(unhead_tag),
    .flq_count(flq_count),
    .flq_head(flq_head),
    .flq_next(flq_next),
    .pop_tracker(pop_tracker),
    .pop_admit(pop_admit),
    .tag_rec_wen(tag_rec_wen),
    .tag_rec_waddr(tag_rec_waddr),
    .tag_rec_wdata(tag_rec_wdata),
    .tag_rec_wmask(tag_rec_wmask),
    .free_cells(free_cells),
    .bank_free(bank_free),
    .gnt_valid(gnt_valid),
    .gnt_ready(gnt_ready),
    .gnt_status(gnt_status),
    .gnt_tag(gnt_tag),
    .gnt_qp(gnt_qp),
    .gnt_data(gnt_data)
  );

  rob_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_tag(rsp_tag),
    .rsp_offset(rsp_offset),
    .rsp_data(rsp_data),
    .inject_valid(inject_valid),
    .inject_word(inject_word),
    .inject_bit(inject_bit),
    .inject_double(inject_double),
    .inject_armed(inject_armed),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_tag(beat_tag),
    .beat_offset(beat_offset),
    .beat_code(beat_code),
    .beat_taken(beat_taken)
  );

  rob_tracker u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_tag(beat_tag),
    .beat_offset(beat_offset),
    .beat_code(beat_code),
    .abort_valid(abort_valid),
    .abort_ready(abort_ready),
    .abort_tag(abort_tag),
    .tag_open(tag_open),
    .tag_started(tag_started),
    .started_valid(started_valid),
    .started_tag(started_tag),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .abort_close_valid(abort_close_valid),
    .abort_close_tag(abort_close_tag),
    .tag_rec_ren(tag_rec_ren),
    .tag_rec_raddr(tag_rec_raddr),
    .tag_rec_yield(deliver_rec_ren),
    .tag_rec_rdata(tag_rec_rdata),
    .cell_link_wen(cell_link_wen),
    .cell_link_waddr(cell_link_waddr),
    .cell_link_wdata(cell_link_wdata),
    .cell_link_wmask(cell_link_wmask),
    .flq_count(flq_count),
    .flq_head(flq_head),
    .pop_tracker(pop_tracker),
    .wr_valid(wr_valid),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .wr_issue(wr_issue),
    .shadow_full(shadow_full),
    .read_bank(read_bank),
    .drop_pulse(drop_pulse),
    .beat_decided(beat_decided)
  );

  rob_order u_order (
    .clk(clk),
    .rst_n(core_rst_n),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_head(grant_head),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .unhead_valid(unhead_valid),
    .unhead_tag(unhead_tag),
    .started_valid(started_valid),
    .started_tag(started_tag),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .abort_close_valid(abort_close_valid),
    .abort_close_tag(abort_close_tag),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .tag_open(tag_open),
    .tag_started(tag_started),
    .pool_valid(pool_valid),
    .pool_tag(pool_tag),
    .pick_valid(pick_valid),
    .pick_ready(pick_ready),
    .pick_tag(pick_tag),
    .status_tag(status_tag),
    .status_flags(status_flags)
  );

  rob_deliver u_deliver (
    .clk(clk),
    .rst_n(core_rst_n),
    .pick_valid(pick_valid),
    .pick_ready(pick_ready),
    .pick_tag(pick_tag),
    .unlink_valid(unlink_valid),
    .unlink_ready(unlink_ready),
    .unlink_tag(unlink_tag),
    .unlink_qp(unlink_qp),
    .unlink_cells(unlink_cells),
    .unlink_done(unlink_done),
    .held_valid(held_valid),
    .held_qp(held_qp),
    .held_cells(held_cells),
    .deliver_rec_ren(deliver_rec_ren),
    .deliver_rec_raddr(deliver_rec_raddr),
    .tag_rec_rdata(tag_rec_rdata),
    .cell_link_ren(cell_link_ren),
    .cell_link_raddr(cell_link_raddr),
    .cell_link_rdata(cell_link_rdata),
    .rd_valid(rd_valid),
    .rd_index(rd_index),
    .read_bank(read_bank),
    .free_valid(free_valid),
    .free_bank(free_bank),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_tag(issue_tag),
    .issue_qp(issue_qp),
    .issue_offset(issue_offset),
    .issue_last(issue_last),
    .issue_bytes(issue_bytes),
    .egress_credit(egress_credit)
  );

  rob_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_bank(issue_bank),
    .issue_tag(issue_tag),
    .issue_qp(issue_qp),
    .issue_offset(issue_offset),
    .issue_last(issue_last),
    .issue_bytes(issue_bytes),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .dlv_valid(dlv_valid),
    .dlv_ready(dlv_ready),
    .dlv_tag(dlv_tag),
    .dlv_qp(dlv_qp),
    .dlv_offset(dlv_offset),
    .dlv_last(dlv_last),
    .dlv_bytes(dlv_bytes),
    .dlv_error(dlv_error),
    .dlv_data(dlv_data),
    .egress_credit(egress_credit),
    .retire_valid(retire_valid),
    .retire_tag(retire_tag),
    .corrected_pulse(corrected_pulse),
    .uncorrectable_pulse(uncorrectable_pulse)
  );

  // tag record: admission writes, delivery's picks read ahead of the tracker
  rob_rf_128x64 u_tag_rec_ram (
    .clk(clk),
    .ren(tag_rec_ren | deliver_rec_ren),
    .raddr(deliver_rec_ren ? deliver_rec_raddr : tag_rec_raddr),
    .rdata(tag_rec_rdata),
    .wen(tag_rec_wen),
    .waddr(tag_rec_waddr),
    .wdata(tag_rec_wdata),
    .wmask(tag_rec_wmask)
  );

  rob_rf_128x64 u_cell_link_ram (
    .clk(clk),
    .ren(cell_link_ren),
    .raddr(cell_link_raddr),
    .rdata(cell_link_rdata),
    .wen(cell_link_wen),
    .waddr(cell_link_waddr),
    .wdata(cell_link_wdata),
    .wmask(cell_link_wmask)
  );

  // banks with their free-index queues and staging shadows
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rob_fl_queue u_fl_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .fl_valid(fl_valid[b]),
      .fl_index(fl_index[b]),
      .fl_credit(fl_credit[b]),
      .pop_admit(pop_admit[b]),
      .pop_tracker(pop_tracker[b]),
      .flq_count(flq_count[b]),
      .flq_head(flq_head[b]),
      .flq_next(flq_next[b])
    );

    rob_bank_shadow u_shadow (
      .clk(clk),
      .rst_n(core_rst_n),
      .rd_issue(read_bank[b]),
      .wr_issue(wr_issue[b]),
      .full(shadow_full[b])
    );
  end

  rob_bank u_bank0 (
    .clk(clk),
    .rst_n(bank_rst_n[0]),
    .wr_valid(wr_valid[0]),
    .wr_index(wr_index[0]),
    .wr_data(wr_data),
    .wr_overflow(bank_overflow[0]),
    .rd_valid(rd_valid[0]),
    .rd_index(rd_index[0]),
    .rd_data(rd_data[0]),
    .rd_data_valid(rd_data_valid[0]),
    .fl_valid(fl_valid[0]),
    .fl_index(fl_index[0]),
    .fl_credit(fl_credit[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out()
  );

  rob_bank u_bank1 (
    .clk(clk),
    .rst_n(bank_rst_n[1]),
    .wr_valid(wr_valid[1]),
    .wr_index(wr_index[1]),
    .wr_data(wr_data),
    .wr_overflow(bank_overflow[1]),
    .rd_valid(rd_valid[1]),
    .rd_index(rd_index[1]),
    .rd_data(rd_data[1]),
    .rd_data_valid(rd_data_valid[1]),
    .fl_valid(fl_valid[1]),
    .fl_index(fl_index[1]),
    .fl_credit(fl_credit[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out()
  );

  rob_bank u_bank2 (
    .clk(clk),
    .rst_n(bank_rst_n[2]),
    .wr_valid(wr_valid[2]),
    .wr_index(wr_index[2]),
    .wr_data(wr_data),
    .wr_overflow(bank_overflow[2]),
    .rd_valid(rd_valid[2]),
    .rd_index(rd_index[2]),
    .rd_data(rd_data[2]),
    .rd_data_valid(rd_data_valid[2]),
    .fl_valid(fl_valid[2]),
    .fl_index(fl_index[2]),
    .fl_credit(fl_credit[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out()
  );

  rob_bank u_bank3 (
    .clk(clk),
    .rst_n(bank_rst_n[3]),
    .wr_valid(wr_valid[3]),
    .wr_index(wr_index[3]),
    .wr_data(wr_data),
    .wr_overflow(bank_overflow[3]),
    .rd_valid(rd_valid[3]),
    .rd_index(rd_index[3]),
    .rd_data(rd_data[3]),
    .rd_data_valid(rd_data_valid[3]),
    .fl_valid(fl_valid[3]),
    .fl_index(fl_index[3]),
    .fl_credit(fl_credit[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out()
  );

endmodule
