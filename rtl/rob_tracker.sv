module rob_tracker
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic beat_valid,
  output logic beat_ready,
  input  logic [7:0] beat_tag,
  input  logic [11:0] beat_offset,
  input  logic [CODE_BITS-1:0] beat_code,

  input  logic abort_valid,
  output logic abort_ready,
  input  logic [7:0] abort_tag,

  input  logic [TAGS-1:0] tag_open,
  input  logic [TAGS-1:0] tag_started,

  output logic started_valid,
  output logic [7:0] started_tag,
  output logic done_valid,
  output logic [7:0] done_tag,
  output logic abort_close_valid,
  output logic [7:0] abort_close_tag,

  output logic tag_rec_ren,
  output logic [6:0] tag_rec_raddr,
  input  logic tag_rec_yield,
  input  logic [63:0] tag_rec_rdata,

  output logic cell_link_wen,
  output logic [6:0] cell_link_waddr,
  output logic [63:0] cell_link_wdata,
  output logic [63:0] cell_link_wmask,

  input  logic [3:0][3:0] flq_count,
  input  logic [3:0][7:0] flq_head,
  output logic [3:0] pop_tracker,

  output logic [3:0] wr_valid,
  output logic [3:0][7:0] wr_index,
  output logic [CODE_BITS-1:0] wr_data,
  output logic [3:0] wr_issue,

  input  logic [3:0] shadow_full,
  input  logic [3:0] read_bank,

  output logic drop_pulse,
  output logic beat_decided
);

  typedef struct packed {
    logic [6:0] cells;
    logic [9:0] current;
    logic [6:0] arrived;
  } record_t;

  localparam logic [CODE_BITS-1:0] POISON_CODE = {{WORDS{POISON_CHECK}}, {DATA_BITS{1'b0}}};

  // lookup
  logic abort_busy;
  logic abort_pending;
  logic abort_inject;
  logic beat_take;
  logic offset_zero;
  logic record_beat;
  logic [7:0] lookup_tag;
  logic arrival_ren;
  logic [63:0] arrival_rdata;

  // fetch stage
  logic fetch_valid;
  logic fetch_fresh;
  logic fetch_abort;
  logic fetch_record_read;
  logic [7:0] fetch_tag;
  logic [11:0] fetch_offset;
  logic [CODE_BITS-1:0] fetch_code;
  logic fetch_clk;
  logic fetch_load;
  logic fetch_move;
  logic [31:0] tag_record_half;
  logic [31:0] arrival_half;
  logic [12:0] record_len;
  logic [6:0] head_cells;
  logic [9:0] head_cell;
  record_t arrival_record;
  logic [6:0] fetch_hold_cells;
  logic [9:0] fetch_hold_head;
  record_t fetch_hold_record;

  // check stage
  logic check_valid;
  logic check_abort;
  logic check_fill;
  logic check_record_read;
  logic [7:0] check_tag;
  logic [11:0] check_offset;
  logic [CODE_BITS-1:0] check_code;
  logic check_clk;
  logic [6:0] check_cells;
  logic [9:0] check_head;
  record_t check_record;

  logic [1:0] recent_valid;
  logic [1:0][7:0] recent_tag;
  record_t [1:0] recent_record;

  logic [7:0] event_tag;
  logic [7:0] previous_tag;
  logic previous_started;
  logic previous_closed;

  logic fetch_same;
  logic fetch_open;
  logic fetch_started;
  logic closed_recent;
  logic started_recent;
  logic started_next;
  logic closed_next;
  logic tag_is_open;
  logic tag_is_started;
  record_t record;
  record_t next_record;
  logic [6:0] arrived_next;
  logic last;
  logic [1:0] current_bank;
  logic [1:0] next_bank;
  logic [7:0] next_index;
  record_t [3:0] candidate;
  logic [3:0][1:0] candidate_bank;
  logic [3:0] candidate_last;
  logic [3:0] candidate_remaining;
  logic [3:0] candidate_offset;
  logic [3:0] candidate_clear;
  logic [3:0] choice;
  logic fetch_newer;
  logic fetch_older;
  logic match_newer;
  logic match_older;
  logic [3:0] bank_hold;
  logic [3:0] bank_ready;
  logic write_clear;
  logic offset_match;
  logic remaining;
  logic beat_pass;
  logic abort_live;
  logic beat_op;
  logic abort_first;
  logic beat_drop;
  logic write_go;
  logic link_go;
  logic record_write;
  logic check_leave;
  logic check_free;

  // write issue
  logic write_clk;
  logic write_load;
  logic link_valid;
  logic [6:0] link_address;
  logic [2:0] link_lane;
  logic [7:0] link_index;

  // Only an abort and the first beat of a read need the tag record. The port
  // is shared with delivery, which takes it in each pick cycle, so an abort
  // or a beat of offset 0 waits in that cycle. The wait leaves out the tag
  // flags, which would lengthen the path into the fetch clock gate.
  assign offset_zero = beat_offset == 12'd0;
  assign record_beat = beat_valid & offset_zero & tag_open[beat_tag] & ~tag_started[beat_tag];

  // abort and beat admission
  assign abort_pending = abort_valid & ~abort_busy;
  assign abort_inject = abort_pending & ~fetch_valid & ~tag_rec_yield;
  assign beat_ready = ~abort_pending & (~fetch_valid | check_free) & ~(offset_zero & tag_rec_yield);
  assign beat_take = beat_valid & beat_ready;
  assign fetch_load = beat_take | abort_inject;
  assign fetch_move = fetch_valid & check_free;

  // record reads, only in the cycle the op is taken
  assign lookup_tag = abort_pending ? abort_tag : beat_tag;
  assign tag_rec_ren = abort_inject | (record_beat & beat_ready);
  assign tag_rec_raddr = lookup_tag[7:1];
  assign arrival_ren = beat_valid | abort_pending;

  rob_rf_128x64 u_arrival_ram (
    .clk(clk),
    .ren(arrival_ren),
    .raddr(lookup_tag[7:1]),
    .rdata(arrival_rdata),
    .wen(record_write),
    .waddr(check_tag[7:1]),
    .wdata({2{8'd0, next_record}}),
    .wmask(check_tag[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_busy <= 1'b0;
    end else if (abort_inject) begin
      abort_busy <= 1'b1;
    end else if (abort_ready) begin
      abort_busy <= 1'b0;
    end
  end

  // fetch stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_fresh <= 1'b0;
    end else begin
      fetch_valid <= fetch_load | (fetch_valid & ~fetch_move);
      fetch_fresh <= fetch_load;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_abort <= abort_inject;
      fetch_tag <= lookup_tag;
      fetch_offset <= beat_offset;
      fetch_record_read <= tag_rec_ren;
    end
  end

  rob_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(beat_take),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_code <= beat_code;
  end

  // read data is only valid in the first cycle, so keep it for a stall
  assign tag_record_half = fetch_tag[0] ? tag_rec_rdata[63:32] : tag_rec_rdata[31:0];
  assign arrival_half = fetch_tag[0] ? arrival_rdata[63:32] : arrival_rdata[31:0];
  assign record_len = tag_record_half[20:8];
  assign head_cells = fetch_fresh ? record_len[12:6] + {6'd0, record_len[5:0] != 6'd0} : fetch_hold_cells;
  assign head_cell = fetch_fresh ? tag_record_half[30:21] : fetch_hold_head;
  assign arrival_record = fetch_fresh ? arrival_half[23:0] : fetch_hold_record;

  always_ff @(posedge clk) begin
    if (fetch_fresh) begin
      fetch_hold_cells <= head_cells;
      fetch_hold_head <= head_cell;
      fetch_hold_record <= arrival_record;
    end
  end

  // check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_fill <= 1'b0;
    end else if (fetch_move) begin
      check_valid <= 1'b1;
      check_fill <= 1'b0;
    end else if (check_leave) begin
      check_valid <= 1'b0;
      check_fill <= 1'b0;
    end else if (abort_first & abort_live) begin
      check_fill <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      check_abort <= fetch_abort;
      check_tag <= fetch_tag;
      check_offset <= fetch_offset;
      check_record_read <= fetch_record_read;
      check_cells <= head_cells;
      check_head <= head_cell;
      check_record <= arrival_record;
    end else if (abort_first) begin
      check_record <= record;
    end else if (check_fill & write_go) begin
      check_record <= next_record;
    end
  end

  rob_clock_gate u_check_gate (
    .clk(clk),
    .enable(check_free),
    .test_enable(scan_en),
    .gated_clk(check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_code <= fetch_code;
  end

  // The order flags may lag the tracker's own events by up to two cycles, so
  // the flags of an op entering the check stage add the events presented in
  // this and the previous cycle and the decision being made now.
  assign fetch_same = fetch_tag == check_tag;
  assign closed_recent = ((event_tag == fetch_tag) & (done_valid | abort_close_valid)) | ((previous_tag == fetch_tag) & previous_closed) | (fetch_same & closed_next);
  assign started_recent = ((event_tag == fetch_tag) & started_valid) | ((previous_tag == fetch_tag) & previous_started) | (fetch_same & started_next);
  assign fetch_open = tag_open[fetch_tag] & ~closed_recent;
  assign fetch_started = tag_started[fetch_tag] | started_recent;

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      tag_is_open <= fetch_open;
      tag_is_started <= fetch_started;
    end
  end

  // record candidates: stored, older update, newer update, fresh
  assign candidate[0] = check_record;
  assign candidate[1] = recent_record[1];
  assign candidate[2] = recent_record[0];
  assign candidate[3] = {check_cells, check_head, 7'd0};

  // newest first from the two updates that the record read missed, matched
  // against the bypass as it will stand after the decision made now
  assign fetch_newer = record_write ? fetch_same : recent_valid[0] & (recent_tag[0] == fetch_tag);
  assign fetch_older = record_write ? recent_valid[0] & (recent_tag[0] == fetch_tag) : recent_valid[1] & (recent_tag[1] == fetch_tag);

  always_ff @(posedge clk) begin
    if (fetch_move) begin
      match_newer <= fetch_newer;
      match_older <= fetch_older;
    end
  end

  assign choice[3] = ~check_fill & ~tag_is_started;
  assign choice[2] = ~check_fill & tag_is_started & match_newer;
  assign choice[1] = ~check_fill & tag_is_started & ~match_newer & match_older;
  assign choice[0] = check_fill | (tag_is_started & ~match_newer & ~match_older);

  // every candidate is checked ahead of the late choice
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_hold[b] = shadow_full[b] & read_bank[b];
      bank_ready[b] = flq_count[b] != 4'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      candidate_bank[i] = candidate[i].current[9:8];
      candidate_last[i] = candidate[i].arrived + 7'd1 == candidate[i].cells;
      candidate_remaining[i] = candidate[i].arrived < candidate[i].cells;
      candidate_offset[i] = check_offset == {candidate[i].arrived[5:0], 6'd0};
      candidate_clear[i] = ~bank_hold[candidate_bank[i]] & (candidate_last[i] | bank_ready[candidate_bank[i] + 2'd1]);
    end
  end

  always_comb begin
    record = '0;
    for (int i = 0; i < 4; i++) begin
      record = record | ({$bits(record_t){choice[i]}} & candidate[i]);
    end
  end

  assign last = |(choice & candidate_last);
  assign remaining = |(choice & candidate_remaining);
  assign offset_match = |(choice & candidate_offset);
  assign write_clear = |(choice & candidate_clear);

  // checks
  assign beat_pass = tag_is_open & offset_match & remaining & (tag_is_started | check_record_read);
  assign abort_live = tag_is_open & remaining & (tag_is_started | check_record_read);

  // cell allocation
  assign arrived_next = record.arrived + 7'd1;
  assign current_bank = record.current[9:8];
  assign next_bank = current_bank + 2'd1;
  assign next_index = flq_head[next_bank];

  assign next_record.cells = record.cells;
  assign next_record.current = {next_bank, next_index};
  assign next_record.arrived = arrived_next;

  // outcome
  assign beat_op = check_valid & ~check_abort;
  assign abort_first = check_valid & check_abort & ~check_fill;
  assign beat_drop = beat_op & ~beat_pass;
  assign write_go = write_clear & (check_fill | (beat_op & beat_pass));
  assign link_go = write_go & ~last;
  assign record_write = write_go & (beat_op | last);
  assign check_leave = beat_drop | (beat_op & write_go) | (abort_first & ~abort_live) | (check_fill & write_go & last);
  assign check_free = ~check_valid | check_leave;
  assign started_next = write_go & beat_op & ~tag_is_started;
  assign closed_next = (write_go & last) | (abort_first & abort_live);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      pop_tracker[b] = link_go & (next_bank == 2'(b));
      wr_issue[b] = write_go & (current_bank == 2'(b));
    end
  end

  // bypass of record updates, in decision order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= 2'b00;
    end else if (record_write) begin
      recent_valid <= {recent_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (record_write) begin
      recent_tag[1] <= recent_tag[0];
      recent_record[1] <= recent_record[0];
      recent_tag[0] <= check_tag;
      recent_record[0] <= next_record;
    end
  end

  // events and pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_valid <= 1'b0;
      done_valid <= 1'b0;
      abort_close_valid <= 1'b0;
      abort_ready <= 1'b0;
      drop_pulse <= 1'b0;
      beat_decided <= 1'b0;
      previous_started <= 1'b0;
      previous_closed <= 1'b0;
    end else begin
      started_valid <= started_next;
      done_valid <= write_go & last;
      abort_close_valid <= abort_first & abort_live;
      abort_ready <= abort_first;
      drop_pulse <= beat_drop;
      beat_decided <= beat_drop | (beat_op & write_go);
      previous_started <= started_valid;
      previous_closed <= done_valid | abort_close_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      event_tag <= check_tag;
    end
    previous_tag <= event_tag;
  end

  assign started_tag = event_tag;
  assign done_tag = event_tag;
  assign abort_close_tag = event_tag;

  // chain link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= link_go;
    end
  end

  always_ff @(posedge clk) begin
    if (link_go) begin
      link_address <= record.current[9:3];
      link_lane <= record.current[2:0];
      link_index <= next_index;
    end
  end

  assign cell_link_wen = link_valid;
  assign cell_link_waddr = link_address;
  assign cell_link_wdata = {8{link_index}};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      cell_link_wmask[8*j +: 8] = {8{link_lane == 3'(j)}};
    end
  end

  // write issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 4'd0;
    end else begin
      wr_valid <= wr_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (wr_issue[b]) begin
        wr_index[b] <= record.current[7:0];
      end
    end
  end

  assign write_load = |wr_issue;

  rob_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= check_fill ? POISON_CODE : check_code;
  end

endmodule
