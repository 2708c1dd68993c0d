// Reciprocal square root of a 22-bit integer by normalization, a seed table and one Newton step.
// q is scaled to qn = q * 4^k with its leading bit pair at 21:20, and the top seven bits of the
// mantissa m = qn >> 8 select the seed r0 from a table. r1 stands for 1 / sqrt(m / 2^12) at a
// scale of 2^-12, so 1 / sqrt(q) = r1 * 2^(k - 22), 4 cycles after q. For q = 0, r1 is 0.
module ovf_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] q,
  output logic [11:0] r1,
  output logic [3:0]  k
);

  // Seed tables, by the index m[13:7]
  // seed(i) = floor(2^15 / sqrt(2i + 1) + 0.5), found exactly as (isqrt(2^32 div (2i + 1)) + 1) >> 1.
  // The square s = r0^2 >> 12 is a function of the index alone, and so is 128 * index * s, the
  // upper part of m * s, which the offset table holds less 4032 * 2^12. Only indices 32 to 127 occur
  // for q > 0.
  function automatic logic [11:0] seed(input int index);
    logic [63:0] quotient;
    logic [63:0] root;
    logic [63:0] trial;
    quotient = 64'h1_0000_0000 / 64'(2 * index + 1);
    root = '0;
    for (int bit_index = 16; bit_index >= 0; bit_index--) begin
      trial = root | (64'd1 << bit_index);
      if (trial * trial <= quotient) begin
        root = trial;
      end
    end
    seed = (index < 32) ? 12'd0 : 12'((root + 64'd1) >> 1);
  endfunction

  function automatic logic [11:0] square(input int index);
    square = 12'((24'(seed(index)) * 24'(seed(index))) >> 12);
  endfunction

  function automatic logic [10:0] offset(input int index);
    offset = (index < 32) ? 11'd0 : 11'(24'(index) * 24'(square(index)) - 24'd129024);
  endfunction

  function automatic logic [127:0][11:0] seed_table();
    for (int index = 0; index < 128; index++) begin
      seed_table[index] = seed(index);
    end
  endfunction

  function automatic logic [127:0][11:0] square_table();
    for (int index = 0; index < 128; index++) begin
      square_table[index] = square(index);
    end
  endfunction

  function automatic logic [127:0][10:0] offset_table();
    for (int index = 0; index < 128; index++) begin
      offset_table[index] = offset(index);
    end
  endfunction

  localparam logic [127:0][11:0] RSEED = seed_table();
  localparam logic [127:0][11:0] RSQUARE = square_table();
  localparam logic [127:0][10:0] ROFFSET = offset_table();

  // Normalization
  // k is the largest value from 0 to 10 with q * 4^k < 2^22, set by the highest nonzero bit pair.
  logic [3:0]  exponent;

  always_comb begin
    exponent = 4'd10;
    for (int pair = 0; pair < 11; pair++) begin
      if (q[2*pair +: 2] != 2'b00) begin
        exponent = 4'(10 - pair);
      end
    end
  end

  logic [13:0] m_1;
  logic [3:0]  k_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_1 <= '0;
      k_1 <= '0;
    end else begin
      m_1 <= 14'((q << (2 * exponent)) >> 8);
      k_1 <= exponent;
    end
  end

  // Seed lookup
  logic [11:0] r0_2;
  logic [11:0] square_2;
  logic [10:0] offset_2;
  logic [6:0]  low_2;
  logic [3:0]  k_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_2 <= '0;
      square_2 <= '0;
      offset_2 <= '0;
      low_2 <= '0;
      k_2 <= '0;
    end else begin
      r0_2 <= RSEED[m_1[13:7]];
      square_2 <= RSQUARE[m_1[13:7]];
      offset_2 <= ROFFSET[m_1[13:7]];
      low_2 <= m_1[6:0];
      k_2 <= k_1;
    end
  end

  // u = p - 4032, with p = (m * s) >> 12
  // m * s = 128 * index * s + low * s, and the first term comes from the offset table.
  logic [6:0]  correction_3;
  logic [11:0] r0_3;
  logic [3:0]  k_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_3 <= '0;
      r0_3 <= '0;
      k_3 <= '0;
    end else begin
      correction_3 <= 7'(({1'b0, offset_2, 7'd0} + 19'(low_2) * 19'(square_2)) >> 12);
      r0_3 <= r0_2;
      k_3 <= k_2;
    end
  end

  // r1 = (r0 * (3 * 2^12 - p)) >> 13 = (r0 * (8256 - u)) >> 13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1 <= '0;
      k <= '0;
    end else begin
      r1 <= 12'(({1'b0, r0_3, 13'd0} + {8'd0, r0_3, 6'd0} - 26'(r0_3) * 26'(correction_3)) >> 13);
      k <= k_3;
    end
  end

endmodule
