module rob_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // response status codes
  localparam int GRANT = 0;
  localparam int DEFER_THRESHOLD = 1;
  localparam int DEFER_BANK = 2;
  localparam int DEFER_TAG = 3;
  localparam int DEFER_QUEUE = 4;
  localparam int DEFER_DISARMED = 5;
  localparam int REJECT = 6;
  localparam int ACK = 7;

  // request kinds
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int KIND_CONFIG_READ = 2;

  // register addresses
  localparam int ADDR_ALPHA = 'h000;
  localparam int ADDR_ABORT = 'h100;
  localparam int ADDR_RELEASE = 'h200;
  localparam int ADDR_FREE = 'h300;
  localparam int ADDR_BANK_FREE = 'h301;
  localparam int ADDR_DROPPED = 'h310;
  localparam int ADDR_CORRECTED = 'h311;
  localparam int ADDR_UNCORRECTABLE = 'h312;
  localparam int ADDR_OVERFLOW = 'h313;
  localparam int ADDR_INJECT = 'h320;
  localparam int ADDR_CTRL = 'h330;

  // bench view of a tag
  localparam int TAG_FREE = 0;
  localparam int TAG_LIVE = 1;
  localparam int TAG_HELD = 2;

  // request origins
  localparam int FROM_TEST = 0;
  localparam int FROM_TRAFFIC = 1;
  localparam int FROM_ENGINE = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_kind = '0;
  logic [7:0]   req_qp = '0;
  logic [12:0]  req_len = '0;
  logic [11:0]  req_addr = '0;
  logic [31:0]  req_data = '0;
  logic         gnt_valid;
  logic         gnt_ready = 1'b1;
  logic [2:0]   gnt_status;
  logic [7:0]   gnt_tag;
  logic [7:0]   gnt_qp;
  logic [31:0]  gnt_data;
  logic         rsp_valid = 1'b0;
  logic         rsp_ready;
  logic [7:0]   rsp_tag = '0;
  logic [11:0]  rsp_offset = '0;
  logic [511:0] rsp_data = '0;
  logic         dlv_valid;
  logic         dlv_ready = 1'b1;
  logic [7:0]   dlv_tag;
  logic [7:0]   dlv_qp;
  logic [11:0]  dlv_offset;
  logic         dlv_last;
  logic [6:0]   dlv_bytes;
  logic         dlv_error;
  logic [511:0] dlv_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rob_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_kind   (req_kind),
    .req_qp     (req_qp),
    .req_len    (req_len),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .gnt_valid  (gnt_valid),
    .gnt_ready  (gnt_ready),
    .gnt_status (gnt_status),
    .gnt_tag    (gnt_tag),
    .gnt_qp     (gnt_qp),
    .gnt_data   (gnt_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_tag    (rsp_tag),
    .rsp_offset (rsp_offset),
    .rsp_data   (rsp_data),
    .dlv_valid  (dlv_valid),
    .dlv_ready  (dlv_ready),
    .dlv_tag    (dlv_tag),
    .dlv_qp     (dlv_qp),
    .dlv_offset (dlv_offset),
    .dlv_last   (dlv_last),
    .dlv_bytes  (dlv_bytes),
    .dlv_error  (dlv_error),
    .dlv_data   (dlv_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  longint cycle = 0;
  int errors = 0;
  string first_error = "";
  string test_name = "workload";

  function automatic void fail(string reason);
    errors++;
    if (errors == 1) begin
      first_error = reason;
    end
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, reason);
    end
    if (errors >= 10) begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
      $finish;
    end
  endfunction

  // random numbers, own generator so that runs repeat exactly
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // beat data
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x ^= x >> 16;
    x *= 32'h7feb352d;
    x ^= x >> 15;
    x *= 32'h846ca68b;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [511:0] beat_data(int serial, int beat, int salt);
    logic [511:0] data;
    logic [31:0] seed;
    seed = mix(32'(serial) * 32'h9e3779b9 ^ 32'(salt) * 32'h5bd1e995 ^ 32'h1f2e3d4c);
    for (int i = 0; i < 16; i++) begin
      data[32*i +: 32] = mix(seed ^ 32'(beat) * 32'h01000193 ^ 32'(i) * 32'h27d4eb2f);
    end
    return data;
  endfunction

  function automatic int cells_of(int length);
    return (length + 63) / 64;
  endfunction

  function automatic int bank_share(int start, int cells, int bank);
    int share;
    share = cells / 4;
    if (((bank - start + 4) % 4) < cells % 4) begin
      share++;
    end
    return share;
  endfunction

  // requests
  typedef struct {
    int id;
    int kind;
    int qp;
    int len;
    int addr;
    int data;
    int origin;
  } request_t;

  request_t request_queue[$];
  request_t response_queue[$];
  int request_count = 0;
  int result_status[int];
  int result_tag[int];
  int result_data[int];

  // beats
  typedef struct {
    int tag;
    int offset;
    int serial;
    int salt;
  } beat_t;

  beat_t beat_queue[$];
  beat_t beat_now;

  // tags and reads
  int tag_state[256];
  int tag_serial[256];
  int tag_previous_serial[256];
  int tag_qp[256];
  int tag_len[256];
  int tag_cells[256];
  int tag_bank[256];
  int tag_arrived[256];
  int tag_next_beat[256];
  bit tag_closed[256];
  bit tag_stopped[256];
  bit tag_abort_sent[256];
  bit tag_abort_acked[256];
  bit tag_released[256];
  bit tag_release_sent[256];
  int tag_poison_from[256];
  int tag_delivered[256];
  int tag_late[256];
  int injected[int];
  int qp_order[256][$];
  bit tag_used[256];
  logic [39:0] model_reads[256][$];
  bit model_check = 1'b0;
  int active_tags[$];
  int release_wait[$];
  int read_serial = 1;
  int current_delivery = -1;

  // block state as the bench sees it
  int free_model = 1024;
  int bank_free_model[4];
  int start_bank_model = 0;
  bit armed_model = 1'b0;
  int alpha_model[256];
  int expected_dropped = 0;
  int expected_corrected = 0;
  int expected_uncorrectable = 0;
  bit inject_armed_model = 1'b0;
  bit inject_in_flight = 1'b0;
  int inject_word_model = 0;
  int inject_bit_model = 0;
  bit inject_double_model = 1'b0;
  int grants = 0;
  int deliveries = 0;
  int forgotten = 0;

  // checking modes
  bit exact_admission = 1'b0;
  bit allow_queue_defer = 1'b0;
  bit exact_registers = 1'b0;

  // traffic and transport engine
  bit traffic_on = 1'b0;
  int traffic_qps[$];
  int traffic_min_len = 64;
  int traffic_max_len = 4096;
  int traffic_per_qp = 8;
  int traffic_depth = 1;
  int traffic_inflight[256];
  int traffic_retry[256][$];
  longint traffic_retry_at[256];
  bit auto_beats = 1'b0;
  int beat_window = 4;
  bit beat_round_robin = 1'b0;
  int beat_pointer = 0;
  int beat_gap_pct = 0;
  int bad_beat_pct = 0;
  int abort_per_mille = 0;
  int request_gap_pct = 0;
  int dlv_ready_pct = 100;
  int gnt_ready_pct = 100;

  // measurement
  bit measuring = 1'b0;
  longint measure_cycles = 0;
  longint measure_both = 0;
  longint measure_in = 0;
  longint measure_out = 0;

  // reset tracking
  bit reset_window = 1'b1;
  bit reset_rise_seen = 1'b0;
  int reset_since_fall = 0;
  int reset_since_rise = 0;
  int reset_low_run = 0;
  int reset_count = 0;
  int since_reset_end = 0;
  bit req_ready_seen = 1'b0;
  longint req_ready_first = 0;
  bit reset_end_beat = 1'b0;
  bit reset_end_request = 1'b0;

  // transfer times for directed cases
  int beats_taken_count = 0;
  longint request_cycle[int];
  longint dlv_open_at = -1;

  // write holds and the bank reads that cause them, with dlv_ready held high
  bit hold_watch = 1'b0;
  int hold_bank = 0;
  int hold_low[$];
  bit bank_read_at[int];

  // beats taken on rsp_ while watching, and the beat that waits in each low cycle
  bit hold_first_beat[$];
  int hold_done_reads[$];
  int hold_waiting[$];
  string first_miss_text;
  bit hold_idle_before = 1'b0;

  // dlv_ready rises this many cycles after a release is taken on req_, so that with no beat in
  // flight a waiting last beat leaves in the cycle in which the release takes effect
  int release_delay = 2;

  // transfer times of a watched chain of reads
  bit chain_watch = 1'b0;
  longint chain_cycles[$];
  longint chain_last_cycles[$];
  longint chain_beat_cycles[$];

  // held outputs
  bit gnt_stalled = 1'b0;
  logic [50:0] gnt_held;
  bit dlv_stalled = 1'b0;
  logic [552:0] dlv_held;

  function automatic void clear_model();
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_LIVE) begin
        forgotten++;
      end
      tag_state[t] = TAG_FREE;
      tag_used[t] = 1'b0;
      tag_stopped[t] = 1'b0;
      tag_late[t] = 0;
      qp_order[t].delete();
      alpha_model[t] = 2;
      traffic_inflight[t] = 0;
      traffic_retry[t].delete();
      traffic_retry_at[t] = 0;
    end
    for (int b = 0; b < 4; b++) begin
      bank_free_model[b] = 256;
    end
    active_tags.delete();
    release_wait.delete();
    response_queue.delete();
    foreach (request_queue[i]) begin
      if (request_queue[i].origin == FROM_TRAFFIC) begin
        traffic_inflight[request_queue[i].qp]++;
      end
    end
    free_model = 1024;
    start_bank_model = 0;
    armed_model = 1'b0;
    expected_dropped = 0;
    expected_corrected = 0;
    expected_uncorrectable = 0;
    inject_armed_model = 1'b0;
    inject_in_flight = 1'b0;
    current_delivery = -1;
  endfunction

  // occupancy and tag pool as the bench sees them
  function automatic int qp_cells(int qp);
    int total;
    total = 0;
    for (int i = 0; i < qp_order[qp].size(); i++) begin
      total += tag_cells[qp_order[qp][i]] - tag_delivered[qp_order[qp][i]];
    end
    return total;
  endfunction

  function automatic int lowest_free_tag();
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_FREE) begin
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int admission_expect(int qp, int length, output int tag);
    int cells;
    cells = cells_of(length);
    tag = 0;
    if (length == 0 || length > 4096) begin
      return REJECT;
    end
    if (!armed_model) begin
      return DEFER_DISARMED;
    end
    tag = lowest_free_tag();
    if (tag < 0) begin
      tag = 0;
      return DEFER_TAG;
    end
    if (4 * (qp_cells(qp) + cells) > (free_model << alpha_model[qp])) begin
      return DEFER_THRESHOLD;
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_share(start_bank_model, cells, b) > bank_free_model[b]) begin
        return DEFER_BANK;
      end
    end
    return GRANT;
  endfunction

  function automatic bit read_complete(int tag);
    return tag_arrived[tag] == tag_cells[tag] || tag_abort_sent[tag];
  endfunction

  // a complete read that is oldest in its QP and not yet delivered
  function automatic bit delivery_due();
    for (int qp = 0; qp < 256; qp++) begin
      if (qp_order[qp].size() > 0 && read_complete(qp_order[qp][0]) && (tag_abort_acked[qp_order[qp][0]] || !tag_abort_sent[qp_order[qp][0]])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int tag_flags_expect(int tag, output int mask);
    int value;
    int qp;
    mask = 'h7f;
    value = 0;
    qp = tag_qp[tag];
    if (tag_state[tag] == TAG_FREE) begin
      if (tag_used[tag]) begin
        mask = 'h69;
      end
      return 'h40;
    end
    if (tag_state[tag] == TAG_HELD) begin
      mask = 'h61;
      return 'h20;
    end
    if (!tag_closed[tag]) begin
      value |= 'h01;
    end
    if (tag_arrived[tag] > 0) begin
      value |= 'h02;
    end
    if (read_complete(tag)) begin
      value |= 'h04;
    end
    if (qp_order[qp].size() > 0 && qp_order[qp][0] == tag) begin
      value |= 'h08;
    end
    if (tag_abort_acked[tag]) begin
      mask = 'h5d;
    end
    return value;
  endfunction

  function automatic bit config_mapped(int kind, int addr, int data);
    if (addr < 'h100) begin
      return kind == KIND_CONFIG_READ || data[2:0] <= 4;
    end
    if (addr < 'h300) begin
      return 1'b1;
    end
    if (addr >= ADDR_FREE && addr <= ADDR_FREE + 4) begin
      return kind == KIND_CONFIG_READ;
    end
    if (addr >= ADDR_DROPPED && addr <= ADDR_OVERFLOW) begin
      return 1'b1;
    end
    if (addr == ADDR_INJECT) begin
      return kind == KIND_CONFIG_READ || data[9:3] <= 71;
    end
    return addr == ADDR_CTRL;
  endfunction

  function automatic int saturate(int count);
    return count > 65535 ? 65535 : count;
  endfunction

  // read-back value where the bench knows it, mask 0 where it does not
  function automatic int register_expect(int addr, output int mask);
    mask = 0;
    if (addr < 'h100) begin
      mask = 'h7;
      if (exact_admission || exact_registers) begin
        mask = 'h07ff_ffff;
      end
      return alpha_model[addr] | ((qp_order[addr].size() > 0) << 8) | (qp_cells(addr) << 16);
    end
    if (addr < 'h300) begin
      if (exact_registers) begin
        int flags;
        flags = tag_flags_expect(addr % 256, mask);
        mask |= 'hffff_ff80;
        return flags;
      end
      mask = 'hffff_ff80;
      return 0;
    end
    if (addr == ADDR_CTRL) begin
      mask = -1;
      return armed_model;
    end
    if (!exact_registers) begin
      case (addr)
        ADDR_FREE: mask = 'hffff_f800;
        ADDR_DROPPED, ADDR_CORRECTED, ADDR_UNCORRECTABLE: mask = 'hffff_0000;
        ADDR_OVERFLOW: mask = -1;
        ADDR_INJECT: mask = 'h7fff_ffff;
        default: mask = 'hffff_fe00;
      endcase
      return 0;
    end
    mask = -1;
    case (addr)
      ADDR_FREE: return free_model;
      ADDR_BANK_FREE, ADDR_BANK_FREE + 1, ADDR_BANK_FREE + 2, ADDR_BANK_FREE + 3: return bank_free_model[addr - ADDR_BANK_FREE];
      ADDR_DROPPED: return saturate(expected_dropped);
      ADDR_CORRECTED: return saturate(expected_corrected);
      ADDR_UNCORRECTABLE: return saturate(expected_uncorrectable);
      ADDR_OVERFLOW: return 0;
      ADDR_INJECT: return inject_armed_model << 31;
      default: return 0;
    endcase
  endfunction

  // a read granted
  function automatic void grant_read(int tag, int qp, int length);
    tag_state[tag] = TAG_LIVE;
    tag_used[tag] = 1'b1;
    tag_previous_serial[tag] = tag_serial[tag];
    tag_serial[tag] = read_serial;
    read_serial++;
    tag_qp[tag] = qp;
    tag_len[tag] = length;
    tag_cells[tag] = cells_of(length);
    tag_bank[tag] = start_bank_model;
    tag_arrived[tag] = 0;
    tag_next_beat[tag] = 0;
    tag_closed[tag] = 1'b0;
    tag_stopped[tag] = 1'b0;
    tag_abort_sent[tag] = 1'b0;
    tag_abort_acked[tag] = 1'b0;
    tag_released[tag] = 1'b0;
    tag_release_sent[tag] = 1'b0;
    tag_poison_from[tag] = -1;
    tag_delivered[tag] = 0;
    for (int k = 0; k < 64; k++) begin
      injected.delete(64 * tag + k);
    end
    for (int b = 0; b < 4; b++) begin
      bank_free_model[b] -= bank_share(start_bank_model, tag_cells[tag], b);
    end
    free_model -= tag_cells[tag];
    start_bank_model = (start_bank_model + tag_cells[tag]) % 4;
    qp_order[qp].push_back(tag);
    active_tags.push_back(tag);
    grants++;
  endfunction

  function automatic void check_response(request_t request, int status, int tag, int qp, int data);
    int expected;
    int expected_tag;
    int mask;
    string what;
    what = $sformatf("request %0d (kind %0d qp %0d len %0d addr 'h%0h)", request.id, request.kind, request.qp, request.len, request.addr);
    if (qp != request.qp) begin
      fail($sformatf("%s: gnt_qp %0d", what, qp));
    end
    if (status != GRANT && tag != 0) begin
      fail($sformatf("%s: gnt_tag %0d with status %0d", what, tag, status));
    end
    if (!(request.kind == KIND_CONFIG_READ && status == ACK) && data != 0) begin
      fail($sformatf("%s: gnt_data 'h%0h with status %0d", what, data, status));
    end
    result_status[request.id] = status;
    result_tag[request.id] = tag;
    result_data[request.id] = data;

    if (request.kind == KIND_READ) begin
      expected = admission_expect(request.qp, request.len, expected_tag);
      if (expected == REJECT || expected == DEFER_DISARMED) begin
        if (status != expected) begin
          fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
        end
      end else if (status == REJECT || status == ACK || status == DEFER_DISARMED) begin
        fail($sformatf("%s: status %0d for a valid read while armed", what, status));
      end else if (exact_admission) begin
        if (status != expected && !(allow_queue_defer && expected == GRANT && status == DEFER_QUEUE)) begin
          fail($sformatf("%s: status %0d, expected %0d (free %0d occupancy %0d alpha code %0d)", what, status, expected, free_model, qp_cells(request.qp), alpha_model[request.qp]));
        end
        if (status == GRANT && expected == GRANT && tag != expected_tag) begin
          fail($sformatf("%s: tag %0d, lowest free tag is %0d", what, tag, expected_tag));
        end
      end
      if (status == GRANT) begin
        // a release already on req_ may free the tag for a read requested ahead of it
        if (tag_state[tag] != TAG_FREE && !(tag_state[tag] == TAG_HELD && tag_release_sent[tag])) begin
          fail($sformatf("%s: tag %0d granted before its last beat left and its release", what, tag));
        end
        grant_read(tag, request.qp, request.len);
      end
      if (request.origin == FROM_TRAFFIC) begin
        traffic_inflight[request.qp]--;
        if (status != GRANT) begin
          traffic_retry[request.qp].push_back(request.len);
          traffic_retry_at[request.qp] = cycle + random_range(2, 12);
        end
      end
      return;
    end

    if (request.kind == 3 || !config_mapped(request.kind, request.addr, request.data)) begin
      if (status != REJECT) begin
        fail($sformatf("%s: status %0d, expected REJECT", what, status));
      end
      return;
    end
    if (status != ACK) begin
      fail($sformatf("%s: status %0d, expected ACK", what, status));
      return;
    end

    if (request.kind == KIND_CONFIG_READ) begin
      expected = register_expect(request.addr, mask);
      if (((data ^ expected) & mask) != 0) begin
        fail($sformatf("%s: read 'h%0h, expected 'h%0h under mask 'h%0h", what, data, expected, mask));
      end
      return;
    end

    // write effects
    if (request.addr < 'h100) begin
      alpha_model[request.addr] = request.data & 7;
    end else if (request.addr < 'h200) begin
      int t;
      t = request.addr % 256;
      if (tag_state[t] == TAG_LIVE && tag_abort_sent[t]) begin
        tag_abort_acked[t] = 1'b1;
        tag_closed[t] = 1'b1;
        if (request.origin == FROM_ENGINE) begin
          int late;
          late = random_range(0, 2);
          for (int i = 0; i < late; i++) begin
            beat_t b;
            b.tag = t;
            b.offset = (64 * (tag_next_beat[t] + i)) % 4096;
            b.serial = tag_serial[t];
            b.salt = 3;
            beat_queue.push_back(b);
            tag_late[t]++;
          end
        end
      end
    end else if (request.addr < 'h300) begin
      int t;
      t = request.addr % 256;
      if (tag_state[t] == TAG_HELD) begin
        tag_state[t] = TAG_FREE;
      end else if (tag_state[t] == TAG_LIVE && tag_abort_acked[t]) begin
        tag_released[t] = 1'b1;
      end
    end else if (request.addr == ADDR_DROPPED) begin
      expected_dropped = 0;
    end else if (request.addr == ADDR_CORRECTED) begin
      expected_corrected = 0;
    end else if (request.addr == ADDR_UNCORRECTABLE) begin
      expected_uncorrectable = 0;
    end else if (request.addr == ADDR_INJECT) begin
      inject_in_flight = 1'b0;
    end else if (request.addr == ADDR_CTRL) begin
      armed_model = request.data[0];
    end
  endfunction

  // a request leaves on req_
  function automatic void request_sent(request_t request);
    response_queue.push_back(request);
    if (request.kind == KIND_WRITE && request.addr >= ADDR_ABORT && request.addr < ADDR_RELEASE) begin
      tag_abort_sent[request.addr % 256] = 1'b1;
    end
    if (request.kind == KIND_WRITE && request.addr >= ADDR_RELEASE && request.addr < ADDR_FREE && tag_abort_sent[request.addr % 256]) begin
      tag_release_sent[request.addr % 256] = 1'b1;
    end
    if (request.kind == KIND_WRITE && request.addr == ADDR_INJECT && config_mapped(request.kind, request.addr, request.data)) begin
      inject_armed_model = 1'b1;
      inject_in_flight = 1'b1;
      inject_word_model = request.data[2:0];
      inject_bit_model = request.data[9:3];
      inject_double_model = request.data[16];
    end
  endfunction

  // a beat taken on rsp_
  function automatic void beat_taken(beat_t beat);
    int t;
    bit accepted;
    t = beat.tag;
    accepted = tag_state[t] == TAG_LIVE && !tag_closed[t] && beat.offset == 64 * tag_arrived[t] && beat.offset < tag_len[t];
    if (inject_in_flight) begin
      fail("bench: a beat was sent between an INJECT write and its ACK");
    end
    if (accepted) begin
      if (beat.salt != 0 || beat.serial != tag_serial[t]) begin
        fail($sformatf("bench: beat of tag %0d offset %0d meant to be dropped meets the acceptance rule", t, beat.offset));
      end
      if (inject_armed_model) begin
        injected[64 * t + tag_arrived[t]] = inject_word_model | (inject_bit_model << 3) | (inject_double_model << 16);
      end
      tag_arrived[t]++;
      if (tag_arrived[t] == tag_cells[t]) begin
        tag_closed[t] = 1'b1;
      end
    end else begin
      expected_dropped++;
    end
    inject_armed_model = 1'b0;
    if (beat.salt == 3 && tag_late[t] > 0) begin
      tag_late[t]--;
    end
  endfunction

  // compare a delivered read with the reference model's
  function automatic void check_model_read(int tag);
    logic [39:0] expected;
    int poisoned;
    int last_bytes;
    if (model_reads[tag].size() == 0) begin
      fail($sformatf("read of tag %0d delivered, the reference model delivers no more reads of it", tag));
      return;
    end
    expected = model_reads[tag].pop_front();
    poisoned = tag_poison_from[tag] < 0 ? 255 : tag_poison_from[tag];
    last_bytes = tag_len[tag] - 64 * (tag_cells[tag] - 1);
    if (expected != {8'(tag), 8'(tag_qp[tag]), 8'(tag_cells[tag]), 8'(last_bytes), 8'(poisoned)}) begin
      fail($sformatf("read of tag %0d (qp %0d, %0d cells, last %0d bytes, first poisoned beat %0d), reference model gives %010h", tag, tag_qp[tag], tag_cells[tag], last_bytes, poisoned, expected));
    end
  endfunction

  // a read has left on dlv_
  function automatic void finish_read(int tag);
    bit held;
    int accepted;
    held = tag_abort_sent[tag] && tag_poison_from[tag] >= 0;
    if (tag_abort_sent[tag]) begin
      accepted = tag_poison_from[tag] >= 0 ? tag_poison_from[tag] : tag_cells[tag];
      expected_dropped += tag_arrived[tag] - accepted;
    end
    if (model_check) begin
      check_model_read(tag);
    end
    if (held && !tag_released[tag]) begin
      tag_state[tag] = TAG_HELD;
    end else begin
      tag_state[tag] = TAG_FREE;
    end
    deliveries++;
  endfunction

  function automatic void beat_delivered();
    int t;
    int k;
    int cells;
    int bytes;
    logic [511:0] expected;
    bit poisoned;
    string what;
    t = dlv_tag;
    if (current_delivery >= 0 && t != current_delivery) begin
      fail($sformatf("beat of tag %0d inside the read of tag %0d on dlv_", t, current_delivery));
      return;
    end
    if (tag_state[t] != TAG_LIVE) begin
      fail($sformatf("beat of tag %0d offset %0d on dlv_ with no granted read (delivered twice or never granted)", t, dlv_offset));
      return;
    end
    k = tag_delivered[t];
    cells = tag_cells[t];
    what = $sformatf("dlv_ beat %0d of tag %0d (qp %0d len %0d)", k, t, tag_qp[t], tag_len[t]);
    if (k == 0) begin
      if (qp_order[tag_qp[t]].size() == 0 || qp_order[tag_qp[t]][0] != t) begin
        fail($sformatf("%s: read delivered ahead of an earlier read of its QP", what));
      end
      if (!read_complete(t)) begin
        fail($sformatf("%s: delivery started with %0d of %0d beats arrived", what, tag_arrived[t], cells));
      end
    end
    if (dlv_qp != tag_qp[t]) begin
      fail($sformatf("%s: dlv_qp %0d", what, dlv_qp));
    end
    if (dlv_offset != 12'(64 * k)) begin
      fail($sformatf("%s: dlv_offset %0d", what, dlv_offset));
    end
    if (dlv_last != (k == cells - 1)) begin
      fail($sformatf("%s: dlv_last %0d", what, dlv_last));
    end
    bytes = (k == cells - 1) ? tag_len[t] - 64 * (cells - 1) : 64;
    if (dlv_bytes != 7'(bytes)) begin
      fail($sformatf("%s: dlv_bytes %0d, expected %0d", what, dlv_bytes, bytes));
    end

    // data and error
    poisoned = dlv_error && dlv_data == '0;
    expected = beat_data(tag_serial[t], k, 0);
    if (tag_abort_sent[t] && tag_poison_from[t] < 0 && poisoned && k <= tag_arrived[t] && dlv_data != expected) begin
      tag_poison_from[t] = k;
    end
    if (tag_poison_from[t] >= 0) begin
      if (!poisoned) begin
        fail($sformatf("%s: not poisoned after a poisoned beat of an aborted read", what));
      end
      expected_uncorrectable++;
    end else if (k >= tag_arrived[t]) begin
      fail($sformatf("%s: beat never arrived and is not poisoned (error %0d)", what, dlv_error));
    end else if (injected.exists(64 * t + k)) begin
      int word;
      int position;
      word = injected[64 * t + k] & 7;
      position = (injected[64 * t + k] >> 3) & 127;
      if (injected[64 * t + k] >> 16) begin
        for (int j = 0; j < 2; j++) begin
          if ((position + j) % 72 < 64) begin
            expected[64 * word + (position + j) % 72] = ~expected[64 * word + (position + j) % 72];
          end
        end
        if (!dlv_error || dlv_data != expected) begin
          fail($sformatf("%s: double error word %0d bit %0d gives error %0d, data %0s", what, word, position, dlv_error, dlv_data == expected ? "as stored" : "wrong"));
        end
        expected_uncorrectable++;
      end else begin
        if (dlv_error || dlv_data != expected) begin
          fail($sformatf("%s: single error word %0d bit %0d not corrected (error %0d)", what, word, position, dlv_error));
        end
        expected_corrected++;
      end
    end else if (dlv_error || dlv_data != expected) begin
      string note;
      note = "";
      for (int salt = 2; salt <= 3; salt++) begin
        if (dlv_data == beat_data(tag_previous_serial[t], k, salt)) begin
          note = ", it is a late beat of the previous read of the tag";
        end
      end
      fail($sformatf("%s: data %0s, dlv_error %0d%s", what, dlv_data == expected ? "right" : "wrong", dlv_error, note));
    end

    tag_delivered[t]++;
    free_model++;
    bank_free_model[(tag_bank[t] + k) % 4]++;
    if (k == cells - 1) begin
      current_delivery = -1;
      void'(qp_order[tag_qp[t]].pop_front());
      finish_read(t);
    end else begin
      current_delivery = t;
    end
  endfunction

  // reset as seen at the ports
  task automatic watch_reset();
    if (!rst_n && !reset_window) begin
      reset_window = 1'b1;
      reset_since_fall = 0;
      reset_low_run = 0;
      reset_rise_seen = 1'b0;
    end
    if (!reset_window) begin
      since_reset_end++;
      if (req_ready && !req_ready_seen) begin
        req_ready_seen = 1'b1;
        req_ready_first = cycle;
        if (since_reset_end < 124) begin
          fail($sformatf("req_ready high %0d cycles after the end of reset", since_reset_end));
        end
      end
      if (!req_ready_seen && since_reset_end > 400) begin
        fail("req_ready still low 400 cycles after reset");
        req_ready_seen = 1'b1;
      end
      return;
    end
    reset_since_fall++;
    if (rst_n) begin
      reset_rise_seen = 1'b1;
      reset_since_rise++;
    end else begin
      reset_rise_seen = 1'b0;
      reset_since_rise = 0;
    end
    // The first edge counted here samples rst_n low, and core_rst_n is low
    // after the fourth, which takes every port with it.
    if (reset_since_fall > 4) begin
      if (gnt_valid || dlv_valid || req_ready) begin
        fail($sformatf("gnt_valid %0d dlv_valid %0d req_ready %0d in reset", gnt_valid, dlv_valid, req_ready));
      end
      if (rsp_ready) begin
        if (!reset_rise_seen || reset_low_run < 8) begin
          fail($sformatf("rsp_ready high in reset (%0d cycles low)", reset_low_run));
        end
        reset_window = 1'b0;
        reset_end_beat = rsp_valid;
        reset_end_request = req_valid;
        reset_count++;
        since_reset_end = 0;
        req_ready_seen = 1'b0;
        clear_model();
      end
    end
    if (reset_rise_seen && reset_since_rise > 40) begin
      fail("block still in reset 40 cycles after rst_n rose");
      reset_since_rise = 0;
    end
    reset_low_run = rsp_ready ? 0 : reset_low_run + 1;
  endtask

  // valid and fields held until taken
  task automatic check_holds();
    logic [50:0] gnt_now;
    logic [552:0] dlv_now;
    gnt_now = {gnt_status, gnt_tag, gnt_qp, gnt_data};
    dlv_now = {dlv_tag, dlv_qp, dlv_offset, dlv_last, dlv_bytes, dlv_error, dlv_data};
    if (!reset_window && gnt_stalled && (!gnt_valid || gnt_now != gnt_held)) begin
      fail("gnt_ valid or fields changed before the transfer");
    end
    if (!reset_window && dlv_stalled && (!dlv_valid || dlv_now != dlv_held)) begin
      fail("dlv_ valid or fields changed before the transfer");
    end
    gnt_stalled = gnt_valid && !gnt_ready && !reset_window;
    gnt_held = gnt_now;
    dlv_stalled = dlv_valid && !dlv_ready && !reset_window;
    dlv_held = dlv_now;
  endtask

  // new read requests of the traffic generator
  task automatic traffic_step();
    int qp;
    if (!traffic_on || request_queue.size() >= 2 || traffic_qps.size() == 0) begin
      return;
    end
    qp = traffic_qps[random_range(0, traffic_qps.size() - 1)];
    if (traffic_inflight[qp] >= traffic_depth || qp_order[qp].size() + traffic_inflight[qp] >= traffic_per_qp || cycle < traffic_retry_at[qp]) begin
      return;
    end
    traffic_inflight[qp]++;
    if (traffic_retry[qp].size() > 0) begin
      void'(send_request(KIND_READ, qp, traffic_retry[qp].pop_front(), 0, 0, FROM_TRAFFIC));
    end else begin
      void'(send_request(KIND_READ, qp, random_range(traffic_min_len, traffic_max_len), 0, 0, FROM_TRAFFIC));
    end
  endtask

  // aborts and releases of the transport engine
  task automatic engine_step();
    if (traffic_on && abort_per_mille > 0 && active_tags.size() > 0 && int'(random32() % 1000) < abort_per_mille) begin
      int t;
      t = active_tags[random_range(0, active_tags.size() - 1)];
      if (tag_state[t] == TAG_LIVE && !tag_stopped[t] && !tag_abort_sent[t] && tag_cells[t] - tag_next_beat[t] >= 2) begin
        tag_stopped[t] = 1'b1;
        void'(send_request(KIND_WRITE, 0, 0, ADDR_ABORT + t, 0, FROM_ENGINE));
        release_wait.push_back(t);
      end
    end
    for (int i = 0; i < release_wait.size(); i++) begin
      int t;
      t = release_wait[i];
      if (tag_abort_acked[t] && tag_late[t] == 0 && !(rsp_valid && beat_now.tag == t)) begin
        void'(send_request(KIND_WRITE, 0, 0, ADDR_RELEASE + t, 0, FROM_ENGINE));
        release_wait.delete(i);
        break;
      end
    end
  endtask

  function automatic int send_request(int kind, int qp, int length, int addr, int data, int origin = FROM_TEST);
    request_t request;
    request.id = request_count;
    request.kind = kind;
    request.qp = qp;
    request.len = length;
    request.addr = addr;
    request.data = data;
    request.origin = origin;
    request_count++;
    request_queue.push_back(request);
    return request.id;
  endfunction

  // beats that the engine may send next
  function automatic bit engine_has_beats();
    foreach (active_tags[i]) begin
      int t;
      t = active_tags[i];
      if (tag_state[t] == TAG_LIVE && !tag_stopped[t] && tag_next_beat[t] < tag_cells[t]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit engine_beat(output beat_t beat);
    int candidates[$];
    int pick;
    int t;
    for (int i = 0; i < active_tags.size(); i++) begin
      t = active_tags[i];
      if (tag_state[t] != TAG_LIVE || tag_stopped[t] || tag_next_beat[t] >= tag_cells[t]) begin
        active_tags.delete(i);
        i--;
        continue;
      end
      candidates.push_back(t);
      if (candidates.size() >= beat_window) begin
        break;
      end
    end
    if (candidates.size() == 0) begin
      return 1'b0;
    end
    if (beat_round_robin) begin
      beat_pointer = (beat_pointer + 1) % candidates.size();
      pick = beat_pointer;
    end else begin
      pick = random_range(0, candidates.size() - 1);
    end
    t = candidates[pick];
    beat.tag = t;
    beat.offset = 64 * tag_next_beat[t];
    beat.serial = tag_serial[t];
    beat.salt = 0;
    tag_next_beat[t]++;
    return 1'b1;
  endfunction

  // a beat that the acceptance rule always drops
  function automatic beat_t bad_beat();
    beat_t beat;
    int t;
    beat.salt = 1;
    beat.serial = 0;
    t = random_range(0, 255);
    beat.tag = t;
    beat.offset = 64 * random_range(0, 63) + random_range(1, 63);
    if (tag_state[t] == TAG_LIVE && !tag_stopped[t]) begin
      beat.serial = tag_serial[t];
      case (random_range(0, 2))
        0: beat.offset = 64 * (tag_next_beat[t] + random_range(1, 3));
        1: if (tag_next_beat[t] > 0) beat.offset = 64 * random_range(0, tag_next_beat[t] - 1);
        default: ;
      endcase
      beat.offset = beat.offset % 4096;
      if (beat.offset == 64 * tag_next_beat[t]) begin
        beat.offset++;
      end
    end
    return beat;
  endfunction

  task automatic drive_beat();
    beat_t beat;
    if (rsp_valid && !rsp_ready) begin
      return;
    end
    if (beat_queue.size() > 0) begin
      beat = beat_queue.pop_front();
    end else if (auto_beats && bad_beat_pct > 0 && chance(bad_beat_pct)) begin
      beat = bad_beat();
    end else if (!(auto_beats && !chance(beat_gap_pct) && engine_beat(beat))) begin
      rsp_valid <= 1'b0;
      return;
    end
    beat_now = beat;
    rsp_valid <= 1'b1;
    rsp_tag <= 8'(beat.tag);
    rsp_offset <= 12'(beat.offset);
    rsp_data <= beat_data(beat.serial, beat.offset / 64, beat.salt);
  endtask

  task automatic drive_request();
    request_t request;
    if (req_valid && !req_ready) begin
      return;
    end
    if (request_queue.size() == 0 || chance(request_gap_pct)) begin
      req_valid <= 1'b0;
      return;
    end
    request = request_queue[0];
    req_valid <= 1'b1;
    req_kind <= 2'(request.kind);
    req_qp <= 8'(request.qp);
    req_len <= 13'(request.len);
    req_addr <= 12'(request.addr);
    req_data <= 32'(request.data);
  endtask

  always @(posedge clk) begin
    cycle++;
    watch_reset();

    // transfers, responses before deliveries before beats
    if (gnt_valid && gnt_ready && !reset_window) begin
      if (response_queue.size() == 0) begin
        fail("response on gnt_ with no request outstanding");
      end else begin
        check_response(response_queue.pop_front(), gnt_status, gnt_tag, gnt_qp, gnt_data);
      end
    end
    if (dlv_valid && dlv_ready && !reset_window) begin
      if (hold_watch && tag_state[dlv_tag] == TAG_LIVE && (tag_bank[dlv_tag] + tag_delivered[dlv_tag]) % 4 == hold_bank) begin
        bank_read_at[int'(cycle)] = 1'b1;
      end
      if (chain_watch) begin
        chain_cycles.push_back(cycle);
        if (dlv_last) begin
          chain_last_cycles.push_back(cycle);
        end
      end
      beat_delivered();
    end
    // rsp_ready is a register that falls only when the beat register, the
    // skid entry and the port register would all be full, so in a low cycle
    // the tracker kept the beat register in the cycle before. That beat is
    // the third newest taken on rsp_, or the second newest when rsp_ready was
    // high with no beat in the cycle before and the port register stayed empty.
    if (hold_watch && rsp_valid && !rsp_ready && !reset_window) begin
      hold_low.push_back(int'(cycle));
      hold_waiting.push_back(hold_first_beat.size() - (hold_idle_before ? 2 : 3));
    end
    if (rsp_valid && rsp_ready && !reset_window) begin
      if (hold_watch) begin
        hold_beat_in(beat_now);
      end
      beat_taken(beat_now);
      beats_taken_count++;
      if (chain_watch) begin
        chain_beat_cycles.push_back(cycle);
      end
    end
    hold_idle_before = rsp_ready && !rsp_valid;
    if (req_valid && req_ready) begin
      request_t request;
      request = request_queue.pop_front();
      request_cycle[request.id] = cycle;
      if (!reset_window) begin
        request_sent(request);
      end
    end
    check_holds();

    if (measuring) begin
      measure_cycles++;
      if (rsp_valid && rsp_ready) begin
        measure_in++;
      end
      if (dlv_valid && dlv_ready) begin
        measure_out++;
      end
      if (rsp_valid && rsp_ready && dlv_valid && dlv_ready) begin
        measure_both++;
      end
    end

    traffic_step();
    engine_step();
    drive_request();
    drive_beat();
    gnt_ready <= chance(gnt_ready_pct);
    if (dlv_open_at >= 0) begin
      dlv_ready <= cycle + 1 >= dlv_open_at;
    end else begin
      dlv_ready <= chance(dlv_ready_pct);
    end
  end

  // test helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %s", test_name, first_error);
    end
    $finish;
  endtask

  task automatic wait_result(int id);
    int waited;
    waited = 0;
    while (!result_status.exists(id)) begin
      @(posedge clk);
      waited++;
      if (waited > 20000 || (reset_window && reset_since_fall > 200)) begin
        fail($sformatf("no response to request %0d", id));
        finish_run();
      end
    end
  endtask

  task automatic transact(int kind, int qp, int length, int addr, int data, output int status, output int tag, output int value);
    int id;
    id = send_request(kind, qp, length, addr, data);
    wait_result(id);
    status = result_status[id];
    tag = result_tag[id];
    value = result_data[id];
  endtask

  task automatic config_write(int addr, int data);
    int status;
    int tag;
    int value;
    transact(KIND_WRITE, 0, 0, addr, data, status, tag, value);
  endtask

  task automatic config_read(int addr, output int value);
    int status;
    int tag;
    transact(KIND_CONFIG_READ, 0, 0, addr, 0, status, tag, value);
  endtask

  task automatic expect_register(int addr, int expected, int mask, string what);
    int value;
    config_read(addr, value);
    if (((value ^ expected) & mask) != 0) begin
      fail($sformatf("%s: register 'h%0h reads 'h%0h, expected 'h%0h", what, addr, value, expected));
    end
  endtask

  task automatic read_request(int qp, int length, output int status, output int tag);
    int value;
    transact(KIND_READ, qp, length, 0, 0, status, tag, value);
  endtask

  // beats of one read in offset order, from the first that has not arrived
  function automatic void complete_read(int tag);
    for (int k = tag_arrived[tag]; k < tag_cells[tag]; k++) begin
      beat_t beat;
      beat.tag = tag;
      beat.offset = 64 * k;
      beat.serial = tag_serial[tag];
      beat.salt = 0;
      beat_queue.push_back(beat);
    end
    tag_next_beat[tag] = tag_cells[tag];
  endfunction

  function automatic void send_beat(int tag, int offset, int salt);
    beat_t beat;
    beat.tag = tag;
    beat.offset = offset;
    beat.serial = tag_state[tag] != TAG_FREE ? tag_serial[tag] : 0;
    beat.salt = salt;
    beat_queue.push_back(beat);
  endfunction

  task automatic quiesce();
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < 16) begin
      @(posedge clk);
      waited++;
      if (request_queue.size() == 0 && response_queue.size() == 0 && beat_queue.size() == 0 && !rsp_valid && !dlv_valid && !(auto_beats && engine_has_beats()) && !delivery_due()) begin
        idle++;
      end else begin
        idle = 0;
      end
      if (waited > 20000) begin
        for (int qp = 0; qp < 256; qp++) begin
          if (qp_order[qp].size() > 0 && read_complete(qp_order[qp][0])) begin
            fail($sformatf("complete read of tag %0d (qp %0d) not delivered", qp_order[qp][0], qp));
          end
        end
        fail("block does not go quiet");
        finish_run();
      end
    end
  endtask

  // reset with an asynchronous edge, then wait for the end of reset
  task automatic apply_reset(int low_cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(period_ns * low_cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (reset_window || !req_ready_seen) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        fail("block does not leave reset");
        finish_run();
      end
    end
  endtask

  task automatic arm();
    config_write(ADDR_CTRL, 1);
  endtask

  // let every read finish and check the idle state
  task automatic drain();
    int waited;
    traffic_on = 1'b0;
    waited = 0;
    while (request_queue.size() > 0 || response_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 50000) begin
        fail("requests never answered");
        finish_run();
      end
    end
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_LIVE && !tag_stopped[t] && !tag_abort_sent[t]) begin
        complete_read(t);
      end
    end
    quiesce();
    while (release_wait.size() > 0) begin
      quiesce();
    end
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_LIVE) begin
        fail($sformatf("read of tag %0d (qp %0d, %0d of %0d beats arrived, %0d delivered) never delivered", t, tag_qp[t], tag_arrived[t], tag_cells[t], tag_delivered[t]));
      end
      if (tag_state[t] == TAG_HELD) begin
        config_write(ADDR_RELEASE + t, 0);
      end
    end
  endtask

  task automatic final_checks();
    bit saved_admission;
    drain();
    saved_admission = exact_admission;
    exact_registers = 1'b1;
    exact_admission = 1'b1;
    expect_register(ADDR_FREE, 1024, 'h7ff, "idle free cells");
    for (int b = 0; b < 4; b++) begin
      expect_register(ADDR_BANK_FREE + b, 256, 'h1ff, "idle bank free cells");
    end
    expect_register(ADDR_OVERFLOW, 0, 'hf, "staging overflow");
    expect_register(ADDR_DROPPED, saturate(expected_dropped), 'hffff, "dropped beats");
    expect_register(ADDR_CORRECTED, saturate(expected_corrected), 'hffff, "corrected beats");
    expect_register(ADDR_UNCORRECTABLE, saturate(expected_uncorrectable), 'hffff, "uncorrectable beats");
    for (int t = 0; t < 256; t += 17) begin
      expect_register(ADDR_ABORT + t, 'h40, 'h7f, "idle tag status");
    end
    foreach (traffic_qps[i]) begin
      expect_register(ADDR_ALPHA + traffic_qps[i], alpha_model[traffic_qps[i]], 'h07ff_ffff, "idle QP");
    end
    exact_registers = 1'b0;
    exact_admission = saved_admission;
    if (grants == 0 || deliveries + forgotten != grants) begin
      fail($sformatf("%0d reads granted, %0d delivered, %0d forgotten in reset", grants, deliveries, forgotten));
    end
  endtask

  task automatic start_traffic(int first_qp, int qp_count, int min_len, int max_len);
    traffic_qps.delete();
    for (int i = 0; i < qp_count; i++) begin
      traffic_qps.push_back((first_qp + 7 * i) % 256);
      traffic_retry[(first_qp + 7 * i) % 256].delete();
    end
    traffic_min_len = min_len;
    traffic_max_len = max_len;
    auto_beats = 1'b1;
    traffic_on = 1'b1;
  endtask

  task automatic measure(int warmup, int length);
    wait_cycles(warmup);
    measure_cycles = 0;
    measure_both = 0;
    measure_in = 0;
    measure_out = 0;
    measuring = 1'b1;
    wait_cycles(length);
    measuring = 1'b0;
  endtask

  function automatic real percent(longint part, longint whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

  // directed steps generated by the reference model
  logic [159:0] steps [0:4095];
  logic [39:0] delivery [0:4095];

  task automatic run_steps(string name);
    int count;
    string file;
    file = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < 4096; i++) begin
      steps[i] = '0;
      delivery[i] = '0;
    end
    $readmemh(file, steps);
    $readmemh({"tests/cases/", name, "_delivery.hex"}, delivery);
    for (int t = 0; t < 256; t++) begin
      model_reads[t].delete();
    end
    for (int i = 0; i < 4096 && delivery[i] != '0; i++) begin
      model_reads[delivery[i][39:32]].push_back(delivery[i]);
    end
    model_check = 1'b1;
    count = 0;
    exact_admission = 1'b1;
    exact_registers = 1'b1;
    for (int i = 0; i < 4096; i++) begin
      logic [159:0] step;
      int action;
      int kind;
      int qp;
      int length;
      int addr;
      int data;
      int status;
      int tag;
      int value;
      int expected_status;
      int expected_tag;
      int expected_value;
      int mask;
      step = steps[i];
      action = int'(step[159:156]);
      kind = int'(step[155:154]);
      qp = int'(step[153:146]);
      length = int'(step[145:133]);
      addr = int'(step[132:121]);
      data = int'(step[120:89]);
      expected_status = int'(step[88:86]);
      expected_tag = int'(step[85:78]);
      expected_value = int'(step[77:46]);
      mask = int'(step[45:14]);
      if (action == 0) begin
        break;
      end
      count++;
      case (action)
        1: begin
          transact(kind, qp, length, addr, data, status, tag, value);
          if (status != expected_status || (status == GRANT && tag != expected_tag) || ((value ^ expected_value) & mask) != 0) begin
            fail($sformatf("%s step %0d (kind %0d qp %0d len %0d addr 'h%0h data 'h%0h): status %0d tag %0d data 'h%0h, reference model gives %0d tag %0d data 'h%0h mask 'h%0h", file, i, kind, qp, length, addr, data, status, tag, value, expected_status, expected_tag, expected_value, mask));
          end
          quiesce();
        end
        2: begin
          send_beat(expected_tag, addr, data);
          quiesce();
        end
        3: wait_cycles(data);
        4: begin
          complete_read(expected_tag);
          quiesce();
        end
        default: fail($sformatf("%s step %0d: unknown action %0d", file, i, action));
      endcase
    end
    exact_admission = 1'b0;
    exact_registers = 1'b0;
    model_check = 1'b0;
    if (count < 10) begin
      fail($sformatf("%s holds %0d steps", file, count));
    end
    for (int t = 0; t < 256; t++) begin
      if (model_reads[t].size() > 0) begin
        fail($sformatf("%s: %0d reads of tag %0d that the reference model delivers were not delivered", file, model_reads[t].size(), t));
      end
    end
  endtask

  // tests

  task automatic test_workload();
    real both;
    arm();
    start_traffic(3, 32, 64, 4096);
    measure(3000, 20000);
    both = percent(measure_both, measure_cycles);
    $display("FIGURE both_beats_pct %0.2f", both);
    $display("FIGURE beats_in_pct %0.2f", percent(measure_in, measure_cycles));
    $display("FIGURE beats_out_pct %0.2f", percent(measure_out, measure_cycles));
    $display("FIGURE cycles %0d", measure_cycles);
    final_checks();
    if (both < 95.0) begin
      fail($sformatf("both_beats_pct %0.2f below 95", both));
    end
  endtask

  task automatic rate_phase(string name, int qp_count, int length, int cycles, real floor);
    real rate;
    start_traffic(64, qp_count, length, length);
    traffic_per_qp = 64;
    traffic_depth = 4;
    measure(1000, cycles);
    rate = percent(measure_out, measure_cycles);
    $display("FIGURE %s %0.2f", name, rate);
    drain();
    if (rate < floor) begin
      fail($sformatf("%s %0.2f below %0.2f", name, rate, floor));
    end
  endtask

  // One-cell reads of one QP whose beats all arrive before the first read's,
  // so that delivery alone sets their spacing on dlv_.
  task automatic one_qp_chain(int qp, int count);
    int tags[$];
    int status;
    int tag;
    int target;
    int delivered;
    real spacing;
    delivered = deliveries;
    for (int i = 0; i < count; i++) begin
      read_request(qp, 64, status, tag);
      if (status != GRANT) begin
        fail($sformatf("one-QP chain: read %0d status %0d", i, status));
        return;
      end
      tags.push_back(tag);
    end
    target = beats_taken_count + count - 1;
    for (int i = 1; i < count; i++) begin
      complete_read(tags[i]);
    end
    wait_beats(target);
    quiesce();
    if (deliveries != delivered) begin
      fail("one-QP chain: a read left before the first one arrived");
    end
    chain_cycles.delete();
    chain_watch = 1'b1;
    complete_read(tags[0]);
    quiesce();
    chain_watch = 1'b0;
    if (chain_cycles.size() != count) begin
      fail($sformatf("one-QP chain: %0d of %0d reads delivered", chain_cycles.size(), count));
      return;
    end
    spacing = real'(chain_cycles[count - 1] - chain_cycles[0]) / real'(count - 1);
    $display("FIGURE rate_one_qp_64b_read_cycles %0.2f", spacing);
  endtask

  // the delivery cases first, so that DROPPED starts from 0
  task automatic test_rate();
    arm();
    delivery_cases();
    one_qp_chain(70, 32);
    for (int qp = 64; qp < 72; qp++) begin
      config_write(ADDR_ALPHA + qp, 4);
    end
    beat_window = 2;
    rate_phase("rate_one_qp_64b_pct", 1, 64, 3000, 0.0);
    rate_phase("rate_one_qp_1k_pct", 1, 1024, 4000, 90.0);
    rate_phase("rate_one_qp_4k_pct", 1, 4096, 5000, 95.0);
    rate_phase("rate_two_qp_256b_pct", 2, 256, 3000, 0.0);
    final_checks();
  endtask

  // admissions of a QP around the unlink of its only read
  task automatic unlink_sweep();
    int status;
    int tag;
    int first;
    int second;
    exact_registers = 1'b0;
    for (int delay = 0; delay < 16; delay++) begin
      read_request(5, 128, status, first);
      if (status != GRANT) begin
        fail($sformatf("unlink sweep: first read status %0d", status));
        return;
      end
      send_beat(first, 0, 0);
      quiesce();
      send_beat(first, 64, 0);
      wait_cycles(delay);
      read_request(5, 64 * (1 + delay % 3), status, second);
      if (status != GRANT) begin
        fail($sformatf("unlink sweep: second read status %0d at delay %0d", status, delay));
        return;
      end
      quiesce();
      complete_read(second);
      quiesce();
      read_request(5, 64, status, tag);
      quiesce();
      complete_read(tag);
      quiesce();
      exact_registers = 1'b1;
      expect_register(ADDR_ALPHA + 5, 2, 'h07ff_ffff, "QP 5 idle after the unlink sweep");
      exact_registers = 1'b0;
    end
  endtask

  // back-to-back reads with no delivery, so the counts only move by grants
  task automatic admission_burst();
    int ids[$];
    exact_admission = 1'b1;
    allow_queue_defer = 1'b1;
    for (int qp = 40; qp < 45; qp++) begin
      config_write(ADDR_ALPHA + qp, qp - 40);
    end
    for (int i = 0; i < 120; i++) begin
      int qp;
      qp = 40 + random_range(0, 4);
      if (i % 9 == 8) begin
        ids.push_back(send_request(KIND_CONFIG_READ, 0, 0, ADDR_ALPHA + qp, 0));
      end else begin
        ids.push_back(send_request(KIND_READ, qp, random_range(1, 4096), 0, 0));
      end
    end
    wait_result(ids[$]);
    quiesce();
    exact_admission = 1'b0;
    allow_queue_defer = 1'b0;
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_LIVE) begin
        complete_read(t);
      end
    end
    quiesce();
  endtask

  // cells of a picked read still count against its QP until they are read out
  task automatic held_threshold();
    int status;
    int tag;
    int first;
    int value;
    for (int i = 0; i < 10; i++) begin
      config_write(ADDR_ALPHA + 110 + i, 4);
      read_request(110 + i, i < 9 ? 4096 : 3072, status, tag);
    end
    config_write(ADDR_ALPHA + 120, 0);
    read_request(120, 4096, status, first);
    if (status != GRANT) begin
      fail($sformatf("held threshold: first read status %0d", status));
      return;
    end
    dlv_ready_pct = 0;
    complete_read(first);
    wait_cycles(150);
    config_read(ADDR_ALPHA + 120, value);
    if (value[26:8] != 0) begin
      fail($sformatf("held threshold: QP_ALPHA reads 'h%0h with its only read picked", value));
    end
    read_request(120, 4096, status, tag);
    if (status != DEFER_THRESHOLD) begin
      fail($sformatf("held threshold: read of a QP whose picked read is not read out gets status %0d", status));
    end
    dlv_ready_pct = 100;
    quiesce();
    read_request(120, 4096, status, tag);
    if (status != GRANT) begin
      fail($sformatf("held threshold: read after delivery gets status %0d", status));
    end
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_LIVE) begin
        complete_read(t);
      end
    end
    quiesce();
  endtask

  task automatic test_admit();
    run_steps("admit");
    arm();
    held_threshold();
    admission_burst();
    unlink_sweep();
    final_checks();
  endtask

  task automatic test_beats();
    run_steps("beats");
    arm();
    bad_beat_pct = 10;
    start_traffic(11, 16, 1, 4096);
    wait_cycles(6000);
    bad_beat_pct = 0;
    final_checks();
  endtask

  // abort sent within a few cycles of the last beat
  task automatic abort_race();
    int status;
    int tag;
    for (int delay = -4; delay <= 4; delay++) begin
      read_request(9, 192, status, tag);
      send_beat(tag, 0, 0);
      send_beat(tag, 64, 0);
      quiesce();
      if (delay < 0) begin
        void'(send_request(KIND_WRITE, 0, 0, ADDR_ABORT + tag, 0));
        wait_cycles(-delay);
        send_beat(tag, 128, 0);
      end else begin
        send_beat(tag, 128, 0);
        wait_cycles(delay);
        void'(send_request(KIND_WRITE, 0, 0, ADDR_ABORT + tag, 0));
      end
      tag_next_beat[tag] = 3;
      quiesce();
      config_write(ADDR_RELEASE + tag, 0);
      quiesce();
    end
  endtask

  // late beats of a held tag that wait in ingress behind the fills of other aborts
  task automatic late_beats_behind_fill();
    int status;
    int held;
    int first;
    int second;
    int reuse;
    int waiting;
    int id;
    for (int delay = 0; delay < 4; delay++) begin
      read_request(80, 128, status, held);
      config_write(ADDR_ABORT + held, 0);
      quiesce();
      read_request(81, 4096, status, first);
      read_request(82, 4096, status, second);
      read_request(84, 128, status, waiting);
      void'(send_request(KIND_WRITE, 0, 0, ADDR_ABORT + first, 0));
      id = send_request(KIND_WRITE, 0, 0, ADDR_ABORT + second, 0);
      wait_result(id);
      wait_cycles(delay);
      send_beat(waiting, 0, 0);
      send_beat(held, 0, 2);
      send_beat(held, 64, 2);
      while (beat_queue.size() > 0 || (rsp_valid && !rsp_ready)) begin
        @(posedge clk);
      end
      @(posedge clk);
      config_write(ADDR_RELEASE + held, 0);
      read_request(83, 256, status, reuse);
      if (status != GRANT || reuse != held) begin
        fail($sformatf("late beats behind a fill: read after the release gets status %0d tag %0d, tag %0d expected", status, reuse, held));
      end
      quiesce();
      complete_read(reuse);
      complete_read(waiting);
      quiesce();
      config_write(ADDR_RELEASE + first, 0);
      config_write(ADDR_RELEASE + second, 0);
      quiesce();
    end
  endtask

  task automatic test_abort();
    run_steps("abort");
    arm();
    late_beats_behind_fill();
    abort_race();
    abort_per_mille = 20;
    start_traffic(20, 16, 64, 2048);
    wait_cycles(8000);
    abort_per_mille = 0;
    final_checks();
  endtask

  // one injection on the first beat of a quiet read
  task automatic inject_one(int word, int position, bit double_error, bit drop);
    int status;
    int tag;
    int data;
    data = word | (position << 3) | (double_error << 16);
    exact_registers = 1'b1;
    config_write(ADDR_INJECT, data);
    expect_register(ADDR_INJECT, 32'h8000_0000, 32'h8000_0000, "injection armed");
    read_request(30 + word, 64 * random_range(1, 6), status, tag);
    if (drop) begin
      send_beat(tag, 64, 1);
    end
    complete_read(tag);
    quiesce();
    expect_register(ADDR_INJECT, 0, 32'h8000_0000, "injection disarmed");
    expect_register(ADDR_CORRECTED, expected_corrected, 'hffff, "corrected beats");
    expect_register(ADDR_UNCORRECTABLE, expected_uncorrectable, 'hffff, "uncorrectable beats");
    exact_registers = 1'b0;
  endtask

  // beats queued by the test have all been taken on rsp_
  task automatic wait_beats(int target);
    int waited;
    waited = 0;
    while (beats_taken_count < target) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("beats not taken, %0d of %0d", beats_taken_count, target));
        finish_run();
      end
    end
  endtask

  // a single error in every bit of every word, one injection per beat of 4 KiB reads
  task automatic inject_sweep();
    int status;
    int tag;
    int position;
    int target;
    position = 0;
    while (position < 576) begin
      read_request(38, 4096, status, tag);
      if (status != GRANT) begin
        fail($sformatf("injection sweep: read status %0d", status));
        return;
      end
      for (int k = 0; k < 64 && position < 576; k++) begin
        config_write(ADDR_INJECT, position / 72 | (position % 72) << 3);
        target = beats_taken_count + 1;
        send_beat(tag, 64 * k, 0);
        tag_next_beat[tag] = k + 1;
        wait_beats(target);
        position++;
      end
      complete_read(tag);
      quiesce();
    end
    exact_registers = 1'b1;
    expect_register(ADDR_CORRECTED, saturate(expected_corrected), 'hffff, "corrected beats after the injection sweep");
    expect_register(ADDR_UNCORRECTABLE, saturate(expected_uncorrectable), 'hffff, "uncorrectable beats after the injection sweep");
    exact_registers = 1'b0;
  endtask

  task automatic test_ecc();
    int status;
    int tag;
    int value;
    arm();
    for (int word = 0; word < 8; word++) begin
      inject_one(word, random_range(0, 63), 1'b0, 1'b0);
      inject_one(word, random_range(64, 71), 1'b0, 1'b0);
      inject_one(word, random_range(0, 62), 1'b1, 1'b0);
    end
    inject_one(3, 71, 1'b1, 1'b0);
    inject_one(5, 63, 1'b1, 1'b0);
    inject_one(2, 17, 1'b0, 1'b1);
    inject_one(6, 40, 1'b1, 1'b1);
    inject_sweep();

    // rejected injections
    transact(KIND_WRITE, 0, 0, ADDR_INJECT, 72 << 3, status, tag, value);
    transact(KIND_WRITE, 0, 0, ADDR_INJECT, (127 << 3) | (1 << 16), status, tag, value);
    expect_register(ADDR_INJECT, 0, 32'h8000_0000, "rejected injection");

    // poison by abort
    read_request(50, 640, status, tag);
    send_beat(tag, 0, 0);
    send_beat(tag, 64, 0);
    quiesce();
    config_write(ADDR_ABORT + tag, 0);
    quiesce();
    config_write(ADDR_RELEASE + tag, 0);
    quiesce();
    exact_registers = 1'b1;
    expect_register(ADDR_UNCORRECTABLE, expected_uncorrectable, 'hffff, "uncorrectable beats after poison");
    config_write(ADDR_CORRECTED, 0);
    config_write(ADDR_UNCORRECTABLE, 0);
    expect_register(ADDR_CORRECTED, 0, 'hffff, "cleared corrected count");
    expect_register(ADDR_UNCORRECTABLE, 0, 'hffff, "cleared uncorrectable count");
    exact_registers = 1'b0;

    // injections under traffic, each on a quiet channel
    start_traffic(60, 16, 64, 1024);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(300);
      auto_beats = 1'b0;
      while (rsp_valid || beat_queue.size() > 0) begin
        @(posedge clk);
      end
      void'(send_request(KIND_WRITE, 0, 0, ADDR_INJECT, random_range(0, 7) | (random_range(0, 71) << 3) | (random_range(0, 1) << 16)));
      while (inject_in_flight || request_queue.size() > 0 || response_queue.size() > 0) begin
        @(posedge clk);
      end
      auto_beats = 1'b1;
    end
    final_checks();
  endtask

  task automatic expect_status(int tag, int expected, int mask, string what);
    int value;
    config_read(ADDR_ABORT + tag, value);
    if (((value ^ expected) & mask) != 0) begin
      fail($sformatf("%s: tag %0d status 'h%0h, expected 'h%0h under mask 'h%0h", what, tag, value, expected, mask));
    end
  endtask

  task automatic expect_read(int qp, int length, int expected, int expected_tag, string what);
    int status;
    int tag;
    read_request(qp, length, status, tag);
    if (status != expected || (expected == GRANT && tag != expected_tag)) begin
      fail($sformatf("%s: read on qp %0d gets status %0d tag %0d, expected %0d tag %0d", what, qp, status, tag, expected, expected_tag));
    end
  endtask

  // every tag through pick, abort and release while all other tags are taken
  task automatic tag_sweep();
    int target;
    int other;
    int id;
    exact_admission = 1'b1;
    exact_registers = 1'b0;
    for (int t = 0; t < 256; t++) begin
      expect_read(t, 64, GRANT, t, "tag sweep fill");
    end
    expect_read(0, 64, DEFER_TAG, 0, "tag sweep, pool empty");

    // descending, so that every pick wraps around the rotating search
    for (int t = 255; t >= 0; t--) begin
      other = (t + 1) % 256;

      // a picked read is unlinked, so it is no longer head
      dlv_ready_pct = 0;
      target = beats_taken_count + 1;
      complete_read(t);
      wait_beats(target);
      wait_cycles(24);
      expect_status(t, 'h16, 'h7f, "picked read waiting on dlv_");
      dlv_ready_pct = 100;
      quiesce();
      expect_status(t, 'h40, 'h7f, "delivered read");
      expect_read(t, 64, GRANT, t, "only free tag");

      // aborted and delivered, with a release of another tag near the cycle its beat leaves
      for (int offset = -1; offset <= 1; offset++) begin
        dlv_ready_pct = 0;
        config_write(ADDR_ABORT + t, 0);
        wait_cycles(30);
        expect_status(t, 'h34, 'h7f, "aborted read waiting on dlv_");
        id = send_request(KIND_WRITE, 0, 0, ADDR_RELEASE + other, 0);
        while (!request_cycle.exists(id)) begin
          @(posedge clk);
        end
        dlv_open_at = request_cycle[id] + release_delay + offset;
        wait_result(id);
        quiesce();
        dlv_open_at = -1;
        dlv_ready_pct = 100;
        expect_status(t, 'h20, 'h69, "held read after delivery");
        expect_read(t, 64, DEFER_TAG, 0, "held tag before its release");
        config_write(ADDR_RELEASE + t, 0);
        expect_status(t, 'h40, 'h7f, "held read after its release");
        expect_read(t, offset < 1 ? 64 : 128, GRANT, t, "released tag");
      end

      // aborted after its first beat, delivered and released
      target = beats_taken_count + 1;
      send_beat(t, 0, 0);
      tag_next_beat[t] = 1;
      wait_beats(target);
      config_write(ADDR_ABORT + t, 0);
      quiesce();
      expect_status(t, 'h20, 'h69, "held read with one beat after delivery");
      config_write(ADDR_RELEASE + t, 0);
      expect_status(t, 'h40, 'h7f, "held read with one beat after its release");

      // released while its last beat waits on dlv_
      expect_read(t, 128, GRANT, t, "tag after its release");
      dlv_ready_pct = 0;
      config_write(ADDR_ABORT + t, 0);
      wait_cycles(30);
      expect_status(t, 'h34, 'h7f, "aborted read waiting on dlv_");
      config_write(ADDR_RELEASE + t, 0);
      expect_status(t, 'h14, 'h7f, "released read waiting on dlv_");
      expect_read(t, 64, DEFER_TAG, 0, "released tag before its last beat");
      dlv_ready_pct = 100;
      quiesce();
      expect_status(t, 'h40, 'h7f, "released read after its last beat");

      // keep the tag taken for the next step
      expect_read(t, 64, GRANT, t, "tag refill");
    end
    exact_admission = 1'b0;
    for (int t = 0; t < 256; t++) begin
      complete_read(t);
    end
    quiesce();
  endtask

  // abort sequences of the message model, with the engine keeping the rule
  task automatic abort_replays();
    int tag;
    int target;
    exact_admission = 1'b1;

    // last beat held back until the ACK of the abort, then sent and dropped
    tag = lowest_free_tag();
    expect_read(1, 64, GRANT, tag, "abort replay");
    config_write(ADDR_ABORT + tag, 0);
    target = beats_taken_count + 1;
    send_beat(tag, 0, 0);
    tag_next_beat[tag] = 1;
    wait_beats(target);
    quiesce();
    expect_status(tag, 'h20, 'h69, "aborted read delivered, beat after the ACK");
    expect_read(1, 64, GRANT, tag + 1, "read after the abort of a held tag");
    complete_read(tag + 1);
    quiesce();
    config_write(ADDR_RELEASE + tag, 0);
    expect_status(tag, 'h40, 'h7f, "released tag");
    expect_read(1, 64, GRANT, tag, "read after the release");
    complete_read(tag);
    quiesce();

    // abort of a read whose last beat has arrived has no effect
    expect_read(1, 64, GRANT, tag, "abort replay");
    complete_read(tag);
    quiesce();
    config_write(ADDR_ABORT + tag, 0);
    expect_status(tag, 'h40, 'h7f, "abort of a delivered read");
    expect_read(1, 128, GRANT, tag, "read after the abort of a delivered read");
    target = beats_taken_count + 1;
    send_beat(tag, 0, 0);
    tag_next_beat[tag] = 1;
    wait_beats(target);
    config_write(ADDR_ABORT + tag, 0);
    quiesce();
    config_write(ADDR_RELEASE + tag, 0);
    quiesce();
    expect_status(tag, 'h40, 'h7f, "aborted read with one beat, released");
    exact_admission = 1'b0;
  endtask

  task automatic test_tags();
    arm();
    tag_sweep();
    abort_replays();
    final_checks();
  endtask

  // reads of one QP in consecutive admit slots, and one read alone
  task automatic qp_burst();
    int ids[$];
    int first;
    exact_admission = 1'b1;
    exact_registers = 1'b1;
    first = lowest_free_tag();
    expect_read(12, 64, GRANT, first, "read alone");
    complete_read(first);
    quiesce();
    expect_register(ADDR_FREE, 1024, 'h7ff, "free cells after one read");
    expect_status(first, 'h40, 'h7f, "tag of one read after its delivery");
    for (int i = 0; i < 8; i++) begin
      ids.push_back(send_request(KIND_READ, 12, 64 * (1 + i % 3), 0, 0));
    end
    wait_result(ids[$]);
    quiesce();
    expect_register(ADDR_ALPHA + 12, 2 | 1 << 8 | qp_cells(12) << 16, 'h07ff_ffff, "QP after reads in consecutive admit slots");
    if (qp_cells(12) != 15) begin
      fail($sformatf("QP 12 holds %0d cells after its burst, 15 expected", qp_cells(12)));
    end
    for (int i = 7; i >= 0; i--) begin
      complete_read(result_tag[ids[i]]);
    end
    quiesce();
    expect_register(ADDR_ALPHA + 12, 2, 'h07ff_ffff, "QP after its reads are delivered");
    exact_admission = 1'b0;
    exact_registers = 1'b0;
  endtask

  // reads that take every cell but one of each bank, all cells taken from the queues
  task automatic fill_banks(int first_qp);
    int tag;
    int target;
    target = beats_taken_count;
    for (int i = 0; i < 16; i++) begin
      config_write(ADDR_ALPHA + first_qp + i, 4);
      tag = lowest_free_tag();
      expect_read(first_qp + i, i < 15 ? 4096 : 3840, GRANT, tag, "bank fill");
      for (int k = 0; k + 1 < tag_cells[tag]; k++) begin
        send_beat(tag, 64 * k, 0);
        target++;
      end
      tag_next_beat[tag] = tag_cells[tag] - 1;
    end
    wait_beats(target);
    quiesce();
  endtask

  // One-cell reads that start in one bank, each on its own QP, with 3-cell
  // reads between them, and 8-cell reads whose next cell is in that bank.
  // Only beats into that bank are sent, so the bank is written in every
  // cycle, each delivery read of it stages the write that meets it, and a
  // staged single is read out while the bank is still busy. The beats of
  // long reads leave the tag record free for delivery.
  task automatic staging_burst(int bank, int count, int long_pct, int ready_pct, int chunk, int gap, bit watch = 1'b0);
    int singles[$];
    int longs[$];
    int others[$];
    int tag;
    int target;
    int next;
    int blocker;
    exact_admission = 1'b1;
    config_write(ADDR_ALPHA + 202, 4);
    blocker = lowest_free_tag();
    expect_read(203, 1024, GRANT, blocker, "staging blocker");
    others.push_back(blocker);
    for (int i = 0; i < count; i++) begin
      tag = lowest_free_tag();
      expect_read(202, 512, GRANT, tag, "staging long read");
      longs.push_back(tag);
    end
    while (start_bank_model != bank) begin
      tag = lowest_free_tag();
      expect_read(200, 64, GRANT, tag, "staging pad");
      others.push_back(tag);
    end
    for (int i = 0; i < count; i++) begin
      tag = lowest_free_tag();
      expect_read(128 + i, 64, GRANT, tag, "staging single");
      singles.push_back(tag);
      tag = lowest_free_tag();
      expect_read(201, 192, GRANT, tag, "staging filler");
      others.push_back(tag);
    end
    exact_admission = 1'b0;

    // long reads up to the cell before the bank
    foreach (longs[i]) begin
      next = (bank - tag_bank[longs[i]] + 4) % 4;
      if (next == 0) begin
        next = 4;
      end
      for (int k = 0; k < next; k++) begin
        send_beat(longs[i], 64 * k, 0);
      end
      tag_next_beat[longs[i]] = next;
    end
    quiesce();

    // A delivery read that issues at once meets the write of a beat that left
    // the tag record free, that is a long read's. A full egress buffer ahead
    // of the burst, random dlv_ready and a random order of beats move the
    // reads to other cycles, so that singles meet them too. A watched burst
    // keeps dlv_ready high, so that every bank read shows on dlv_ after the
    // fixed read latency.
    target = beats_taken_count + 16;
    if (watch) begin
      complete_read(blocker);
      wait_beats(target);
      quiesce();
      hold_bank = bank;
      hold_low.delete();
      bank_read_at.delete();
      hold_first_beat.delete();
      hold_done_reads.delete();
      hold_waiting.delete();
      hold_watch = 1'b1;
    end else begin
      dlv_ready_pct = 0;
      complete_read(blocker);
      wait_beats(target);
      wait_cycles(30);
    end
    dlv_ready_pct = ready_pct;
    for (int i = 0; longs.size() > 0 || singles.size() > 0; i++) begin
      if (singles.size() == 0 || (longs.size() > 0 && chance(long_pct))) begin
        tag = longs.pop_front();
        send_beat(tag, 64 * tag_next_beat[tag], 0);
        tag_next_beat[tag]++;
        others.push_back(tag);
      end else begin
        complete_read(singles.pop_front());
      end
      target++;
      if (chunk > 0 && i % chunk == chunk - 1) begin
        wait_beats(target);
        wait_cycles(gap);
      end
    end
    wait_beats(target);
    dlv_ready_pct = 100;
    quiesce();
    if (watch) begin
      hold_watch = 1'b0;
      check_write_holds(bank);
    end
    foreach (others[i]) begin
      complete_read(others[i]);
    end
    quiesce();
  endtask

  // a beat taken on rsp_ while watching, before the model counts it
  function automatic void hold_beat_in(beat_t beat);
    int t;
    bit accepted;
    int done;
    t = beat.tag;
    accepted = tag_state[t] == TAG_LIVE && !tag_closed[t] && beat.offset == 64 * tag_arrived[t] && beat.offset < tag_len[t];
    done = hold_done_reads.size() > 0 ? hold_done_reads[$] : 0;
    hold_first_beat.push_back(accepted && tag_arrived[t] == 0);
    hold_done_reads.push_back(done + int'(accepted && tag_arrived[t] + 1 == tag_cells[t]));
  endfunction

  // A beat waits for a read of its bank with staging full, or for an empty
  // queue of the next bank, which the burst never meets. The held beat shows
  // as rsp_ready low in the cycle after the read is loaded, and the read
  // reaches dlv_ six cycles after that. The first beat of a read can also
  // wait in each cycle in which delivery picks a read and reads its tag
  // record. Delivery has two read slots, so such waits come at most two
  // cycles in a row, and a third fails. Only a done read is picked, so the
  // picks are at most the reads completed by beats ahead of the waiting one,
  // whether their first beat has left on dlv_ or is still in flight. Low
  // cycles behind a read of the bank are matched first, so that the record
  // waits use as little of that bound as they can.
  function automatic int write_hold_misses(int bank, string label, output string first_miss);
    int by_read;
    int by_record;
    int unmatched;
    int waiting;
    int picks;
    bit first_beat;
    bit repeated;
    int record_run;
    string reason;
    by_read = 0;
    by_record = 0;
    unmatched = 0;
    record_run = 0;
    first_miss = "";
    foreach (hold_low[i]) begin
      waiting = hold_waiting[i];
      first_beat = waiting >= 0 ? hold_first_beat[waiting] : 1'b0;
      picks = waiting > 0 ? hold_done_reads[waiting - 1] : 0;
      if (i > 0 && hold_low[i - 1] != hold_low[i] - 1) begin
        record_run = 0;
      end
      repeated = record_run >= 2;
      if (bank_read_at.exists(hold_low[i] + 6)) begin
        by_read++;
        record_run = 0;
      end else if (first_beat && !repeated && by_record < picks) begin
        by_record++;
        record_run++;
      end else begin
        record_run = 0;
        unmatched++;
        if (unmatched == 1) begin
          if (!first_beat) begin
            reason = "no first beat of a read waiting";
          end else if (repeated) begin
            reason = "a third cycle in a row of the same beat waiting for the tag record";
          end else begin
            reason = $sformatf("more tag record waits than the %0d reads done ahead", picks);
          end
          first_miss = $sformatf("write hold in bank %0d: rsp_ready low in cycle %0d with no read of the bank behind it and %s", bank, hold_low[i], reason);
        end
      end
    end
    $display("%s: %0d cycles of rsp_ready low, %0d behind a read of the bank, %0d behind a tag record read, %0d unexplained", label, hold_low.size(), by_read, by_record, unmatched);
    return unmatched;
  endfunction

  task automatic check_write_holds(int bank);
    string first_miss;
    if (write_hold_misses(bank, $sformatf("staging bank %0d", bank), first_miss) > 0) begin
      fail(first_miss);
    end
    if (hold_low.size() == 0) begin
      fail($sformatf("write hold in bank %0d: the watched burst never filled staging", bank));
    end
  endtask

  // The write-hold check on two recorded traces, ahead of the bursts: one
  // first beat with four reads done ahead of it waits two cycles in a row
  // twice, which passes, and then three cycles in a row, which must fail.
  // In the bursts a bank read explains most low cycles, so no tracker that
  // breaks only the limit of two in a row has been seen to fail there.
  function automatic void write_hold_trace(int lows[$]);
    hold_low.delete();
    bank_read_at.delete();
    hold_first_beat.delete();
    hold_done_reads.delete();
    hold_waiting.delete();
    hold_first_beat.push_back(1'b0);
    hold_done_reads.push_back(4);
    hold_first_beat.push_back(1'b1);
    hold_done_reads.push_back(4);
    foreach (lows[i]) begin
      hold_low.push_back(lows[i]);
      hold_waiting.push_back(1);
    end
  endfunction

  function automatic bit string_has(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic write_hold_check_traces();
    string first_miss;
    int misses;
    write_hold_trace('{100, 101, 200, 201});
    misses = write_hold_misses(0, "write-hold trace, two waits in a row twice", first_miss);
    if (misses != 0) begin
      fail($sformatf("the write-hold check failed a legal trace: %s", first_miss));
    end
    write_hold_trace('{300, 301, 302});
    misses = write_hold_misses(0, "write-hold trace, three waits in a row", first_miss);
    if (misses != 1 || first_miss.len() == 0 || !string_has(first_miss, "a third cycle in a row")) begin
      fail($sformatf("the write-hold check passed a third tag record wait in a row (%0d misses: %s)", misses, first_miss));
    end else begin
      $display("write-hold check, three waits in a row of one first beat: missed as expected (%s)", first_miss);
    end
    hold_low.delete();
    hold_first_beat.delete();
    hold_done_reads.delete();
    hold_waiting.delete();
  endtask

  // First beats into one bank while delivery picks reads whose cells all lie
  // in the other banks. One QP holds a backlog of three-cell reads that
  // avoid the bank and, granted after them, one-cell reads in the bank, so
  // that delivery reaches the one-cell reads only after the watch; pads of
  // another QP, delivered first, keep the start bank in step. No read of the
  // bank is delivered while watching, so no staging hold explains a low
  // cycle: each must be a tag record wait of a first beat in a pick cycle,
  // at most two in a row. The backlog counts as done ahead of every beat.
  task automatic record_wait_burst(int bank, int backlog, int count);
    int reads[$];
    int singles[$];
    int pads[$];
    int tag;
    int target;
    pad_start((bank + 1) % 4);
    exact_admission = 1'b1;
    config_write(ADDR_ALPHA + 204, 4);
    config_write(ADDR_ALPHA + 205, 4);
    for (int i = 0; i < backlog; i++) begin
      tag = lowest_free_tag();
      expect_read(204, 192, GRANT, tag, "record wait backlog");
      reads.push_back(tag);
      tag = lowest_free_tag();
      expect_read(205, 64, GRANT, tag, "record wait pad");
      pads.push_back(tag);
    end
    for (int i = 0; i < count; i++) begin
      tag = lowest_free_tag();
      expect_read(205, 192, GRANT, tag, "record wait pad");
      pads.push_back(tag);
      tag = lowest_free_tag();
      expect_read(204, 64, GRANT, tag, "record wait single");
      singles.push_back(tag);
    end
    exact_admission = 1'b0;
    foreach (reads[i]) begin
      if (tag_bank[reads[i]] == bank || (tag_bank[reads[i]] + 1) % 4 == bank || (tag_bank[reads[i]] + 2) % 4 == bank) begin
        fail($sformatf("record wait burst: backlog read of tag %0d has a cell in bank %0d", reads[i], bank));
      end
    end
    foreach (singles[i]) begin
      if (tag_bank[singles[i]] != bank) begin
        fail($sformatf("record wait burst: one-cell read of tag %0d starts in bank %0d, not %0d", singles[i], tag_bank[singles[i]], bank));
      end
    end

    // pads out first, then the backlog done with delivery stopped
    target = beats_taken_count;
    foreach (pads[i]) begin
      complete_read(pads[i]);
      target += tag_cells[pads[i]];
    end
    wait_beats(target);
    quiesce();
    dlv_ready_pct = 0;
    foreach (reads[i]) begin
      complete_read(reads[i]);
      target += tag_cells[reads[i]];
    end
    wait_beats(target);
    wait_cycles(30);

    hold_bank = bank;
    hold_low.delete();
    bank_read_at.delete();
    hold_first_beat.delete();
    hold_done_reads.delete();
    hold_waiting.delete();
    hold_first_beat.push_back(1'b0);
    hold_done_reads.push_back(backlog);
    hold_watch = 1'b1;
    dlv_ready_pct = 100;
    foreach (singles[i]) begin
      complete_read(singles[i]);
    end
    target += count;
    wait_beats(target);
    hold_watch = 1'b0;
    if (bank_read_at.size() > 0) begin
      fail($sformatf("record wait burst: %0d reads of bank %0d delivered while watching", bank_read_at.size(), bank));
    end
    if (write_hold_misses(bank, $sformatf("record waits bank %0d", bank), first_miss_text) > 0) begin
      fail(first_miss_text);
    end
    if (hold_low.size() == 0) begin
      fail($sformatf("record wait burst in bank %0d: no first beat waited for the tag record", bank));
    end
    quiesce();
  endtask

  // reads that move the start bank, delivered at once
  task automatic pad_start(int target);
    int tag;
    while (start_bank_model != target) begin
      tag = lowest_free_tag();
      expect_read(250, 64 * ((target - start_bank_model + 4) % 4), GRANT, tag, "start bank pad");
      complete_read(tag);
      quiesce();
    end
  endtask

  // A read that hits a staged write leaves a dead entry, which must never
  // write the SRAM. Every cell of the bank is taken, so the index of that
  // read comes back at once and is written again while the bank stays busy,
  // before the dead entry drains. Reads behind a blocker on their QP keep the
  // bank written in every cycle without any read of it, and none of their
  // beats is a first beat, so delivery reads tag records without delay. Two
  // two-cell reads end in the bank, and the second one's last beat follows
  // the first one's by the lead, so that its write is staged by the delivery
  // read of the first.
  task automatic dead_entry_reuse(int bank, int lead);
    int blockers[$];
    int longs[$];
    int parked[$];
    int pair[$];
    int stream[$];
    int reuse[$];
    int ids[$];
    int tag;
    int qp;
    int waited;
    exact_admission = 1'b1;
    for (int i = 0; i < 6; i++) begin
      config_write(ADDR_ALPHA + 220 + i, 4);
      tag = lowest_free_tag();
      expect_read(220 + i, 64, GRANT, tag, "dead entry blocker");
      blockers.push_back(tag);
    end

    // long reads and four-cell reads that end in the bank, all beats but the last
    pad_start((bank + 1) % 4);
    for (int i = 0; i < 12; i++) begin
      tag = lowest_free_tag();
      expect_read(220 + i % 6, 4096, GRANT, tag, "dead entry long read");
      longs.push_back(tag);
      for (int k = 0; k < 63; k++) begin
        send_beat(tag, 64 * k, 0);
      end
      tag_next_beat[tag] = 63;
      quiesce();
    end
    for (int i = 0; i < 40; i++) begin
      tag = lowest_free_tag();
      expect_read(220 + i % 6, 256, GRANT, tag, "dead entry parked read");
      parked.push_back(tag);
      for (int k = 0; k < 3; k++) begin
        send_beat(tag, 64 * k, 0);
      end
      tag_next_beat[tag] = 3;
    end
    quiesce();

    // blocked singles take the rest of the bank but two cells
    while (bank_free_model[bank] > 2) begin
      pad_start(bank);
      tag = lowest_free_tag();
      expect_read(220 + tag % 6, 64, GRANT, tag, "dead entry single");
      complete_read(tag);
      quiesce();
    end

    // the two-cell reads, on QPs of their own, with their first beats
    for (int i = 0; i < 2; i++) begin
      pad_start((bank + 3) % 4);
      tag = lowest_free_tag();
      expect_read(240 + i, 128, GRANT, tag, "dead entry pair");
      pair.push_back(tag);
      send_beat(tag, 0, 0);
      tag_next_beat[tag] = 1;
      quiesce();
    end
    pad_start(bank);
    exact_admission = 1'b0;
    if (bank_free_model[bank] != 0) begin
      fail($sformatf("dead entry: bank %0d keeps %0d free cells", bank, bank_free_model[bank]));
    end

    // last beats of the blocked reads
    for (int i = 0; i < longs.size() || i < parked.size(); i++) begin
      if (i < parked.size()) begin
        stream.push_back(parked[i]);
      end
      if (i < longs.size()) begin
        stream.push_back(longs[i]);
      end
    end
    send_beat(pair[0], 64, 0);
    tag_next_beat[pair[0]] = 2;
    foreach (stream[i]) begin
      if (i == lead) begin
        send_beat(pair[1], 64, 0);
        tag_next_beat[pair[1]] = 2;
      end
      send_beat(stream[i], 64 * tag_next_beat[stream[i]], 0);
      tag_next_beat[stream[i]]++;
    end

    // four-cell reads from the bank, each granted as soon as a cell of it is
    // free again, and their first beats sent ahead of the rest
    waited = 0;
    qp = 244;
    while (reuse.size() < 2 && waited < 2000) begin
      if (request_queue.size() == 0 && ids.size() == 0) begin
        ids.push_back(send_request(KIND_READ, qp, 256, 0, 0));
      end
      @(posedge clk);
      waited++;
      for (int i = 0; i < ids.size(); i++) begin
        if (result_status.exists(ids[i])) begin
          if (result_status[ids[i]] == GRANT) begin
            beat_t beat;
            tag = result_tag[ids[i]];
            beat.tag = tag;
            beat.offset = 0;
            beat.serial = tag_serial[tag];
            beat.salt = 0;
            beat_queue.push_front(beat);
            tag_next_beat[tag] = 1;
            reuse.push_back(tag);
            qp++;
          end
          ids.delete(i);
          i--;
        end
      end
    end
    if (reuse.size() < 2) begin
      fail($sformatf("dead entry: %0d four-cell reads granted in bank %0d", reuse.size(), bank));
    end
    quiesce();

    // the reused cell is read after the bank has drained its entries
    foreach (reuse[i]) begin
      complete_read(reuse[i]);
    end
    quiesce();
    foreach (blockers[i]) begin
      complete_read(blockers[i]);
    end
    quiesce();
  endtask

  task automatic test_staging();
    write_hold_check_traces();
    arm();
    for (int bank = 0; bank < 4; bank++) begin
      for (int lead = 4; lead <= 6; lead++) begin
        dead_entry_reuse(bank, lead);
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      staging_burst(bank, 30, 50, 25, 0, 0);
      staging_burst(bank, 30, 40, 40, 0, 0);
      staging_burst(bank, 30, 60, 60, 0, 0);
      staging_burst(bank, 30, 50, 35, 7 + bank, 1);
      staging_burst(bank, 30, 50, 100, 0, 0, 1'b1);
    end
    for (int bank = 0; bank < 4; bank++) begin
      record_wait_burst(bank, 30, 40);
    end
    final_checks();
  endtask

  task automatic test_queue();
    int start;
    int deferred;
    int ids[$];
    arm();
    qp_burst();

    // the last index of a queue is granted, and a bank without a cell defers the read
    fill_banks(160);
    exact_admission = 1'b1;
    exact_registers = 1'b1;
    expect_register(ADDR_FREE, 4, 'h7ff, "free cells after the fill");
    for (int b = 0; b < 4; b++) begin
      expect_register(ADDR_BANK_FREE + b, 1, 'h1ff, "bank free cells after the fill");
    end
    start = start_bank_model;
    expect_read(180, 64, GRANT, lowest_free_tag(), "last cell of the start bank");
    config_write(ADDR_ALPHA + 181, 4);
    expect_read(181, 256, DEFER_BANK, 0, "read that needs a cell of a full bank");
    expect_read(181, 192, GRANT, lowest_free_tag(), "read that avoids the full bank");
    expect_register(ADDR_BANK_FREE + start, 0, 'h1ff, "full bank");
    expect_read(182, 64, DEFER_THRESHOLD, 0, "no free cell");
    exact_registers = 1'b0;

    // cells freed one by one while one-cell reads arrive at the admit rate
    exact_admission = 1'b0;
    dlv_ready_pct = 0;
    for (int i = 0; i < 16; i++) begin
      config_write(ADDR_ALPHA + 183 + i, 4);
    end
    for (int i = 0; i < 48; i++) begin
      ids.push_back(send_request(KIND_READ, 183 + i % 16, 64, 0, 0));
    end
    for (int t = 0; t < 256; t++) begin
      if (tag_state[t] == TAG_LIVE && tag_qp[t] >= 160 && tag_qp[t] < 176) begin
        complete_read(t);
        break;
      end
    end
    for (int i = 0; i < 40; i++) begin
      dlv_ready_pct = 100;
      @(posedge clk);
      dlv_ready_pct = 0;
      wait_cycles(3);
    end
    dlv_ready_pct = 100;
    wait_result(ids[$]);
    deferred = 0;
    foreach (ids[i]) begin
      if (result_status[ids[i]] == DEFER_QUEUE) begin
        deferred++;
      end
    end
    $display("queue: %0d of %0d one-cell reads deferred for an empty queue", deferred, ids.size());
    final_checks();
  endtask

  task automatic test_backpressure();
    int status;
    int tag;
    int second;
    arm();

    // a delivered tag is not granted again while its beat waits in egress
    dlv_ready_pct = 0;
    read_request(7, 64, status, tag);
    if (tag != 0) begin
      fail($sformatf("first grant after reset is tag %0d", tag));
    end
    complete_read(tag);
    wait_cycles(60);
    read_request(8, 64, status, second);
    if (status == GRANT && second == tag) begin
      fail("tag granted again while its read waits on dlv_");
    end
    dlv_ready_pct = 100;
    quiesce();
    complete_read(second);
    quiesce();

    // gnt_ready low and random, dlv_ready random
    start_traffic(1, 16, 64, 4096);
    gnt_ready_pct = 0;
    wait_cycles(300);
    gnt_ready_pct = 40;
    dlv_ready_pct = 30;
    wait_cycles(3000);
    gnt_ready_pct = 100;
    dlv_ready_pct = 100;

    // pool drained with dlv_ready low, then one-cell reads as it refills
    foreach (traffic_qps[i]) begin
      void'(send_request(KIND_WRITE, 0, 0, ADDR_ALPHA + traffic_qps[i], 4));
    end
    dlv_ready_pct = 0;
    wait_cycles(2500);
    traffic_on = 1'b0;
    while (response_queue.size() > 0 || request_queue.size() > 0) begin
      @(posedge clk);
    end
    exact_registers = 1'b0;
    traffic_min_len = 1;
    traffic_max_len = 64;
    traffic_per_qp = 64;
    traffic_on = 1'b1;
    dlv_ready_pct = 100;
    wait_cycles(1500);
    dlv_ready_pct = 50;
    wait_cycles(1500);
    dlv_ready_pct = 100;
    final_checks();
  endtask

  task automatic test_banks();
    arm();
    beat_round_robin = 1'b1;
    beat_window = 8;
    start_traffic(90, 16, 256, 256);
    measure(500, 2500);
    $display("FIGURE banks_4cell_both_beats_pct %0.2f", percent(measure_both, measure_cycles));
    traffic_min_len = 1024;
    traffic_max_len = 1024;
    measure(500, 3000);
    $display("FIGURE banks_16cell_both_beats_pct %0.2f", percent(measure_both, measure_cycles));
    beat_window = 4;
    traffic_min_len = 64;
    traffic_max_len = 256;
    dlv_ready_pct = 70;
    wait_cycles(2000);
    dlv_ready_pct = 100;
    final_checks();
  endtask

  // reset in mid-traffic, with an access on every channel as it ends
  task automatic reset_in_traffic(int low_cycles);
    int stale[$];
    int stale_serial[$];
    int stale_offset[$];
    int id_read;
    int id_config;
    start_traffic(100, 16, 64, 4096);
    wait_cycles(1500 + random_range(0, 100));
    fork
      apply_reset(low_cycles);
    join_none
    wait (!rst_n);
    foreach (active_tags[i]) begin
      int t;
      t = active_tags[i];
      if (tag_state[t] == TAG_LIVE && tag_next_beat[t] < tag_cells[t] && stale.size() < 6) begin
        stale.push_back(t);
        stale_serial.push_back(tag_serial[t]);
        stale_offset.push_back(64 * tag_next_beat[t]);
      end
    end
    traffic_on = 1'b0;
    auto_beats = 1'b0;
    for (int i = 0; i < 20 && (rsp_ready || req_ready); i++) begin
      @(posedge clk);
    end
    beat_queue.delete();
    foreach (stale[i]) begin
      beat_t beat;
      beat.tag = stale[i];
      beat.offset = stale_offset[i];
      beat.serial = stale_serial[i];
      beat.salt = 2;
      beat_queue.push_back(beat);
    end
    id_read = send_request(KIND_READ, 3, 64, 0, 0);
    id_config = send_request(KIND_CONFIG_READ, 0, 0, ADDR_CTRL, 0);
    void'(send_request(KIND_READ, 4, 0, 0, 0));
    while (!reset_window || !rst_n) begin
      @(posedge clk);
    end
    while (reset_window) begin
      @(posedge clk);
    end
    if (!reset_end_beat || !reset_end_request) begin
      fail($sformatf("no beat (%0d) or request (%0d) offered in the first cycle after reset", reset_end_beat, reset_end_request));
    end
    wait_ready();
    wait_result(id_config);
    if (request_cycle[id_read] != req_ready_first) begin
      fail($sformatf("request waiting at the end of reset taken in cycle %0d, req_ready first high in cycle %0d", request_cycle[id_read], req_ready_first));
    end
    if (result_status[id_read] != DEFER_DISARMED) begin
      fail($sformatf("read in the first cycle after reset gets status %0d", result_status[id_read]));
    end
    quiesce();
    exact_registers = 1'b1;
    expect_register(ADDR_DROPPED, expected_dropped, 'hffff, "stale beats dropped after reset");
    expect_register(ADDR_FREE, 1024, 'h7ff, "free cells after reset");
    expect_register(ADDR_ALPHA + 100, 2, 'h07ff_ffff, "QP after reset");
    expect_register(ADDR_ABORT + 1, 'h40, 'h7f, "tag after reset");
    exact_registers = 1'b0;
    if (expected_dropped == 0) begin
      fail("no stale beat was dropped after reset");
    end
    arm();
    start_traffic(100, 16, 64, 4096);
    wait_cycles(1500);
    drain();
  endtask

  task automatic test_reset();
    arm();
    reset_in_traffic(20);
    reset_in_traffic(1);
    if (reset_count != 3) begin
      fail($sformatf("%0d resets seen, expected 3", reset_count));
    end
    final_checks();
  endtask

  // Each delivery case starts from 48 complete two-cell reads held back by
  // dlv_ready low with the egress buffer full. dlv_ready rises in the cycle in
  // which a stream of beats starts on rsp_, cycle 0 of the window. The limits
  // leave ten cycles for start-up, the first credit return and the 9-cycle
  // read latency limit, and otherwise ask for one read every two cycles.
  localparam int DELIVERY_WINDOW = 100;
  localparam int DELIVERY_START_UP = 10;

  int granted[$];
  int backlog[$];
  longint delivery_start = 0;

  task automatic grant_reads(int first_qp, int qp_count, int count, int min_len, int max_len, string what);
    int status;
    int tag;
    granted.delete();
    for (int i = 0; i < count; i++) begin
      read_request(first_qp + i % qp_count, random_range(min_len, max_len), status, tag);
      if (status != GRANT) begin
        fail($sformatf("%s %0d of %0d: status %0d", what, i + 1, count, status));
        return;
      end
      granted.push_back(tag);
    end
  endtask

  // two-cell reads on QPs 20 to 35 with all their beats
  task automatic delivery_backlog();
    int target;
    dlv_ready_pct = 0;
    grant_reads(20, 16, 48, 65, 128, "backlog read");
    backlog = granted;
    target = beats_taken_count + 2 * backlog.size();
    foreach (backlog[i]) begin
      complete_read(backlog[i]);
    end
    wait_beats(target);
  endtask

  // nothing left on req_, gnt_ or rsp_, and the backlog waiting on dlv_
  task automatic delivery_settle();
    while (request_queue.size() > 0 || response_queue.size() > 0 || beat_queue.size() > 0 || rsp_valid) begin
      @(posedge clk);
    end
    wait_cycles(50);
    if (!dlv_valid) begin
      fail("delivery backlog: no beat waits on dlv_ with dlv_ready low");
    end
  endtask

  // Called in the same step as the beats are queued. Whichever of this task
  // and the bench's clocked block runs first at the edge, the first beat and
  // dlv_ready high reach the ports in the same cycle.
  task automatic delivery_open();
    chain_cycles.delete();
    chain_last_cycles.delete();
    chain_beat_cycles.delete();
    chain_watch = 1'b1;
    dlv_open_at = cycle + 2;
    delivery_start = dlv_open_at;
  endtask

  // dlv_ready stays high after the window
  task automatic delivery_close(string what);
    while (cycle <= delivery_start + DELIVERY_WINDOW) begin
      @(posedge clk);
    end
    dlv_open_at = -1;
    dlv_ready_pct = 100;
    if (chain_beat_cycles.size() == 0 || chain_beat_cycles[0] != delivery_start) begin
      fail($sformatf("%s: the first beat of the stream is not taken on rsp_ in cycle 0", what));
    end
  endtask

  function automatic int window_count(longint times[$]);
    int count;
    count = 0;
    foreach (times[i]) begin
      if (times[i] >= delivery_start && times[i] < delivery_start + DELIVERY_WINDOW) begin
        count++;
      end
    end
    return count;
  endfunction

  // two-cell reads whose two beats arrive back to back
  task automatic delivery_two_cell();
    int stream[$];
    int beats;
    int floor;
    delivery_backlog();
    grant_reads(40, 16, 96, 65, 128, "two-cell read");
    stream = granted;
    delivery_settle();
    foreach (stream[i]) begin
      complete_read(stream[i]);
    end
    delivery_open();
    delivery_close("two-cell stream");
    chain_watch = 1'b0;
    beats = window_count(chain_cycles);
    floor = DELIVERY_WINDOW - DELIVERY_START_UP;
    $display("FIGURE delivery_two_cell_beats_pct %0.2f", percent(beats, DELIVERY_WINDOW));
    $display("FIGURE delivery_two_cell_beats_in_pct %0.2f", percent(window_count(chain_beat_cycles), DELIVERY_WINDOW));
    if (beats < floor) begin
      fail($sformatf("two-cell stream: %0d beats on dlv_ in cycles 0 to %0d, below %0d", beats, DELIVERY_WINDOW - 1, floor));
    end
    quiesce();
  endtask

  // beats at a skipped offset, all dropped, for four-cell reads with no beat yet
  task automatic delivery_dropped();
    int waiting[$];
    int sent;
    int target;
    int cycles;
    int bound;
    delivery_backlog();
    grant_reads(40, 12, 24, 193, 256, "four-cell read");
    waiting = granted;
    if (waiting.size() == 0) begin
      return;
    end
    config_write(ADDR_DROPPED, 0);
    delivery_settle();
    sent = 1200;
    target = beats_taken_count + sent;
    for (int i = 0; i < sent; i++) begin
      send_beat(waiting[i % waiting.size()], 64, 1);
    end
    delivery_open();
    delivery_close("skipped offsets");
    wait_beats(target);
    quiesce();
    chain_watch = 1'b0;

    // backlog out at one read every two cycles
    bound = 2 * backlog.size() + DELIVERY_START_UP;
    if (chain_cycles.size() != 2 * backlog.size()) begin
      fail($sformatf("skipped offsets: %0d beats on dlv_, the backlog holds %0d", chain_cycles.size(), 2 * backlog.size()));
    end else begin
      cycles = int'(chain_cycles[$] - delivery_start) + 1;
      $display("FIGURE delivery_dropped_backlog_cycles %0d", cycles);
      if (cycles > bound) begin
        fail($sformatf("skipped offsets: the backlog of %0d beats takes %0d cycles on dlv_, above %0d", chain_cycles.size(), cycles, bound));
      end
    end

    // DROPPED is 16 bits and saturates
    if (expected_dropped != sent) begin
      fail($sformatf("bench: %0d of %0d beats at a skipped offset counted as dropped", expected_dropped, sent));
    end
    expect_register(ADDR_DROPPED, saturate(sent), 'hffff, "beats at a skipped offset");

    // the reads still take their own beats
    foreach (waiting[i]) begin
      complete_read(waiting[i]);
    end
    quiesce();
    foreach (waiting[i]) begin
      if (tag_state[waiting[i]] == TAG_LIVE) begin
        fail($sformatf("skipped offsets: four-cell read of tag %0d not delivered after its beats", waiting[i]));
      end
    end
  endtask

  // one-cell reads whose single beats arrive one per cycle
  task automatic delivery_one_cell();
    int singles[$];
    int reads;
    int floor;
    delivery_backlog();
    grant_reads(40, 16, 96, 1, 64, "one-cell read");
    singles = granted;
    delivery_settle();
    foreach (singles[i]) begin
      complete_read(singles[i]);
    end
    delivery_open();
    delivery_close("one-cell stream");
    chain_watch = 1'b0;
    reads = window_count(chain_last_cycles);
    floor = (DELIVERY_WINDOW - DELIVERY_START_UP) / 2;
    $display("FIGURE delivery_one_cell_reads %0d", reads);
    $display("FIGURE delivery_one_cell_beats_pct %0.2f", percent(window_count(chain_cycles), DELIVERY_WINDOW));
    $display("FIGURE delivery_one_cell_beats_in_pct %0.2f", percent(window_count(chain_beat_cycles), DELIVERY_WINDOW));
    if (reads < floor) begin
      fail($sformatf("one-cell stream: %0d reads on dlv_ in cycles 0 to %0d, below %0d", reads, DELIVERY_WINDOW - 1, floor));
    end
    quiesce();
  endtask

  task automatic delivery_cases();
    for (int qp = 20; qp < 60; qp++) begin
      config_write(ADDR_ALPHA + qp, 4);
    end
    delivery_two_cell();
    delivery_dropped();
    delivery_one_cell();
  endtask

  // watchdog
  longint watchdog_limit = 400000;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h2545f491 ^ mix(seed);
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    // A netlist's internal reset registers start unknown, so the design's
    // assertions are held off until the first reset has reached them.
    $assertoff;
    clear_model();
    rst_n = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.3);
    $asserton;
    rst_n = 1'b1;
    wait_ready();
    case (test_name)
      "workload": test_workload();
      "rate": test_rate();
      "admit": test_admit();
      "beats": test_beats();
      "abort": test_abort();
      "ecc": test_ecc();
      "backpressure": test_backpressure();
      "banks": test_banks();
      "reset": test_reset();
      "tags": test_tags();
      "queue": test_queue();
      "staging": test_staging();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("run %s: %0d cycles, %0d reads granted, %0d delivered, %0d forgotten in reset", test_name, cycle, grants, deliveries, forgotten);
    finish_run();
  end

endmodule
