// Constants, types and helpers of the ovf_top testbench
`timescale 1ns/1ps

package ovf_tb_pkg;

  // stream and timing
  localparam int  WIDTH         = 256;
  localparam int  WINDOW_ROWS   = 14;
  localparam int  BEATS         = 64;
  localparam int  PIPELINE      = 44;
  localparam int  LATENCY_LIMIT = 336;
  localparam int  LINE_IDLE     = 32;
  localparam int  FLUSH_CYCLES  = 256;
  localparam real RESET_NS      = 160.0;
  localparam real CAMERA_NS     = 10.0;
  localparam real APB_NS        = 20.0;
  localparam real GOAL_MPIXEL   = 102.4;
  localparam real NEVER         = 1.0e15;

  // Margins around a row decision, in core cycles. A camera row finished
  // this long before the decision must count, one finished this long after
  // must not. In between either outcome is accepted.
  localparam int  ROW_MARGIN_BEFORE = 16;
  localparam int  ROW_MARGIN_AFTER  = 32;

  // A fed pixel reaches the partitions 6 cycles after its acceptance (4 for
  // the height input, 2 for the feed). One accepted this long before a camera
  // reset has passed the row decision and keeps its sync.
  localparam int  RESET_MARGIN      = 10;

  // Cycles a strip start may take once it is due
  localparam int  START_SLACK       = 48;

  // bench sizes
  localparam int MAX_N          = 24;
  localparam int MAX_PIXELS     = MAX_N * WIDTH;
  localparam int MAX_CASE_BEATS = (MAX_N + WINDOW_ROWS) * BEATS;
  localparam int MAX_CAMERA_ROWS = 64;
  localparam int MAX_CONFIG     = 160;
  localparam int STRIP_SLOTS    = 64;
  localparam int INSTANCE_SLOTS = 64;

  // cases
  localparam int CASE_WORKLOAD_A = 0;
  localparam int CASE_WORKLOAD_B = 1;
  localparam int CASE_ODD3       = 2;
  localparam int CASE_ODD5       = 3;
  localparam int CASE_EDGES      = 4;
  localparam int CASE_COMMIT_A   = 5;
  localparam int CASE_COMMIT_B   = 6;
  localparam int CASE_FLAT       = 7;
  localparam int CASE_STEEP      = 8;
  localparam int CASE_SLOPES     = 9;
  localparam int NUM_CASES       = 10;

  string case_name [NUM_CASES] = '{"workload_a", "workload_b", "odd3", "odd5", "edges",
                                   "commit_a", "commit_b", "flat", "steep", "slopes"};
  string camera_name [4] = '{"n", "e", "s", "w"};

  // registers
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_PRIME_LIMIT = 12'h00C;
  localparam logic [11:0] REG_NORM_S      = 12'h010;
  localparam logic [11:0] REG_COMMIT      = 12'h014;
  localparam logic [31:0] ID_VALUE        = 32'h4F56_4631;
  localparam int          COEF_SETS       = 1;
  localparam logic [15:0] PRIME_LIMIT_RESET = 16'h0040;

  // TAP
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE   = 32'h00F5_0001;

  // camera state for one pixel
  localparam int CAM_IN     = 0;
  localparam int CAM_OUT    = 1;
  localparam int CAM_EITHER = 2;

  // checks of one APB access
  localparam int CHECK_NONE  = 0;
  localparam int CHECK_OK    = 1;
  localparam int CHECK_VALUE = 2;

  // what the core side does with a strip marker
  localparam int MARKER_KEEP  = 0;
  localparam int MARKER_DROP  = 1;
  localparam int MARKER_MAYBE = 2;

  // One camera strip as a source sends it. Rows from gap_from on are
  // followed by row_gap idle cycles, and rows past N + 14 carry filler pixels.
  typedef struct {
    int case_id;
    int number;
    int tag;
    int rows;
    int row_gap;
    int gap_from;
    int start_delay;
  } camera_strip_t;

  // One height strip. idle is the gap after each row, and require names the
  // cameras that must be in sync for it.
  typedef struct {
    int         case_id;
    int         number;
    int         idle;
    logic [3:0] require;
  } height_strip_t;

  // One fused pixel the checker waits for
  typedef struct {
    int      strip;
    int      x;
    int      y;
    longint  cycle;
    realtime feed_time;
  } expected_t;

  function automatic logic [11:0] view_addr(input int camera, input int axis);
    return 12'(32'h020 + 16 * camera + 4 * axis);
  endfunction

  function automatic logic [11:0] coef_addr(input int camera, input int set, input int index);
    return 12'(32'h100 + 256 * camera + 64 * set + 4 * index);
  endfunction

  // Read-back value of a register after writing data to it
  function automatic logic [31:0] readback_value(input logic [11:0] addr, input logic [31:0] data);
    int index;
    if (addr == REG_CTRL || addr == REG_COMMIT) return {28'd0, data[3:0]};
    if (addr == REG_PRIME_LIMIT || addr == REG_NORM_S) return {16'd0, data[15:0]};
    if (addr >= 12'h020 && addr < 12'h060) return {{16{data[15]}}, data[15:0]};
    index = int'(addr[5:2]);
    case (index)
      0, 1, 4, 5, 8, 9: return {{12{data[19]}}, data[19:0]};
      2, 6, 10:         return {{16{data[15]}}, data[15:0]};
      12:               return {16'd0, data[15:0]};
      default:          return data;
    endcase
  endfunction

  // Fused result {intensity, weight} of four samples under a camera mask.
  // The weights are Q0.10 and the weight output is their sum in Q2.14.
  function automatic logic [31:0] blend(input logic [35:0] sample [4], input logic [3:0] mask);
    logic [11:0] weight_sum;
    logic [27:0] value_sum;
    logic [15:0] intensity;
    weight_sum = '0;
    value_sum = '0;
    for (int c = 0; c < 4; c++) begin
      if (mask[c] && sample[c][32]) begin
        weight_sum = weight_sum + 12'(sample[c][25:16]);
        value_sum = value_sum + 28'(sample[c][25:16]) * 28'(sample[c][15:0]);
      end
    end
    intensity = (weight_sum == 0) ? 16'd0 : 16'(value_sum / 28'(weight_sum));
    return {intensity, weight_sum, 4'd0};
  endfunction

  bit failed = 1'b0;

  // The first error ends the run, and the rest of its time step stays quiet
  function automatic void bench_fail(input string reason);
    if (failed) return;
    failed = 1'b1;
    $display("%0.3f ns: %s", $realtime, reason);
    $display("BENCH FAIL");
    $finish;
  endfunction

endpackage
