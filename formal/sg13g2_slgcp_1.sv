// Kit clock gate as a black box, which ungate.py replaces by clock enables
(* blackbox *)
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);
endmodule
