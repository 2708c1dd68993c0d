// Reset synchronizers: release after two edges of the own reset, assertion in
// step and release after three edges of a partner's, and a partner's reset
// kept while the clock is stopped
`timescale 1ns/1ps

module rdc_sync_tb;

  localparam realtime PERIOD = 10.0;

  logic clk = 1'b0;
  logic clock_on = 1'b1;
  logic own_rst_n = 1'b0;
  logic partner_rst_n = 1'b0;
  logic sync_out_n;
  logic step_out_n;
  int   failures = 0;
  int   checks = 0;

  always #(PERIOD / 2) if (clock_on) clk = ~clk;

  ovf_rst_sync u_sync (
    .clk       (clk),
    .rst_in_n  (own_rst_n),
    .test_mode (1'b0),
    .rst_out_n (sync_out_n)
  );

  ovf_rst_step u_step (
    .clk           (clk),
    .own_rst_n     (own_rst_n),
    .partner_rst_n (partner_rst_n),
    .test_mode     (1'b0),
    .rst_out_n     (step_out_n)
  );

  task automatic expect_level(string what, logic value, logic expected);
    checks++;
    if (value !== expected) begin
      failures++;
      $display("mismatch at %0t ns: %s is %b, expected %b", $realtime, what, value, expected);
    end
  endtask

  // the rising edge number at which a signal first reads high, counted from now
  task automatic edges_until_high(ref logic signal, input int limit, output int edges);
    edges = 0;
    while (signal !== 1'b1 && edges < limit) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
  endtask

  initial begin
    int edges;

    repeat (4) @(posedge clk);
    #2.0;
    own_rst_n = 1'b1;
    partner_rst_n = 1'b1;
    edges_until_high(sync_out_n, 10, edges);
    expect_level("own release takes two edges", edges == 2, 1'b1);
    repeat (3) @(posedge clk);
    expect_level("step output after both releases", step_out_n, 1'b1);

    // own reset: both outputs fall at once, and release after two edges
    #3.0;
    own_rst_n = 1'b0;
    #0.1;
    expect_level("sync output at once on its reset", sync_out_n, 1'b0);
    expect_level("step output at once on its own reset", step_out_n, 1'b0);
    repeat (4) @(posedge clk);
    #2.0;
    own_rst_n = 1'b1;
    edges_until_high(step_out_n, 10, edges);
    expect_level("step output's own release takes two edges", edges == 2, 1'b1);

    // partner reset: the output falls at the second edge, not at once
    repeat (3) @(posedge clk);
    #3.0;
    partner_rst_n = 1'b0;
    #0.1;
    expect_level("step output holds through a partner reset's first instant", step_out_n, 1'b1);
    @(posedge clk);
    #0.1;
    expect_level("step output after one edge of a partner reset", step_out_n, 1'b1);
    @(posedge clk);
    #0.1;
    expect_level("step output at the second edge of a partner reset", step_out_n, 1'b0);
    repeat (3) @(posedge clk);
    #2.0;
    partner_rst_n = 1'b1;
    edges_until_high(step_out_n, 10, edges);
    expect_level("partner release takes three edges", edges == 3, 1'b1);

    // a partner reset that comes and goes while the clock is stopped
    repeat (3) @(posedge clk);
    #1.0;
    clock_on = 1'b0;
    #20.0;
    partner_rst_n = 1'b0;
    #20.0;
    partner_rst_n = 1'b1;
    #20.0;
    clock_on = 1'b1;
    @(posedge clk);
    #0.1;
    expect_level("kept partner reset, first edge", step_out_n, 1'b1);
    @(posedge clk);
    #0.1;
    expect_level("kept partner reset applied at the second edge", step_out_n, 1'b0);
    edges_until_high(step_out_n, 10, edges);
    expect_level("kept partner reset released", edges >= 1 && edges <= 3, 1'b1);

    if (failures == 0) begin
      $display("SYNC PASS: %0d checks of the reset synchronizers' assertion and release", checks);
    end else begin
      $display("SYNC FAIL: %0d of %0d checks", failures, checks);
      $error("reset synchronizers");
    end
    $finish;
  end

endmodule
