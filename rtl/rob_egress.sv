module rob_egress
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic issue_valid,
  input  logic [1:0] issue_bank,
  input  logic [7:0] issue_tag,
  input  logic [7:0] issue_qp,
  input  logic [11:0] issue_offset,
  input  logic issue_last,
  input  logic [6:0] issue_bytes,

  input  logic [BANKS-1:0][CODE_BITS-1:0] rd_data,
  input  logic [BANKS-1:0] rd_data_valid,

  output logic dlv_valid,
  input  logic dlv_ready,
  output logic [7:0] dlv_tag,
  output logic [7:0] dlv_qp,
  output logic [11:0] dlv_offset,
  output logic dlv_last,
  output logic [6:0] dlv_bytes,
  output logic dlv_error,
  output logic [DATA_BITS-1:0] dlv_data,

  output logic egress_credit,
  output logic retire_valid,
  output logic [7:0] retire_tag,
  output logic corrected_pulse,
  output logic uncorrectable_pulse
);

  localparam int FIFO_DEPTH = EGRESS_DEPTH - 1;

  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] qp;
    logic [11:0] offset;
    logic last;
    logic [6:0] bytes;
  } beat_info_t;

  typedef struct packed {
    beat_info_t info;
    logic corrected;
    logic error;
    logic [DATA_BITS-1:0] data;
  } beat_t;

  logic [2:0] align_valid;
  logic [2:0][1:0] align_bank;
  beat_info_t issue_info;
  beat_info_t [2:0] align_info;

  logic cross_valid;
  beat_info_t cross_info;
  logic [CODE_BITS-1:0] cross_code;
  logic [CODE_BITS-1:0] cross_select;

  logic [WORDS-1:0] word_corrected;
  logic [WORDS-1:0] word_uncorrectable;
  logic [DATA_BITS-1:0] checked_data;

  logic check_valid;
  beat_t check_beat;

  beat_t [FIFO_DEPTH-1:0] fifo_entry;
  logic [FIFO_DEPTH-1:0] fifo_clock;
  logic [FIFO_DEPTH-1:0] fifo_load;
  logic [3:0] fifo_count;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic fifo_empty;
  logic fifo_push;
  logic fifo_pop;

  beat_t out_beat;
  beat_t out_source;
  logic out_clock;
  logic out_open;
  logic out_valid;
  logic out_fill;

  logic sent_valid;
  logic sent_ready;
  logic sent_last;
  logic sent_corrected;
  logic sent_error;
  logic [7:0] sent_tag;
  logic beat_sent;

  // return alignment, cycles 1 to 3
  assign issue_info = '{tag: issue_tag, qp: issue_qp, offset: issue_offset, last: issue_last, bytes: issue_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
    end else begin
      align_valid <= {align_valid[1:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    align_bank <= {align_bank[1:0], issue_bank};
    align_info <= {align_info[1:0], issue_info};
  end

  // read crossbar, cycle 4
  always_comb begin
    cross_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (align_bank[2] == 2'(b)) begin
        cross_select = cross_select | rd_data[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= align_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    cross_code <= cross_select;
    cross_info <= align_info[2];
  end

  // check and correct, cycle 5
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    rob_secded_dec u_dec (
      .data_in(cross_code[64*w +: 64]),
      .check_in(cross_code[DATA_BITS + 8*w +: 8]),
      .data_out(checked_data[64*w +: 64]),
      .corrected(word_corrected[w]),
      .uncorrectable(word_uncorrectable[w])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= cross_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_beat.info <= cross_info;
    check_beat.error <= |word_uncorrectable;
    check_beat.corrected <= (|word_corrected) & ~(|word_uncorrectable);
    check_beat.data <= checked_data;
  end

  // egress buffer, cycle 6
  // The output register is the buffer's head and the FIFO holds the other
  // entries. A beat takes the output register directly when the FIFO is
  // empty, so an idle channel adds no cycle.
  assign out_open = !out_valid || dlv_ready;
  assign out_fill = !fifo_empty || check_valid;
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_pop = out_open && !fifo_empty;
  assign fifo_push = check_valid && !(out_open && fifo_empty);

  always_comb begin
    if (fifo_empty) begin
      out_source = check_beat;
    end else begin
      out_source = fifo_entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      if (fifo_push) begin
        if (write_pointer == 4'(FIFO_DEPTH - 1)) begin
          write_pointer <= 4'd0;
        end else begin
          write_pointer <= write_pointer + 4'd1;
        end
      end
      if (fifo_pop) begin
        if (read_pointer == 4'(FIFO_DEPTH - 1)) begin
          read_pointer <= 4'd0;
        end else begin
          read_pointer <= read_pointer + 4'd1;
        end
      end
    end
  end

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    // A checked beat is written at the write pointer whenever it may have to
    // wait, also when it then bypasses the FIFO, so that dlv_ready stays off
    // the clock gate enables.
    assign fifo_load[e] = check_valid && (out_valid || !fifo_empty) && write_pointer == 4'(e);

    rob_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_load[e]),
      .test_enable(scan_en),
      .gated_clk(fifo_clock[e])
    );

    beat_t entry;

    always_ff @(posedge fifo_clock[e]) begin
      entry <= check_beat;
    end

    assign fifo_entry[e] = entry;
  end

  // The gate opens whenever a beat waits and dlv_ready only selects the
  // load, for the same reason.
  rob_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_fill),
    .test_enable(scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (out_open) begin
      out_beat <= out_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_open) begin
      out_valid <= !fifo_empty || check_valid;
    end
  end

  // The reset gates the port, because the register falls only at the end of
  // the first cycle of reset.
  assign dlv_valid = out_valid && rst_n;

  assign dlv_tag = out_beat.info.tag;
  assign dlv_qp = out_beat.info.qp;
  assign dlv_offset = out_beat.info.offset;
  assign dlv_last = out_beat.info.last;
  assign dlv_bytes = out_beat.info.bytes;
  assign dlv_error = out_beat.error;
  assign dlv_data = out_beat.data;

  // registered ready and the beat it applied to
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    sent_ready <= dlv_ready;
    sent_last <= out_beat.info.last;
    sent_corrected <= out_beat.corrected;
    sent_error <= out_beat.error;
    sent_tag <= out_beat.info.tag;
  end

  // credits, retire and counter pulses
  assign beat_sent = sent_valid & sent_ready;
  assign egress_credit = beat_sent;
  assign retire_valid = beat_sent && sent_last;
  assign retire_tag = sent_tag;
  assign corrected_pulse = beat_sent && sent_corrected;
  assign uncorrectable_pulse = beat_sent && sent_error;

  // checks
  // With the buffer empty and the channel open when a beat is issued, the
  // beat must reach the output within the 9-cycle limit. A reset in between
  // forgets the beat and ends the attempt.
  property issue_to_port;
    @(posedge clk) disable iff (!rst_n)
      $past(issue_valid && dlv_ready && !dlv_valid && fifo_empty, 9)
        && $past(rst_n, 1)
        && $past(rst_n, 2)
        && $past(rst_n, 3)
        && $past(rst_n, 4)
        && $past(rst_n, 5)
        && $past(rst_n, 6)
        && $past(rst_n, 7)
        && $past(rst_n, 8)
        |-> dlv_valid
          || $past(dlv_valid, 1)
          || $past(dlv_valid, 2)
          || $past(dlv_valid, 3)
          || $past(dlv_valid, 4)
          || $past(dlv_valid, 5)
          || $past(dlv_valid, 6)
          || $past(dlv_valid, 7)
          || $past(dlv_valid, 8);
  endproperty

  assert property (issue_to_port)
    else $error("beat issued with an empty egress buffer missed the 9-cycle limit");

  property return_aligned;
    @(posedge clk) disable iff (!rst_n)
      rd_data_valid == (align_valid[2] ? BANKS'(1) << align_bank[2] : '0);
  endproperty

  assert property (return_aligned)
    else $error("bank read data does not match the issued read");

  property buffer_bounded;
    @(posedge clk) disable iff (!rst_n)
      !(fifo_push && fifo_count == 4'(FIFO_DEPTH));
  endproperty

  assert property (buffer_bounded)
    else $error("egress buffer overflow");

endmodule
