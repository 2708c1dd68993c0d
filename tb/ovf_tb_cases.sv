// Test case store of the ovf_top testbench, read from tests/cases
`timescale 1ns/1ps

module ovf_tb_cases
  import ovf_tb_pkg::*;
();

  logic [31:0] meta     [NUM_CASES][16];
  logic [43:0] setting  [NUM_CASES][MAX_CONFIG];
  logic [15:0] height   [NUM_CASES][MAX_PIXELS];
  logic [63:0] beat     [NUM_CASES][4][MAX_CASE_BEATS];
  logic [35:0] sample   [NUM_CASES][4][MAX_PIXELS];
  logic [31:0] expected [NUM_CASES][MAX_PIXELS];
  int          rows     [NUM_CASES];
  int          writes   [NUM_CASES];
  bit          loaded   [NUM_CASES];

  logic [31:0] file32 [MAX_PIXELS];
  logic [43:0] file44 [MAX_CONFIG];
  logic [15:0] file16 [MAX_PIXELS];
  logic [63:0] file64 [MAX_CASE_BEATS];
  logic [35:0] file36 [MAX_PIXELS];

  initial begin
    for (int i = 0; i < NUM_CASES; i++) begin
      loaded[i] = 1'b0;
      rows[i] = 0;
      writes[i] = 0;
    end
  end

  // Data words in a file, after its title comment
  function automatic int words_in(input string path);
    int    fd;
    int    count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) bench_fail($sformatf("case file %s is missing", path));
    count = 0;
    if ($fgets(line, fd) == 0 || line.substr(0, 1) != "//")
      bench_fail($sformatf("case file %s does not start with its comment line", path));
    while ($fgets(line, fd) != 0) begin
      if (line.len() > 1 && line.substr(0, 1) != "//") count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void expect_words(input string path, input int count);
    int found;
    found = words_in(path);
    if (found != count)
      bench_fail($sformatf("case file %s holds %0d words, %0d expected", path, found, count));
  endfunction

  task automatic load(input int id);
    string dir;
    int    n;
    int    beats;
    logic [35:0] four [4];
    if (loaded[id]) return;
    dir = {"tests/cases/", case_name[id], "/"};

    expect_words({dir, "meta.hex"}, 16);
    $readmemh({dir, "meta.hex"}, file32);
    for (int i = 0; i < 16; i++) meta[id][i] = file32[i];
    n = int'(file32[0]);
    if (n < 1 || n > MAX_N) bench_fail($sformatf("case %s has N = %0d", case_name[id], n));
    if (int'(file32[7]) != n + WINDOW_ROWS)
      bench_fail($sformatf("case %s gives %0d camera rows for N = %0d", case_name[id], file32[7], n));
    if (file32[6] == 0 || int'(file32[6]) > MAX_CONFIG)
      bench_fail($sformatf("case %s has %0d configuration writes", case_name[id], file32[6]));
    rows[id] = n;
    writes[id] = int'(file32[6]);
    beats = (n + WINDOW_ROWS) * BEATS;

    expect_words({dir, "config.hex"}, writes[id]);
    $readmemh({dir, "config.hex"}, file44);
    for (int i = 0; i < writes[id]; i++) setting[id][i] = file44[i];
    if (file44[writes[id] - 1] != {REG_COMMIT, 32'hF})
      bench_fail($sformatf("case %s does not end its configuration with COMMIT = 0xF", case_name[id]));

    expect_words({dir, "height.hex"}, n * WIDTH);
    $readmemh({dir, "height.hex"}, file16);
    for (int i = 0; i < n * WIDTH; i++) height[id][i] = file16[i];

    for (int c = 0; c < 4; c++) begin
      expect_words({dir, "cam_", camera_name[c], ".hex"}, beats);
      $readmemh({dir, "cam_", camera_name[c], ".hex"}, file64);
      for (int i = 0; i < beats; i++) beat[id][c][i] = file64[i];

      expect_words({dir, "sample_", camera_name[c], ".hex"}, n * WIDTH);
      $readmemh({dir, "sample_", camera_name[c], ".hex"}, file36);
      for (int i = 0; i < n * WIDTH; i++) begin
        sample[id][c][i] = file36[i];
        if (!file36[i][32] && file36[i][15:0] != 16'd0)
          bench_fail($sformatf("case %s camera %s pixel %0d: value without smp_ok",
                               case_name[id], camera_name[c], i));
        if (file36[i][31:16] > 16'd1023)
          bench_fail($sformatf("case %s camera %s pixel %0d: facing weight above 1023",
                               case_name[id], camera_name[c], i));
      end
    end

    // the expected output must follow from the samples with all cameras in sync
    expect_words({dir, "expect.hex"}, n * WIDTH);
    $readmemh({dir, "expect.hex"}, file32);
    for (int i = 0; i < n * WIDTH; i++) begin
      expected[id][i] = file32[i];
      for (int c = 0; c < 4; c++) four[c] = sample[id][c][i];
      if (blend(four, 4'hF) != file32[i])
        bench_fail($sformatf("case %s pixel %0d: expect.hex 0x%08h, samples give 0x%08h",
                             case_name[id], i, file32[i], blend(four, 4'hF)));
    end
    loaded[id] = 1'b1;
  endtask

  function automatic logic [63:0] camera_beat(input int id, input int camera, input int row, input int index);
    if (row < rows[id] + WINDOW_ROWS) return beat[id][camera][row * BEATS + index];
    return {4{16'(row * BEATS + index) ^ 16'hA5C3}};
  endfunction

endmodule
