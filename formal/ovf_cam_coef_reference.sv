// Release 1.1's ovf_cam_coef (commit 5e99e98), kept as the reference of the depth-term proof
// Coefficient sets of one camera. The configuration bus writes and reads the shadow sets,
// and a commit request waits until a strip's first pixel is at p0, or until no strip is in
// progress, where that edge copies every shadow set into its active set. The span select
// at p0 compares x with the spans the active sets will hold after that edge, and the
// selected set is registered at p2, so the whole strip is computed with the new sets and
// every pixel before it with the old ones.
module ovf_cam_coef_reference #(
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

  // span check at p1
  output logic               span_ok,

  // selected set at p2, rows U, V, W
  output logic signed [19:0] coef_x [3],
  output logic signed [19:0] coef_y [3],
  output logic signed [15:0] coef_height [3],
  output logic signed [31:0] coef_const [3]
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

  // span select on the spans in force after this edge
  logic [COEF_SETS-1:0] in_span;
  logic [COEF_SETS-1:0] lowest_hit;
  logic [COEF_SETS-1:0] next_select;

  for (genvar j = 0; j < COEF_SETS; j++) begin : g_span
    logic [7:0] low;
    logic [7:0] high;

    assign low = copy ? shadow_low[j] : active_low[j];
    assign high = copy ? shadow_high[j] : active_high[j];
    assign in_span[j] = (p0_x >= low) & (p0_x <= high);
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

  // set mux, one-hot
  logic signed [19:0] selected_x [3];
  logic signed [19:0] selected_y [3];
  logic signed [15:0] selected_height [3];
  logic signed [31:0] selected_const [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      selected_x[i] = '0;
      selected_y[i] = '0;
      selected_height[i] = '0;
      selected_const[i] = '0;
      for (int j = 0; j < COEF_SETS; j++) begin
        selected_x[i] = selected_x[i] | (active_x[j][i] & {20{select[j]}});
        selected_y[i] = selected_y[i] | (active_y[j][i] & {20{select[j]}});
        selected_height[i] = selected_height[i] | (active_height[j][i] & {16{select[j]}});
        selected_const[i] = selected_const[i] | (active_const[j][i] & {32{select[j]}});
      end
    end
  end

  // selected set at p2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        coef_x[i] <= '0;
        coef_y[i] <= '0;
        coef_height[i] <= '0;
        coef_const[i] <= '0;
      end
    end else begin
      coef_x <= selected_x;
      coef_y <= selected_y;
      coef_height <= selected_height;
      coef_const <= selected_const;
    end
  end

endmodule
