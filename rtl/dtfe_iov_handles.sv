// Handle valid bits and first chunks in flops, with the ports' lookups and the free-handle search.
module dtfe_iov_handles
  import dtfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // COMMIT AND INVALIDATION
  input  logic             set_valid,
  input  logic [7:0]       set_handle,
  input  logic [7:0]       set_first_chunk,
  input  logic             clear_valid,
  input  logic [7:0]       clear_handle,

  // PORT LOOKUPS
  input  logic [7:0]       pin_lookup_handle [PORTS],
  output logic [PORTS-1:0] pin_lookup_valid,
  input  logic [7:0]       lookup_handle [PORTS],
  output logic [PORTS-1:0] lookup_valid,
  output logic [7:0]       lookup_first_chunk [PORTS],

  // INVALIDATION CHECK
  input  logic [7:0]       check_handle,
  output logic             check_valid,

  // LOWEST INVALID HANDLE
  output logic             free_current,     // no valid bit changed in the last cycle
  output logic             free_available,
  output logic [7:0]       free_handle,

  output logic [8:0]       valid_count
);

  logic [HANDLES-1:0] valid;
  logic [7:0]         first_chunk [HANDLES];

  // VALID BITS
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      for (int handle = 0; handle < HANDLES; handle++) begin
        if (set_valid && set_handle == 8'(handle)) begin
          valid[handle] <= 1'b1;
        end else if (clear_valid && clear_handle == 8'(handle)) begin
          valid[handle] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_count <= '0;
    end else begin
      valid_count <= valid_count + 9'(set_valid) - 9'(clear_valid);
    end
  end

  // FIRST CHUNKS
  always_ff @(posedge clk) begin
    if (set_valid) begin
      first_chunk[set_handle] <= set_first_chunk;
    end
  end

  // LOOKUPS
  for (genvar port = 0; port < PORTS; port++) begin : g_lookup
    assign pin_lookup_valid[port] = valid[pin_lookup_handle[port]];
    assign lookup_valid[port] = valid[lookup_handle[port]];
    assign lookup_first_chunk[port] = first_chunk[lookup_handle[port]];
  end

  assign check_valid = valid[check_handle];

  // FREE HANDLE SEARCH
  // The search takes two registered steps of 16: the lowest group of 16 handles that holds an
  // invalid one, then the lowest invalid handle in that group. It lags the valid bits by two
  // cycles, and free_current marks the cycles in which its result is exact.
  logic [15:0] group_open;
  logic [3:0]  group_next;
  logic        group_found;
  logic [3:0]  group;
  logic [15:0] group_valid;
  logic [3:0]  member;
  logic        changed;

  for (genvar index = 0; index < 16; index++) begin : g_group
    assign group_open[index] = ~&valid[index*16 +: 16];
  end

  always_comb begin
    group_next = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (group_open[index]) begin
        group_next = 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_found <= 1'b0;
      group <= 4'd0;
      group_valid <= '1;
    end else begin
      group_found <= |group_open;
      group <= group_next;
      group_valid <= valid[group_next*16 +: 16];
    end
  end

  always_comb begin
    member = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (!group_valid[index]) begin
        member = 4'(index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      changed <= 1'b1;
      free_current <= 1'b0;
      free_available <= 1'b0;
      free_handle <= 8'd0;
    end else begin
      changed <= set_valid | clear_valid;
      free_current <= ~set_valid & ~clear_valid & ~changed;
      free_available <= group_found;
      free_handle <= {group, member};
    end
  end

endmodule
