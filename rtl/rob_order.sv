module rob_order
  import rob_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic grant_valid,
  input  logic [7:0] grant_tag,
  input  logic grant_head,
  input  logic head_valid,
  input  logic [7:0] head_tag,
  input  logic unhead_valid,
  input  logic [7:0] unhead_tag,

  input  logic started_valid,
  input  logic [7:0] started_tag,
  input  logic done_valid,
  input  logic [7:0] done_tag,
  input  logic abort_close_valid,
  input  logic [7:0] abort_close_tag,

  input  logic release_valid,
  input  logic [7:0] release_tag,
  input  logic retire_valid,
  input  logic [7:0] retire_tag,

  output logic [TAGS-1:0] tag_open,
  output logic [TAGS-1:0] tag_started,

  output logic pool_valid,
  output logic [7:0] pool_tag,

  output logic pick_valid,
  input  logic pick_ready,
  output logic [7:0] pick_tag,

  input  logic [7:0] status_tag,
  output logic [6:0] status_flags
);

  logic [TAGS-1:0] open_flag;
  logic [TAGS-1:0] started_flag;
  logic [TAGS-1:0] done_flag;
  logic [TAGS-1:0] head_flag;
  logic [TAGS-1:0] picked_flag;
  logic [TAGS-1:0] held_flag;
  logic [TAGS-1:0] free_flag;
  logic [TAGS-1:0] delivered_flag;

  logic [TAGS-1:0] open_next;
  logic [TAGS-1:0] started_next;
  logic [TAGS-1:0] done_next;
  logic [TAGS-1:0] head_next;
  logic [TAGS-1:0] picked_next;
  logic [TAGS-1:0] held_next;
  logic [TAGS-1:0] free_next;
  logic [TAGS-1:0] delivered_next;

  logic pick_fire;
  logic [TAGS-1:0] ready;
  logic [TAGS-1:0] search;
  logic [TAGS-1:0] upper_mask;
  logic [8:0] upper_found;
  logic [8:0] any_found;
  logic [8:0] pool_found;
  logic [7:0] search_start;

  // lowest set bit of a 256-bit vector as {found, index}, in groups of 16
  function automatic logic [8:0] lowest_set(input logic [TAGS-1:0] vector);
    logic [15:0] group_any;
    logic [15:0][3:0] group_low;
    logic [3:0] group;
    begin
      for (int g = 0; g < 16; g++) begin
        group_any[g] = |vector[16*g +: 16];
        group_low[g] = 4'd0;
        for (int i = 15; i >= 0; i--) begin
          if (vector[16*g + i]) begin
            group_low[g] = 4'(i);
          end
        end
      end
      group = 4'd0;
      for (int g = 15; g >= 0; g--) begin
        if (group_any[g]) begin
          group = 4'(g);
        end
      end
      lowest_set = {|group_any, group, group_low[group]};
    end
  endfunction

  assign pick_fire = pick_valid & pick_ready;

  // flag updates
  always_comb begin
    open_next = open_flag;
    started_next = started_flag;
    done_next = done_flag;
    head_next = head_flag;
    picked_next = picked_flag;
    held_next = held_flag;
    free_next = free_flag;
    delivered_next = delivered_flag;

    for (int t = 0; t < TAGS; t++) begin
      if (head_valid && head_tag == 8'(t)) begin
        head_next[t] = 1'b1;
      end
      if (unhead_valid && unhead_tag == 8'(t)) begin
        head_next[t] = 1'b0;
      end
      if (started_valid && started_tag == 8'(t)) begin
        started_next[t] = 1'b1;
      end
      if (done_valid && done_tag == 8'(t)) begin
        done_next[t] = 1'b1;
        open_next[t] = 1'b0;
      end
      if (abort_close_valid && abort_close_tag == 8'(t)) begin
        open_next[t] = 1'b0;
        held_next[t] = 1'b1;
      end
      if (pick_fire && pick_tag == 8'(t)) begin
        picked_next[t] = 1'b1;
      end

      // a tag leaves delivery when retired and, if held, released
      if (retire_valid && retire_tag == 8'(t)) begin
        if (held_flag[t] && !(release_valid && release_tag == 8'(t))) begin
          delivered_next[t] = 1'b1;
        end else begin
          open_next[t] = 1'b0;
          started_next[t] = 1'b0;
          done_next[t] = 1'b0;
          head_next[t] = 1'b0;
          picked_next[t] = 1'b0;
          held_next[t] = 1'b0;
          delivered_next[t] = 1'b0;
          free_next[t] = 1'b1;
        end
      end else if (release_valid && release_tag == 8'(t) && held_flag[t]) begin
        held_next[t] = 1'b0;
        if (delivered_flag[t]) begin
          open_next[t] = 1'b0;
          started_next[t] = 1'b0;
          done_next[t] = 1'b0;
          head_next[t] = 1'b0;
          picked_next[t] = 1'b0;
          delivered_next[t] = 1'b0;
          free_next[t] = 1'b1;
        end
      end

      if (grant_valid && grant_tag == 8'(t)) begin
        open_next[t] = 1'b1;
        started_next[t] = 1'b0;
        done_next[t] = 1'b0;
        head_next[t] = grant_head | (head_valid && head_tag == 8'(t));
        picked_next[t] = 1'b0;
        held_next[t] = 1'b0;
        free_next[t] = 1'b0;
        delivered_next[t] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_flag <= '0;
      started_flag <= '0;
      done_flag <= '0;
      head_flag <= '0;
      picked_flag <= '0;
      held_flag <= '0;
      free_flag <= '1;
      delivered_flag <= '0;
    end else begin
      open_flag <= open_next;
      started_flag <= started_next;
      done_flag <= done_next;
      head_flag <= head_next;
      picked_flag <= picked_next;
      held_flag <= held_next;
      free_flag <= free_next;
      delivered_flag <= delivered_next;
    end
  end

  assign tag_open = open_flag;
  assign tag_started = started_flag;

  // tag pool
  assign pool_found = lowest_set(free_flag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_valid <= 1'b1;
      pool_tag <= 8'd0;
    end else begin
      pool_valid <= pool_found[8];
      pool_tag <= pool_found[7:0];
    end
  end

  // rotating pick
  // The waiting candidate is masked out of the search, so the tag found
  // here is the one to offer after it has been taken.
  assign ready = head_flag & done_flag & ~picked_flag;
  assign search_start = pick_tag + 8'd1;

  always_comb begin
    search = ready;
    if (pick_valid) begin
      search[pick_tag] = 1'b0;
    end
    for (int t = 0; t < TAGS; t++) begin
      upper_mask[t] = 8'(t) >= search_start;
    end
  end

  assign upper_found = lowest_set(search & upper_mask);
  assign any_found = lowest_set(search);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_tag <= 8'd255;
    end else if (pick_fire || !pick_valid) begin
      pick_valid <= any_found[8];
      if (upper_found[8]) begin
        pick_tag <= upper_found[7:0];
      end else if (any_found[8]) begin
        pick_tag <= any_found[7:0];
      end
    end
  end

  // status lookup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_flags <= 7'd0;
    end else begin
      status_flags[FLAG_OPEN] <= open_flag[status_tag];
      status_flags[FLAG_STARTED] <= started_flag[status_tag];
      status_flags[FLAG_DONE] <= done_flag[status_tag];
      status_flags[FLAG_HEAD] <= head_flag[status_tag];
      status_flags[FLAG_PICKED] <= picked_flag[status_tag];
      status_flags[FLAG_HELD] <= held_flag[status_tag];
      status_flags[FLAG_FREE] <= free_flag[status_tag];
    end
  end

endmodule
