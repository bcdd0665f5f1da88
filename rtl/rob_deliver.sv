module rob_deliver
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic pick_valid,
  output logic pick_ready,
  input  logic [7:0] pick_tag,

  output logic unlink_valid,
  input  logic unlink_ready,
  output logic [7:0] unlink_tag,
  output logic [7:0] unlink_qp,
  output logic [6:0] unlink_cells,
  input  logic unlink_done,

  output logic [1:0] held_valid,
  output logic [1:0][7:0] held_qp,
  output logic [1:0][6:0] held_cells,

  output logic deliver_rec_ren,
  output logic [6:0] deliver_rec_raddr,
  input  logic [63:0] tag_rec_rdata,

  output logic cell_link_ren,
  output logic [6:0] cell_link_raddr,
  input  logic [63:0] cell_link_rdata,

  output logic [BANKS-1:0] rd_valid,
  output logic [BANKS-1:0][7:0] rd_index,
  output logic [BANKS-1:0] read_bank,

  output logic free_valid,
  output logic [1:0] free_bank,

  output logic issue_valid,
  output logic [1:0] issue_bank,
  output logic [7:0] issue_tag,
  output logic [7:0] issue_qp,
  output logic [11:0] issue_offset,
  output logic issue_last,
  output logic [6:0] issue_bytes,

  input  logic egress_credit
);

  // two read slots, used in pick order
  logic [1:0] slot_valid;
  logic [1:0][7:0] slot_tag;
  logic [1:0] slot_ready;
  logic [1:0][7:0] slot_qp;
  logic [1:0][6:0] slot_cells;
  logic [1:0][6:0] slot_last_bytes;
  logic [1:0][9:0] slot_head;
  logic [1:0][2:0] slot_sequence;
  logic [1:0] slot_unlink_sent;
  logic [1:0] slot_walked;
  logic [1:0][6:0] slot_remaining;

  logic pick_slot;
  logic unlink_slot;
  logic [2:0] pick_sequence;
  logic [2:0] done_sequence;
  logic [1:0] done_match;
  logic walk_slot;

  logic pick_fire;
  logic capture_valid;
  logic capture_slot;
  logic capture_half;
  // bit 31 of a record half is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] record;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [12:0] record_len;
  logic [6:0] record_cells;
  logic [6:0] record_last_bytes;

  logic unlink_fire;

  logic [6:0] walk_count;
  logic [1:0] walk_bank;
  logic [2:0] walk_byte;
  logic [3:0] credit;
  logic issue_now;
  logic walk_first;
  logic walk_last;
  logic [1:0] next_bank;
  logic [7:0] link_index;
  logic [7:0] next_index;
  logic [1:0] release_slot;
  logic issue_slot;

  // pick and record read
  // A pick reads its record in the pick cycle. The tracker leaves the shared
  // port to it, so records come back in pick order.
  assign pick_ready = !slot_valid[pick_slot];
  assign pick_fire = pick_valid && pick_ready;
  assign deliver_rec_ren = pick_fire;
  assign deliver_rec_raddr = pick_tag[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_slot <= 1'b0;
      capture_half <= 1'b0;
    end else begin
      capture_valid <= pick_fire;
      capture_slot <= pick_slot;
      capture_half <= pick_tag[0];
    end
  end

  // record fields
  always_comb begin
    if (capture_half) begin
      record = tag_rec_rdata[63:32];
    end else begin
      record = tag_rec_rdata[31:0];
    end
  end

  assign record_len = record[20:8];
  assign record_cells = record_len[12:6] + 7'(|record_len[5:0]);

  always_comb begin
    if (record_len[5:0] == 6'd0) begin
      record_last_bytes = 7'd64;
    end else begin
      record_last_bytes = {1'b0, record_len[5:0]};
    end
  end

  // unlink in pick order
  assign unlink_valid = slot_valid[unlink_slot] && slot_ready[unlink_slot] && !slot_unlink_sent[unlink_slot];
  assign unlink_tag = slot_tag[unlink_slot];
  assign unlink_qp = slot_qp[unlink_slot];
  assign unlink_cells = slot_cells[unlink_slot];
  assign unlink_fire = unlink_valid && unlink_ready;

  // walk and issue
  // Issue depends on registers only, so read_bank is early for the tracker's
  // write hold.
  assign walk_first = walk_count == 7'd0;
  assign walk_last = walk_count + 7'd1 == slot_cells[walk_slot];
  assign issue_now = slot_valid[walk_slot] && slot_ready[walk_slot] && !slot_walked[walk_slot] && credit != 4'd0;
  assign link_index = cell_link_rdata[8*walk_byte +: 8];

  always_comb begin
    if (walk_first) begin
      next_bank = slot_head[walk_slot][9:8];
      next_index = slot_head[walk_slot][7:0];
    end else begin
      next_bank = walk_bank;
      next_index = link_index;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_bank[b] = issue_now && next_bank == 2'(b);
    end
  end

  assign cell_link_ren = issue_now && !walk_last;
  assign cell_link_raddr = {next_bank, next_index[7:3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_slot <= 1'b0;
      walk_count <= 7'd0;
      walk_bank <= 2'd0;
      walk_byte <= 3'd0;
    end else if (issue_now) begin
      walk_bank <= next_bank + 2'd1;
      walk_byte <= next_index[2:0];
      if (walk_last) begin
        walk_count <= 7'd0;
        walk_slot <= !walk_slot;
      end else begin
        walk_count <= walk_count + 7'd1;
      end
    end
  end

  // egress credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(EGRESS_DEPTH);
    end else begin
      credit <= credit - 4'(issue_now) + 4'(egress_credit);
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= '0;
      issue_valid <= 1'b0;
      issue_slot <= 1'b0;
    end else begin
      rd_valid <= read_bank;
      issue_valid <= issue_now;
      if (issue_now) begin
        issue_slot <= walk_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_bank[b]) begin
        rd_index[b] <= next_index;
      end
    end
    if (issue_now) begin
      issue_bank <= next_bank;
      issue_tag <= slot_tag[walk_slot];
      issue_qp <= slot_qp[walk_slot];
      issue_offset <= {walk_count[5:0], 6'd0};
      issue_last <= walk_last;
      if (walk_last) begin
        issue_bytes <= slot_last_bytes[walk_slot];
      end else begin
        issue_bytes <= 7'd64;
      end
    end
  end

  assign free_valid = issue_valid;
  assign free_bank = issue_bank;

  // slot release
  // A slot is given back once its last cell is loaded and its unlink is
  // sent, without waiting for the unlink to finish, so short reads follow
  // each other closely. Its held count still covers the cell in the issue
  // register, and a new record reaches the slot two cycles after the
  // release at the earliest, after that count has reached zero.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      release_slot[i] = slot_valid[i]
        && (slot_unlink_sent[i] || (unlink_fire && unlink_slot == 1'(i)))
        && (slot_walked[i] || (issue_now && walk_last && walk_slot == 1'(i)));
    end
  end

  // unlink completion
  // Unlinks finish in the order they were sent. Each read carries a pick
  // sequence number, and a completion whose read has already left its slot
  // is ignored, since all of that read's cells are issued by then.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      done_match[i] = unlink_done && slot_valid[i] && slot_sequence[i] == done_sequence;
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_ready <= '0;
      slot_unlink_sent <= '0;
      slot_walked <= '0;
      held_valid <= '0;
      pick_slot <= 1'b0;
      unlink_slot <= 1'b0;
      pick_sequence <= 3'd0;
      done_sequence <= 3'd0;
    end else begin
      if (pick_fire) begin
        pick_slot <= !pick_slot;
        pick_sequence <= pick_sequence + 3'd1;
      end
      if (unlink_fire) begin
        unlink_slot <= !unlink_slot;
      end
      if (unlink_done) begin
        done_sequence <= done_sequence + 3'd1;
      end

      for (int i = 0; i < 2; i++) begin
        if (pick_fire && pick_slot == 1'(i)) begin
          slot_valid[i] <= 1'b1;
        end
        if (capture_valid && capture_slot == 1'(i)) begin
          slot_ready[i] <= 1'b1;
          held_valid[i] <= 1'b0;
        end
        if (unlink_fire && unlink_slot == 1'(i)) begin
          slot_unlink_sent[i] <= 1'b1;
        end
        if (done_match[i]) begin
          held_valid[i] <= 1'b1;
        end
        if (issue_now && walk_last && walk_slot == 1'(i)) begin
          slot_walked[i] <= 1'b1;
        end
        if (release_slot[i]) begin
          slot_valid[i] <= 1'b0;
          slot_ready[i] <= 1'b0;
          slot_unlink_sent[i] <= 1'b0;
          slot_walked[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (pick_fire && pick_slot == 1'(i)) begin
        slot_tag[i] <= pick_tag;
        slot_sequence[i] <= pick_sequence;
      end
      if (capture_valid && capture_slot == 1'(i)) begin
        slot_qp[i] <= record[7:0];
        slot_head[i] <= record[30:21];
        slot_cells[i] <= record_cells;
        slot_last_bytes[i] <= record_last_bytes;
      end
    end
  end

  // cells not yet read, counted down in the cycle admission sees the free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_remaining <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (capture_valid && capture_slot == 1'(i)) begin
          slot_remaining[i] <= record_cells;
        end else if (issue_valid && issue_slot == 1'(i)) begin
          slot_remaining[i] <= slot_remaining[i] - 7'd1;
        end
      end
    end
  end

  assign held_qp = slot_qp;
  assign held_cells = slot_remaining;

endmodule
