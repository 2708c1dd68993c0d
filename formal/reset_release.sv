// Reset synchronizer as ovf_rst_sync, whose first stage may take one more edge to see the
// release when the pin rises close to an edge
module reset_release (
  input  logic clk,
  input  logic rst_in_n,
  input  logic late,
  output logic rst_out_n
);

  logic seen;
  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      seen <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      seen <= 1'b1;
      stage1 <= seen || !late;
      stage2 <= stage1;
    end
  end

  assign rst_out_n = stage2;

endmodule
