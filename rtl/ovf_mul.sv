// Two-stage multiplier: the B operand is split in halves, the partial
// products are registered and then added into the registered product.
module ovf_mul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] p
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;
  localparam int PW = A_WIDTH + B_WIDTH;

  // operands extended to the product width
  logic signed [PW:0] a_ext;
  logic signed [PW:0] b_low_ext;
  logic signed [PW:0] b_high_ext;

  assign a_ext = A_SIGNED ? {{(PW+1-A_WIDTH){a[A_WIDTH-1]}}, a} : {{(PW+1-A_WIDTH){1'b0}}, a};
  assign b_low_ext = {{(PW+1-LOW){1'b0}}, b[LOW-1:0]};
  assign b_high_ext = B_SIGNED ? {{(PW+1-HIGH){b[B_WIDTH-1]}}, b[B_WIDTH-1:LOW]} : {{(PW+1-HIGH){1'b0}}, b[B_WIDTH-1:LOW]};

  // partial products
  logic signed [PW:0] part_low;
  logic signed [PW:0] part_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low <= '0;
      part_high <= '0;
    end else begin
      part_low <= a_ext * b_low_ext;
      part_high <= a_ext * b_high_ext;
    end
  end

  // sum
  logic signed [PW:0] sum;

  assign sum = part_low + (part_high <<< LOW);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= sum[PW-1:0];
    end
  end

endmodule
