// BIST collar of one two-port macro: drives its BIST pins and checks every read.
// Commands are registered once, then turned into the macro's BIST pins from a
// second register. Every bit of a March word takes one of two values, set by the
// bit's parity, so the write data is held as those two values. Each read carries
// its expected value down a pipeline that meets B_DOUT, and a mismatch sets the
// sticky fail bit.
module ovf_collar #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // commands from the BIST controller
  input  logic                  bist_en,
  input  logic                  bist_wr,
  input  logic                  bist_rd,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_bg,
  input  logic                  bist_val,
  input  logic                  bist_clear,

  // macro BIST pins
  output logic                  mem_bist_en,
  output logic                  mem_a_men,
  output logic                  mem_a_wen,
  output logic [ADDR_WIDTH-1:0] mem_a_addr,
  output logic [DATA_WIDTH-1:0] mem_a_din,
  output logic                  mem_b_men,
  output logic                  mem_b_ren,
  output logic [ADDR_WIDTH-1:0] mem_b_addr,
  input  logic [DATA_WIDTH-1:0] mem_b_dout,

  output logic                  fail
);

  // bits with i & 1 = 1
  localparam logic [DATA_WIDTH-1:0] ODD_BITS = {(DATA_WIDTH / 2){2'b10}};

  // command register
  logic       enable_q;
  logic       write_q;
  logic       read_q;
  logic [8:0] addr_q;
  logic       background_q;
  logic       value_q;
  logic       clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      addr_q <= '0;
      background_q <= 1'b0;
      value_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      enable_q <= bist_en;
      write_q <= bist_wr;
      read_q <= bist_rd;
      addr_q <= bist_addr;
      background_q <= bist_bg;
      value_q <= bist_val;
      clear_q <= bist_clear;
    end
  end

  // A line buffer has 256 words, so the upper half of the address space is skipped.
  logic in_range;
  logic write_access;
  logic read_access;

  assign in_range = (ADDR_WIDTH > 8) || !addr_q[8];
  assign write_access = write_q && in_range;
  assign read_access = read_q && in_range;

  // write data, bits with i & 1 = 0 and bits with i & 1 = 1
  logic even_value;
  logic odd_value;

  assign even_value = value_q ^ (background_q & addr_q[0]);
  assign odd_value = value_q ^ (background_q & ~addr_q[0]);

  // macro pins
  logic write_pin;
  logic read_pin;
  logic even_din;
  logic odd_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_bist_en <= 1'b0;
      write_pin <= 1'b0;
      read_pin <= 1'b0;
      mem_a_addr <= '0;
      even_din <= 1'b0;
      odd_din <= 1'b0;
      mem_b_addr <= '0;
    end else begin
      mem_bist_en <= enable_q;
      write_pin <= write_access;
      read_pin <= read_access;
      if (write_access) begin
        mem_a_addr <= addr_q[ADDR_WIDTH-1:0];
        even_din <= even_value;
        odd_din <= odd_value;
      end
      if (read_access) begin
        mem_b_addr <= addr_q[ADDR_WIDTH-1:0];
      end
    end
  end

  assign mem_a_din = ({DATA_WIDTH{odd_din}} & ODD_BITS) | ({DATA_WIDTH{even_din}} & ~ODD_BITS);

  assign mem_a_men = write_pin;
  assign mem_a_wen = write_pin;
  assign mem_b_men = read_pin;
  assign mem_b_ren = read_pin;

  // expected value, alongside the read
  // Stage pin: the macro samples the read. Stage dout: B_DOUT settles and is
  // captured. Stage check: the captured word is compared.
  logic expect_pin_background;
  logic expect_pin_value;
  logic expect_pin_a0;
  logic check_dout;
  logic expect_dout_background;
  logic expect_dout_value;
  logic expect_dout_a0;
  logic check_compare;
  logic expect_compare_background;
  logic expect_compare_value;
  logic expect_compare_a0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_pin_background <= 1'b0;
      expect_pin_value <= 1'b0;
      expect_pin_a0 <= 1'b0;
      check_dout <= 1'b0;
      expect_dout_background <= 1'b0;
      expect_dout_value <= 1'b0;
      expect_dout_a0 <= 1'b0;
      check_compare <= 1'b0;
      expect_compare_background <= 1'b0;
      expect_compare_value <= 1'b0;
      expect_compare_a0 <= 1'b0;
    end else begin
      if (read_access) begin
        expect_pin_background <= background_q;
        expect_pin_value <= value_q;
        expect_pin_a0 <= addr_q[0];
      end
      check_dout <= read_pin;
      if (read_pin) begin
        expect_dout_background <= expect_pin_background;
        expect_dout_value <= expect_pin_value;
        expect_dout_a0 <= expect_pin_a0;
      end
      check_compare <= check_dout;
      if (check_dout) begin
        expect_compare_background <= expect_dout_background;
        expect_compare_value <= expect_dout_value;
        expect_compare_a0 <= expect_dout_a0;
      end
    end
  end

  // read data register
  logic [DATA_WIDTH-1:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
    end else if (check_dout) begin
      read_word <= mem_b_dout;
    end
  end

  // compare and sticky fail
  logic [DATA_WIDTH-1:0] expected_word;
  logic                  mismatch;

  assign expected_word = {DATA_WIDTH{expect_compare_value}}
                       ^ ({DATA_WIDTH{expect_compare_background}} & ({DATA_WIDTH{expect_compare_a0}} ^ ODD_BITS));
  assign mismatch = check_compare && (read_word != expected_word);

  // A clear wins over a mismatch in the same cycle, so a late read of the
  // previous run cannot fail the new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_q) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
