// APB slave: identification registers and the handshake to the core registers.
module dtfe_apb
  import dtfe_pkg::*;
(
  input  logic        pclk,
  input  logic        reset,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // CORE CROSSING
  output logic        core_request,
  output logic        core_write,
  output logic [11:0] core_address,
  output logic [31:0] core_write_data,
  input  logic        core_acknowledge,
  input  logic [31:0] core_read_data,
  input  logic        core_error,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4454_4645;
  localparam logic [31:0] CONFIG_VALUE = {16'(HANDLES), 4'd0, 4'(FRAMES / 4), 4'(PORTS), 4'(LANES)};
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h004;
  localparam logic [11:0] CORE_BASE = 12'h100;

  // SYNCHRONIZERS
  logic acknowledge;
  logic in_reset;

  dtfe_sync u_acknowledge_sync (
    .clk      (pclk),
    .async_in (core_acknowledge),
    .sync_out (acknowledge)
  );

  dtfe_sync u_in_reset_sync (
    .clk      (pclk),
    .async_in (core_in_reset),
    .sync_out (in_reset)
  );

  // DECODE
  logic        local_access;
  logic        local_hit;
  logic [31:0] local_data;

  assign local_access = apb_addr < CORE_BASE;

  always_comb begin
    local_hit = ~apb_write;
    case (apb_addr)
      ID_ADDRESS:     local_data = ID_VALUE;
      CONFIG_ADDRESS: local_data = CONFIG_VALUE;
      default: begin
        local_data = 32'd0;
        local_hit = 1'b0;
      end
    endcase
  end

  // TRANSFER STATE
  typedef enum logic [1:0] {
    IDLE,
    ARM,       // core access waits for the last acknowledge to fall
    WAIT       // request raised, waiting for the acknowledge
  } state_t;

  state_t state;
  logic   respond;
  logic   start;

  assign start = (state == IDLE) & apb_sel & ~respond;

  always_ff @(posedge pclk) begin
    if (reset) begin
      state <= IDLE;
      respond <= 1'b0;
      apb_rdata <= 32'd0;
      apb_slverr <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (respond && apb_sel && apb_enable) begin
        respond <= 1'b0;
      end

      if (state == IDLE) begin
        if (start && local_access) begin
          respond <= 1'b1;
          apb_rdata <= local_hit ? local_data : 32'd0;
          apb_slverr <= ~local_hit;
        end else if (start && in_reset) begin
          respond <= 1'b1;
          apb_rdata <= 32'd0;
          apb_slverr <= 1'b1;
        end else if (start) begin
          state <= ARM;
        end
      end else if (state == ARM) begin
        if (in_reset) begin
          state <= IDLE;
          respond <= 1'b1;
          apb_rdata <= 32'd0;
          apb_slverr <= 1'b1;
        end else if (!acknowledge) begin
          state <= WAIT;
          core_request <= 1'b1;
        end
      end else begin
        if (in_reset) begin
          state <= IDLE;
          respond <= 1'b1;
          apb_rdata <= 32'd0;
          apb_slverr <= 1'b1;
          core_request <= 1'b0;
        end else if (acknowledge) begin
          state <= IDLE;
          respond <= 1'b1;
          apb_rdata <= core_read_data;
          apb_slverr <= core_error;
          core_request <= 1'b0;
        end
      end
    end
  end

  // CROSSING REGISTERS
  // No reset, and loaded only as the request rises, so an APB reset in mid-handshake
  // cannot change the command that the core may already be sampling.
  always_ff @(posedge pclk) begin
    if (state == ARM && !in_reset && !acknowledge && !reset) begin
      core_write <= apb_write;
      core_address <= apb_addr;
      core_write_data <= apb_wdata;
    end
  end

  assign apb_ready = respond & ~reset;

endmodule
