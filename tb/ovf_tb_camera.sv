// Camera link source of the ovf_top testbench
`timescale 1ns/1ps

module ovf_tb_camera
  import ovf_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data,
  output logic        first,
  output logic [1:0]  strip
);

  localparam int RESET_GARBAGE = 3;
  localparam int LIVE_CYCLES = 12;

  // The earliest cam_ready after a reset. The core side's copy of the reset
  // is released at the second core edge after the later of the camera and
  // core resets rises, the camera side's live report crosses two core flops
  // and the core side's report is registered, at the fifth edge at the
  // earliest. That report crosses two camera flops into the ready register.
  localparam int LIVE_CORE_EDGES = 5;
  localparam int LIVE_CAMERA_EDGES = 3;

  camera_strip_t queue [$];
  camera_strip_t current;
  bit      active = 1'b0;
  bit      shown_garbage = 1'b0;
  int      garbage = 0;
  int      instance_id = -1;
  int      row = 0;
  int      index = 0;
  int      wait_cycles = 0;
  bit      checking = 1'b0;
  bit      random_traffic = 1'b0;
  realtime random_first_until = 0.0;
  bit      abandon_request = 1'b0;
  int      abandon_garbage = 0;
  int      next_delay = 0;
  int      live_edges = -1;
  bit      rise_armed = 1'b0;
  int      core_edges = 0;
  realtime core_live_at = 0.0;
  int      camera_edges = 0;
  bit      must_take = 1'b0;

  // first handshake after a BIST start, for the BIST window check
  bit      watch = 1'b0;
  realtime watch_first = 0.0;

  initial begin
    valid = 1'b0;
    data = '0;
    first = 1'b0;
    strip = '0;
    queue.delete();
  end

  function automatic void push(input camera_strip_t command);
    queue.push_back(command);
  endfunction

  // Drop the strip in progress and those queued, then send discard beats
  function automatic void abandon(input int beats);
    abandon_request = 1'b1;
    abandon_garbage = beats;
  endfunction

  // Hold the next camera strip back by this many cycles
  function automatic void delay_next(input int cycles);
    next_delay = cycles;
  endfunction

  function automatic bit idle();
    return !active && queue.size() == 0 && garbage == 0;
  endfunction

  // core edges since the later of the two resets rose
  always @(posedge ovf_tb.core_clk) begin
    if (!rst_n || !ovf_tb.core_rst_n) begin
      core_edges = 0;
    end else if (core_edges < LIVE_CORE_EDGES) begin
      core_edges++;
      if (core_edges == LIVE_CORE_EDGES) core_live_at = $realtime;
    end
  end

  always @(posedge clk) begin
    bit handshake;
    handshake = valid && ready;

    if (checking && !rst_n && ready)
      bench_fail($sformatf("cam_%s_ready high during cam_%s_rst_n", camera_name[INDEX], camera_name[INDEX]));
    if (must_take && valid && !ready)
      bench_fail($sformatf("cam_%s_ready low while discard beats are presented", camera_name[INDEX]));

    // After its own or the core reset the link takes a presented beat within
    // 12 cycles at the specification's clock periods, and its ready does not
    // rise before the live reports can have crossed. The ready seen here was
    // set at the previous edge.
    if (!rst_n || !ovf_tb.core_rst_n) begin
      live_edges = 0;
      rise_armed = checking;
      camera_edges = 0;
    end else begin
      if (live_edges >= 0) begin
        if (handshake) live_edges = -1;
        else if (valid) live_edges++;
        if (checking && !watch && ovf_tb.core_clock_nominal() && live_edges > LIVE_CYCLES + 1)
          bench_fail($sformatf("cam_%s_ready still low %0d cycles after the reset", camera_name[INDEX], LIVE_CYCLES));
      end
      if (rise_armed) begin
        if (ready) begin
          rise_armed = 1'b0;
          if (camera_edges < LIVE_CAMERA_EDGES)
            bench_fail($sformatf("cam_%s_ready rose %0d camera edges after core edge %0d of the reset release, %0d at the earliest",
                                 camera_name[INDEX], camera_edges, LIVE_CORE_EDGES, LIVE_CAMERA_EDGES));
        end
        if (core_edges == LIVE_CORE_EDGES && $realtime > core_live_at) camera_edges++;
      end
    end

    if (random_traffic) begin
      valid <= 1'($urandom);
      first <= ($realtime < random_first_until) ? 1'($urandom) : 1'b0;
      data <= {$urandom, $urandom};
      strip <= 2'($urandom);
    end else if (!rst_n) begin
      // The reset abandons a strip already begun, but one not yet begun is
      // sent after it. A discard beat waits for the first cycle after it.
      if (active && (row != 0 || index != 0)) active = 1'b0;
      if (active) queue.push_front(current);
      active = 1'b0;
      garbage = RESET_GARBAGE;
      shown_garbage = 1'b1;
      valid <= 1'b1;
      first <= 1'b0;
      data <= {$urandom, $urandom};
      strip <= 2'($urandom);
    end else begin
      if (handshake) begin
        if (watch && watch_first == 0.0) watch_first = $realtime;
        if (shown_garbage) begin
          if (garbage > 0) garbage--;
        end else if (active) begin
          if (row == 0 && index == 0)
            instance_id = ovf_tb.u_check.camera_marker(INDEX, current.number, current.tag, $realtime);
          index++;
          if (index == BEATS) begin
            ovf_tb.u_check.camera_row(INDEX, instance_id, row, current.tag, $realtime);
            index = 0;
            row++;
            if (row >= current.gap_from) wait_cycles = current.row_gap;
            if (row == current.rows) active = 1'b0;
          end
        end
      end

      if (abandon_request) begin
        abandon_request = 1'b0;
        active = 1'b0;
        queue.delete();
        garbage = abandon_garbage;
      end

      if (!active && garbage == 0 && queue.size() > 0) begin
        current = queue.pop_front();
        active = 1'b1;
        row = 0;
        index = 0;
        wait_cycles = current.start_delay + next_delay;
        next_delay = 0;
      end

      shown_garbage = 1'b0;
      if (garbage > 0) begin
        shown_garbage = 1'b1;
        valid <= 1'b1;
        first <= 1'b0;
        data <= {$urandom, $urandom};
        strip <= 2'($urandom);
      end else if (active && wait_cycles > 0) begin
        wait_cycles--;
        valid <= 1'b0;
        first <= 1'b0;
      end else if (active) begin
        valid <= 1'b1;
        first <= (row == 0 && index == 0);
        data <= ovf_tb.u_cases.camera_beat(current.case_id, INDEX, row, index);
        strip <= (row == 0 && index == 0) ? 2'(current.number) : 2'($urandom);
      end else begin
        valid <= 1'b0;
        first <= 1'b0;
        data <= {$urandom, $urandom};
      end
    end
  end

endmodule
