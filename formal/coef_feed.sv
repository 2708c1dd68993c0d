// Feed of the top as a partition's p0 registers see it, against the rules that the
// partition proof assumes
module coef_feed #(
  parameter bit INVARIANTS = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic [2:0]  late,

  // height input and control of ovf_top_input
  input logic        hgt_valid,
  input logic [15:0] hgt_data,
  input logic        hgt_first,
  input logic        hgt_last,
  input logic [1:0]  hgt_strip,
  input logic [3:0]  cam_en,
  input logic [15:0] prime_limit,
  input logic [3:0]  win_ready,
  input logic [3:0]  win_ahead,
  input logic [31:0] lb_read_data,

  // BIST requests and partition answers
  input logic        bist_start,
  input logic        bist_abort,
  input logic        tap_live,
  input logic [3:0]  bist_quiesce_ack,
  input logic [15:0] bist_fail,
  input logic [1:0]  lb_fail
);

  // reset at the start
  logic init = 1'b1;

  always_ff @(posedge clk) begin
    init <= 1'b0;
  end

  always_comb begin
    if (init) assume (!rst_n);
  end

  // core reset of the top's logic, of the BIST controller in ovf_test and of a partition
  logic top_reset_n;
  logic test_reset_n;
  logic cam_reset_n;

  reset_release u_top_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .late      (late[0]),
    .rst_out_n (top_reset_n)
  );

  reset_release u_test_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .late      (late[1]),
    .rst_out_n (test_reset_n)
  );

  reset_release u_cam_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .late      (late[2]),
    .rst_out_n (cam_reset_n)
  );

  // BIST controller
  logic        bist_hold;
  logic        bist_en;
  logic        bist_quiesce;
  logic        bist_wr;
  logic        bist_rd;
  logic [8:0]  bist_addr;
  logic        bist_bg;
  logic        bist_val;
  logic        bist_clear;
  logic        bist_done;
  logic        bist_running;
  logic [17:0] bist_result;

  ovf_bist_ctrl u_bist (
    .clk              (clk),
    .rst_n            (test_reset_n),
    .start            (bist_start),
    .abort            (bist_abort),
    .tap_live         (tap_live),
    .bist_hold        (bist_hold),
    .bist_en          (bist_en),
    .bist_quiesce     (bist_quiesce),
    .bist_wr          (bist_wr),
    .bist_rd          (bist_rd),
    .bist_addr        (bist_addr),
    .bist_bg          (bist_bg),
    .bist_val         (bist_val),
    .bist_clear       (bist_clear),
    .bist_quiesce_ack (bist_quiesce_ack),
    .bist_fail        (bist_fail),
    .lb_fail          (lb_fail),
    .done             (bist_done),
    .running          (bist_running),
    .fail             (bist_result)
  );

  // height input and feed
  logic             hgt_ready;
  logic             active;
  logic [1:0]       lb_read;
  logic [1:0][7:0]  lb_read_addr;
  logic [1:0]       lb_write;
  logic [1:0][7:0]  lb_write_addr;
  logic [1:0][15:0] lb_write_data;
  logic             pix_valid;
  logic [7:0]       pix_x;
  logic [11:0]      pix_y;
  logic [15:0]      pix_height;
  logic             pix_first;
  logic             pix_last;
  logic             pix_pend;
  logic [1:0]       pix_strip;
  logic [7:0]       column;
  logic [15:0]      height_up;
  logic [15:0]      height_mid;
  logic [15:0]      height_down;

  ovf_top_input u_input (
    .clk           (clk),
    .rst_n         (top_reset_n),
    .hgt_valid     (hgt_valid),
    .hgt_ready     (hgt_ready),
    .hgt_data      (hgt_data),
    .hgt_first     (hgt_first),
    .hgt_last      (hgt_last),
    .hgt_strip     (hgt_strip),
    .bist_hold     (bist_hold),
    .cam_en        (cam_en),
    .prime_limit   (prime_limit),
    .win_ready     (win_ready),
    .win_ahead     (win_ahead),
    .active        (active),
    .lb_read       (lb_read),
    .lb_read_addr  (lb_read_addr),
    .lb_read_data  (lb_read_data),
    .lb_write      (lb_write),
    .lb_write_addr (lb_write_addr),
    .lb_write_data (lb_write_data),
    .pix_valid     (pix_valid),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_height    (pix_height),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_pend      (pix_pend),
    .pix_strip     (pix_strip),
    .column        (column),
    .height_up     (height_up),
    .height_mid    (height_mid),
    .height_down   (height_down)
  );

  // input registers of ovf_cam
  logic        p0_valid;
  logic [7:0]  p0_x;
  logic [11:0] p0_y;
  logic        p0_first;
  logic        p0_last;
  logic        p0_pend;
  logic        quiesce;

  always_ff @(posedge clk or negedge cam_reset_n) begin
    if (!cam_reset_n) begin
      p0_valid <= 1'b0;
      p0_x <= '0;
      p0_y <= '0;
      p0_first <= 1'b0;
      p0_last <= 1'b0;
      p0_pend <= 1'b0;
      quiesce <= 1'b0;
    end else begin
      p0_valid <= pix_valid;
      p0_x <= pix_x;
      p0_y <= pix_y;
      p0_first <= pix_first;
      p0_last <= pix_last;
      p0_pend <= pix_pend;
      quiesce <= bist_quiesce;
    end
  end

  // Invariants for the induction, left out of a fault trace so that it ends at a rule
  if (INVARIANTS) begin : g_invariants
    localparam logic [2:0] BIST_IDLE = 3'd0;
    localparam logic [2:0] BIST_DRAIN = 3'd1;
    localparam logic [2:0] BIST_EXIT = 3'd5;

    // The three releases are at most one edge apart, and the level that leaves reset first
    // has only reset values in the registers that the other one reads.
    logic [2:0] seen;
    logic [2:0] stage1;
    logic [2:0] stage2;

    assign seen = {u_cam_reset.seen, u_test_reset.seen, u_top_reset.seen};
    assign stage1 = {u_cam_reset.stage1, u_test_reset.stage1, u_top_reset.stage1};
    assign stage2 = {u_cam_reset.stage2, u_test_reset.stage2, u_top_reset.stage2};

    always_comb begin
      if (rst_n) begin
        release_seen: assert (seen == 3'b000 || seen == 3'b111);
        release_order: assert ((stage1 == 3'b111 || stage2 == 3'b000) && (stage1 == 3'b000 || seen == 3'b111));
        release_stage: assert ((stage2 & ~stage1) == 3'b000);
      end
    end

    // The stream of fed pixels is followed stage by stage, from the feed at stage 0 to the
    // p0 registers at stage 7, with the BIST hold carried alongside. Each stage keeps the
    // last pixel that passed it, and a stage's record is its successor's record stepped
    // by the successor's register, so the rules move down the pipeline unchanged.
    localparam int STAGES = 8;

    logic        valid [STAGES];
    logic [7:0]  x [STAGES];
    logic [11:0] y [STAGES];
    logic        first [STAGES];
    logic        last [STAGES];
    logic        pend [STAGES];
    logic        hold [STAGES];

    assign valid[0] = u_input.feed;
    assign x[0] = u_input.x;
    assign y[0] = u_input.row;
    assign first[0] = u_input.feed_first;
    assign last[0] = u_input.feed_last;
    assign pend[0] = u_input.pending;
    assign hold[0] = bist_hold;

    assign valid[1] = u_input.feed_1;
    assign x[1] = u_input.x_1;
    assign y[1] = u_input.row_1;
    assign first[1] = u_input.first_1;
    assign last[1] = u_input.last_1;
    assign pend[1] = u_input.pend_1;

    assign valid[2] = u_input.feed_2;
    assign x[2] = u_input.x_2;
    assign y[2] = u_input.row_2;
    assign first[2] = u_input.first_2;
    assign last[2] = u_input.last_2;
    assign pend[2] = u_input.pend_2;

    assign valid[3] = u_input.feed_3;
    assign x[3] = u_input.x_3;
    assign y[3] = u_input.row_3;
    assign first[3] = u_input.first_3;
    assign last[3] = u_input.last_3;
    assign pend[3] = u_input.pend_3;

    assign valid[4] = u_input.feed_4;
    assign x[4] = u_input.column;
    assign y[4] = u_input.row_4;
    assign first[4] = u_input.first_4;
    assign last[4] = u_input.last_4;
    assign pend[4] = u_input.pend_4;

    assign valid[5] = u_input.feed_5;
    assign x[5] = u_input.x_5;
    assign y[5] = u_input.row_5;
    assign first[5] = u_input.first_5;
    assign last[5] = u_input.last_5;
    assign pend[5] = u_input.pend_5;

    assign valid[6] = pix_valid;
    assign x[6] = pix_x;
    assign y[6] = pix_y;
    assign first[6] = pix_first;
    assign last[6] = pix_last;
    assign pend[6] = pix_pend;

    assign valid[7] = p0_valid;
    assign x[7] = p0_x;
    assign y[7] = p0_y;
    assign first[7] = p0_first;
    assign last[7] = p0_last;
    assign pend[7] = p0_pend;

    // hold delayed as the stages are, the last one on the partition's reset
    always_ff @(posedge clk or negedge top_reset_n) begin
      if (!top_reset_n) begin
        for (int k = 1; k < STAGES - 1; k++) begin
          hold[k] <= 1'b0;
        end
      end else begin
        for (int k = 1; k < STAGES - 1; k++) begin
          hold[k] <= hold[k - 1];
        end
      end
    end

    always_ff @(posedge clk or negedge cam_reset_n) begin
      if (!cam_reset_n) begin
        hold[STAGES - 1] <= 1'b0;
      end else begin
        hold[STAGES - 1] <= hold[STAGES - 2];
      end
    end

    // last pixel past each stage, and whether a strip has ended since
    logic        ended [STAGES];
    logic [7:0]  last_x [STAGES];
    logic [11:0] last_y [STAGES];
    logic        ended_next [STAGES];
    logic [7:0]  last_x_next [STAGES];
    logic [11:0] last_y_next [STAGES];

    always_comb begin
      for (int k = 0; k < STAGES; k++) begin
        ended_next[k] = hold[k] || (valid[k] ? last[k] : (pend[k] || ended[k]));
        last_x_next[k] = valid[k] ? x[k] : last_x[k];
        last_y_next[k] = valid[k] ? y[k] : last_y[k];
      end
    end

    always_ff @(posedge clk or negedge top_reset_n) begin
      if (!top_reset_n) begin
        for (int k = 0; k < STAGES - 1; k++) begin
          ended[k] <= 1'b1;
          last_x[k] <= '0;
          last_y[k] <= '0;
        end
      end else begin
        for (int k = 0; k < STAGES - 1; k++) begin
          ended[k] <= ended_next[k];
          last_x[k] <= last_x_next[k];
          last_y[k] <= last_y_next[k];
        end
      end
    end

    always_ff @(posedge clk or negedge cam_reset_n) begin
      if (!cam_reset_n) begin
        ended[STAGES - 1] <= 1'b1;
        last_x[STAGES - 1] <= '0;
        last_y[STAGES - 1] <= '0;
      end else begin
        ended[STAGES - 1] <= ended_next[STAGES - 1];
        last_x[STAGES - 1] <= last_x_next[STAGES - 1];
        last_y[STAGES - 1] <= last_y_next[STAGES - 1];
      end
    end

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
      always_comb begin
        if (cam_reset_n && top_reset_n) begin
          if (k < STAGES - 1) begin
            record: assert (ended[k] == ended_next[k + 1] && last_x[k] == last_x_next[k + 1] && last_y[k] == last_y_next[k + 1]);
          end
          if (first[k]) begin
            first_valid: assert (valid[k]);
            first_origin: assert (x[k] == 8'd0 && y[k] == 12'd0);
          end
          if (valid[k] && (ended[k] || hold[k])) begin
            first_after_end: assert (first[k]);
          end
          if (valid[k] && !first[k] && x[k] != 8'd0) begin
            column_step: assert (x[k] == last_x[k] + 8'd1 && y[k] == last_y[k]);
          end
          if (valid[k] && !first[k] && x[k] == 8'd0) begin
            row_step: assert (y[k] == last_y[k] + 12'd1);
          end
        end
      end
    end

    // the p0 record of the rules against the stage 7 record
    always_comb begin
      if (cam_reset_n && top_reset_n) begin
        rules_x: assert (u_rules.last_x == last_x[STAGES - 1]);
        rules_y: assert (u_rules.last_y == last_y[STAGES - 1]);
        rules_end: assert (!u_rules.expect_first || ended[STAGES - 1]);
        quiesce_held: assert (!quiesce || hold[STAGES - 1]);
      end
    end

    // leaving reset one edge apart
    always_comb begin
      if (top_reset_n && !cam_reset_n) begin
        top_ahead: assert (ended[STAGES - 2] && last_x[STAGES - 2] == 8'd0 && last_y[STAGES - 2] == 12'd0
                           && !valid[STAGES - 2] && !pend[STAGES - 2] && !hold[STAGES - 2]);
      end
      if (cam_reset_n && !top_reset_n) begin
        cam_ahead: assert (ended[STAGES - 1] && last_x[STAGES - 1] == 8'd0 && last_y[STAGES - 1] == 12'd0
                           && !valid[STAGES - 1] && !pend[STAGES - 1] && !hold[STAGES - 1] && !quiesce
                           && u_rules.expect_first && u_rules.last_x == 8'd0 && u_rules.last_y == 12'd0);
      end
      if (test_reset_n && !(top_reset_n && cam_reset_n)) begin
        test_ahead: assert (u_bist.state == BIST_IDLE && !bist_quiesce);
      end
    end

    // BIST: the quiesce is raised only after the hold has passed every stage
    always_comb begin
      if (test_reset_n && top_reset_n && cam_reset_n) begin
        state_known: assert (u_bist.state <= BIST_EXIT);
        hold_running: assert (bist_hold == (u_bist.state != BIST_IDLE));
        if (u_bist.state != BIST_IDLE && u_bist.state != BIST_DRAIN && u_bist.state != BIST_EXIT || bist_quiesce) begin
          hold_passed: assert (hold[1] && hold[2] && hold[3] && hold[4] && hold[5] && hold[6]);
        end
        if (u_bist.state == BIST_DRAIN) begin
          hold_draining: assert ((u_bist.count < 6'd1 || hold[1]) && (u_bist.count < 6'd2 || hold[2])
                                 && (u_bist.count < 6'd3 || hold[3]) && (u_bist.count < 6'd4 || hold[4])
                                 && (u_bist.count < 6'd5 || hold[5]) && (u_bist.count < 6'd6 || hold[6]));
        end
        if (bist_quiesce) begin
          quiesce_state: assert (u_bist.state != BIST_IDLE && u_bist.state != BIST_DRAIN && (u_bist.state != BIST_EXIT || u_bist.count <= 6'd3));
        end
      end
    end

    // strip state at the feed
    localparam logic [1:0] MODE_IDLE = 2'd0;
    localparam logic [1:0] MODE_ROWS = 2'd1;
    localparam logic [1:0] MODE_FLUSH = 2'd2;

    logic next_first;

    assign next_first = (u_input.mode == MODE_IDLE)
                      || (u_input.mode == MODE_ROWS && u_input.first_row)
                      || (u_input.x == 8'd0 && u_input.row == 12'd0);

    always_comb begin
      if (top_reset_n) begin
        mode_known: assert (u_input.mode != 2'd3);
        if (u_input.first_row) begin
          first_row_zero: assert (u_input.row == 12'd0);
        end
        if (u_input.waiting) begin
          waiting_idle: assert (u_input.mode == MODE_IDLE && u_input.x == 8'd0);
        end
        if (u_input.granted) begin
          granted_waiting: assert (u_input.waiting);
        end
        if (u_input.pending || ended[0]) begin
          ended_next_first: assert (next_first);
        end
        if (u_input.mode == MODE_ROWS && !u_input.first_row || u_input.mode == MODE_FLUSH) begin
          if (u_input.x != 8'd0) begin
            feed_column: assert (last_x[0] == u_input.x - 8'd1 && last_y[0] == u_input.row);
          end else if (u_input.row != 12'd0) begin
            feed_row: assert (last_y[0] == u_input.row - 12'd1);
          end
        end
      end
    end
  end

  // cases the rules must meet, shown reachable by the cover task
  logic quiesced;

  always_ff @(posedge clk or negedge cam_reset_n) begin
    if (!cam_reset_n) begin
      quiesced <= 1'b0;
    end else if (quiesce) begin
      quiesced <= 1'b1;
    end
  end

  always_comb begin
    top_first: cover (top_reset_n && !cam_reset_n);
    partition_first: cover (cam_reset_n && !top_reset_n);
    if (cam_reset_n) begin
      column_pixel: cover (p0_valid && !p0_first && p0_x != 8'd0);
      quiesce_seen: cover (quiesce);
      first_after_quiesce: cover (p0_valid && p0_first && quiesced);
    end
  end

  feed_rules #(.CHECK(1'b1)) u_rules (
    .clk      (clk),
    .rst_n    (cam_reset_n),
    .p0_valid (p0_valid),
    .p0_x     (p0_x),
    .p0_y     (p0_y),
    .p0_first (p0_first),
    .p0_last  (p0_last),
    .p0_pend  (p0_pend),
    .quiesce  (quiesce)
  );

endmodule
