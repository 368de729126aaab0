// Free map of the IOV cache chunks and the pipelined tree that finds the largest free span.
module dtfe_iov_allocator
  import dtfe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  // RANGE UPDATE
  input  logic       update_valid,
  input  logic       update_free,          // 1 frees the range, 0 allocates it
  input  logic [7:0] update_first,
  input  logic [8:0] update_count,         // chunks, 0 to 256

  // LARGEST FREE SPAN
  output logic       span_current,
  output logic [7:0] span_first,
  output logic [8:0] span_length,          // chunks, 0 when the map is full
  output logic [8:0] free_chunks,

  // PORT CHUNK LOOKUPS
  input  logic [7:0] lookup_chunk [PORTS],
  output logic [PORTS-1:0] lookup_free
);

  // Cycles from an update request until the tree output reflects it: the update register,
  // the map and five tree stages.
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  // UPDATE REGISTER
  logic       pending;
  logic       pending_free;
  logic [7:0] pending_first;
  logic [8:0] pending_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      pending_free <= update_free;
      pending_first <= update_first;
      pending_end <= {1'b0, update_first} + update_count;
    end
  end

  // FREE MAP
  logic [CHUNKS-1:0] free_map;
  logic [CHUNKS-1:0] range;

  assign range = ({CHUNKS{1'b1}} << pending_first) & ~({CHUNKS{1'b1}} << pending_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else if (pending) begin
      if (pending_free) begin
        free_map <= free_map | range;
      end else begin
        free_map <= free_map & ~range;
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_lookup
    assign lookup_free[port] = free_map[lookup_chunk[port]];
  end

  // FREE CHUNK COUNT
  // Counted from the update request, at the same edge as the handle count, so that STATUS
  // never shows a completion's new handle with its chunks still free.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_chunks <= 9'(CHUNKS);
    end else if (update_valid) begin
      if (update_free) begin
        free_chunks <= free_chunks + update_count;
      end else begin
        free_chunks <= free_chunks - update_count;
      end
    end
  end

  // SETTLING
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (reset || update_valid) begin
      settle <= SETTLE_CYCLES;
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign span_current = (settle == 3'd0);

  // SPAN TREE
  logic [CHUNKS*3-1:0] level0;
  logic [128*7-1:0]    level1;
  logic [64*11-1:0]    level2;
  logic [32*15-1:0]    level3;
  logic [32*15-1:0]    stage1;
  logic [16*19-1:0]    level4;
  logic [8*23-1:0]     level5;
  logic [8*23-1:0]     stage2;
  logic [4*27-1:0]     level6;
  logic [4*27-1:0]     stage3;
  logic [2*31-1:0]     level7;
  logic [2*31-1:0]     stage4;
  logic [34:0]         level8;
  logic                unused_top_ends;   // the root's prefix and suffix have no parent

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_leaf
    assign level0[chunk*3 +: 3] = {3{free_map[chunk]}};
  end

  dtfe_iov_span_level #(.LEVEL(1), .NODES(128)) u_level1 (.below(level0), .above(level1));
  dtfe_iov_span_level #(.LEVEL(2), .NODES(64)) u_level2 (.below(level1), .above(level2));
  dtfe_iov_span_level #(.LEVEL(3), .NODES(32)) u_level3 (.below(level2), .above(level3));
  dtfe_iov_span_level #(.LEVEL(4), .NODES(16)) u_level4 (.below(stage1), .above(level4));
  dtfe_iov_span_level #(.LEVEL(5), .NODES(8)) u_level5 (.below(level4), .above(level5));
  dtfe_iov_span_level #(.LEVEL(6), .NODES(4)) u_level6 (.below(stage2), .above(level6));
  dtfe_iov_span_level #(.LEVEL(7), .NODES(2)) u_level7 (.below(stage3), .above(level7));
  dtfe_iov_span_level #(.LEVEL(8), .NODES(1)) u_level8 (.below(stage4), .above(level8));

  assign unused_top_ends = ^level8[17:0];

  // TREE STAGES
  always_ff @(posedge clk) begin
    stage1 <= level3;
    stage2 <= level5;
    stage3 <= level6;
    stage4 <= level7;
    span_first <= level8[34:27];
    span_length <= level8[26:18];
  end

endmodule
