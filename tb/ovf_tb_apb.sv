// APB master and bus checks of the ovf_top testbench
`timescale 1ns/1ps

module ovf_tb_apb
  import ovf_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT_CYCLES = 5000;
  localparam int SLOTS = 8;

  typedef struct {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic        immediate;
    int          check;
    logic [31:0] expected;
    logic [31:0] mask;
  } request_t;

  logic     checking = 1'b0;
  int       access_cycles = 0;
  realtime  done_time = -1.0;

  // Callers queue requests and one process drives the bus, which keeps every call site small
  request_t requests [$];
  int          issued = 0;
  int          served = 0;
  logic [31:0] result_data      [SLOTS];
  logic        result_error     [SLOTS];
  logic        result_abandoned [SLOTS];
  int          result_cycles    [SLOTS];

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    requests.delete();
  end

  // Bus rules
  always @(posedge pclk) begin
    if (checking) begin
      if (!(psel && penable && pready && !pwrite) && prdata != 32'd0)
        bench_fail($sformatf("apb_prdata is 0x%08h outside a read transfer", prdata));
      if (!presetn && pready)
        bench_fail("apb_pready high during the APB reset");
    end
  end

  // One access. With immediate set the setup phase is driven at once, so the
  // caller must be between clock edges (used for the first cycle after a reset).
  // With check set the access must end without PSLVERR and, for CHECK_VALUE,
  // read the expected value under the mask.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        input logic immediate,
                        output logic [31:0] rdata, output logic error, output logic abandoned,
                        input int check = CHECK_NONE, input logic [31:0] expected = '0,
                        input logic [31:0] mask = '1);
    request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.immediate = immediate;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    requests.push_back(request);
    issued++;
    ticket = issued;
    wait (served >= ticket);
    rdata = result_data[ticket % SLOTS];
    error = result_error[ticket % SLOTS];
    abandoned = result_abandoned[ticket % SLOTS];
    access_cycles = result_cycles[ticket % SLOTS];
  endtask

  function automatic void check_result(input request_t request, input int slot);
    string what;
    what = $sformatf("APB %0s of 0x%03h", request.write ? "write" : "read", request.addr);
    if (request.check == CHECK_NONE) return;
    if (result_abandoned[slot]) bench_fail({what, " ended with an APB reset"});
    if (result_error[slot]) bench_fail({what, " ended with PSLVERR"});
    if (request.check == CHECK_VALUE && (result_data[slot] & request.mask) != (request.expected & request.mask))
      bench_fail($sformatf("%0s gave 0x%08h, expected 0x%08h under mask 0x%08h", what, result_data[slot],
                           request.expected, request.mask));
  endfunction

  initial begin
    request_t request;
    int       cycles;
    logic     ready;
    logic     abandoned;
    int       slot;
    forever begin
      wait (issued > served);
      request = requests.pop_front();
      slot = (served + 1) % SLOTS;
      result_data[slot] = '0;
      result_error[slot] = 1'b0;
      abandoned = 1'b0;

      // back to back accesses skip the idle cycle
      if (!request.immediate && done_time != $realtime) begin
        @(posedge pclk);
        #1;
      end
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request.write;
      paddr = request.addr;
      pwdata = request.write ? request.wdata : 32'($urandom);

      @(posedge pclk);
      #1;
      penable = 1'b1;
      cycles = 0;
      ready = 1'b0;
      while (!ready && !abandoned) begin
        @(negedge pclk);
        #1;
        if (!presetn) begin
          abandoned = 1'b1;
        end else if (pready) begin
          ready = 1'b1;
          result_data[slot] = prdata;
          result_error[slot] = pslverr;
        end
        cycles++;
        if (cycles > TIMEOUT_CYCLES)
          bench_fail($sformatf("APB %0s of 0x%03h did not complete", request.write ? "write" : "read", request.addr));
        if (!abandoned) begin
          @(posedge pclk);
          #1;
        end
      end
      result_abandoned[slot] = abandoned;
      result_cycles[slot] = cycles;
      check_result(request, slot);
      done_time = $realtime;
      psel = 1'b0;
      penable = 1'b0;
      pwrite = 1'b0;
      served++;
    end
  end

endmodule
