// Height stream source of the ovf_top testbench
`timescale 1ns/1ps

module ovf_tb_height
  import ovf_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  output logic        valid,
  input  logic        ready,
  output logic [15:0] data,
  output logic        first,
  output logic        last,
  output logic [1:0]  strip
);

  localparam int S_IDLE    = 0;
  localparam int S_ROW     = 1;
  localparam int S_GAP     = 2;
  localparam int S_GARBAGE = 3;
  localparam int RESET_GARBAGE = 20;

  height_strip_t queue [$];
  height_strip_t current;
  int      state = S_IDLE;
  int      strip_id = -1;
  int      x = 0;
  int      y = 0;
  int      rows = 0;
  int      gap = 0;
  int      garbage = 0;
  bit      shown_garbage = 1'b0;
  bit      checking = 1'b0;
  bit      random_traffic = 1'b0;
  realtime random_first_until = 0.0;
  bit      abandon_ok = 1'b0;

  // first handshake after a BIST start, for the BIST window check
  bit      watch = 1'b0;
  realtime watch_first = 0.0;

  initial begin
    valid = 1'b0;
    data = '0;
    first = 1'b0;
    last = 1'b0;
    strip = '0;
    queue.delete();
  end

  function automatic void push(input height_strip_t command);
    queue.push_back(command);
  endfunction

  // Present discard pixels until this many are accepted
  function automatic void present_garbage(input int pixels);
    if (state == S_ROW || state == S_GAP) ovf_tb.u_check.strip_abandoned(strip_id);
    state = S_GARBAGE;
    garbage = pixels;
  endfunction

  function automatic bit idle();
    return state == S_IDLE && queue.size() == 0;
  endfunction

  function automatic void start_next();
    if (queue.size() == 0) begin
      state = S_IDLE;
      return;
    end
    current = queue.pop_front();
    rows = ovf_tb.u_cases.rows[current.case_id];
    x = 0;
    y = 0;
    state = S_ROW;
    strip_id = ovf_tb.u_check.strip_presented(current.case_id, current.number, current.require);
  endfunction

  always @(posedge clk) begin
    bit handshake;
    handshake = valid && ready;

    if (checking && !rst_n && ready) bench_fail("hgt_ready high during core_rst_n");

    if (random_traffic) begin
      valid <= 1'($urandom);
      first <= ($realtime < random_first_until) ? 1'($urandom) : 1'b0;
      last <= 1'($urandom);
      data <= 16'($urandom);
      strip <= 2'($urandom);
    end else if (!rst_n) begin
      // the design drops the strip, and a discard pixel waits for the first cycle after the reset
      if (state == S_ROW || state == S_GAP) ovf_tb.u_check.strip_abandoned(strip_id);
      queue.delete();
      state = S_GARBAGE;
      garbage = RESET_GARBAGE;
      shown_garbage = 1'b1;
      valid <= 1'b1;
      first <= 1'b0;
      last <= 1'b0;
      data <= 16'($urandom);
      strip <= 2'($urandom);
    end else begin
      if (handshake) begin
        if (watch && watch_first == 0.0) watch_first = $realtime;
        if (shown_garbage) begin
          if (garbage > 0) garbage--;
          if (garbage == 0) start_next();
        end else begin
          ovf_tb.u_check.pixel_accepted(strip_id, x, y, x == WIDTH - 1 && y == rows - 1, cycle, $realtime);
          x++;
          if (x == WIDTH) begin
            x = 0;
            y++;
            // one more, because the gap is counted down from this edge on
            gap = current.idle + 1;
            state = S_GAP;
          end
        end
      end else if (valid && !shown_garbage && state == S_ROW && !(x == 0 && y == 0)) begin
        if (!abandon_ok)
          bench_fail($sformatf("hgt_ready low at pixel (%0d, %0d) inside strip %0d", x, y, strip_id));
        ovf_tb.u_check.strip_abandoned(strip_id);
        state = S_IDLE;
      end

      if (state == S_GAP) begin
        if (gap > 0) gap--;
        if (gap == 0) begin
          if (y == rows) start_next();
          else state = S_ROW;
        end
      end
      if (state == S_IDLE) start_next();

      shown_garbage = 1'b0;
      case (state)
        S_GARBAGE: begin
          shown_garbage = 1'b1;
          valid <= 1'b1;
          first <= 1'b0;
          last <= 1'b0;
          data <= 16'($urandom);
          strip <= 2'($urandom);
        end
        S_ROW: begin
          valid <= 1'b1;
          data <= ovf_tb.u_cases.height[current.case_id][y * WIDTH + x];
          first <= (x == 0 && y == 0);
          last <= (x == WIDTH - 1 && y == rows - 1);
          strip <= (x == 0 && y == 0) ? 2'(current.number) : 2'($urandom);
        end
        default: begin
          valid <= 1'b0;
          first <= 1'b0;
          last <= 1'b0;
          data <= 16'($urandom);
        end
      endcase
    end
  end

endmodule
