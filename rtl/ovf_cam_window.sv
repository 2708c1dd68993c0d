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

  // from the camera side, synchronized here
  input  logic       cam_live,
  input  logic [4:0] completed_gray,
  input  logic       marker_req,
  input  logic [1:0] marker_strip,
  input  logic [4:0] marker_base,

  // to the camera side
  output logic       core_live,
  output logic [4:0] released_gray,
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
  output logic [4:0] head,

  // bank reads
  input  logic       rd_valid,
  input  logic       rd_row_end,
  input  logic       rd_strip_end,
  input  logic       rd_sync,
  input  logic       pipe_sync_busy,

  // status
  output logic       win_ready,
  output logic       win_ahead,
  output logic       win_sync,
  output logic       win_lost
);

  // Differences of 24 and more are taken as negative: the synchronized count
  // can trail a marker's base by a row or two, and must not read as full.
  function automatic logic holds_rows(input logic [4:0] upper, input logic [4:0] lower);
    logic [4:0] difference;
    difference = upper - lower;
    return (difference >= 5'd15) && (difference < 5'd24);
  endfunction

  // synchronizers
  logic       cam_live_sync;
  logic [4:0] completed_gray_sync;
  logic       marker_req_sync;

  ovf_sync u_cam_live_sync (
    .clk   (clk),
    .rst_n (cross_rst_n),
    .d     (cam_live),
    .q     (cam_live_sync)
  );

  ovf_sync #(.WIDTH(5)) u_completed_sync (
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
  logic [4:0] completed;
  logic [4:0] completed_decoded;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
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

  // live report, after the camera side is seen live
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      core_live <= 1'b0;
    end else begin
      core_live <= cam_live_sync;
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

  // waiting marker
  logic       next_valid;
  logic [1:0] next_strip;
  logic [4:0] next_base;
  logic [1:0] next_distance;
  logic       next_current;
  logic       next_ahead;
  logic       primed;

  assign next_distance = next_strip - p0_strip;
  assign next_current = next_valid && (next_distance == 2'd0);
  assign next_ahead = next_valid && (next_distance == 2'd1);
  assign primed = holds_rows(completed, next_base);

  // strip start
  logic start;
  logic start_sync;

  assign start = p0_valid && p0_first;
  assign start_sync = enable && next_current && primed;

  // row start
  logic       row_start;
  logic [4:0] head_next_row;
  logic       row_held;

  assign row_start = p0_valid && !p0_first && (p0_x == 8'd0);
  assign head_next_row = head + 5'd1;
  assign row_held = holds_rows(completed, head_next_row) && (!next_valid || holds_rows(next_base, head_next_row));

  // marker take and drop
  logic take;
  logic drop;

  assign take = !next_valid && (marker_req_sync != marker_ack);
  assign drop = !enable || (p0_pend && !next_current && !next_ahead) || (start && (start_sync || !next_ahead));

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      marker_ack <= 1'b0;
      next_valid <= 1'b0;
      next_strip <= '0;
      next_base <= '0;
    end else begin
      if (take) begin
        marker_ack <= !marker_ack;
        next_valid <= enable;
        next_strip <= marker_strip;
        next_base <= marker_base;
      end else if (drop) begin
        next_valid <= 1'b0;
      end
    end
  end

  // sync state
  // Tracking is sync while the strip's rows are still being fed and read. It ends
  // at the strip's last read, or when a new strip is pending and no pixel is fed,
  // which covers a strip that was abandoned. Pixels already past p0 are still
  // covered by the busy flag of the release.
  logic sync;
  logic sync_next;
  logic tracking;
  logic tracking_next;
  logic read_done;
  logic abandoned;
  logic [4:0] head_next;

  assign read_done = rd_valid && rd_strip_end && rd_sync;
  assign abandoned = p0_pend && !p0_valid;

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
      row_ok <= 1'b0;
    end else begin
      sync <= sync_next;
      tracking <= tracking_next;
      head <= head_next;
      row_ok <= p0_valid && tracking_next;
    end
  end

  assign win_sync = sync;

  // released count
  // While following the reads, each in-sync row releases one row once its last
  // pixel has been read.
  logic [4:0] read_position;
  logic       read_row;
  logic       follow_reads;
  logic [4:0] target;
  logic [4:0] gap;
  logic       step;
  logic [4:0] released;
  logic [4:0] released_next;

  assign read_row = rd_valid && rd_row_end && rd_sync;
  assign follow_reads = tracking || pipe_sync_busy;
  assign target = follow_reads ? read_position : (next_valid ? next_base : completed);
  assign gap = target - released;
  assign step = (gap != 5'd0) && (gap < 5'd24);
  assign released_next = released + {4'd0, step};

  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      read_position <= '0;
      released <= '0;
      released_gray <= '0;
    end else begin
      if (start && start_sync) begin
        read_position <= next_base;
      end else if (read_row) begin
        read_position <= read_position + 5'd1;
      end
      released <= released_next;
      released_gray <= released_next ^ (released_next >> 1);
    end
  end

  // strip status
  always_ff @(posedge clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      win_ready <= 1'b0;
      win_ahead <= 1'b0;
    end else begin
      win_ready <= p0_pend && next_current && primed;
      win_ahead <= p0_pend && next_ahead;
    end
  end

  // lost
  // The shadow follows sync but only the core reset clears it, so a crossing
  // reset inside a strip shows as a drop that no start or row check made. A
  // quiesce for BIST abandons the strip and is not counted.
  logic active;
  logic sync_shadow;
  logic start_lost;
  logic row_lost;
  logic reset_lost;

  assign start_lost = start && enable && !start_sync;
  assign row_lost = row_start && sync && !row_held;
  assign reset_lost = sync_shadow && !sync && active && !quiesce;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sync_shadow <= 1'b0;
      win_lost <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if ((p0_valid && p0_last) || abandoned) begin
        active <= 1'b0;
      end
      sync_shadow <= sync_next;
      win_lost <= start_lost || row_lost || reset_lost;
    end
  end

endmodule
