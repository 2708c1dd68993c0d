// Memory BIST controller on the core clock. A run holds the height input,
// drains the pipeline, quiesces the cameras, raises the BIST enables with every
// memory idle and runs March C- over all 18 macros, first with a solid and then
// with a checkerboard background. The exit lowers the enables, releases the
// quiesce and collects the collars' fail bits. An abort takes the same exit.
module ovf_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // requests
  input  logic        start,
  input  logic        abort,
  input  logic        tap_live,

  // partitions and line-buffer collars
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_quiesce,
  output logic        bist_wr,
  output logic        bist_rd,
  output logic [8:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_val,
  output logic        bist_clear,
  input  logic [3:0]  bist_quiesce_ack,
  input  logic [15:0] bist_fail,
  input  logic [1:0]  lb_fail,

  // status
  output logic        done,
  output logic        running,
  output logic [17:0] fail
);

  localparam logic [5:0] DRAIN_LAST = 6'd63;
  localparam logic [5:0] SETUP_LAST = 6'd1;

  // Exit steps, counted from the cycle after the last access. The fail bits
  // are taken 13 cycles after the last read, twice what the partition's
  // boundary registers and the collar pipeline need. DONE rises 8 cycles
  // later, so that FAIL has settled at TCK before DONE is seen there.
  localparam logic [5:0] EXIT_DISABLE = 6'd1;
  localparam logic [5:0] EXIT_RELEASE = 6'd3;
  localparam logic [5:0] EXIT_COLLECT = 6'd12;
  localparam logic [5:0] EXIT_LAST = 6'd20;

  localparam logic [8:0] ADDRESS_LAST = 9'd511;
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    DRAIN   = 3'd1,
    QUIESCE = 3'd2,
    SETUP   = 3'd3,
    MARCH   = 3'd4,
    EXIT    = 3'd5
  } state_t;

  state_t     state;
  logic [5:0] count;
  logic       aborted;
  logic       stop;
  logic       quiesced;

  assign stop = abort || !tap_live;

  // each camera's ack on a register of its own before they are joined
  logic [3:0] quiesce_ack_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiesce_ack_q <= '0;
    end else begin
      quiesce_ack_q <= bist_quiesce_ack;
    end
  end

  // every camera, enabled or not: a disabled camera still writes its banks
  assign quiesced = &quiesce_ack_q;

  // March C- elements: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  logic [2:0] element;
  logic       element_pair;
  logic       element_down;
  logic       read_value;
  logic       write_value;
  logic       address_last;
  logic       element_end;
  logic       march_end;
  logic [2:0] element_next;
  logic       element_next_down;

  assign element_pair = (element != 3'd0) && (element != ELEMENT_LAST);
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign read_value = ~element[0];
  assign write_value = element[0];
  assign address_last = element_down ? (bist_addr == 9'd0) : (bist_addr == ADDRESS_LAST);
  assign element_end = address_last && (bist_wr || !element_pair);
  assign march_end = element_end && (element == ELEMENT_LAST) && bist_bg;
  assign element_next = (element == ELEMENT_LAST) ? 3'd0 : element + 3'd1;
  assign element_next_down = (element_next == 3'd3) || (element_next == 3'd4);

  // sequence
  assign bist_hold = running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      aborted <= 1'b0;
      running <= 1'b0;
      bist_quiesce <= 1'b0;
      bist_en <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        DRAIN: begin
          count <= count + 6'd1;
          if (stop) begin
            state <= EXIT;
            count <= '0;
            aborted <= 1'b1;
          end else if (count == DRAIN_LAST) begin
            state <= QUIESCE;
            bist_quiesce <= 1'b1;
          end
        end
        QUIESCE: begin
          count <= '0;
          if (stop) begin
            state <= EXIT;
            aborted <= 1'b1;
          end else if (quiesced) begin
            state <= SETUP;
            bist_en <= 1'b1;
          end
        end
        SETUP: begin
          count <= count + 6'd1;
          if (stop) begin
            state <= EXIT;
            count <= '0;
            aborted <= 1'b1;
          end else if (count == SETUP_LAST) begin
            state <= MARCH;
          end
        end
        MARCH: begin
          count <= '0;
          if (stop) begin
            state <= EXIT;
            aborted <= 1'b1;
          end else if (march_end) begin
            state <= EXIT;
          end
        end
        EXIT: begin
          count <= count + 6'd1;
          if (stop) begin
            aborted <= 1'b1;
          end
          if (count == EXIT_DISABLE) begin
            bist_en <= 1'b0;
          end
          if (count == EXIT_RELEASE) begin
            bist_quiesce <= 1'b0;
          end
          if (count == EXIT_LAST) begin
            state <= IDLE;
            running <= 1'b0;
          end
        end
        default: begin
          count <= '0;
          aborted <= 1'b0;
          if (start && tap_live) begin
            state <= DRAIN;
            running <= 1'b1;
            bist_clear <= 1'b1;
          end
        end
      endcase
    end
  end

  // accesses: one per cycle, a read and its write on consecutive cycles
  logic march_next;

  assign march_next = (state == MARCH) && !stop && !march_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      bist_addr <= '0;
      bist_bg <= 1'b0;
      bist_val <= 1'b0;
      bist_wr <= 1'b0;
      bist_rd <= 1'b0;
    end else if (state == SETUP && count == SETUP_LAST && !stop) begin
      element <= '0;
      bist_addr <= '0;
      bist_bg <= 1'b0;
      bist_val <= 1'b0;
      bist_wr <= 1'b1;
      bist_rd <= 1'b0;
    end else if (march_next && bist_rd && element_pair) begin
      bist_val <= write_value;
      bist_wr <= 1'b1;
      bist_rd <= 1'b0;
    end else if (march_next && element_end) begin
      element <= element_next;
      bist_addr <= element_next_down ? ADDRESS_LAST : 9'd0;
      if (element == ELEMENT_LAST) begin
        bist_bg <= 1'b1;
      end
      bist_val <= (element_next == 3'd0) ? 1'b0 : ~element_next[0];
      bist_wr <= (element_next == 3'd0);
      bist_rd <= (element_next != 3'd0);
    end else if (march_next) begin
      bist_addr <= element_down ? bist_addr - 9'd1 : bist_addr + 9'd1;
      bist_val <= (element == 3'd0) ? 1'b0 : read_value;
      bist_wr <= (element == 3'd0);
      bist_rd <= (element != 3'd0);
    end else begin
      element <= '0;
      bist_addr <= '0;
      bist_bg <= 1'b0;
      bist_val <= 1'b0;
      bist_wr <= 1'b0;
      bist_rd <= 1'b0;
    end
  end

  // status
  logic collect;

  assign collect = (state == EXIT) && (count == EXIT_COLLECT) && !aborted && !stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (!tap_live || (state == IDLE && start)) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (collect) begin
        fail <= {lb_fail, bist_fail};
      end
      if (state == EXIT && count == EXIT_LAST && !aborted && !stop) begin
        done <= 1'b1;
      end
    end
  end

endmodule
