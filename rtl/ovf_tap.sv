// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST registers.
// START and ABORT leave as toggles for the core clock. TDO is launched from a
// flop on the falling edge of TCK.
module ovf_tap (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // BIST status, synchronized to TCK
  input  logic        bist_done,
  input  logic        bist_running,
  input  logic [17:0] bist_fail,

  // BIST requests, as toggles
  output logic        start_toggle,
  output logic        abort_toggle
);

  localparam logic [31:0] IDCODE_VALUE = 32'h10F5_0001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // controller states, in the usual 1149.1 encoding
  typedef enum logic [3:0] {
    EXIT2_DR      = 4'h0,
    EXIT1_DR      = 4'h1,
    SHIFT_DR      = 4'h2,
    PAUSE_DR      = 4'h3,
    SELECT_IR     = 4'h4,
    UPDATE_DR     = 4'h5,
    CAPTURE_DR    = 4'h6,
    SELECT_DR     = 4'h7,
    EXIT2_IR      = 4'h8,
    EXIT1_IR      = 4'h9,
    SHIFT_IR      = 4'hA,
    PAUSE_IR      = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR     = 4'hD,
    CAPTURE_IR    = 4'hE,
    TEST_RESET    = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_RESET:    state_next = tms ? TEST_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:     state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:    state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:      state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:      state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:      state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:      state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:     state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:     state_next = tms ? TEST_RESET : CAPTURE_IR;
      CAPTURE_IR:    state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:      state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:      state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:      state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:      state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:     state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_IDCODE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // data registers, sharing one shift register
  logic select_idcode;
  logic select_control;
  logic select_status;
  logic [31:0] dr_shift;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_control = (ir == IR_BIST_CTRL);
  assign select_status = (ir == IR_BIST_STATUS);

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_control) begin
        dr_shift <= {30'd0, bist_running, bist_done};
      end else if (select_status) begin
        dr_shift <= {12'd0, bist_fail, bist_running, bist_done};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_control) begin
        dr_shift[1:0] <= {tdi, dr_shift[1]};
      end else if (select_status) begin
        dr_shift[19:0] <= {tdi, dr_shift[19:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // BIST requests at Update-DR, ABORT wins
  always_ff @(posedge tck or negedge link_rst_n) begin
    if (!link_rst_n) begin
      start_toggle <= 1'b0;
      abort_toggle <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      if (dr_shift[1]) begin
        abort_toggle <= ~abort_toggle;
      end else if (dr_shift[0]) begin
        start_toggle <= ~start_toggle;
      end
    end
  end

  // test data out
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
