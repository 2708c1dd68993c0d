// APB slave side of the register crossing. An access is latched into held
// registers and passed to the core side by a toggle, and the core side answers
// with a toggle of its own. While the core is in reset (core_live low) an access
// ends with PSLVERR instead, after a short wait that lets an access started just
// after the core reset's release see the release through the synchronizers.
module ovf_apb_side (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        send_rst_n,
  input  logic        core_live,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // request to the core side
  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,

  // response from the core side
  input  logic        ack_sync,
  input  logic        resp_error,
  input  logic [31:0] resp_data
);

  // The access starts on psel alone, so that one whose setup cycle fell inside
  // the release of the APB reset synchronizer still runs from its access phase.
  // Address bits 1:0 are ignored.
  logic [2:0] unused_inputs;
  assign unused_inputs = {penable, paddr[1:0]};

  // Cycles that an access waits for core_live before it ends with PSLVERR. It
  // covers the two synchronizers that the release of a core reset passes on
  // its way here, with two cycles to spare.
  localparam logic [2:0] LIVE_WAIT = 3'd5;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    LAUNCH = 2'd1,
    WAIT   = 2'd2
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic       ack_late;
  logic       ack_last;
  logic       ack_edge;

  assign ack_edge = ack_late ^ ack_last;

  logic start_access;

  assign start_access = (state != LAUNCH) && (state != WAIT) && psel && !pready;

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      case (state)
        LAUNCH: begin
          if (core_live) begin
            state <= WAIT;
          end else if (wait_count == LIVE_WAIT) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        WAIT: begin
          if (!core_live) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= 1'b1;
          end else if (ack_edge) begin
            state <= IDLE;
            pready <= 1'b1;
            pslverr <= resp_error;
            prdata <= resp_data;
          end
        end
        default: begin
          if (start_access) begin
            state <= LAUNCH;
            wait_count <= '0;
          end
        end
      endcase
    end
  end

  // held request
  // No reset, so that a core side taking it during an APB reset reads it
  // whole. It is read only after a request toggle.
  always_ff @(posedge clk) begin
    if (start_access) begin
      req_write <= pwrite;
      req_addr <= paddr[11:2];
      req_wdata <= pwdata;
    end
  end

  // handshake, restarted by either reset
  // A third stage on the acknowledge lets the in-step reset land before a
  // toggle that the core reset cleared can reach the compare.
  always_ff @(posedge clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      req_toggle <= 1'b0;
    end else if (state == LAUNCH && core_live) begin
      req_toggle <= ~req_toggle;
    end
  end

  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_late <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      ack_late <= ack_sync;
      ack_last <= ack_late;
    end
  end

endmodule
