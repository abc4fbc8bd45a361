module rcw_reg_port (
  input  logic        clk_cfg,
  input  logic        clk_core,
  input  logic        cfg_port_rst_n,
  input  logic        core_port_rst_n,
  input  logic        core_rst_n,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_busy,
  input  logic [31:0] access_rdata
);

  // cfg side
  logic request;
  logic ack_cfg_sync;
  logic start;
  logic finish;

  assign start = cfg_req & !cfg_ack & !request & !ack_cfg_sync;
  assign finish = request & ack_cfg_sync;

  always_ff @(posedge clk_cfg or negedge cfg_port_rst_n) begin
    if (!cfg_port_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (ack_cfg_sync) begin
        request <= 1'b0;
      end

      if (finish) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // access held for the core, stable while request is high
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge clk_cfg) begin
    if (start) begin
      hold_write <= cfg_write;
      hold_addr <= cfg_addr;
      hold_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (finish) begin
      cfg_rdata <= access_rdata;
    end
  end

  // crossings
  logic request_core_sync;
  logic ack_core;

  rcw_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (core_port_rst_n),
    .async_in (request),
    .sync_out (request_core_sync)
  );

  rcw_sync u_ack_sync (
    .clk      (clk_cfg),
    .rst_n    (cfg_port_rst_n),
    .async_in (ack_core),
    .sync_out (ack_cfg_sync)
  );

  // core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  core_state_t core_state;
  logic        take;

  assign take = (core_state == CORE_IDLE) & request_core_sync & !access_busy & !access_valid;

  always_ff @(posedge clk_core or negedge core_port_rst_n) begin
    if (!core_port_rst_n) begin
      core_state <= CORE_IDLE;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (access_done) begin
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_core_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // the acknowledge enters a synchronizer, so it comes straight from a flop
  always_ff @(posedge clk_core or negedge core_port_rst_n) begin
    if (!core_port_rst_n) begin
      ack_core <= 1'b0;
    end else if ((core_state == CORE_WAIT) && access_done) begin
      ack_core <= 1'b1;
    end else if ((core_state == CORE_ACK) && !request_core_sync) begin
      ack_core <= 1'b0;
    end
  end

  // The strobe to the register file is reset by the core reset only. A
  // register port reset that falls in the cycle of a take can then only
  // decide whether the whole access happens, never part of it.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= take;
    end
  end

  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

endmodule
