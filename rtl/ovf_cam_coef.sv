// Coefficient sets of one camera and the x and y terms of the depth sums. The configuration
// bus writes and reads the shadow sets, and a commit request waits until a strip's first pixel
// is at p0, or until no strip is in progress, where that edge copies every shadow set into its
// active set. The terms need no multipliers, because fed pixels arrive in raster order: for
// each set and row, one register holds m0 * x and is cleared at x = 0 and stepped by m0 with
// every other fed pixel, and one holds m1 * y + m3 and is loaded with m3 at (0, 0) and stepped
// by m1 at the start of every other row. Terms, span select and the height coefficients all use
// the sets in force after the p0 edge, so the whole strip is computed with the new sets and
// every pixel before it with the old ones.
module ovf_cam_coef #(
  parameter int COEF_SETS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,

  // configuration bus
  input  logic               cfg_write,
  input  logic               cfg_read,
  input  logic [5:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,
  input  logic               cfg_commit,
  output logic               cfg_pending,

  // pixel at p0
  input  logic               p0_valid,
  input  logic               p0_first,
  input  logic               commit_idle,
  input  logic [7:0]         p0_x,
  input  logic [11:0]        p0_y,

  // span check and height coefficients of the selected set at p1, rows U, V, W
  output logic               span_ok,
  output logic signed [15:0] coef_height [3],

  // m0 * x + m1 * y + m3 of the selected set at p2
  output logic signed [33:0] depth_xy [3]
);

  localparam int SPAN_REGISTER = 12;

  logic [1:0] address_set;
  logic [3:0] address_register;
  logic       test_enable;

  assign address_set = cfg_addr[5:4];
  assign address_register = cfg_addr[3:0];
  assign test_enable = test_mode | scan_en;

  // shadow sets
  logic signed [19:0] shadow_x [COEF_SETS][3];
  logic signed [19:0] shadow_y [COEF_SETS][3];
  logic signed [15:0] shadow_height [COEF_SETS][3];
  logic signed [31:0] shadow_const [COEF_SETS][3];
  logic [7:0]         shadow_low [COEF_SETS];
  logic [7:0]         shadow_high [COEF_SETS];

  for (genvar j = 0; j < COEF_SETS; j++) begin : g_shadow
    logic               set_write;
    logic               set_clk;
    logic signed [19:0] store_x [3];
    logic signed [19:0] store_y [3];
    logic signed [15:0] store_height [3];
    logic signed [31:0] store_const [3];
    logic [7:0]         store_low;
    logic [7:0]         store_high;

    assign set_write = cfg_write & (address_set == 2'(j)) & (address_register <= 4'(SPAN_REGISTER));

    ovf_clkgate u_gate (
      .clk         (clk),
      .enable      (set_write),
      .test_enable (test_enable),
      .gated_clk   (set_clk)
    );

    // the gate opens for any write to this set, the register is picked here
    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 3; i++) begin
          store_x[i] <= '0;
          store_y[i] <= '0;
          store_height[i] <= '0;
          store_const[i] <= '0;
        end
        store_low <= '0;
        store_high <= '0;
      end else begin
        for (int i = 0; i < 3; i++) begin
          if (address_register == 4'(4 * i)) begin
            store_x[i] <= cfg_wdata[19:0];
          end
          if (address_register == 4'(4 * i + 1)) begin
            store_y[i] <= cfg_wdata[19:0];
          end
          if (address_register == 4'(4 * i + 2)) begin
            store_height[i] <= cfg_wdata[15:0];
          end
          if (address_register == 4'(4 * i + 3)) begin
            store_const[i] <= cfg_wdata;
          end
        end
        if (address_register == 4'(SPAN_REGISTER)) begin
          store_low <= cfg_wdata[7:0];
          store_high <= cfg_wdata[15:8];
        end
      end
    end

    assign shadow_x[j] = store_x;
    assign shadow_y[j] = store_y;
    assign shadow_height[j] = store_height;
    assign shadow_const[j] = store_const;
    assign shadow_low[j] = store_low;
    assign shadow_high[j] = store_high;
  end

  // shadow read back
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int j = 0; j < COEF_SETS; j++) begin
      if (address_set == 2'(j)) begin
        for (int i = 0; i < 3; i++) begin
          if (address_register == 4'(4 * i)) begin
            read_value = {{12{shadow_x[j][i][19]}}, shadow_x[j][i]};
          end
          if (address_register == 4'(4 * i + 1)) begin
            read_value = {{12{shadow_y[j][i][19]}}, shadow_y[j][i]};
          end
          if (address_register == 4'(4 * i + 2)) begin
            read_value = {{16{shadow_height[j][i][15]}}, shadow_height[j][i]};
          end
          if (address_register == 4'(4 * i + 3)) begin
            read_value = shadow_const[j][i];
          end
        end
        if (address_register == 4'(SPAN_REGISTER)) begin
          read_value = {16'd0, shadow_high[j], shadow_low[j]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= cfg_read ? read_value : '0;
    end
  end

  // commit
  logic copy;

  assign copy = cfg_pending & ((p0_valid & p0_first) | commit_idle);

  // a request in the cycle of a copy is kept for the next strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else begin
      cfg_pending <= cfg_commit | (cfg_pending & ~copy);
    end
  end

  // active sets
  logic signed [19:0] active_x [COEF_SETS][3];
  logic signed [19:0] active_y [COEF_SETS][3];
  logic signed [15:0] active_height [COEF_SETS][3];
  logic signed [31:0] active_const [COEF_SETS][3];
  logic [7:0]         active_low [COEF_SETS];
  logic [7:0]         active_high [COEF_SETS];
  logic               active_clk;

  ovf_clkgate u_active_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_enable),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < COEF_SETS; j++) begin
        for (int i = 0; i < 3; i++) begin
          active_x[j][i] <= '0;
          active_y[j][i] <= '0;
          active_height[j][i] <= '0;
          active_const[j][i] <= '0;
        end
        active_low[j] <= '0;
        active_high[j] <= '0;
      end
    end else begin
      active_x <= shadow_x;
      active_y <= shadow_y;
      active_height <= shadow_height;
      active_const <= shadow_const;
      active_low <= shadow_low;
      active_high <= shadow_high;
    end
  end

  // sets in force after this edge
  logic signed [19:0] next_x [COEF_SETS][3];
  logic signed [19:0] next_y [COEF_SETS][3];
  logic signed [31:0] next_const [COEF_SETS][3];
  logic [7:0]         next_low [COEF_SETS];
  logic [7:0]         next_high [COEF_SETS];

  always_comb begin
    for (int j = 0; j < COEF_SETS; j++) begin
      for (int i = 0; i < 3; i++) begin
        next_x[j][i] = copy ? shadow_x[j][i] : active_x[j][i];
        next_y[j][i] = copy ? shadow_y[j][i] : active_y[j][i];
        next_const[j][i] = copy ? shadow_const[j][i] : active_const[j][i];
      end
      next_low[j] = copy ? shadow_low[j] : active_low[j];
      next_high[j] = copy ? shadow_high[j] : active_high[j];
    end
  end

  // span select
  logic [COEF_SETS-1:0] in_span;
  logic [COEF_SETS-1:0] lowest_hit;
  logic [COEF_SETS-1:0] next_select;

  for (genvar j = 0; j < COEF_SETS; j++) begin : g_span
    assign in_span[j] = (p0_x >= next_low[j]) & (p0_x <= next_high[j]);
  end

  assign lowest_hit = in_span & (~in_span + COEF_SETS'(1));
  assign next_select = (in_span == '0) ? COEF_SETS'(1) : lowest_hit;

  logic [COEF_SETS-1:0] select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      span_ok <= 1'b0;
    end else if (p0_valid) begin
      select <= next_select;
      span_ok <= (in_span != '0);
    end
  end

  // terms of every set, stepped by the fed pixels
  // A pixel at x = 0 clears the x terms and one at (0, 0) loads the row terms, so a strip
  // start, an abandoned strip and a row counter that wraps all start them afresh.
  logic               row_start;
  logic               strip_start;
  logic               term_clk;
  logic signed [27:0] term_x [COEF_SETS][3];
  logic signed [32:0] term_row [COEF_SETS][3];

  assign row_start = (p0_x == 8'd0);
  assign strip_start = row_start & (p0_y == 12'd0);

  ovf_clkgate u_term_gate (
    .clk         (clk),
    .enable      (p0_valid),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < COEF_SETS; j++) begin
        for (int i = 0; i < 3; i++) begin
          term_x[j][i] <= '0;
          term_row[j][i] <= '0;
        end
      end
    end else begin
      for (int j = 0; j < COEF_SETS; j++) begin
        for (int i = 0; i < 3; i++) begin
          if (row_start) begin
            term_x[j][i] <= '0;
          end else begin
            term_x[j][i] <= term_x[j][i] + 28'(next_x[j][i]);
          end
          if (strip_start) begin
            term_row[j][i] <= 33'(next_const[j][i]);
          end else if (row_start) begin
            term_row[j][i] <= term_row[j][i] + 33'(next_y[j][i]);
          end
        end
      end
    end
  end

  // set mux, one-hot
  logic signed [27:0] selected_x [3];
  logic signed [32:0] selected_row [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      selected_x[i] = '0;
      selected_row[i] = '0;
      coef_height[i] = '0;
      for (int j = 0; j < COEF_SETS; j++) begin
        selected_x[i] = selected_x[i] | (term_x[j][i] & {28{select[j]}});
        selected_row[i] = selected_row[i] | (term_row[j][i] & {33{select[j]}});
        coef_height[i] = coef_height[i] | (active_height[j][i] & {16{select[j]}});
      end
    end
  end

  // x and y terms at p2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        depth_xy[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        depth_xy[i] <= 34'(selected_x[i]) + 34'(selected_row[i]);
      end
    end
  end

endmodule
