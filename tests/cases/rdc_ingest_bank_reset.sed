# fault: the banks' address and data are cleared by the camera side's own reset again
# file: ovf_cam_ingest.sv
# test: cam_ingest
# expect: phases moved port A near a write
/^  always_ff @(posedge clk or negedge bank_rst_n) begin$/,/^    if (!bank_rst_n) begin$/s/bank_rst_n/rst_n/
