// Invalidation of a handle: clears its valid bit, then frees its chunks once the banks have drained.
module dtfe_iov_invalidator
  import dtfe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // COMMAND
  input  logic        request,
  input  logic [7:0]  request_handle,
  output logic        accept,             // the valid bit is clear, or was never set

  // VALID BIT
  output logic [7:0]  check_handle,
  input  logic        check_valid,
  input  logic        commit_broadcast,   // the broadcast is taken by a commit this cycle
  output logic        clear_valid,
  output logic [7:0]  clear_handle,

  // DIRECTORY READ
  output logic        dir_read,
  output logic [7:0]  dir_handle,
  input  logic        dir_grant,
  input  logic [7:0]  dir_first_chunk,
  input  logic [11:0] dir_run_count,

  // CHUNK RELEASE
  output logic        free_valid,
  output logic [7:0]  free_first,
  output logic [8:0]  free_count,
  input  logic        free_grant,
  output logic        releasing           // chunks of a cleared handle are not yet free
);

  // Bank reads issued up to the broadcast cycle leave the banks within this many cycles.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    CHECK,
    CLEAR,
    DRAIN,
    READ,
    RETURN,
    FREE
  } state_t;

  state_t     state;
  logic [7:0] handle;
  logic       hit;                         // the handle was valid at the lookup
  logic [2:0] wait_count;

  assign check_handle = handle;
  assign clear_handle = handle;
  assign dir_handle = handle;

  assign clear_valid = (state == CLEAR) & ~commit_broadcast;
  assign accept = ((state == CHECK) & ~hit) | clear_valid;
  assign dir_read = (state == READ);
  assign free_valid = (state == FREE) & (free_count != 9'd0);
  assign releasing = (state == DRAIN) | (state == READ) | (state == RETURN) | (state == FREE);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      wait_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= hit ? CLEAR : IDLE;
        end
        CLEAR: begin
          if (clear_valid) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end
        end
        DRAIN: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            state <= READ;
          end
        end
        READ: begin
          if (dir_grant) begin
            state <= RETURN;
          end
        end
        RETURN: begin
          state <= FREE;
        end
        FREE: begin
          if (!free_valid || free_grant) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND, VALID BIT AND DIRECTORY ENTRY
  // A valid handle stays valid until this sequence clears it. An invalid one that a commit
  // makes valid after the lookup is left alone, as if the invalidation had come first.
  always_ff @(posedge clk) begin
    if (state == IDLE && request) begin
      handle <= request_handle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
    end else if (state == LOOKUP) begin
      hit <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (state == RETURN) begin
      free_first <= dir_first_chunk;
      free_count <= 9'((13'(dir_run_count) + 13'd7) >> 3);
    end
  end

endmodule
