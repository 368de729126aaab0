// Core side of the APB crossing, with the INVALIDATE, STATUS and ERRORS registers.
module dtfe_iov_registers
  import dtfe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // CROSSING FROM THE APB SLAVE
  input  logic        apb_request,         // pclk domain, four-phase
  input  logic        apb_write,
  input  logic [11:0] apb_address,
  input  logic [31:0] apb_write_data,
  output logic        apb_acknowledge,
  output logic [31:0] apb_read_data,
  output logic        apb_error,

  // INVALIDATION
  output logic        invalidate_request,
  output logic [7:0]  invalidate_handle,
  input  logic        invalidate_accept,

  // STATUS SOURCES
  input  logic [8:0]  valid_count,
  input  logic [8:0]  free_chunks,
  input  logic        commit_active,
  input  logic        done_valid,
  input  logic [1:0]  done_status
);

  localparam logic [11:0] ADDRESS_INVALIDATE = 12'h100;
  localparam logic [11:0] ADDRESS_STATUS = 12'h104;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h108;

  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    ANSWER
  } state_t;

  state_t      state;
  logic        request;
  logic        armed;
  logic        take;
  logic        command_write;
  logic [11:0] command_address;
  logic [7:0]  command_handle;
  logic        unused_write_data;           // INVALIDATE takes the handle alone
  logic        performed;
  logic        is_invalidate;
  logic        is_status;
  logic        is_errors;
  logic        response_error;
  logic [31:0] response_data;

  // REQUEST SYNCHRONIZER
  dtfe_sync u_request_sync (
    .clk      (clk),
    .async_in (apb_request),
    .sync_out (request)
  );

  // A command is taken once per request. The request must have been seen low since the last
  // one was taken, and a request still high when the core leaves reset counts as new.
  assign take = (state == IDLE) & request & armed;

  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b1;
    end else if (take) begin
      armed <= 1'b0;
    end else if (!request) begin
      armed <= 1'b1;
    end
  end

  // COMMAND REGISTERS, NO RESET
  always_ff @(posedge clk) begin
    if (take) begin
      command_write <= apb_write;
      command_address <= apb_address;
      command_handle <= apb_write_data[7:0];
    end
  end

  // DECODE
  assign is_invalidate = (command_address == ADDRESS_INVALIDATE);
  assign is_status = (command_address == ADDRESS_STATUS);
  assign is_errors = (command_address == ADDRESS_ERRORS);

  assign invalidate_request = (state == PERFORM) & is_invalidate & command_write;
  assign invalidate_handle = command_handle;
  assign unused_write_data = ^apb_write_data[31:8];
  assign performed = (state == PERFORM) & (~(is_invalidate & command_write) | invalidate_accept);

  // COMMIT COUNTERS
  logic [1:0]  last_failure;
  logic [7:0]  failed_commits;
  logic [15:0] completed_commits;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_failure <= STATUS_OK;
      failed_commits <= 8'd0;
      completed_commits <= 16'd0;
    end else if (done_valid) begin
      if (done_status == STATUS_OK) begin
        completed_commits <= completed_commits + 16'd1;
      end else begin
        last_failure <= done_status;
        if (failed_commits != 8'hff) begin
          failed_commits <= failed_commits + 8'd1;
        end
      end
    end
  end

  // RESPONSE
  always_comb begin
    response_error = 1'b1;
    response_data = 32'd0;
    if (is_invalidate) begin
      response_error = 1'b0;
    end else if (is_status && !command_write) begin
      response_error = 1'b0;
      response_data = {13'd0, commit_active, free_chunks, valid_count};
    end else if (is_errors && !command_write) begin
      response_error = 1'b0;
      response_data = {completed_commits, failed_commits, 6'd0, last_failure};
    end
  end

  always_ff @(posedge clk) begin
    if (performed) begin
      apb_read_data <= response_data;
      apb_error <= response_error;
    end
  end

  // HANDSHAKE
  // The acknowledge rises a cycle after the response registers load. A request that fell while
  // the command was performed has been given up by the APB side and is not acknowledged.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      apb_acknowledge <= 1'b0;
    end else begin
      apb_acknowledge <= (state == ANSWER) & request;
      case (state)
        IDLE: begin
          if (take) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (performed) begin
            state <= armed ? IDLE : ANSWER;
          end
        end
        ANSWER: begin
          if (!request) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
