module rob_admit
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic init_done,

  input  logic op_valid,
  output logic op_ready,
  input  logic [1:0] op_kind,
  input  logic [7:0] op_qp,
  input  logic [12:0] op_len,
  input  logic [2:0] op_code,
  input  logic [2:0] op_status,
  input  logic [31:0] op_data,
  input  logic armed,

  input  logic unlink_valid,
  output logic unlink_ready,
  input  logic [7:0] unlink_tag,
  input  logic [7:0] unlink_qp,
  input  logic [6:0] unlink_cells,
  output logic unlink_done,

  input  logic [1:0] held_valid,
  input  logic [1:0][7:0] held_qp,
  input  logic [1:0][6:0] held_cells,

  input  logic free_valid,
  input  logic [1:0] free_bank,

  input  logic pool_valid,
  input  logic [7:0] pool_tag,

  output logic grant_valid,
  output logic [7:0] grant_tag,
  output logic grant_head,
  output logic head_valid,
  output logic [7:0] head_tag,
  output logic unhead_valid,
  output logic [7:0] unhead_tag,

  input  logic [3:0][3:0] flq_count,
  input  logic [3:0][7:0] flq_head,
  input  logic [3:0][7:0] flq_next,
  input  logic [3:0] pop_tracker,
  output logic [3:0] pop_admit,

  output logic tag_rec_wen,
  output logic [6:0] tag_rec_waddr,
  output logic [63:0] tag_rec_wdata,
  output logic [63:0] tag_rec_wmask,

  output logic [10:0] free_cells,
  output logic [3:0][8:0] bank_free,

  output logic gnt_valid,
  input  logic gnt_ready,
  output logic [2:0] gnt_status,
  output logic [7:0] gnt_tag,
  output logic [7:0] gnt_qp,
  output logic [31:0] gnt_data
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_ALPHA_WRITE = 2'd1;
  localparam logic [1:0] OP_ALPHA_READ = 2'd2;
  localparam logic [1:0] OP_PASS = 2'd3;

  // response slots, output register included
  localparam int GRANT_DEPTH = 4;

  typedef struct packed {
    logic spare;
    logic busy;
    logic [7:0] tail;
    logic [7:0] head;
    logic [2:0] code;
    logic [10:0] occupancy;
  } qp_word_t;

  typedef struct packed {
    logic [2:0] status;
    logic [7:0] tag;
    logic [7:0] qp;
    logic [31:0] data;
  } response_t;

  // queue pair table initialization
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_address <= 7'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_done <= 1'b1;
      end
    end
  end

  // pipeline registers
  logic s1_valid;
  logic s1_unlink;
  logic [1:0] s1_kind;
  logic [7:0] s1_qp;
  logic [7:0] s1_reply_qp;
  logic [6:0] s1_cells;
  logic [12:0] s1_len;
  logic [7:0] s1_tag;
  logic [2:0] s1_code;
  logic [2:0] s1_status;
  logic [31:0] s1_data;
  logic s1_armed;
  logic s1_forward_word;

  logic s2_valid;
  logic s2_unlink;
  logic [1:0] s2_kind;
  logic [7:0] s2_qp;
  logic [7:0] s2_reply_qp;
  logic [6:0] s2_cells;
  logic [12:0] s2_len;
  logic [7:0] s2_tag;
  logic [2:0] s2_code;
  logic [2:0] s2_status;
  logic [31:0] s2_data;
  logic s2_armed;
  qp_word_t s2_word_read;
  logic [7:0] s2_link_read;
  logic s2_forward_word;
  logic s2_forward_link;

  qp_word_t s3_word;
  logic s3_link_valid;
  logic [7:0] s3_link_tag;
  logic [7:0] s3_link_next;

  logic granted_last;
  logic [10:0] free_count;
  logic [3:0][8:0] bank_count;
  logic [1:0] start_bank;
  logic [2:0] pending;

  // a read that would decide right after a grant waits, because the pool lags a cycle
  logic stall;
  logic advance;

  assign stall = s2_valid && !s2_unlink && s2_kind == OP_READ && granted_last;
  assign advance = !stall;

  // stage 0, unlink ahead of request ops
  logic take_unlink;
  logic take_op;
  logic accept;
  logic [7:0] in_qp;
  logic [6:0] in_cells;
  logic in_word_op;

  assign unlink_ready = init_done && advance;
  assign op_ready = init_done && advance && !unlink_valid && pending < 3'(GRANT_DEPTH);
  assign take_unlink = unlink_valid && unlink_ready;
  assign take_op = op_valid && op_ready;
  assign accept = take_unlink || take_op;

  always_comb begin
    in_qp = op_qp;
    in_cells = 7'((op_len + 13'd63) >> 6);
    in_word_op = op_kind != OP_PASS;
    if (take_unlink) begin
      in_qp = unlink_qp;
      in_cells = unlink_cells;
      in_word_op = 1'b1;
    end else if (op_kind == OP_ALPHA_WRITE || op_kind == OP_ALPHA_READ) begin
      in_qp = op_data[7:0];
    end
  end

  // queue pair and tag link tables
  logic qp_ren;
  logic [63:0] qp_rdata;
  logic qp_wen;
  logic [6:0] qp_waddr;
  logic [63:0] qp_wdata;
  logic [63:0] qp_wmask;
  logic link_wen;
  logic [6:0] link_waddr;
  logic [63:0] link_wdata;
  logic [63:0] link_wmask;
  logic [63:0] link_rdata;

  assign qp_ren = accept && in_word_op;

  rob_rf_128x64 u_qp_ram (
    .clk(clk),
    .ren(qp_ren),
    .raddr(in_qp[7:1]),
    .rdata(qp_rdata),
    .wen(qp_wen),
    .waddr(qp_waddr),
    .wdata(qp_wdata),
    .wmask(qp_wmask)
  );

  rob_rf_128x64 u_tag_link_ram (
    .clk(clk),
    .ren(take_unlink),
    .raddr({2'd0, unlink_tag[7:3]}),
    .rdata(link_rdata),
    .wen(link_wen),
    .waddr(link_waddr),
    .wdata(link_wdata),
    .wmask(link_wmask)
  );

  // stage 1, table data merged with the op two ahead
  qp_word_t s1_word;
  logic [7:0] s1_link;

  always_comb begin
    s1_word = s1_qp[0] ? qp_rdata[63:32] : qp_rdata[31:0];
    if (s1_forward_word) begin
      s1_word = s3_word;
    end
    s1_link = link_rdata[8 * s1_tag[2:0] +: 8];
    if (s3_link_valid && s3_link_tag == s1_tag) begin
      s1_link = s3_link_next;
    end
  end

  // stage 2, merge with the op one ahead
  qp_word_t word;
  logic [7:0] link;

  assign word = s2_forward_word ? s3_word : s2_word_read;
  assign link = s2_forward_link ? s3_link_next : s2_link_read;

  // Held cells of the queue pair are summed a stage early, off the decision
  // path. An unlink one op ahead counts with all its cells, because its
  // occupancy leaves the word before delivery reports it as held. Cells freed
  // in between still count, which can only defer.
  logic [8:0] s1_held;
  logic [8:0] s2_demand;
  logic [8:0] demand;

  always_comb begin
    s1_held = 9'd0;
    for (int i = 0; i < 2; i++) begin
      if (held_valid[i] && held_qp[i] == s1_qp) begin
        s1_held = s1_held + {2'b0, held_cells[i]};
      end
    end
    if (s2_valid && s2_unlink && s2_qp == s1_qp) begin
      s1_held = s1_held + {2'b0, s2_cells};
    end
  end

  assign demand = s2_demand;

  // thresholds of the five alpha codes, ready before the queue pair word
  logic [4:0][14:0] limit;
  logic [4:0] fits;
  logic threshold_ok;

  always_comb begin
    limit[0] = {6'd0, free_count[10:2]} - {6'd0, demand};
    limit[1] = {5'd0, free_count[10:1]} - {6'd0, demand};
    limit[2] = {4'd0, free_count} - {6'd0, demand};
    limit[3] = {3'd0, free_count, 1'b0} - {6'd0, demand};
    limit[4] = {2'd0, free_count, 2'b0} - {6'd0, demand};
    for (int c = 0; c < 5; c++) begin
      fits[c] = $signed({4'd0, word.occupancy}) <= $signed(limit[c]);
    end
    case (word.code)
      3'd0: threshold_ok = fits[0];
      3'd1: threshold_ok = fits[1];
      3'd2: threshold_ok = fits[2];
      3'd3: threshold_ok = fits[3];
      default: threshold_ok = fits[4];
    endcase
  end

  // share of each bank from the start bank
  logic [3:0][4:0] share;
  logic bank_ok;

  always_comb begin
    bank_ok = 1'b1;
    for (int b = 0; b < 4; b++) begin
      share[b] = s2_cells[6:2] + {4'd0, (2'(b) - start_bank) < s2_cells[1:0]};
      if ({4'd0, share[b]} > bank_count[b]) begin
        bank_ok = 1'b0;
      end
    end
  end

  // start bank queue, the tracker takes the head
  logic queue_ok;
  logic [7:0] head_index;

  assign queue_ok = flq_count[start_bank] > {3'd0, pop_tracker[start_bank]};
  assign head_index = pop_tracker[start_bank] ? flq_next[start_bank] : flq_head[start_bank];

  // decision
  logic decide;
  logic is_read;
  logic grant;
  logic [2:0] read_status;
  logic idle;

  assign decide = s2_valid && advance;
  assign is_read = !s2_unlink && s2_kind == OP_READ;

  always_comb begin
    if (!s2_armed) begin
      read_status = ST_DEFER_DISARMED;
    end else if (!pool_valid) begin
      read_status = ST_DEFER_TAG;
    end else if (!threshold_ok) begin
      read_status = ST_DEFER_THRESHOLD;
    end else if (!bank_ok) begin
      read_status = ST_DEFER_BANK;
    end else if (!queue_ok) begin
      read_status = ST_DEFER_QUEUE;
    end else begin
      read_status = ST_GRANT;
    end
  end

  assign grant = decide && is_read && s2_armed && pool_valid && threshold_ok && bank_ok && queue_ok;
  assign idle = word.tail == s2_tag;

  // new queue pair word
  qp_word_t word_next;
  logic word_write;

  always_comb begin
    word_next = word;
    word_write = 1'b0;
    if (s2_unlink) begin
      word_next.occupancy = word.occupancy - {4'd0, s2_cells};
      word_next.busy = !idle;
      if (!idle) begin
        word_next.head = link;
      end
      word_write = decide;
    end else if (s2_kind == OP_ALPHA_WRITE) begin
      word_next.code = s2_code;
      word_write = decide;
    end else if (grant) begin
      word_next.occupancy = word.occupancy + {4'd0, s2_cells};
      word_next.tail = pool_tag;
      word_next.busy = 1'b1;
      if (!word.busy) begin
        word_next.head = pool_tag;
      end
      word_write = 1'b1;
    end
  end

  // table writes, init first
  always_comb begin
    if (!init_done) begin
      qp_wen = 1'b1;
      qp_waddr = init_address;
      qp_wdata = {2{32'h0000_1000}};
      qp_wmask = {64{1'b1}};
    end else begin
      qp_wen = word_write;
      qp_waddr = s2_qp[7:1];
      qp_wdata = {2{word_next}};
      qp_wmask = s2_qp[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  assign link_wen = grant && word.busy;
  assign link_waddr = {2'd0, word.tail[7:3]};
  assign link_wdata = {8{pool_tag}};
  assign link_wmask = 64'hff << (8 * word.tail[2:0]);

  // tag record and events
  logic [31:0] record;

  assign record = {1'b0, start_bank, head_index, s2_len, s2_reply_qp};

  // The record is written a cycle after the grant, which takes the tracker's
  // late pop off the memory inputs. Its first reader is a beat or an abort of
  // the tag, which can follow only the grant's response on gnt_.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_rec_wen <= 1'b0;
    end else begin
      tag_rec_wen <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      tag_rec_waddr <= pool_tag[7:1];
      tag_rec_wdata <= {2{record}};
      tag_rec_wmask <= pool_tag[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  assign grant_valid = grant;
  assign grant_tag = pool_tag;
  assign grant_head = !word.busy;
  assign pop_admit = grant ? 4'b0001 << start_bank : 4'b0000;

  assign unlink_done = decide && s2_unlink;
  assign unhead_valid = decide && s2_unlink;
  assign unhead_tag = s2_tag;
  assign head_valid = decide && s2_unlink && !idle;
  assign head_tag = link;

  // pipeline advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_link_valid <= 1'b0;
      granted_last <= 1'b0;
    end else begin
      granted_last <= grant;
      if (advance) begin
        s1_valid <= accept;
        s2_valid <= s1_valid;
        s3_link_valid <= link_wen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_unlink <= take_unlink;
      s1_kind <= op_kind;
      s1_qp <= in_qp;
      s1_reply_qp <= op_qp;
      s1_cells <= in_cells;
      s1_len <= op_len;
      s1_tag <= unlink_tag;
      s1_code <= op_code;
      s1_status <= op_status;
      s1_data <= op_data;
      s1_armed <= armed;
      s1_forward_word <= s2_valid && (s2_unlink || s2_kind != OP_PASS) && s2_qp == in_qp;

      s2_unlink <= s1_unlink;
      s2_kind <= s1_kind;
      s2_qp <= s1_qp;
      s2_reply_qp <= s1_reply_qp;
      s2_cells <= s1_cells;
      s2_demand <= s1_held + {2'b0, s1_cells};
      s2_len <= s1_len;
      s2_tag <= s1_tag;
      s2_code <= s1_code;
      s2_status <= s1_status;
      s2_data <= s1_data;
      s2_armed <= s1_armed;
      s2_word_read <= s1_word;
      s2_link_read <= s1_link;
      s2_forward_word <= s2_valid && (s2_unlink || s2_kind != OP_PASS) && s2_qp == s1_qp;
      s2_forward_link <= link_wen && word.tail == s1_tag;

      s3_word <= word_next;
      s3_link_tag <= word.tail;
      s3_link_next <= pool_tag;
    end
  end

  // free counts, start bank
  logic [10:0] free_plus;

  assign free_plus = free_count + {10'd0, free_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 11'(CELLS);
      bank_count <= {4{9'(BANK_CELLS)}};
      start_bank <= 2'd0;
    end else begin
      free_count <= grant ? free_plus - {4'd0, s2_cells} : free_plus;
      for (int b = 0; b < 4; b++) begin
        bank_count[b] <= bank_count[b] + {8'd0, free_valid && free_bank == 2'(b)} - (grant ? {4'd0, share[b]} : 9'd0);
      end
      if (grant) begin
        start_bank <= start_bank + s2_cells[1:0];
      end
    end
  end

  assign free_cells = free_count;
  assign bank_free = bank_count;

  // response of a request op
  response_t response;
  logic push;

  always_comb begin
    response.status = ST_ACK;
    response.tag = 8'd0;
    response.qp = s2_reply_qp;
    response.data = 32'd0;
    case (s2_kind)
      OP_READ: begin
        response.status = read_status;
        if (grant) begin
          response.tag = pool_tag;
        end
      end
      OP_ALPHA_READ: begin
        response.data = {5'd0, word.occupancy, 7'd0, word.busy, 5'd0, word.code};
      end
      OP_PASS: begin
        response.status = s2_status;
        response.data = s2_data;
      end
      default: begin
        response.status = ST_ACK;
      end
    endcase
  end

  assign push = decide && !s2_unlink;

  // grant channel, every op entered holds a slot until its response leaves
  // The slots are a packed array, so that synthesis keeps each entry as a
  // register of its own: as an unpacked array it was taken for a memory and
  // kept as two words of two entries each, whose registers no longer match
  // the entries (sign-off's rtl check, run top_route_4).
  response_t [GRANT_DEPTH-1:0] slot;
  logic [GRANT_DEPTH-1:0] slot_valid;
  logic pop;
  logic [GRANT_DEPTH-1:0] shifted_valid;
  logic [GRANT_DEPTH-1:0] write_slot;

  assign pop = slot_valid[0] && gnt_ready;
  assign shifted_valid = pop ? slot_valid >> 1 : slot_valid;
  assign write_slot = push ? ~shifted_valid & {shifted_valid[GRANT_DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      pending <= 3'd0;
    end else begin
      slot_valid <= shifted_valid | write_slot;
      pending <= pending + {2'd0, take_op} - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < GRANT_DEPTH - 1; i++) begin
      if (write_slot[i]) begin
        slot[i] <= response;
      end else if (pop) begin
        slot[i] <= slot[i+1];
      end
    end
    if (write_slot[GRANT_DEPTH-1]) begin
      slot[GRANT_DEPTH-1] <= response;
    end
  end

  // low from the first reset cycle on, as the flop clears only at its end
  assign gnt_valid = slot_valid[0] && rst_n;
  assign gnt_status = slot[0].status;
  assign gnt_tag = slot[0].tag;
  assign gnt_qp = slot[0].qp;
  assign gnt_data = slot[0].data;

endmodule
