// Camera ingest: takes the link's beats into the window banks on the camera clock.
// Beats are counted at the link handshake into a running row count, whose slot
// picks the bank pair and word, and are written through port A two registers
// later. A strip's first beat records a marker that is offered to the core side
// by a toggle handshake, and the link stalls until the core side acknowledges it.
module ovf_cam_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bank_rst_n,

  // camera link
  input  logic        cam_valid,
  output logic        cam_ready,
  input  logic [63:0] cam_data,
  input  logic        cam_first,
  input  logic [1:0]  cam_strip,

  // from the core side, synchronized here
  input  logic        core_live,
  input  logic [5:0]  released_gray,
  input  logic        marker_ack,

  // to the core side
  output logic        cam_live,
  output logic [5:0]  completed_gray,
  output logic        marker_req,
  output logic [1:0]  marker_strip,
  output logic [5:0]  marker_base,

  // port A of the banks (index 2 * slot parity + column parity)
  output logic [3:0]  bank_men,
  output logic [8:0]  bank_addr_e,
  output logic [8:0]  bank_addr_o,
  output logic [31:0] bank_din_e0,
  output logic [31:0] bank_din_e1,
  output logic [31:0] bank_din_o0,
  output logic [31:0] bank_din_o1
);

  // synchronizers
  logic       core_live_sync;
  logic [5:0] released_gray_sync;
  logic       marker_ack_sync;

  ovf_sync u_core_live_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_live),
    .q     (core_live_sync)
  );

  ovf_sync #(.WIDTH(6)) u_released_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (released_gray),
    .q     (released_gray_sync)
  );

  ovf_sync u_marker_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (marker_ack),
    .q     (marker_ack_sync)
  );

  // released count
  logic [5:0] released;
  logic [5:0] released_decoded;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      released_decoded[i] = ^(released_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= '0;
    end else begin
      released <= released_decoded;
    end
  end

  // live report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_live <= 1'b0;
    end else begin
      cam_live <= 1'b1;
    end
  end

  // handshake
  logic       discard;
  logic [5:0] beat;
  logic [5:0] rows;
  logic       accept;
  logic       start;
  logic       write;
  logic [5:0] beat_index;
  logic       row_end;
  logic       row_done;

  assign accept = cam_valid && cam_ready;
  assign start = accept && cam_first;
  assign write = accept && (cam_first || !discard);
  assign beat_index = cam_first ? 6'd0 : beat;
  assign row_end = beat_index == 6'd63;
  assign row_done = accept && !cam_first && (beat == 6'd63);

  // beat and row counts
  // A first beat restarts the row at the current count, so a partial row
  // before it is overwritten and never counted. Discarded beats are not
  // counted, so no row ends while discarding.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
      beat <= '0;
      rows <= '0;
    end else begin
      if (start) begin
        discard <= 1'b0;
      end
      if (write) begin
        beat <= beat_index + 6'd1;
      end
      if (row_done) begin
        rows <= rows + 6'd1;
      end
    end
  end

  // strip marker
  logic pending;

  assign pending = marker_req ^ marker_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_req <= 1'b0;
      marker_strip <= '0;
      marker_base <= '0;
    end else if (start) begin
      marker_req <= !marker_req;
      marker_strip <= cam_strip;
      marker_base <= rows;
    end
  end

  // ready
  // Ready is registered, so it is computed for the state after this cycle's
  // beat. Being registered, it cannot tell a first beat in advance, so it
  // stays low for every beat while a marker waits for its acknowledge. Both
  // window checks come from registers, and the link inputs only pick one.
  logic [5:0] occupancy;
  logic [5:0] occupancy_after_row;
  logic       room;
  logic       room_after_row;
  logic       ready_next;

  assign occupancy = rows - released;
  assign occupancy_after_row = rows + 6'd1 - released;
  assign room = occupancy < 6'd16;
  assign room_after_row = occupancy_after_row < 6'd16;
  assign ready_next = core_live_sync && !pending && !start && (row_done ? room_after_row : room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_ready <= 1'b0;
    end else begin
      cam_ready <= ready_next;
    end
  end

  // link register
  // It samples the link in every cycle, so that the handshake drives only the
  // valid bit and not the 80 enables.
  logic        link_valid;
  logic        link_parity;
  logic [8:0]  link_word;
  logic        link_row_end;
  logic [63:0] link_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_parity <= 1'b0;
      link_word <= '0;
      link_row_end <= 1'b0;
      link_data <= '0;
    end else begin
      link_valid <= write;
      link_parity <= rows[0];
      link_word <= {rows[3:1], beat_index};
      link_row_end <= row_end;
      link_data <= cam_data;
    end
  end

  // port A registers
  // Even-column banks take pixels 4k and 4k+2, odd-column banks 4k+1 and 4k+3.
  // Address and data are cleared in step with the clock, two edges after the
  // enables, because the banks sample them until 0.85 ns after each edge and
  // a clear inside that time would redirect a write. A reset near an edge
  // can then only drop a write, to a row not yet complete.
  logic write_e;
  logic write_o;
  logic write_row_end;

  assign write_e = link_valid && !link_parity;
  assign write_o = link_valid && link_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      write_row_end <= 1'b0;
    end else begin
      bank_men <= {write_o, write_o, write_e, write_e};
      write_row_end <= link_valid && link_row_end;
    end
  end

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      bank_addr_e <= '0;
      bank_addr_o <= '0;
      bank_din_e0 <= '0;
      bank_din_e1 <= '0;
      bank_din_o0 <= '0;
      bank_din_o1 <= '0;
    end else begin
      if (write_e) begin
        bank_addr_e <= link_word;
        bank_din_e0 <= {link_data[47:32], link_data[15:0]};
        bank_din_e1 <= {link_data[63:48], link_data[31:16]};
      end
      if (write_o) begin
        bank_addr_o <= link_word;
        bank_din_o0 <= {link_data[47:32], link_data[15:0]};
        bank_din_o1 <= {link_data[63:48], link_data[31:16]};
      end
    end
  end

  // completed rows
  // The count moves at the edge that writes a row's last beat, by one, so its
  // Gray code changes in one bit. While a marker waits, ready is low and no
  // row of the new strip can complete, which holds the count at the marker's
  // base until the core side knows where the strip begins.
  logic [5:0] completed;
  logic [5:0] completed_next;

  assign completed_next = completed + {5'd0, write_row_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed <= '0;
      completed_gray <= '0;
    end else begin
      completed <= completed_next;
      completed_gray <= completed_next ^ (completed_next >> 1);
    end
  end

endmodule
