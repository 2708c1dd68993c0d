// Fused output checker of the ovf_top testbench, with the expected camera sync
`timescale 1ns/1ps

module ovf_tb_check
  import ovf_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic        fus_valid,
  input  logic [15:0] fus_intensity,
  input  logic [15:0] fus_weight,
  input  logic        fus_first,
  input  logic        fus_last
);

  real        period_ns = 8.68;
  bit         checking = 1'b0;
  bit         hold = 1'b0;
  bit         check_latency = 1'b0;
  logic [3:0] cam_enable = 4'hF;
  int         prime_limit = int'(PRIME_LIMIT_RESET);
  logic [3:0] lost_must = 4'h0;
  logic [3:0] lost_may = 4'h0;
  longint     pixels_checked = 0;
  longint     latency_max = 0;
  realtime    flush_end = 0.0;
  int         accept_strip = -1;
  int         accept_index = -1;
  int         current_number = -1;
  realtime    current_since = 0.0;

  expected_t  queue [$];

  // height strips, in a ring
  int         strips = 0;
  int         pending = -1;
  int         s_case          [STRIP_SLOTS];
  int         s_number        [STRIP_SLOTS];
  int         s_rows          [STRIP_SLOTS];
  logic [3:0] s_require       [STRIP_SLOTS];
  logic [3:0] s_enable        [STRIP_SLOTS];
  realtime    s_present       [STRIP_SLOTS];
  realtime    s_base          [STRIP_SLOTS];
  realtime    s_accept        [STRIP_SLOTS];
  realtime    s_decision      [STRIP_SLOTS][MAX_N];
  longint     s_accept_cycle  [STRIP_SLOTS][MAX_PIXELS];
  longint     s_row_out       [STRIP_SLOTS][MAX_N];
  int         s_instance      [STRIP_SLOTS][4];
  int         s_state         [STRIP_SLOTS][4];
  int         s_evaluated_row [STRIP_SLOTS][4];
  bit         s_done          [STRIP_SLOTS];

  // camera strips as sent, in a ring per camera
  int         instances  [4];
  int         i_number   [4][INSTANCE_SLOTS];
  int         i_tag      [4][INSTANCE_SLOTS];
  realtime    i_marker   [4][INSTANCE_SLOTS];
  int         i_rows     [4][INSTANCE_SLOTS];
  int         i_fate     [4][INSTANCE_SLOTS];
  realtime    i_row_time [4][INSTANCE_SLOTS][MAX_CAMERA_ROWS];
  realtime    i_taken    [4][INSTANCE_SLOTS];
  realtime    void_time  [4][$];
  realtime    reset_time [4][$];
  int         last_marker_tag [4];
  int         last_row_tag    [4];
  int         last_row_index  [4];

  // The core side holds one marker per camera. One handed over while it is
  // full waits at the camera side until the next partition strip start.
  int         held   [4];
  int         queued [4];
  int         markers_queued = 0;

  initial begin
    queue.delete();
    for (int c = 0; c < 4; c++) begin
      instances[c] = 0;
      last_marker_tag[c] = -1;
      last_row_tag[c] = -1;
      last_row_index[c] = -1;
      held[c] = -1;
      queued[c] = -1;
      void_time[c].delete();
      reset_time[c].delete();
    end
  end

  function automatic int slot_of(input int id);
    return id % STRIP_SLOTS;
  endfunction

  // Sources and stimulus report here

  // The first pixel is seen by the design at the next edge
  function automatic int strip_presented(input int case_id, input int number, input logic [3:0] require);
    int id;
    int slot;
    id = strips;
    strips++;
    slot = slot_of(id);
    s_case[slot] = case_id;
    s_number[slot] = number;
    s_rows[slot] = ovf_tb.u_cases.rows[case_id];
    s_require[slot] = require;
    s_enable[slot] = cam_enable;
    s_present[slot] = $realtime + period_ns;
    s_base[slot] = (flush_end > s_present[slot]) ? flush_end : s_present[slot];
    s_accept[slot] = NEVER;
    s_done[slot] = 1'b0;
    for (int y = 0; y < MAX_N; y++) begin
      s_decision[slot][y] = NEVER;
      s_row_out[slot][y] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      s_instance[slot][c] = -1;
      s_state[slot][c] = CAM_IN;
      s_evaluated_row[slot][c] = -1;
    end
    pending = id;
    return id;
  endfunction

  function automatic void pixel_accepted(input int id, input int x, input int y, input bit last,
                                         input longint accept_cycle, input realtime now);
    int slot;
    expected_t entry;
    slot = slot_of(id);
    s_accept_cycle[slot][y * WIDTH + x] = accept_cycle;
    accept_strip = id;
    accept_index = y * WIDTH + x;
    if (x == 0 && y == 0) begin
      s_accept[slot] = now;
      s_enable[slot] = cam_enable;
      pending = -1;
      current_number = s_number[slot];
      current_since = now;
      check_start(id);
    end
    if (x == 0 && y >= 1) s_decision[slot][y - 1] = now;
    if (x == 0 && y == 1) partition_start(s_number[slot], now);
    entry.strip = id;
    if (y >= 1) begin
      entry.x = x;
      entry.y = y - 1;
      entry.cycle = accept_cycle + PIPELINE;
      entry.feed_time = now;
      queue.push_back(entry);
    end
    if (last) begin
      // the top feeds the last row by itself from the next cycle on
      s_decision[slot][y] = now + period_ns;
      for (int column = 0; column < WIDTH; column++) begin
        entry.x = column;
        entry.y = y;
        entry.cycle = accept_cycle + PIPELINE + 1 + column;
        entry.feed_time = now + (1 + column) * period_ns;
        queue.push_back(entry);
      end
      flush_end = now + (FLUSH_CYCLES + 1) * period_ns;
    end
  endfunction

  // Pixels fed before still come out
  function automatic void strip_abandoned(input int id);
    if (pending == id) pending = -1;
  endfunction

  function automatic int camera_marker(input int camera, input int number, input int tag, input realtime now);
    int id;
    int slot;
    id = instances[camera];
    instances[camera]++;
    slot = id % INSTANCE_SLOTS;
    i_number[camera][slot] = number;
    i_tag[camera][slot] = tag;
    i_marker[camera][slot] = now;
    i_rows[camera][slot] = 0;
    last_marker_tag[camera] = tag;
    if (held[camera] >= 0) begin
      queued[camera] = id;
      markers_queued++;
      i_taken[camera][slot] = NEVER;
      i_fate[camera][slot] = MARKER_DROP;
    end else begin
      take_marker(camera, id, now);
    end
    return id;
  endfunction

  function automatic void take_marker(input int camera, input int id, input realtime now);
    int slot;
    slot = id % INSTANCE_SLOTS;
    i_taken[camera][slot] = now;
    i_fate[camera][slot] = marker_fate(i_number[camera][slot], now);
    held[camera] = (i_fate[camera][slot] == MARKER_KEEP) ? id : -1;
  endfunction

  // At a strip start in the partitions, which see its first fed pixel 6
  // cycles after acceptance, a held marker one strip ahead stays and any
  // other leaves. A waiting marker is taken in the cycle after, which is
  // placed 10 cycles after the acceptance to leave a margin.
  localparam int TAKE_DELAY = 10;

  function automatic void partition_start(input int number, input realtime now);
    int waiting;
    for (int c = 0; c < 4; c++) begin
      if (held[c] < 0 || i_number[c][held[c] % INSTANCE_SLOTS] == (number + 1) % 4) continue;
      held[c] = -1;
      waiting = queued[c];
      queued[c] = -1;
      if (waiting >= 0) take_marker(c, waiting, now + TAKE_DELAY * period_ns);
    end
  endfunction

  function automatic void forget_markers(input int camera);
    held[camera] = -1;
    queued[camera] = -1;
  endfunction

  function automatic void camera_row(input int camera, input int id, input int row, input int tag,
                                     input realtime now);
    int slot;
    slot = id % INSTANCE_SLOTS;
    if (row < MAX_CAMERA_ROWS) i_row_time[camera][slot][row] = now;
    i_rows[camera][slot] = row + 1;
    last_row_tag[camera] = tag;
    last_row_index[camera] = row;
  endfunction

  function automatic void camera_reset(input int camera, input realtime now);
    reset_time[camera].push_back(now);
    void_time[camera].push_back(now);
    forget_markers(camera);
  endfunction

  // Camera strips whose marker came before this time no longer count
  function automatic void void_cameras(input realtime now);
    for (int c = 0; c < 4; c++) begin
      void_time[c].push_back(now);
      forget_markers(c);
    end
  endfunction

  function automatic void core_reset(input realtime now);
    queue.delete();
    pending = -1;
    current_number = -1;
    void_cameras(now);
    cam_enable = 4'hF;
    prime_limit = int'(PRIME_LIMIT_RESET);
    lost_must = 4'h0;
    lost_may = 4'h0;
    flush_end = 0.0;
  endfunction

  function automatic void clear_lost(input logic [3:0] bits);
    lost_must &= ~bits;
    lost_may &= ~bits;
  endfunction

  function automatic bit expected_empty();
    return queue.size() == 0 && pending < 0;
  endfunction

  // Camera strip lookup

  function automatic realtime latest_void(input int camera, input realtime now);
    realtime latest;
    latest = -1.0;
    foreach (void_time[camera][i])
      if (void_time[camera][i] <= now && void_time[camera][i] > latest) latest = void_time[camera][i];
    return latest;
  endfunction

  // Whether the core side keeps a marker it takes now. While a strip start
  // is pending it keeps the pending number and the next one. Otherwise it
  // keeps only the current strip's number plus one, or any number before the
  // first strip after a core reset. Near a change of that state, and while
  // the flush may still hide a presented strip, either is allowed.
  function automatic bit keep_when_pending(input int number, input int pending_number);
    return ((number - pending_number + 4) % 4) <= 1;
  endfunction

  function automatic bit keep_when_idle(input int number);
    return current_number < 0 || number == (current_number + 1) % 4;
  endfunction

  function automatic int marker_fate(input int number, input realtime now);
    bit keep;
    bit other;
    bit unsure;
    int slot;
    realtime margin;
    margin = START_SLACK * period_ns;
    unsure = 1'b0;
    if (pending >= 0) begin
      slot = slot_of(pending);
      keep = keep_when_pending(number, s_number[slot]);
      if (now < s_base[slot] + margin) begin
        other = keep_when_idle(number);
        unsure = (other != keep) || current_number < 0;
      end
    end else begin
      keep = keep_when_idle(number);
      if (current_number >= 0 && now < current_since + margin)
        unsure = (keep_when_pending(number, current_number) != keep);
    end
    if (unsure) return MARKER_MAYBE;
    return keep ? MARKER_KEEP : MARKER_DROP;
  endfunction

  // The camera strip whose marker the core side holds at a time: the newest
  // one kept, sent after the last reset, BIST or core reset. It counts for a
  // strip only when it carries the strip's number.
  function automatic int find_instance(input int camera, input int number, input realtime now,
                                       input bit with_maybe = 1'b1);
    realtime after;
    int slot;
    after = latest_void(camera, now);
    for (int id = instances[camera] - 1; id >= 0 && id >= instances[camera] - INSTANCE_SLOTS; id--) begin
      slot = id % INSTANCE_SLOTS;
      if (i_marker[camera][slot] <= after) break;
      if (i_taken[camera][slot] >= now) continue;
      if (i_fate[camera][slot] == MARKER_KEEP || (with_maybe && i_fate[camera][slot] == MARKER_MAYBE))
        return (i_number[camera][slot] == number) ? id : -1;
    end
    return -1;
  endfunction

  function automatic bit unsure_instance(input int camera, input int id);
    return id >= 0 && i_fate[camera][id % INSTANCE_SLOTS] == MARKER_MAYBE;
  endfunction

  // A camera in reset or not yet live again (12 of its cycles) reports ahead
  function automatic bit recently_reset(input int camera, input realtime now);
    foreach (reset_time[camera][i])
      if (reset_time[camera][i] <= now && reset_time[camera][i] > now - RESET_NS - 20 * CAMERA_NS) return 1'b1;
    return 1'b0;
  endfunction

  function automatic realtime row_time(input int camera, input int id, input int row);
    int slot;
    if (id < 0) return NEVER;
    slot = id % INSTANCE_SLOTS;
    if (row >= i_rows[camera][slot] || row >= MAX_CAMERA_ROWS) return NEVER;
    return i_row_time[camera][slot][row];
  endfunction

  function automatic realtime marker_time(input int camera, input int id);
    if (id < 0) return NEVER;
    return i_taken[camera][id % INSTANCE_SLOTS];
  endfunction

  // Marker of the newest camera strip sent under a tag
  function automatic realtime tag_marker(input int camera, input int tag);
    for (int id = instances[camera] - 1; id >= 0 && id >= instances[camera] - INSTANCE_SLOTS; id--)
      if (i_tag[camera][id % INSTANCE_SLOTS] == tag) return i_marker[camera][id % INSTANCE_SLOTS];
    return NEVER;
  endfunction

  // Time from which the camera reports primed or ahead for a strip number.
  // with_maybe also counts markers that the core side may have dropped.
  function automatic realtime primed_or_ahead(input int camera, input int number, input realtime now,
                                              input bit with_maybe);
    realtime primed;
    realtime ahead;
    primed = row_time(camera, find_instance(camera, number, now, with_maybe), WINDOW_ROWS);
    ahead = marker_time(camera, find_instance(camera, (number + 1) % 4, now, with_maybe));
    return (primed < ahead) ? primed : ahead;
  endfunction

  // The last camera strips sent, for failure reports
  function automatic string describe_markers(input int camera);
    string text;
    int    slot;
    text = "markers";
    for (int id = instances[camera] - 3; id < instances[camera]; id++) begin
      if (id < 0) continue;
      slot = id % INSTANCE_SLOTS;
      text = {text, $sformatf(" [number %0d at %0.3f, %0d rows, %0s]", i_number[camera][slot], i_marker[camera][slot],
                              i_rows[camera][slot], (i_fate[camera][slot] == MARKER_KEEP) ? "kept" :
                              (i_fate[camera][slot] == MARKER_DROP) ? "dropped" : "kept or dropped")};
    end
    return text;
  endfunction

  // Strip start rules

  function automatic void check_start(input int id);
    int      slot;
    realtime limit_time;
    realtime ready_time;
    slot = slot_of(id);
    limit_time = s_present[slot] + (64.0 * prime_limit - 4.0) * period_ns;
    if (s_accept[slot] >= limit_time) return;
    for (int c = 0; c < 4; c++) begin
      if (!s_enable[slot][c] || recently_reset(c, s_accept[slot])) continue;
      ready_time = primed_or_ahead(c, s_number[slot], s_accept[slot], 1'b1);
      if (ready_time >= s_accept[slot]) begin
        $display("camera %s: %0s, resets at %p", camera_name[c], describe_markers(c), reset_time[c]);
        bench_fail($sformatf("strip %0d (number %0d) started %0.0f cycles before the prime limit, with camera %s neither primed nor ahead",
                             id, s_number[slot], (limit_time - s_accept[slot]) / period_ns, camera_name[c]));
      end
    end
  endfunction

  function automatic void check_deadline();
    int      slot;
    realtime all_ready;
    realtime ready_time;
    realtime limit_end;
    realtime deadline;
    if (pending < 0 || hold) return;
    slot = slot_of(pending);
    all_ready = s_base[slot];
    for (int c = 0; c < 4; c++) begin
      if (!cam_enable[c]) continue;
      ready_time = primed_or_ahead(c, s_number[slot], $realtime, 1'b0);
      if (ready_time > all_ready) all_ready = ready_time;
    end
    limit_end = s_base[slot] + 64.0 * prime_limit * period_ns;
    deadline = ((all_ready < limit_end) ? all_ready : limit_end) + START_SLACK * period_ns;
    if ($realtime > deadline) begin
      for (int c = 0; c < 4; c++)
        $display("camera %s: enabled %0d, primed or ahead from %0.3f ns, %0s", camera_name[c], cam_enable[c],
                 primed_or_ahead(c, s_number[slot], $realtime, 1'b0), describe_markers(c));
      bench_fail($sformatf("strip %0d (number %0d) presented at %0.3f ns still waits, %0s",
                           pending, s_number[slot], s_present[slot],
                           (all_ready < limit_end) ? "every enabled camera is primed or ahead"
                                                   : "the prime limit has passed"));
    end
  endfunction

  // Sync of one camera for one fused pixel

  function automatic int camera_state(input int slot, input int id, input int camera, input int y,
                                      input realtime feed_time);
    int      state;
    int      outcome;
    realtime need;
    realtime decision;
    realtime reset_at;
    if (!s_enable[slot][camera]) return CAM_OUT;

    if (s_evaluated_row[slot][camera] != y) begin
      s_evaluated_row[slot][camera] = y;
      if (y == 0) s_instance[slot][camera] = find_instance(camera, s_number[slot], s_decision[slot][0]);
      if (s_state[slot][camera] != CAM_OUT) begin
        // rows y to y + 14 of the camera strip must be complete at the row decision
        need = row_time(camera, s_instance[slot][camera], y + WINDOW_ROWS);
        decision = s_decision[slot][y];
        if (need <= decision - ROW_MARGIN_BEFORE * period_ns) outcome = CAM_IN;
        else if (need > decision + ROW_MARGIN_AFTER * period_ns) outcome = CAM_OUT;
        else outcome = CAM_EITHER;
        if (s_state[slot][camera] == CAM_EITHER && outcome == CAM_IN) outcome = CAM_EITHER;
        if (unsure_instance(camera, s_instance[slot][camera]) && outcome == CAM_IN) outcome = CAM_EITHER;
        s_state[slot][camera] = outcome;
      end
      if (y == 0 && s_require[slot][camera] && s_state[slot][camera] != CAM_IN)
        bench_fail($sformatf("camera %s is not in sync for strip %0d (number %0d): %0s",
                             camera_name[camera], id, s_number[slot],
                             (s_instance[slot][camera] < 0) ? "no camera strip of that number since its last reset"
                                                            : "its first 15 rows were not complete"));
    end
    state = s_state[slot][camera];

    // a camera reset during the strip: pixels past the row decision keep their sync
    reset_at = NEVER;
    foreach (reset_time[camera][i])
      if (reset_time[camera][i] > s_decision[slot][0] - RESET_MARGIN * period_ns) begin
        reset_at = reset_time[camera][i];
        break;
      end
    if (feed_time >= reset_at) begin
      state = CAM_OUT;
      s_state[slot][camera] = CAM_OUT;
    end else if (feed_time > reset_at - RESET_MARGIN * period_ns && state != CAM_OUT) begin
      state = CAM_EITHER;
    end

    if (state == CAM_OUT) lost_must[camera] = 1'b1;
    if (state == CAM_EITHER) lost_may[camera] = 1'b1;
    return state;
  endfunction

  function automatic void check_pixel(input expected_t entry);
    int          slot;
    int          state [4];
    int          index;
    logic [35:0] four [4];
    logic [31:0] seen;
    logic [31:0] likely;
    logic [3:0]  sure;
    logic [3:0]  either;
    bit          matched;
    longint      latency;
    slot = slot_of(entry.strip);
    index = entry.y * WIDTH + entry.x;

    if (cycle != entry.cycle)
      bench_fail($sformatf("strip %0d pixel (%0d, %0d) came at cycle %0d, expected at %0d",
                           entry.strip, entry.x, entry.y, cycle, entry.cycle));
    if (fus_first != (entry.x == 0 && entry.y == 0))
      bench_fail($sformatf("fus_first is %0d at strip %0d pixel (%0d, %0d)", fus_first, entry.strip, entry.x, entry.y));
    if (fus_last != (entry.x == WIDTH - 1 && entry.y == s_rows[slot] - 1))
      bench_fail($sformatf("fus_last is %0d at strip %0d pixel (%0d, %0d)", fus_last, entry.strip, entry.x, entry.y));

    sure = 4'h0;
    either = 4'h0;
    for (int c = 0; c < 4; c++) begin
      state[c] = camera_state(slot, entry.strip, c, entry.y, entry.feed_time);
      sure[c] = (state[c] == CAM_IN);
      either[c] = (state[c] == CAM_EITHER);
      four[c] = ovf_tb.u_cases.sample[s_case[slot]][c][index];
    end
    seen = {fus_intensity, fus_weight};
    matched = 1'b0;
    for (int mask = 0; mask < 16; mask++) begin
      if ((4'(mask) & ~(sure | either)) != 0 || (sure & ~4'(mask)) != 0) continue;
      if (blend(four, 4'(mask)) == seen) matched = 1'b1;
    end
    likely = blend(four, sure | either);
    if (!matched)
      bench_fail($sformatf("strip %0d pixel (%0d, %0d): fused 0x%04h weight 0x%04h, expected 0x%04h weight 0x%04h (cameras in sync %b, either %b)",
                           entry.strip, entry.x, entry.y, seen[31:16], seen[15:0], likely[31:16], likely[15:0],
                           sure, either));

    latency = cycle - s_accept_cycle[slot][index];
    if (latency > latency_max) latency_max = latency;
    if (check_latency && latency > LATENCY_LIMIT)
      bench_fail($sformatf("strip %0d pixel (%0d, %0d) took %0d cycles from acceptance to result",
                           entry.strip, entry.x, entry.y, latency));
    if (entry.x == 0) s_row_out[slot][entry.y] = cycle;
    if (entry.x == WIDTH - 1 && entry.y == s_rows[slot] - 1) s_done[slot] = 1'b1;
    pixels_checked++;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (fus_valid) begin
        if (queue.size() == 0) bench_fail("fus_valid high with no fused pixel expected");
        check_pixel(queue.pop_front());
      end else if (fus_intensity != 16'd0 || fus_weight != 16'd0 || fus_first || fus_last) begin
        bench_fail("fused outputs not 0 while fus_valid is 0");
      end
      if (queue.size() > 0 && queue[0].cycle < cycle)
        bench_fail($sformatf("strip %0d pixel (%0d, %0d) expected at cycle %0d did not come",
                             queue[0].strip, queue[0].x, queue[0].y, queue[0].cycle));
      if (cycle % 8 == 0) check_deadline();
    end
  end

  // Results

  // Fused pixels per second over rows 1 to N-2 of the given strips
  function automatic real rate_mpixel(input int first_id, input int count);
    longint pixels;
    longint cycles;
    int     slot;
    int     n;
    pixels = 0;
    cycles = 0;
    for (int id = first_id; id < first_id + count; id++) begin
      slot = slot_of(id);
      n = s_rows[slot];
      if (!s_done[slot] || n < 4) bench_fail($sformatf("strip %0d gives no rate", id));
      pixels += longint'(WIDTH) * (n - 3);
      cycles += s_row_out[slot][n - 2] - s_row_out[slot][1];
    end
    return real'(pixels) / (real'(cycles) * period_ns) * 1000.0;
  endfunction

  function automatic bit strip_done(input int id);
    return s_done[slot_of(id)];
  endfunction

  function automatic void check_lost(input logic [31:0] status);
    logic [3:0] lost;
    lost = status[7:4];
    if ((lost & ~(lost_must | lost_may)) != 0 || (lost_must & ~lost) != 0)
      bench_fail($sformatf("STATUS LOST reads %b, expected %b with %b free", lost, lost_must, lost_may));
  endfunction

endmodule
