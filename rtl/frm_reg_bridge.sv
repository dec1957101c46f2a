// Register port bridge that carries four-phase requests from mgmt into core.
module frm_reg_bridge (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_DONE
  } core_state_t;

  // CROSSING LEVELS
  logic request;       // mgmt, held until core has answered
  logic request_core;
  logic answer;        // core, held until the request falls
  logic answer_mgmt;

  frm_sync u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (request),
    .q   (request_core)
  );

  frm_sync u_answer_sync (
    .clk (mgmt_clk),
    .rst (mgmt_rst),
    .d   (answer),
    .q   (answer_mgmt)
  );

  // MGMT SIDE
  port_state_t port_state;
  logic        load;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] answer_rdata;

  // The held fields are loaded one cycle before the request rises and are not reset. After a
  // mgmt reset they stay unchanged for a mgmt cycle, longer than core needs to see the request
  // fall, so an access that core takes meanwhile still reads the requester's fields.
  assign load = ~mgmt_rst & (port_state == PORT_IDLE) & reg_req & ~answer_mgmt;

  always_ff @(posedge mgmt_clk) begin
    if (load) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (load) begin
            port_state <= PORT_LOAD;
          end
        end
        PORT_LOAD: begin
          request <= 1'b1;
          port_state <= PORT_WAIT;
        end
        PORT_WAIT: begin
          if (answer_mgmt) begin
            reg_rdata <= answer_rdata;
            reg_ack <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            request <= 1'b0;
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // CORE SIDE
  core_state_t core_state;
  logic        take;

  assign take = (core_state == CORE_IDLE) & request_core & enable;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= held_write;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_state <= CORE_IDLE;
      access_valid <= 1'b0;
      answer <= 1'b0;
    end else begin
      access_valid <= take;
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (access_done) begin
            answer <= 1'b1;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_core) begin
            answer <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Read data is held in core from the answer until the next access, so mgmt samples it stable.
  always_ff @(posedge clk) begin
    if ((core_state == CORE_BUSY) & access_done) begin
      answer_rdata <= access_rdata;
    end
  end

endmodule
