// Register file and configuration bus master on the core clock. A request from
// the APB side is taken when its synchronized toggle changes, decoded, carried
// out and answered by a toggle back. The job itself runs on the core reset only,
// so an APB reset in mid-access lets a write that had been taken finish with no
// answer, except a coefficient write still waiting for its camera's commit,
// which the reset cancels.
module ovf_regs_core #(
  parameter int COEF_SETS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,
  input  logic         send_rst_n,

  // request from the APB side
  input  logic         req_sync,
  input  logic         req_write,
  input  logic [9:0]   req_addr,
  input  logic [31:0]  req_wdata,

  // response to the APB side
  output logic         ack_toggle,
  output logic         resp_error,
  output logic [31:0]  resp_data,

  // register values
  output logic [3:0]   cam_en,
  output logic [15:0]  prime_limit,
  output logic [15:0]  norm_s,
  output logic [9:0]   w_floor,
  output logic [63:0]  view_x,
  output logic [63:0]  view_y,
  output logic [63:0]  view_z,

  // status
  input  logic [3:0]   sync,
  input  logic [3:0]   lost,
  input  logic         active,
  input  logic         bist_active,

  // configuration bus
  output logic [3:0]   cfg_write,
  output logic [3:0]   cfg_read,
  output logic [3:0]   cfg_commit,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_pending
);

  localparam logic [31:0] ID_VALUE = 32'h4F56_4631;
  localparam logic [1:0]  LAST_SET = 2'(COEF_SETS - 1);
  localparam logic [3:0]  LAST_COEF = 4'd12;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    EXECUTE = 3'd1,
    READ    = 3'd2,
    CROSS   = 3'd5,
    FETCH   = 3'd3,
    RESPOND = 3'd4
  } state_t;

  typedef enum logic [3:0] {
    KIND_ID,
    KIND_CTRL,
    KIND_STATUS,
    KIND_PRIME,
    KIND_NORM,
    KIND_FLOOR,
    KIND_COMMIT,
    KIND_VIEW,
    KIND_COEF,
    KIND_ERROR
  } kind_t;

  state_t      state;
  logic        req_late;
  logic        req_seen;
  logic        owed;
  logic        accept;
  logic        op_write;
  logic [9:0]  op_addr;
  logic [31:0] op_wdata;

  assign accept = (state == IDLE) && (req_late != req_seen);

  // handshake, restarted by either reset
  // A third stage on the request lets the in-step reset land before a toggle
  // that the APB reset cleared can reach the compare.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      req_late <= 1'b0;
      req_seen <= 1'b0;
      owed <= 1'b0;
    end else begin
      req_late <= req_sync;
      if (accept) begin
        req_seen <= req_late;
        owed <= 1'b1;
      end else if (state == RESPOND) begin
        owed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge send_rst_n) begin
    if (!send_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (state == RESPOND) begin
      ack_toggle <= ack_toggle ^ owed;
    end
  end

  // held request, taken when the toggle arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_write <= 1'b0;
      op_addr <= '0;
      op_wdata <= '0;
    end else if (accept) begin
      op_write <= req_write;
      op_addr <= req_addr;
      op_wdata <= req_wdata;
    end
  end

  // address decode
  logic [3:0] page;
  logic [1:0] coef_set;
  logic [3:0] coef_index;
  logic [1:0] camera;
  logic [1:0] component;
  kind_t      kind;

  assign page = op_addr[9:6];
  assign coef_set = op_addr[5:4];
  assign coef_index = op_addr[3:0];
  assign component = op_addr[1:0];

  always_comb begin
    kind = KIND_ERROR;
    camera = 2'(page - 4'd1);
    if (page == 4'd0) begin
      camera = 2'(op_addr[5:2] - 4'd2);
      case (op_addr[5:0])
        6'd0: kind = KIND_ID;
        6'd1: kind = KIND_CTRL;
        6'd2: kind = KIND_STATUS;
        6'd3: kind = KIND_PRIME;
        6'd4: kind = KIND_NORM;
        6'd5: kind = KIND_COMMIT;
        6'd6: kind = KIND_FLOOR;
        6'd8, 6'd9, 6'd10,
        6'd12, 6'd13, 6'd14,
        6'd16, 6'd17, 6'd18,
        6'd20, 6'd21, 6'd22: kind = KIND_VIEW;
        default: kind = KIND_ERROR;
      endcase
    end else if (page <= 4'd4 && coef_set <= LAST_SET && coef_index <= LAST_COEF) begin
      kind = KIND_COEF;
    end
  end

  // read values
  logic [15:0] view_value;
  logic [31:0] read_value;
  logic [7:0]  status_value;
  logic [3:0]  lost_status;

  assign status_value = {lost_status, sync};

  always_comb begin
    case (component)
      2'd0: view_value = view_x[16*camera +: 16];
      2'd1: view_value = view_y[16*camera +: 16];
      default: view_value = view_z[16*camera +: 16];
    endcase
  end

  always_comb begin
    case (kind)
      KIND_ID: read_value = ID_VALUE;
      KIND_CTRL: read_value = {28'd0, cam_en};
      KIND_STATUS: read_value = {22'd0, bist_active, active, status_value};
      KIND_PRIME: read_value = {16'd0, prime_limit};
      KIND_NORM: read_value = {16'd0, norm_s};
      KIND_FLOOR: read_value = {22'd0, w_floor};
      KIND_COMMIT: read_value = {28'd0, cfg_pending};
      KIND_VIEW: read_value = {{16{view_value[15]}}, view_value};
      default: read_value = '0;
    endcase
  end

  // job sequence
  logic write_ready;
  logic link_live;

  // an APB reset cancels a coefficient write still waiting on its commit
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_live <= 1'b0;
    end else begin
      link_live <= 1'b1;
    end
  end

  assign write_ready = !cfg_pending[camera];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        EXECUTE: begin
          if (kind != KIND_COEF) begin
            state <= RESPOND;
          end else if (!op_write) begin
            state <= READ;
          end else if (write_ready) begin
            state <= RESPOND;
          end else if (!link_live) begin
            state <= IDLE;
          end
        end
        // the partition registers the read at its boundary, so its data
        // comes two cycles after the strobe
        READ: begin
          state <= CROSS;
        end
        CROSS: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= IDLE;
        end
        default: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end
      endcase
    end
  end

  // response
  // No reset, so that an APB side taking it during a core reset reads it
  // whole. It is read only after an acknowledge toggle.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && kind != KIND_COEF) begin
      resp_error <= (kind == KIND_ERROR);
      resp_data <= op_write ? 32'd0 : read_value;
    end else if (state == EXECUTE && op_write && write_ready) begin
      resp_error <= 1'b0;
      resp_data <= '0;
    end else if (state == FETCH) begin
      resp_error <= 1'b0;
      resp_data <= cfg_rdata[32*camera +: 32];
    end
  end

  // register writes
  logic write_strobe;

  assign write_strobe = (state == EXECUTE) && op_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_en <= 4'hF;
      prime_limit <= 16'h0040;
      norm_s <= '0;
      w_floor <= '0;
      view_x <= '0;
      view_y <= '0;
      view_z <= '0;
    end else if (write_strobe) begin
      if (kind == KIND_CTRL) begin
        cam_en <= op_wdata[3:0];
      end
      if (kind == KIND_PRIME) begin
        prime_limit <= op_wdata[15:0];
      end
      if (kind == KIND_NORM) begin
        norm_s <= op_wdata[15:0];
      end
      if (kind == KIND_FLOOR) begin
        w_floor <= op_wdata[9:0];
      end
      // a constant slice per camera: a variable slice written under an
      // asynchronous reset was built wrongly by the open synthesis front end
      for (int c = 0; c < 4; c++) begin
        if (kind == KIND_VIEW && camera == 2'(c) && component == 2'd0) begin
          view_x[16*c +: 16] <= op_wdata[15:0];
        end
        if (kind == KIND_VIEW && camera == 2'(c) && component == 2'd1) begin
          view_y[16*c +: 16] <= op_wdata[15:0];
        end
        if (kind == KIND_VIEW && camera == 2'(c) && component == 2'd2) begin
          view_z[16*c +: 16] <= op_wdata[15:0];
        end
      end
    end
  end

  // lost flags, a new loss wins over the clear
  logic [3:0] lost_clear;

  assign lost_clear = (write_strobe && kind == KIND_STATUS) ? op_wdata[7:4] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_status <= '0;
    end else begin
      lost_status <= (lost_status & ~lost_clear) | lost;
    end
  end

  // configuration bus
  // Address and data come straight from the held request, which stays put
  // until the strobe has gone.
  logic [3:0] camera_select;

  assign camera_select = 4'b0001 << camera;
  assign cfg_addr = {coef_set, coef_index};
  assign cfg_wdata = op_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= '0;
      cfg_read <= '0;
      cfg_commit <= '0;
    end else begin
      cfg_write <= '0;
      cfg_read <= '0;
      cfg_commit <= '0;
      if (state == EXECUTE && kind == KIND_COEF) begin
        if (!op_write) begin
          cfg_read <= camera_select;
        end else if (write_ready) begin
          cfg_write <= camera_select;
        end
      end
      if (write_strobe && kind == KIND_COMMIT) begin
        cfg_commit <= op_wdata[3:0];
      end
    end
  end

endmodule
