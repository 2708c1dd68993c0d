// Rules on the pixels that reach p0 of a partition, assumed by the partition proof and
// asserted by the top proof
module feed_rules #(
  parameter bit CHECK = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        p0_valid,
  input logic [7:0]  p0_x,
  input logic [11:0] p0_y,
  input logic        p0_first,
  input logic        p0_last,
  input logic        p0_pend,
  input logic        quiesce
);

  // last fed pixel
  // A strip ends where the window clears its activity: a fed last pixel, a pending start
  // with no pixel, the quiesce, and reset.
  logic        expect_first;
  logic [7:0]  last_x;
  logic [11:0] last_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      last_x <= '0;
      last_y <= '0;
    end else begin
      expect_first <= quiesce || (p0_valid ? p0_last : (p0_pend || expect_first));
      if (p0_valid) begin
        last_x <= p0_x;
        last_y <= p0_y;
      end
    end
  end

  // The partition proof splits its cases on these nets, which ovf_cam_coef decodes too.
  logic column;
  logic top_row;

  assign column = !(p0_x == 8'd0);
  assign top_row = (p0_y == 12'd0);

  `define RULE(name, condition) \
    if (CHECK) name: assert (condition); \
    else assume (condition);

  always_comb begin
    if (rst_n && p0_valid) begin
      if (p0_first) begin
        `RULE(first_in_column, !column)
        `RULE(first_in_row, top_row)
      end
      if (expect_first || quiesce) begin
        `RULE(first_after_end, p0_first)
      end
      if (!p0_first && column) begin
        `RULE(column_step, p0_x == last_x + 8'd1)
        `RULE(column_row, p0_y == last_y)
      end
      if (!p0_first && !column) begin
        `RULE(row_step, p0_y == last_y + 12'd1)
      end
    end
  end

  `undef RULE

endmodule
