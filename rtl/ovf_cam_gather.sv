// Footprint gather. At p13 the footprint is checked and each bank gets its own word: the
// even and odd slot of rows v0 and v0 + 1 and the even and odd column of u0 and u0 + 1.
// The address registers at p14 drive the bank pins directly, the data registers at p16
// take B_DOUT directly, and p17 holds the four pixels in the order p00, p01, p10, p11.
module ovf_cam_gather (
  input  logic               clk,
  input  logic               rst_n,

  // footprint at p13
  input  logic               in_ok,
  input  logic signed [16:0] u6,
  input  logic signed [16:0] v6,
  input  logic [3:0]         head,

  // bank read ports: e0, e1, o0, o1
  output logic [3:0]         rd_men,
  output logic [8:0]         rd_addr_e0,
  output logic [8:0]         rd_addr_e1,
  output logic [8:0]         rd_addr_o0,
  output logic [8:0]         rd_addr_o1,
  input  logic [31:0]        rd_data_e0,
  input  logic [31:0]        rd_data_e1,
  input  logic [31:0]        rd_data_o0,
  input  logic [31:0]        rd_data_o1,

  // footprint at p17
  output logic               out_ok,
  output logic [5:0]         fu,
  output logic [5:0]         fv,
  output logic [15:0]        p00,
  output logic [15:0]        p01,
  output logic [15:0]        p10,
  output logic [15:0]        p11
);

  // footprint check
  logic signed [10:0] u0;
  logic signed [10:0] v0;
  logic               footprint_ok;

  assign u0 = u6[16:6];
  assign v0 = v6[16:6];
  assign footprint_ok = (u0[10:8] == 3'd0) & (u0[7:0] != 8'd255) & (v0[10:4] == 7'd0) & (v0[3:0] <= 4'd13);

  // slots and columns
  logic [3:0] slot_top;
  logic [3:1] slot_even;
  logic [7:1] column_even;

  assign slot_top = head + v0[3:0];
  assign slot_even = slot_top[3:1] + 3'(slot_top[0]);
  assign column_even = u0[7:1] + 7'(u0[0]);

  // address registers
  logic top_slot_odd_p14;
  logic u0_odd_p14;
  logic half_column_even_p14;
  logic half_column_odd_p14;
  logic ok_p14;
  logic [5:0] fu_p14;
  logic [5:0] fv_p14;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_men <= '0;
      rd_addr_e0 <= '0;
      rd_addr_e1 <= '0;
      rd_addr_o0 <= '0;
      rd_addr_o1 <= '0;
      top_slot_odd_p14 <= 1'b0;
      u0_odd_p14 <= 1'b0;
      half_column_even_p14 <= 1'b0;
      half_column_odd_p14 <= 1'b0;
      ok_p14 <= 1'b0;
      fu_p14 <= '0;
      fv_p14 <= '0;
    end else begin
      rd_men <= {4{in_ok & footprint_ok}};
      rd_addr_e0 <= {slot_even[3:1], column_even[7:2]};
      rd_addr_e1 <= {slot_even[3:1], u0[7:2]};
      rd_addr_o0 <= {slot_top[3:1], column_even[7:2]};
      rd_addr_o1 <= {slot_top[3:1], u0[7:2]};
      top_slot_odd_p14 <= slot_top[0];
      u0_odd_p14 <= u0[0];
      half_column_even_p14 <= column_even[1];
      half_column_odd_p14 <= u0[1];
      ok_p14 <= in_ok & footprint_ok;
      fu_p14 <= u6[5:0];
      fv_p14 <= v6[5:0];
    end
  end

  // bank read, then data registers
  logic top_slot_odd_p15;
  logic u0_odd_p15;
  logic half_column_even_p15;
  logic half_column_odd_p15;
  logic ok_p15;
  logic [5:0] fu_p15;
  logic [5:0] fv_p15;
  logic top_slot_odd_p16;
  logic u0_odd_p16;
  logic half_column_even_p16;
  logic half_column_odd_p16;
  logic ok_p16;
  logic [5:0] fu_p16;
  logic [5:0] fv_p16;
  logic [31:0] data_e0_p16;
  logic [31:0] data_e1_p16;
  logic [31:0] data_o0_p16;
  logic [31:0] data_o1_p16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_slot_odd_p15 <= 1'b0;
      u0_odd_p15 <= 1'b0;
      half_column_even_p15 <= 1'b0;
      half_column_odd_p15 <= 1'b0;
      ok_p15 <= 1'b0;
      fu_p15 <= '0;
      fv_p15 <= '0;
      top_slot_odd_p16 <= 1'b0;
      u0_odd_p16 <= 1'b0;
      half_column_even_p16 <= 1'b0;
      half_column_odd_p16 <= 1'b0;
      ok_p16 <= 1'b0;
      fu_p16 <= '0;
      fv_p16 <= '0;
      data_e0_p16 <= '0;
      data_e1_p16 <= '0;
      data_o0_p16 <= '0;
      data_o1_p16 <= '0;
    end else begin
      top_slot_odd_p15 <= top_slot_odd_p14;
      u0_odd_p15 <= u0_odd_p14;
      half_column_even_p15 <= half_column_even_p14;
      half_column_odd_p15 <= half_column_odd_p14;
      ok_p15 <= ok_p14;
      fu_p15 <= fu_p14;
      fv_p15 <= fv_p14;
      top_slot_odd_p16 <= top_slot_odd_p15;
      u0_odd_p16 <= u0_odd_p15;
      half_column_even_p16 <= half_column_even_p15;
      half_column_odd_p16 <= half_column_odd_p15;
      ok_p16 <= ok_p15;
      fu_p16 <= fu_p15;
      fv_p16 <= fv_p15;
      data_e0_p16 <= rd_data_e0;
      data_e1_p16 <= rd_data_e1;
      data_o0_p16 <= rd_data_o0;
      data_o1_p16 <= rd_data_o1;
    end
  end

  // half select
  logic [15:0] pixel_e0;
  logic [15:0] pixel_e1;
  logic [15:0] pixel_o0;
  logic [15:0] pixel_o1;

  assign pixel_e0 = half_column_even_p16 ? data_e0_p16[31:16] : data_e0_p16[15:0];
  assign pixel_o0 = half_column_even_p16 ? data_o0_p16[31:16] : data_o0_p16[15:0];
  assign pixel_e1 = half_column_odd_p16 ? data_e1_p16[31:16] : data_e1_p16[15:0];
  assign pixel_o1 = half_column_odd_p16 ? data_o1_p16[31:16] : data_o1_p16[15:0];

  // rows by slot parity, then columns by column parity
  logic [15:0] top_column_even;
  logic [15:0] top_column_odd;
  logic [15:0] bottom_column_even;
  logic [15:0] bottom_column_odd;

  assign top_column_even = top_slot_odd_p16 ? pixel_o0 : pixel_e0;
  assign top_column_odd = top_slot_odd_p16 ? pixel_o1 : pixel_e1;
  assign bottom_column_even = top_slot_odd_p16 ? pixel_e0 : pixel_o0;
  assign bottom_column_odd = top_slot_odd_p16 ? pixel_e1 : pixel_o1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_ok <= 1'b0;
      fu <= '0;
      fv <= '0;
      p00 <= '0;
      p01 <= '0;
      p10 <= '0;
      p11 <= '0;
    end else begin
      out_ok <= ok_p16;
      fu <= fu_p16;
      fv <= fv_p16;
      p00 <= u0_odd_p16 ? top_column_odd : top_column_even;
      p01 <= u0_odd_p16 ? top_column_even : top_column_odd;
      p10 <= u0_odd_p16 ? bottom_column_odd : bottom_column_even;
      p11 <= u0_odd_p16 ? bottom_column_even : bottom_column_odd;
    end
  end

endmodule
