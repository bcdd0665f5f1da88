module rob_config
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,

  input  logic req_valid,
  output logic req_ready,
  input  logic [1:0] req_kind,
  input  logic [7:0] req_qp,
  input  logic [12:0] req_len,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_data,

  output logic op_valid,
  input  logic op_ready,
  output logic [1:0] op_kind,
  output logic [7:0] op_qp,
  output logic [12:0] op_len,
  output logic [2:0] op_code,
  output logic [2:0] op_status,
  output logic [31:0] op_data,

  output logic armed,

  output logic abort_valid,
  input  logic abort_ready,
  output logic [7:0] abort_tag,

  output logic release_valid,
  input  logic beat_taken,
  input  logic beat_decided,
  output logic [7:0] release_tag,

  output logic inject_valid,
  output logic [2:0] inject_word,
  output logic [6:0] inject_bit,
  output logic inject_double,
  input  logic inject_armed,

  output logic [7:0] status_tag,
  input  logic [6:0] status_flags,

  input  logic [10:0] free_cells,
  input  logic [3:0][8:0] bank_free,

  input  logic drop_pulse,
  input  logic corrected_pulse,
  input  logic uncorrectable_pulse,
  input  logic [3:0] bank_overflow
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_ALPHA_WRITE = 2'd1;
  localparam logic [1:0] OP_ALPHA_READ = 2'd2;
  localparam logic [1:0] OP_PASS = 2'd3;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] qp;
    logic [12:0] len;
    logic [11:0] addr;
    logic [31:0] data;
  } request_t;

  // request port register and skid entry
  request_t entry [2];
  logic [1:0] entry_valid;
  logic push;
  logic pop;
  logic [1:0] shifted_valid;
  logic [1:0] write_entry;
  request_t incoming;
  logic accepting;

  assign incoming = '{kind: req_kind, qp: req_qp, len: req_len, addr: req_addr, data: req_data};
  assign push = req_valid && accepting;
  assign pop = op_valid && op_ready;
  assign shifted_valid = pop ? entry_valid >> 1 : entry_valid;
  assign write_entry = push ? ~shifted_valid & {shifted_valid[0], 1'b1} : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      accepting <= 1'b0;
    end else begin
      entry_valid <= shifted_valid | write_entry;
      accepting <= init_done && !(shifted_valid[1] || (shifted_valid[0] && push));
    end
  end

  // reset is synchronous, so the flop alone would still be high in the first reset cycle
  assign req_ready = accepting && rst_n;

  always_ff @(posedge clk) begin
    if (write_entry[0]) begin
      entry[0] <= incoming;
    end else if (pop) begin
      entry[0] <= entry[1];
    end
    if (write_entry[1]) begin
      entry[1] <= incoming;
    end
  end

  // decode of the head request
  request_t head;
  logic head_valid;

  assign head = entry[0];
  assign head_valid = entry_valid[0];

  logic is_read;
  logic is_write;
  logic is_config_read;
  logic length_bad;
  logic map_alpha;
  logic map_abort;
  logic map_release;
  logic map_free;
  logic map_bank;
  logic map_dropped;
  logic map_corrected;
  logic map_uncorrectable;
  logic map_overflow;
  logic map_inject;
  logic map_ctrl;
  logic mapped;
  logic reject;

  assign is_read = head.kind == KIND_READ;
  assign is_write = head.kind == KIND_CONFIG_WRITE;
  assign is_config_read = head.kind == KIND_CONFIG_READ;
  assign length_bad = head.len == 13'd0 || head.len > 13'(MAX_LEN);

  assign map_alpha = head.addr[11:8] == ADDR_QP_ALPHA[11:8];
  assign map_abort = head.addr[11:8] == ADDR_TAG_ABORT[11:8];
  assign map_release = head.addr[11:8] == ADDR_TAG_RELEASE[11:8];
  assign map_free = head.addr == ADDR_FREE_CELLS;
  assign map_bank = head.addr >= ADDR_BANK_FREE && head.addr <= ADDR_BANK_FREE + 12'd3;
  assign map_dropped = head.addr == ADDR_DROPPED;
  assign map_corrected = head.addr == ADDR_CORRECTED;
  assign map_uncorrectable = head.addr == ADDR_UNCORRECTABLE;
  assign map_overflow = head.addr == ADDR_OVERFLOW;
  assign map_inject = head.addr == ADDR_INJECT;
  assign map_ctrl = head.addr == ADDR_CTRL;
  assign mapped = map_alpha || map_abort || map_release || map_free || map_bank || map_dropped
                  || map_corrected || map_uncorrectable || map_overflow || map_inject || map_ctrl;

  always_comb begin
    reject = 1'b0;
    if (is_read) begin
      reject = length_bad;
    end else if (is_write) begin
      reject = !mapped || map_free || map_bank || (map_alpha && head.data[2:0] > 3'd4)
               || (map_inject && head.data[9:3] > 7'd71);
    end else if (is_config_read) begin
      reject = !mapped;
    end else begin
      reject = 1'b1;
    end
  end

  // writes that act on another unit first
  logic abort_write;
  logic release_write;
  logic inject_write;
  logic slow_read;
  logic needs_step;
  logic step_done;

  assign abort_write = is_write && map_abort;
  assign release_write = is_write && map_release;
  assign inject_write = is_write && map_inject && !reject;

  // register reads wait a cycle, so the tag status of the head is valid
  assign slow_read = is_config_read && mapped && !map_alpha;
  assign needs_step = abort_write || release_write || inject_write || slow_read;

  assign abort_valid = head_valid && abort_write && !step_done;
  assign abort_tag = head.addr[7:0];
  assign status_tag = head.addr[7:0];

  // A release waits until every beat taken on rsp_ before it has been decided
  // by the tracker. Otherwise a late beat of the aborted read, still in the
  // skid buffer, could meet the next grant of the tag and be accepted.
  logic [4:0] beats_in_flight;
  logic [4:0] beats_in_flight_next;
  logic [4:0] release_drain;
  logic release_counting;

  assign beats_in_flight_next = beats_in_flight + {4'd0, beat_taken} - {4'd0, beat_decided};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_in_flight <= 5'd0;
    end else begin
      beats_in_flight <= beats_in_flight_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_done <= 1'b0;
      release_valid <= 1'b0;
      inject_valid <= 1'b0;
      release_counting <= 1'b0;
      release_drain <= 5'd0;
    end else begin
      release_valid <= 1'b0;
      inject_valid <= 1'b0;
      if (pop) begin
        step_done <= 1'b0;
      end else if (head_valid && needs_step && !step_done) begin
        if (abort_write) begin
          step_done <= abort_ready;
        end else if (release_write && !release_counting) begin
          release_counting <= 1'b1;
          release_drain <= beats_in_flight_next;
        end else if (release_write) begin
          if (release_drain == 5'd0) begin
            release_counting <= 1'b0;
            step_done <= 1'b1;
            release_valid <= 1'b1;
          end else begin
            release_drain <= release_drain - {4'd0, beat_decided};
          end
        end else begin
          step_done <= 1'b1;
          release_valid <= release_write;
          inject_valid <= inject_write;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && needs_step && !step_done) begin
      release_tag <= head.addr[7:0];
      inject_word <= head.data[2:0];
      inject_bit <= head.data[9:3];
      inject_double <= head.data[16];
    end
  end

  // counters and sticky overflow
  logic [15:0] dropped;
  logic [15:0] corrected;
  logic [15:0] uncorrectable;
  logic [3:0] overflow;
  logic [3:0] overflow_last;
  logic local_write;

  assign local_write = pop && is_write && !reject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
      corrected <= 16'd0;
      uncorrectable <= 16'd0;
      overflow <= 4'd0;
      overflow_last <= 4'd0;
      armed <= 1'b0;
    end else begin
      if (local_write && map_dropped) begin
        dropped <= 16'd0;
      end else if (drop_pulse && dropped != 16'hffff) begin
        dropped <= dropped + 16'd1;
      end

      if (local_write && map_corrected) begin
        corrected <= 16'd0;
      end else if (corrected_pulse && corrected != 16'hffff) begin
        corrected <= corrected + 16'd1;
      end

      if (local_write && map_uncorrectable) begin
        uncorrectable <= 16'd0;
      end else if (uncorrectable_pulse && uncorrectable != 16'hffff) begin
        uncorrectable <= uncorrectable + 16'd1;
      end

      // the bank flag is sticky, so only its rising edge sets the copy
      overflow_last <= bank_overflow;
      if (local_write && map_overflow) begin
        overflow <= (overflow | (bank_overflow & ~overflow_last)) & ~head.data[3:0];
      end else begin
        overflow <= overflow | (bank_overflow & ~overflow_last);
      end

      if (local_write && map_ctrl) begin
        armed <= head.data[0];
      end
    end
  end

  // read-back snapshot
  logic [31:0] read_data;
  logic [1:0] bank_select;

  assign bank_select = 2'(head.addr[2:0] - 3'd1);

  always_comb begin
    read_data = 32'd0;
    if (map_abort || map_release) begin
      read_data = {25'd0, status_flags};
    end else if (map_free) begin
      read_data = {21'd0, free_cells};
    end else if (map_bank) begin
      read_data = {23'd0, bank_free[bank_select]};
    end else if (map_dropped) begin
      read_data = {16'd0, dropped};
    end else if (map_corrected) begin
      read_data = {16'd0, corrected};
    end else if (map_uncorrectable) begin
      read_data = {16'd0, uncorrectable};
    end else if (map_overflow) begin
      read_data = {28'd0, overflow};
    end else if (map_inject) begin
      read_data = {inject_armed, 31'd0};
    end else if (map_ctrl) begin
      read_data = {31'd0, armed};
    end
  end

  // op to admission
  assign op_valid = head_valid && (!needs_step || step_done);
  assign op_qp = head.qp;
  assign op_len = head.len;
  assign op_code = head.data[2:0];

  always_comb begin
    op_kind = OP_PASS;
    op_status = ST_ACK;
    op_data = 32'd0;
    if (reject) begin
      op_status = ST_REJECT;
    end else if (is_read) begin
      op_kind = OP_READ;
    end else if (map_alpha) begin
      op_kind = is_write ? OP_ALPHA_WRITE : OP_ALPHA_READ;
      op_data = {24'd0, head.addr[7:0]};
    end else if (is_config_read) begin
      op_data = read_data;
    end
  end

endmodule
