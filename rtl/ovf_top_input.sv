// Height input, strip start, line buffers and the feed to the partitions.
// Pixels of a strip are counted into columns and rows. When pixel (x, y+1) arrives, both line
// buffers are read at x and the pixel is written a cycle later into the buffer of row y-1, and
// (x, y) with its upper and lower neighbours reaches the feed registers six cycles after the
// acceptance. A strip's first pixel is held until the partitions are primed, and a flush feeds
// the last row.
module ovf_top_input (
  input  logic                  clk,
  input  logic                  rst_n,

  // height input
  input  logic                  hgt_valid,
  output logic                  hgt_ready,
  input  logic [15:0]           hgt_data,
  input  logic                  hgt_first,
  input  logic                  hgt_last,
  input  logic [1:0]            hgt_strip,

  // control and window status
  input  logic                  bist_hold,
  input  logic [3:0]            cam_en,
  input  logic [15:0]           prime_limit,
  input  logic [3:0]            win_ready,
  input  logic [3:0]            win_ahead,
  output logic                  active,

  // line buffers
  output logic [1:0]            lb_read,
  output logic [1:0][7:0]       lb_read_addr,
  input  logic [1:0][15:0]      lb_read_data,
  output logic [1:0]            lb_write,
  output logic [1:0][7:0]       lb_write_addr,
  output logic [1:0][15:0]      lb_write_data,

  // feed
  output logic                  pix_valid,
  output logic [7:0]            pix_x,
  output logic [11:0]           pix_y,
  output logic [15:0]           pix_height,
  output logic                  pix_first,
  output logic                  pix_last,
  output logic                  pix_pend,
  output logic [1:0]            pix_strip,

  // fed pixel and its neighbours, two cycles ahead of the feed
  output logic [7:0]            column,
  output logic [15:0]           height_up,
  output logic [15:0]           height_mid,
  output logic [15:0]           height_down
);

  // The window flags answer pix_pend only after it has crossed the feed registers and the
  // partition, so they are ignored for the first GUARD cycles of a strip start.
  localparam int GUARD = 15;

  typedef enum logic [1:0] {
    IDLE,
    ROWS,
    FLUSH
  } mode_t;

  mode_t       mode;
  logic        ready_base;
  logic        waiting;
  logic        granted;
  logic        pending;
  logic [1:0]  strip;
  logic [7:0]  x;
  logic [11:0] row;
  logic        first_row;
  logic        select;
  logic [3:0]  guard;
  logic [5:0]  prescale;
  logic [15:0] periods;

  // Handshake
  logic present_first;
  logic accept;
  logic start;
  logic take_first;
  logic take_row;
  logic take;
  logic take_flush;
  logic row_zero;
  logic row_end;
  logic feed;
  logic feed_first;
  logic feed_last;
  logic tail;
  logic flush_next;
  logic expired;
  logic primed;

  // hgt_ready is one gate from hgt_valid and hgt_first, over the registers ready_base,
  // bist_hold and granted. granted is set only while a start waits.
  assign present_first = hgt_valid & hgt_first;
  assign hgt_ready = ready_base & ~bist_hold & ~(present_first & ~granted);
  assign accept = hgt_valid & hgt_ready;

  assign start = present_first & ~waiting & (mode != FLUSH) & ~bist_hold;
  assign take_first = waiting & accept & hgt_first;
  assign take_row = accept & (mode == ROWS);
  assign take = take_first | take_row;
  assign take_flush = (mode == FLUSH) & ~bist_hold;

  // Row 0 is written into both buffers, which gives h(x, -1) = h(x, 0) without a mux
  assign row_zero = take_first | (take_row & first_row);
  assign row_end = take & ((x == 8'd255) | hgt_last);
  assign feed = (take & ~row_zero) | take_flush;
  assign feed_first = feed & (x == 8'd0) & (row == 12'd0);
  assign feed_last = take_flush & (x == 8'd255);

  // When a strip is abandoned inside a row, the last fed pixel still needs h(x+1, y). One more
  // read at x, with nothing fed, brings it to the normal as if the next pixel had arrived.
  assign tail = (start | bist_hold) & (((mode == ROWS) & ~first_row) | (mode == FLUSH)) & (x != 8'd0);
  assign flush_next = ((mode == FLUSH) & (x != 8'd255)) | (take & hgt_last);

  // Strip start
  // The prime timer counts from the first cycle in which the first pixel is presented, also
  // while a flush still holds it. The start itself waits for the end of the flush.
  assign expired = (periods >= prime_limit);
  assign primed = &(~cam_en | win_ready | win_ahead);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= '0;
      periods <= '0;
    end else if (present_first & ~bist_hold) begin
      if (!expired) begin
        prescale <= prescale + 6'd1;
        if (prescale == 6'd63) begin
          periods <= periods + 16'd1;
        end
      end
    end else begin
      prescale <= '0;
      periods <= '0;
    end
  end

  // pix_pend stays high up to and including the feed of pixel (0, 0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      granted <= 1'b0;
      pending <= 1'b0;
      strip <= '0;
      guard <= '0;
    end else if (bist_hold) begin
      waiting <= 1'b0;
      granted <= 1'b0;
      pending <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
      granted <= 1'b0;
      pending <= 1'b1;
      strip <= hgt_strip;
      guard <= '0;
    end else begin
      if (take_first) begin
        waiting <= 1'b0;
        granted <= 1'b0;
      end else if (waiting) begin
        granted <= granted | expired | ((guard == 4'(GUARD)) & primed);
        if (guard != 4'(GUARD)) begin
          guard <= guard + 4'd1;
        end
      end
      if (feed_first) begin
        pending <= 1'b0;
      end
    end
  end

  // Columns, rows and modes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= IDLE;
      ready_base <= 1'b0;
      x <= '0;
      row <= '0;
      first_row <= 1'b0;
      select <= 1'b0;
      active <= 1'b0;
    end else begin
      ready_base <= ~flush_next | bist_hold;
      active <= ~bist_hold & ~start & ((mode == ROWS) | take_first | flush_next);
      if (bist_hold) begin
        mode <= IDLE;
      end else if (start) begin
        mode <= IDLE;
        x <= '0;
      end else if (take) begin
        if (take_first) begin
          first_row <= 1'b1;
          row <= '0;
        end
        if (row_end) begin
          x <= '0;
          select <= ~select;
          if (row_zero) begin
            first_row <= 1'b0;
          end else begin
            row <= row + 12'd1;
          end
        end else begin
          x <= x + 8'd1;
        end
        if (hgt_last) begin
          mode <= FLUSH;
        end else begin
          mode <= ROWS;
        end
      end else if (take_flush) begin
        x <= x + 8'd1;
        if (x == 8'd255) begin
          mode <= IDLE;
        end
      end
    end
  end

  // Stage 1: line buffer reads
  logic        feed_1;
  logic        write_1;
  logic        both_1;
  logic        select_1;
  logic        flush_1;
  logic [7:0]  x_1;
  logic [15:0] data_1;
  logic [11:0] row_1;
  logic        first_1;
  logic        last_1;
  logic        pend_1;
  logic [1:0]  strip_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_read <= '0;
      lb_read_addr <= '0;
      feed_1 <= 1'b0;
      write_1 <= 1'b0;
      both_1 <= 1'b0;
      select_1 <= 1'b0;
      flush_1 <= 1'b0;
      x_1 <= '0;
      data_1 <= '0;
      row_1 <= '0;
      first_1 <= 1'b0;
      last_1 <= 1'b0;
      pend_1 <= 1'b0;
      strip_1 <= '0;
    end else begin
      lb_read <= {2{feed | tail}};
      lb_read_addr <= {2{x}};
      feed_1 <= feed;
      write_1 <= take;
      both_1 <= row_zero;
      select_1 <= select;
      flush_1 <= take_flush;
      x_1 <= x;
      data_1 <= hgt_data;
      row_1 <= row;
      first_1 <= feed_first;
      last_1 <= feed_last;
      pend_1 <= pending;
      strip_1 <= strip;
    end
  end

  // Stage 2: write into the buffer of row y-1, one cycle after its read
  logic        feed_2;
  logic        select_2;
  logic        flush_2;
  logic [7:0]  x_2;
  logic [15:0] data_2;
  logic [11:0] row_2;
  logic        first_2;
  logic        last_2;
  logic        pend_2;
  logic [1:0]  strip_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lb_write <= '0;
      lb_write_addr <= '0;
      lb_write_data <= '0;
      feed_2 <= 1'b0;
      select_2 <= 1'b0;
      flush_2 <= 1'b0;
      x_2 <= '0;
      data_2 <= '0;
      row_2 <= '0;
      first_2 <= 1'b0;
      last_2 <= 1'b0;
      pend_2 <= 1'b0;
      strip_2 <= '0;
    end else begin
      lb_write[0] <= write_1 & (both_1 | select_1);
      lb_write[1] <= write_1 & (both_1 | ~select_1);
      lb_write_addr <= {2{x_1}};
      lb_write_data <= {2{data_1}};
      feed_2 <= feed_1;
      select_2 <= select_1;
      flush_2 <= flush_1;
      x_2 <= x_1;
      data_2 <= data_1;
      row_2 <= row_1;
      first_2 <= first_1;
      last_2 <= last_1;
      pend_2 <= pend_1;
      strip_2 <= strip_1;
    end
  end

  // Stage 3: data registers on B_DOUT
  logic [1:0][15:0] word_3;
  logic             feed_3;
  logic             select_3;
  logic             flush_3;
  logic [7:0]       x_3;
  logic [15:0]      data_3;
  logic [11:0]      row_3;
  logic             first_3;
  logic             last_3;
  logic             pend_3;
  logic [1:0]       strip_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_3 <= '0;
      feed_3 <= 1'b0;
      select_3 <= 1'b0;
      flush_3 <= 1'b0;
      x_3 <= '0;
      data_3 <= '0;
      row_3 <= '0;
      first_3 <= 1'b0;
      last_3 <= 1'b0;
      pend_3 <= 1'b0;
      strip_3 <= '0;
    end else begin
      word_3 <= lb_read_data;
      feed_3 <= feed_2;
      select_3 <= select_2;
      flush_3 <= flush_2;
      x_3 <= x_2;
      data_3 <= data_2;
      row_3 <= row_2;
      first_3 <= first_2;
      last_3 <= last_2;
      pend_3 <= pend_2;
      strip_3 <= strip_2;
    end
  end

  // Stage 4: rows y-1, y and y+1
  // buffer[select] holds row y, and in the flush row y also stands for row y+1 = N.
  logic [15:0] mid_word;
  logic        feed_4;
  logic [11:0] row_4;
  logic        first_4;
  logic        last_4;
  logic        pend_4;
  logic [1:0]  strip_4;

  assign mid_word = select_3 ? word_3[1] : word_3[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      height_up <= '0;
      height_mid <= '0;
      height_down <= '0;
      feed_4 <= 1'b0;
      row_4 <= '0;
      first_4 <= 1'b0;
      last_4 <= 1'b0;
      pend_4 <= 1'b0;
      strip_4 <= '0;
    end else begin
      column <= x_3;
      height_up <= select_3 ? word_3[0] : word_3[1];
      height_mid <= mid_word;
      height_down <= flush_3 ? mid_word : data_3;
      feed_4 <= feed_3;
      row_4 <= row_3;
      first_4 <= first_3;
      last_4 <= last_3;
      pend_4 <= pend_3;
      strip_4 <= strip_3;
    end
  end

  // Feed registers
  logic        feed_5;
  logic [7:0]  x_5;
  logic [11:0] row_5;
  logic [15:0] height_5;
  logic        first_5;
  logic        last_5;
  logic        pend_5;
  logic [1:0]  strip_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_5 <= 1'b0;
      x_5 <= '0;
      row_5 <= '0;
      height_5 <= '0;
      first_5 <= 1'b0;
      last_5 <= 1'b0;
      pend_5 <= 1'b0;
      strip_5 <= '0;
      pix_valid <= 1'b0;
      pix_x <= '0;
      pix_y <= '0;
      pix_height <= '0;
      pix_first <= 1'b0;
      pix_last <= 1'b0;
      pix_pend <= 1'b0;
      pix_strip <= '0;
    end else begin
      feed_5 <= feed_4;
      x_5 <= column;
      row_5 <= row_4;
      height_5 <= height_mid;
      first_5 <= first_4;
      last_5 <= last_4;
      pend_5 <= pend_4;
      strip_5 <= strip_4;
      pix_valid <= feed_5;
      pix_x <= x_5;
      pix_y <= row_5;
      pix_height <= height_5;
      pix_first <= first_5;
      pix_last <= last_5;
      pix_pend <= pend_5;
      pix_strip <= strip_5;
    end
  end

endmodule
