// Depth terms of the partition against release 1.1's coefficient module, under the feed rules
module coef_partition #(
  parameter int COEF_SETS = 1,
  parameter int GROUP = 0,
  parameter int KIND = -1,
  parameter int COPY = -1,
  parameter int PIPE = -1,
  parameter int SELECT = -1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        cross_rst_n,

  // partition pins, registered below as ovf_cam does
  input logic        pix_valid,
  input logic [7:0]  pix_x,
  input logic [11:0] pix_y,
  input logic        pix_first,
  input logic        pix_last,
  input logic        pix_pend,
  input logic [1:0]  pix_strip,
  input logic        bist_quiesce,
  input logic        cfg_enable,
  input logic        cfg_write,
  input logic        cfg_read,
  input logic [5:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_commit,

  // camera side and datapath, free
  input logic        cam_live,
  input logic [5:0]  completed_gray,
  input logic        marker_req,
  input logic [1:0]  marker_strip,
  input logic [5:0]  marker_base,
  input logic        rd_valid,
  input logic        rd_row_end,
  input logic        rd_strip_end,
  input logic        rd_sync,
  input logic        pipe_sync_busy,
  input logic        pipe_busy
);

  // reset at the start
  // init is high in the first step only, where the case assumptions below are off, so the
  // base case of every proof starts in reset.
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) assume (!rst_n);
  end

  // input registers
  logic        p0_valid;
  logic [7:0]  p0_x;
  logic [11:0] p0_y;
  logic        p0_first;
  logic        p0_last;
  logic        p0_pend;
  logic [1:0]  p0_strip;
  logic        quiesce;
  logic        enable;
  logic        write;
  logic        read;
  logic [5:0]  address;
  logic [31:0] data;
  logic        commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_x <= '0;
      p0_y <= '0;
      p0_first <= 1'b0;
      p0_last <= 1'b0;
      p0_pend <= 1'b0;
      p0_strip <= '0;
      quiesce <= 1'b0;
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
      data <= '0;
      commit <= 1'b0;
    end else begin
      p0_valid <= pix_valid;
      p0_x <= pix_x;
      p0_y <= pix_y;
      p0_first <= pix_first;
      p0_last <= pix_last;
      p0_pend <= pix_pend;
      p0_strip <= pix_strip;
      quiesce <= bist_quiesce;
      enable <= cfg_enable;
      write <= cfg_write;
      read <= cfg_read;
      address <= cfg_addr;
      data <= cfg_wdata;
      commit <= cfg_commit;
    end
  end

  // window control, for commit_idle
  logic       core_live;
  logic [5:0] released_gray;
  logic       marker_ack;
  logic       quiesce_ack;
  logic       row_ok;
  logic [4:0] row_head;
  logic       commit_idle;
  logic       win_ready;
  logic       win_ahead;
  logic       win_sync;
  logic       win_lost;

  ovf_cam_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .cross_rst_n    (cross_rst_n),
    .cam_live       (cam_live),
    .completed_gray (completed_gray),
    .marker_req     (marker_req),
    .marker_strip   (marker_strip),
    .marker_base    (marker_base),
    .core_live      (core_live),
    .released_gray  (released_gray),
    .marker_ack     (marker_ack),
    .quiesce        (quiesce),
    .quiesce_ack    (quiesce_ack),
    .enable         (enable),
    .p0_valid       (p0_valid),
    .p0_x           (p0_x),
    .p0_first       (p0_first),
    .p0_last        (p0_last),
    .p0_pend        (p0_pend),
    .p0_strip       (p0_strip),
    .row_ok         (row_ok),
    .row_head       (row_head),
    .rd_valid       (rd_valid),
    .rd_row_end     (rd_row_end),
    .rd_strip_end   (rd_strip_end),
    .rd_sync        (rd_sync),
    .pipe_sync_busy (pipe_sync_busy),
    .pipe_busy      (pipe_busy),
    .commit_idle    (commit_idle),
    .win_ready      (win_ready),
    .win_ahead      (win_ahead),
    .win_sync       (win_sync),
    .win_lost       (win_lost)
  );

  // new and reference coefficients
  logic [31:0]        new_rdata;
  logic               new_pending;
  logic               new_span_ok;
  logic signed [15:0] new_height [3];
  logic signed [33:0] depth_xy [3];

  ovf_cam_coef #(.COEF_SETS(COEF_SETS)) u_new (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .cfg_write   (write),
    .cfg_read    (read),
    .cfg_addr    (address),
    .cfg_wdata   (data),
    .cfg_rdata   (new_rdata),
    .cfg_commit  (commit),
    .cfg_pending (new_pending),
    .p0_valid    (p0_valid),
    .p0_first    (p0_first),
    .commit_idle (commit_idle),
    .p0_x        (p0_x),
    .p0_y        (p0_y),
    .span_ok     (new_span_ok),
    .coef_height (new_height),
    .depth_xy    (depth_xy)
  );

  logic [31:0]        ref_rdata;
  logic               ref_pending;
  logic               ref_span_ok;
  logic signed [19:0] ref_x [3];
  logic signed [19:0] ref_y [3];
  logic signed [15:0] ref_height [3];
  logic signed [31:0] ref_const [3];

  ovf_cam_coef_reference #(.COEF_SETS(COEF_SETS)) u_ref (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .cfg_write   (write),
    .cfg_read    (read),
    .cfg_addr    (address),
    .cfg_wdata   (data),
    .cfg_rdata   (ref_rdata),
    .cfg_commit  (commit),
    .cfg_pending (ref_pending),
    .p0_valid    (p0_valid),
    .p0_first    (p0_first),
    .commit_idle (commit_idle),
    .p0_x        (p0_x),
    .span_ok     (ref_span_ok),
    .coef_x      (ref_x),
    .coef_y      (ref_y),
    .coef_height (ref_height),
    .coef_const  (ref_const)
  );

  // feed rules and the last fed pixel
  feed_rules u_rules (
    .clk      (clk),
    .rst_n    (rst_n),
    .p0_valid (p0_valid),
    .p0_x     (p0_x),
    .p0_y     (p0_y),
    .p0_first (p0_first),
    .p0_last  (p0_last),
    .p0_pend  (p0_pend),
    .quiesce  (quiesce)
  );

  logic        expect_first;
  logic [7:0]  last_x;
  logic [11:0] last_y;

  assign expect_first = u_rules.expect_first;
  assign last_x = u_rules.last_x;
  assign last_y = u_rules.last_y;

  // terms in step with the active sets, cleared by a copy between pixels
  logic               tracked;
  logic               valid_p1;
  logic               valid_p2;
  logic [7:0]         x_p2;
  logic [11:0]        y_p2;
  logic signed [15:0] height_p2 [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked <= 1'b1;
      valid_p1 <= 1'b0;
      valid_p2 <= 1'b0;
      x_p2 <= '0;
      y_p2 <= '0;
      for (int i = 0; i < 3; i++) begin
        height_p2[i] <= '0;
      end
    end else begin
      tracked <= p0_valid || (tracked && !u_new.copy);
      valid_p1 <= p0_valid;
      valid_p2 <= valid_p1;
      x_p2 <= last_x;
      y_p2 <= last_y;
      height_p2 <= new_height;
    end
  end

  // step into the checked state
  // Groups 1 and 2 are proved by one induction step for each kind of step, with the kind
  // fixed through these records, which hold no design state. The kinds below cover every
  // step: with rst_n low before it (KIND 0), or with rst_n high on both sides and no pixel
  // (1), a first pixel (2), a pixel at x > 0 (3), at x = 0 below the top row (4) or at
  // (0, 0) without pix_first (5), each with and without a copy.
  logic                 was_running;
  logic                 was_valid;
  logic                 was_first;
  logic                 was_column;
  logic                 was_top_row;
  logic                 was_copy;
  logic                 was_pipe;
  logic [COEF_SETS-1:0] was_select;

  always_ff @(posedge clk) begin
    was_running <= rst_n;
    was_valid <= p0_valid;
    was_first <= p0_first;
    was_column <= u_rules.column;
    was_top_row <= u_rules.top_row;
    was_copy <= u_new.copy;
    was_pipe <= valid_p1;
    was_select <= u_new.select;
  end

  // Negative cases are written with ~ so that the solver sees plain literals.
  always_comb begin
    if (!init) begin
      if (KIND == 0) begin
        assume (~was_running);
      end
      if (KIND > 0 || PIPE >= 0) begin
        assume (was_running);
        assume (rst_n);
      end
      if (KIND == 1) begin
        assume (~was_valid);
      end
      if (KIND >= 2) begin
        assume (was_valid);
      end
      if (KIND == 2) begin
        assume (was_first);
      end
      if (KIND >= 3) begin
        assume (~was_first);
      end
      if (KIND == 3) begin
        assume (was_column);
      end
      if (KIND >= 4) begin
        assume (~was_column);
      end
      if (KIND == 4) begin
        assume (~was_top_row);
      end
      if (KIND == 5) begin
        assume (was_top_row);
      end
      if (COPY == 0) begin
        assume (~was_copy);
      end
      if (COPY == 1) begin
        assume (was_copy);
      end
      if (PIPE == 0) begin
        assume (~was_pipe);
      end
      if (PIPE == 1) begin
        assume (was_pipe);
      end
      if (SELECT >= 0) begin
        assume (was_select == COEF_SETS'(SELECT));
      end
    end
  end

  // Group 0 holds without the others, group 1 needs group 0 and group 2 both, so each
  // group is proved with the earlier ones assumed. GROUP 3 asserts only the depth sums,
  // the height coefficients and the span check, for a trace from reset.
  `define CHECK(group, name, condition) \
    if (GROUP == group && GROUP < 3) name: assert (condition); \
    else if (GROUP > group && GROUP < 3) assume (condition);

  `define CLAIM(group, name, condition) \
    if (GROUP == group || GROUP == 3) name: assert (condition); \
    else if (GROUP > group) assume (condition);

  // group 0: both modules hold the same sets, and the strip state
  always_comb begin
    if (rst_n) begin
      `CLAIM(0, span_same, new_span_ok == ref_span_ok)
      `CHECK(0, pending_same, new_pending == ref_pending)
      `CHECK(0, read_same, new_rdata == ref_rdata)
      `CHECK(0, select_same, u_new.select == u_ref.select)
      `CHECK(0, select_one_hot, (u_new.select & (u_new.select - 1'b1)) == 0)
      `CHECK(0, active_x_same, u_new.active_x == u_ref.active_x)
      `CHECK(0, active_y_same, u_new.active_y == u_ref.active_y)
      `CHECK(0, active_height_same, u_new.active_height == u_ref.active_height)
      `CHECK(0, active_const_same, u_new.active_const == u_ref.active_const)
      `CHECK(0, active_low_same, u_new.active_low == u_ref.active_low)
      `CHECK(0, active_high_same, u_new.active_high == u_ref.active_high)
      `CHECK(0, shadow_x_same, u_new.shadow_x == u_ref.shadow_x)
      `CHECK(0, shadow_y_same, u_new.shadow_y == u_ref.shadow_y)
      `CHECK(0, shadow_height_same, u_new.shadow_height == u_ref.shadow_height)
      `CHECK(0, shadow_const_same, u_new.shadow_const == u_ref.shadow_const)
      `CHECK(0, shadow_low_same, u_new.shadow_low == u_ref.shadow_low)
      `CHECK(0, shadow_high_same, u_new.shadow_high == u_ref.shadow_high)
      `CHECK(0, idle_inactive, !commit_idle || !u_window.active)
      `CHECK(0, inactive_expects_first, u_window.active || expect_first)
      `CHECK(0, untracked_expects_first, tracked || expect_first)
      `CHECK(0, pipe_tracked, !valid_p1 || tracked)
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_row
    always_comb begin
      if (rst_n && valid_p2) begin
        `CLAIM(0, height_same, height_p2[i] == ref_height[i])
        `CLAIM(2, depth_sum, depth_xy[i] == 34'(ref_x[i] * $signed({1'b0, x_p2})) + 34'(ref_y[i] * $signed({1'b0, y_p2}) + ref_const[i]))
      end
    end

    // group 1: the terms of every set against the active set and the last fed pixel
    // Group 0 also holds that the products fit the term registers, so that the depth sums
    // at p2 follow from the terms without the solver having to show it again.
    for (genvar j = 0; j < COEF_SETS; j++) begin : g_set
      always_comb begin
        if (rst_n) begin
          `CHECK(0, x_fits, 34'(28'(u_new.active_x[j][i] * $signed({1'b0, last_x}))) == 34'(u_new.active_x[j][i] * $signed({1'b0, last_x})))
          `CHECK(0, row_fits, 34'(33'(u_new.active_y[j][i] * $signed({1'b0, last_y}) + u_new.active_const[j][i])) == 34'(u_new.active_y[j][i] * $signed({1'b0, last_y}) + u_new.active_const[j][i]))
        end
        if (rst_n && tracked) begin
          `CHECK(1, term_x, u_new.term_x[j][i] == 28'(u_new.active_x[j][i] * $signed({1'b0, last_x})))
          `CHECK(1, term_row, u_new.term_row[j][i] == 33'(u_new.active_y[j][i] * $signed({1'b0, last_y}) + u_new.active_const[j][i]))
        end
      end
    end
  end

  `undef CHECK
  `undef CLAIM

endmodule
