// IEEE 1149.1 master of the ovf_top testbench
`timescale 1ns/1ps

module ovf_tb_tap
  import ovf_tb_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  localparam int OP_IDLE  = 0;
  localparam int OP_RESET = 1;
  localparam int OP_IR    = 2;
  localparam int OP_DR    = 3;

  typedef struct {
    int          op;
    int          length;
    logic [31:0] data;
    int          pause;
  } request_t;

  realtime     capture_time = 0.0;
  request_t    requests [$];
  int          issued = 0;
  int          served = 0;
  logic [31:0] result = '0;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    requests.delete();
  end

  // Callers queue sequences and one process drives TMS and TDI

  task automatic run(input int op, input int length, input logic [31:0] data, output logic [31:0] out,
                     input int pause = -1);
    request_t request;
    int ticket;
    request.op = op;
    request.length = length;
    request.data = data;
    request.pause = pause;
    requests.push_back(request);
    issued++;
    ticket = issued;
    wait (served >= ticket);
    out = result;
  endtask

  task automatic idle(input int cycles);
    logic [31:0] unused;
    run(OP_IDLE, cycles, 32'd0, unused);
  endtask

  task automatic reset_by_tms();
    logic [31:0] unused;
    run(OP_RESET, 0, 32'd0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. With pause set the scan goes
  // through Pause after that bit and back to Shift.
  task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured, input int pause = -1);
    logic [31:0] out;
    run(OP_IR, 4, {28'd0, instruction}, out, pause);
    captured = out[3:0];
  endtask

  task automatic scan_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out,
                         input int pause = -1);
    run(OP_DR, length, data_in, data_out, pause);
  endtask

  // TMS and TDI change after the falling edge, where TDO already holds the
  // value that the next rising edge samples
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tdo_value = tdo;
    tms = tms_value;
    tdi = tdi_value;
  endtask

  initial begin
    request_t    request;
    logic        unused;
    logic [31:0] out;
    forever begin
      wait (issued > served);
      request = requests.pop_front();
      out = '0;
      case (request.op)
        OP_IDLE: begin
          for (int i = 0; i < request.length; i++) step(1'b0, 1'b0, unused);
        end
        OP_RESET: begin
          for (int i = 0; i < 5; i++) step(1'b1, 1'b0, unused);
          step(1'b0, 1'b0, unused);
        end
        default: begin
          step(1'b1, 1'b0, unused);
          if (request.op == OP_IR) step(1'b1, 1'b0, unused);
          step(1'b0, 1'b0, unused);
          step(1'b0, 1'b0, unused);
          // Capture happens on the rising edge after this step
          capture_time = $realtime;
          for (int i = 0; i < request.length; i++) begin
            step(i == request.length - 1 || i == request.pause, request.data[i], out[i]);
            if (i == request.pause && i != request.length - 1) begin
              step(1'b0, 1'b0, unused);
              step(1'b0, 1'b0, unused);
              step(1'b1, 1'b0, unused);
              step(1'b0, 1'b0, unused);
            end
          end
          step(1'b1, 1'b0, unused);
          step(1'b0, 1'b0, unused);
        end
      endcase
      result = out;
      served++;
    end
  end

endmodule
