// Window control: the core side of the camera crossing and the strip's sync state.
// It decodes the camera's completed count, holds one waiting strip marker and
// decides at each strip start and each row start whether the window holds the
// rows that the fed row reads. The released count follows the bank reads while
// the camera is in sync and otherwise moves on to the next marker or to the
// completed count, one step per cycle, and goes back to the camera in Gray code.
module ovf_cam_window (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cross_rst_n,
  input  logic       send_rst_n,

  // from the camera side, synchronized here
  input  logic       cam_live,
  input  logic [5:0] completed_gray,
  input  logic       marker_req,
  input  logic [1:0] marker_strip,
  input  logic [5:0] marker_base,

  // to the camera side
  output logic       core_live,
  output logic [5:0] released_gray,
  output logic       marker_ack,

  // quiesce for BIST
  input  logic       quiesce,
  output logic       quiesce_ack,

  // feed at stage p0
  input  logic       enable,
  input  logic       p0_valid,
  input  logic [7:0] p0_x,
  input  logic       p0_first,
  input  logic       p0_last,
  input  logic       p0_pend,
  input  logic [1:0] p0_strip,

  // row state at stage p1
  output logic       row_ok,
  output logic [4:0] row_head,

  // datapath
  input  logic       rd_valid,
  input  logic       rd_row_end,
  input  logic       rd_strip_end,
  input  logic       rd_sync,
  input  logic       pipe_sync_busy,
  input  logic       pipe_busy,
  output logic       commit_idle,

  // status
  output logic       win_ready,
  output logic       win_ahead,
  output logic       win_sync,
  output logic       win_lost
);

  // Counts are compared by their forward distance. Up to 16 rows is ahead and
  // more is behind, so a view that trails by a row or two never reads as full.
  function automatic logic holds_rows(input logic [5:0] upper, input logic [5:0] lower);
    logic [5:0] distance;
    distance = upper - lower;
    return (distance >= 6'd15) && (distance <= 6'd16);
  endfunction

  function automatic logic lies_ahead(input logic [5:0] target, input logic [5:0] count);
    logic [5:0] distance;
    distance = target - count;
    return (distance != 6'd0) && (distance <= 6'd16);
  endfunction

  // synchronizers
  logic       cam_live_sync;
  logic [5:0] completed_gray_sync;
  logic       marker_req_sync;

  ovf_sync u_cam_live_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (cam_live),
    .q     (cam_live_sync)
  );

  ovf_sync #(.WIDTH(6)) u_completed_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (completed_gray),
    .q     (completed_gray_sync)
  );

  ovf_sync u_marker_req_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (marker_req),
    .q     (marker_req_sync)
  );

  // completed count
  logic [5:0] completed;
  logic [5:0] completed_decoded;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      completed_decoded[i] = ^(completed_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      completed <= '0;
    end else begin
      completed <= completed_decoded;
    end
  end

  // live report
  // The core side goes live only once no in-sync pixel from before a crossing
  // reset is still to be read, because the camera starts writing when it sees
  // the report. The copy sent to the camera drops at once on a crossing
  // reset, and the copy used here in step with the rest of the core side.
  logic live;
  logic go_live;

  assign go_live = cam_live_sync && !pipe_sync_busy;

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      live <= 1'b0;
    end else if (go_live) begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      core_live <= 1'b0;
    end else if (go_live) begin
      core_live <= 1'b1;
    end
  end

  // The quiesce asserts the crossing reset of the camera side without a clock,
  // so the camera side has stopped by the time the quiesce is registered here,
  // even with the camera clock off.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce_ack <= 1'b0;
    end else begin
      quiesce_ack <= quiesce;
    end
  end

  // strip start and row start
  logic start;
  logic row_start;

  assign start = p0_valid && p0_first;
  assign row_start = p0_valid && !p0_first && (p0_x == 8'd0);

  // current strip
  // No strip has started after a core reset, so no marker counts as late then.
  logic       current_valid;
  logic [1:0] current_strip;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_strip <= '0;
    end else if (start) begin
      current_valid <= 1'b1;
      current_strip <= p0_strip;
    end
  end

  // waiting marker
  logic       next_valid;
  logic [1:0] next_strip;
  logic [5:0] next_base;
  logic [1:0] next_distance;
  logic       next_current;
  logic       next_ahead;
  logic [1:0] next_lead;
  logic       next_late;
  logic       primed;
  logic       start_sync;

  assign next_distance = next_strip - p0_strip;
  assign next_current = next_valid && (next_distance == 2'd0);
  assign next_ahead = next_valid && (next_distance == 2'd1);
  assign next_lead = next_strip - current_strip;
  assign next_late = (next_lead == 2'd0) || (next_lead == 2'd3);
  assign primed = holds_rows(completed, next_base);
  assign start_sync = enable && next_current && primed;

  // marker take and drop
  // Between strip starts a marker of the current or the previous strip is
  // dropped, so a camera late for the current strip streams through it. A
  // marker two strips on is kept. It can only come from a camera that skipped a
  // strip after its reset, because a source must not send one two strips behind.
  logic take;
  logic drop;

  assign take = live && !next_valid && (marker_req_sync != marker_ack);

  always_comb begin
    if (start) begin
      drop = start_sync || !next_ahead;
    end else if (p0_pend) begin
      drop = !next_current && !next_ahead;
    end else begin
      drop = current_valid && next_late;
    end
  end

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      marker_ack <= 1'b0;
      next_valid <= 1'b0;
      next_strip <= '0;
      next_base <= '0;
    end else begin
      if (take) begin
        marker_ack <= !marker_ack;
        next_valid <= 1'b1;
        next_strip <= marker_strip;
        next_base <= marker_base;
      end else if (drop) begin
        next_valid <= 1'b0;
      end
    end
  end

  // read markers, ignored until live
  logic read_row;
  logic read_done;

  assign read_row = live && rd_valid && rd_row_end && rd_sync;
  assign read_done = live && rd_valid && rd_strip_end && rd_sync;

  // sync state
  // Tracking is sync while the strip's rows are still being fed and read. It ends
  // at the strip's last read, or when a new strip is pending and no pixel is fed,
  // which covers a strip that was abandoned. Pixels already past p0 are still
  // covered by the busy flag of the release.
  logic       sync;
  logic       sync_next;
  logic       tracking;
  logic       tracking_next;
  logic       abandoned;
  logic [5:0] head;
  logic [5:0] head_next;
  logic [5:0] head_next_row;
  logic       row_held;

  assign abandoned = p0_pend && !p0_valid;
  assign head_next_row = head + 6'd1;
  assign row_held = holds_rows(completed, head_next_row) && (!next_valid || holds_rows(next_base, head_next_row));

  always_comb begin
    sync_next = sync;
    tracking_next = tracking && !read_done && !abandoned;
    head_next = head;
    if (start) begin
      sync_next = start_sync;
      tracking_next = start_sync;
      head_next = next_base;
    end else if (row_start) begin
      sync_next = sync && row_held;
      tracking_next = tracking_next && row_held;
      head_next = head_next_row;
    end
  end

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      sync <= 1'b0;
      tracking <= 1'b0;
      head <= '0;
    end else begin
      sync <= sync_next;
      tracking <= tracking_next;
      head <= head_next;
    end
  end

  // A crossing reset leaves the row decision of the pixel at p1 as it was, as
  // it does for the pixels further on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ok <= 1'b0;
      row_head <= '0;
    end else begin
      row_ok <= p0_valid && tracking_next;
      row_head <= head_next[4:0];
    end
  end

  assign win_sync = sync;

  // released count
  // While following the reads, each in-sync row releases one row once its last
  // pixel has been read.
  logic [5:0] read_position;
  logic       follow_reads;
  logic [5:0] target;
  logic       step;
  logic [5:0] released;
  logic [5:0] released_next;

  assign follow_reads = tracking || pipe_sync_busy;
  assign target = follow_reads ? read_position : (next_valid ? next_base : completed);
  assign step = live && lies_ahead(target, released);
  assign released_next = released + {5'd0, step};

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      read_position <= '0;
      released <= '0;
      released_gray <= '0;
    end else begin
      if (start && start_sync) begin
        read_position <= next_base;
      end else if (read_row) begin
        read_position <= read_position + 6'd1;
      end
      released <= released_next;
      released_gray <= released_next ^ (released_next >> 1);
    end
  end

  // strip status
  // A crossing in reset or not yet live reports ahead, so that the strip start
  // does not wait for it. That flag is therefore kept on the core reset.
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= p0_pend && next_current && primed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ahead <= 1'b0;
    end else begin
      win_ahead <= p0_pend && (next_ahead || !live);
    end
  end

  // strip activity and lost
  // The shadow follows sync but only the core reset clears it, so a crossing
  // reset inside a strip shows as a drop that no start or row check made. A
  // quiesce for BIST abandons the strip and is not counted.
  logic active;
  logic active_next;
  logic sync_shadow;
  logic start_lost;
  logic row_lost;
  logic reset_lost;

  assign start_lost = start && enable && !start_sync;
  assign row_lost = row_start && sync && !row_held;
  assign reset_lost = sync_shadow && !sync && active && !quiesce;

  always_comb begin
    active_next = active;
    if (start) begin
      active_next = 1'b1;
    end else if ((p0_valid && p0_last) || abandoned || quiesce) begin
      active_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sync_shadow <= 1'b0;
      win_lost <= 1'b0;
      commit_idle <= 1'b0;
    end else begin
      active <= active_next;
      sync_shadow <= sync_next;
      win_lost <= start_lost || row_lost || reset_lost;
      commit_idle <= !active_next && !p0_valid && !pipe_busy;
    end
  end

endmodule
