// Two-stage multiplier: the B operand is split in halves, the partial products are
// registered at their own widths and then added into the registered product.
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
  localparam int LOW_WIDTH = A_WIDTH + LOW;
  localparam int HIGH_WIDTH = A_WIDTH + HIGH;

  // operands extended to the width of each partial product
  logic [LOW_WIDTH-1:0]  a_low;
  logic [LOW_WIDTH-1:0]  b_low;
  logic [HIGH_WIDTH-1:0] a_high;
  logic [HIGH_WIDTH-1:0] b_high;

  assign a_low = A_SIGNED ? {{LOW{a[A_WIDTH-1]}}, a} : {{LOW{1'b0}}, a};
  assign b_low = {{A_WIDTH{1'b0}}, b[LOW-1:0]};
  assign a_high = A_SIGNED ? {{HIGH{a[A_WIDTH-1]}}, a} : {{HIGH{1'b0}}, a};
  assign b_high = B_SIGNED ? {{A_WIDTH{b[B_WIDTH-1]}}, b[B_WIDTH-1:LOW]}
                           : {{A_WIDTH{1'b0}}, b[B_WIDTH-1:LOW]};

  // partial products
  // Each is taken modulo its own width, which holds the exact product of the
  // operand and that half of B.
  logic [LOW_WIDTH-1:0]  part_low;
  logic [HIGH_WIDTH-1:0] part_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_low <= '0;
      part_high <= '0;
    end else begin
      part_low <= a_low * b_low;
      part_high <= a_high * b_high;
    end
  end

  // sum, in which the low half's own bits pass straight through
  logic [HIGH_WIDTH-1:0] low_upper;

  assign low_upper = A_SIGNED ? {{HIGH{part_low[LOW_WIDTH-1]}}, part_low[LOW_WIDTH-1:LOW]}
                              : {{HIGH{1'b0}}, part_low[LOW_WIDTH-1:LOW]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= {part_high + low_upper, part_low[LOW-1:0]};
    end
  end

endmodule
