// Blend of the four camera samples into the fused intensity and weight sum.
// Each weight is kept only where its sample is valid, the weighted samples and the weights are
// summed, and a pipelined divider forms floor(sv / sw). The pixel markers of the feed travel
// beside the samples, so the fused outputs come from registers 38 cycles after the feed.
module ovf_top_blend (
  input  logic             clk,
  input  logic             rst_n,

  // feed markers, cycle n
  input  logic             feed_valid,
  input  logic             feed_first,
  input  logic             feed_last,

  // cycle n+25
  input  logic [3:0][9:0]  weight,
  input  logic [3:0][15:0] sample_value,
  input  logic [3:0]       sample_ok,

  // cycle n+38
  output logic             fus_valid,
  output logic [15:0]      fus_intensity,
  output logic [15:0]      fus_weight,
  output logic             fus_first,
  output logic             fus_last
);

  // Markers
  localparam int SAMPLE_DELAY = 25;
  localparam int OUTPUT_DELAY = 37;

  logic [OUTPUT_DELAY-1:0] valid_pipe;
  logic [OUTPUT_DELAY-1:0] first_pipe;
  logic [OUTPUT_DELAY-1:0] last_pipe;
  logic                    valid_at_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[OUTPUT_DELAY-2:0], feed_valid};
      first_pipe <= {first_pipe[OUTPUT_DELAY-2:0], feed_first};
      last_pipe <= {last_pipe[OUTPUT_DELAY-2:0], feed_last};
    end
  end

  // The top's own marker qualifies the samples, so that the outputs are 0 between pixels
  // whatever a partition returns there.
  assign valid_at_sample = valid_pipe[SAMPLE_DELAY-1];

  // Validity
  logic [3:0][9:0] kept_weight;

  always_comb begin
    for (int camera = 0; camera < 4; camera++) begin
      kept_weight[camera] = (sample_ok[camera] & valid_at_sample) ? weight[camera] : 10'd0;
    end
  end

  // Weighted samples
  logic [3:0][25:0] product;

  for (genvar camera = 0; camera < 4; camera++) begin : g_camera
    ovf_mul #(.A_WIDTH(16), .B_WIDTH(10), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_product (
      .clk   (clk),
      .rst_n (rst_n),
      .a     (sample_value[camera]),
      .b     (kept_weight[camera]),
      .p     (product[camera])
    );
  end

  // Sums
  // sw and sv, both below 2^12 and 2^28 since each weight is below 2^10.
  logic [2:0][11:0] weight_sum;
  logic [27:0]      value_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_sum <= '0;
      value_sum <= '0;
    end else begin
      weight_sum[0] <= 12'(kept_weight[0]) + 12'(kept_weight[1]) + 12'(kept_weight[2]) + 12'(kept_weight[3]);
      weight_sum[2:1] <= weight_sum[1:0];
      value_sum <= 28'(product[0]) + 28'(product[1]) + 28'(product[2]) + 28'(product[3]);
    end
  end

  // Intensity
  logic [15:0] quotient;
  logic [11:0] weight_total;

  ovf_divider #(.DIVISOR_WIDTH(12), .QUOTIENT_WIDTH(16)) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .dividend    (value_sum),
    .divisor     (weight_sum[2]),
    .quotient    (quotient),
    .divisor_out (weight_total)
  );

  // Outputs
  // Weights of a pixel that is not valid are cleared above, so its weight sum and quotient are 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fus_valid <= 1'b0;
      fus_intensity <= '0;
      fus_weight <= '0;
      fus_first <= 1'b0;
      fus_last <= 1'b0;
    end else begin
      fus_valid <= valid_pipe[OUTPUT_DELAY-1];
      fus_intensity <= quotient;
      fus_weight <= {weight_total, 4'b0000};
      fus_first <= first_pipe[OUTPUT_DELAY-1];
      fus_last <= last_pipe[OUTPUT_DELAY-1];
    end
  end

endmodule
