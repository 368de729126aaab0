// One level of the free-span tree, merging pairs of nodes from the level below.
module dtfe_iov_span_level #(
  parameter int LEVEL = 1,                  // a node covers 2**LEVEL chunks
  parameter int NODES = 128
) (
  input  logic [2*NODES*(4*LEVEL-1)-1:0] below,
  output logic [NODES*(4*LEVEL+3)-1:0]   above
);

  // A node holds {start, best, suffix, prefix}. Lengths take LEVEL+1 bits and the start of the
  // best span, relative to the node, takes LEVEL bits.
  localparam int BELOW_WIDTH = 4 * LEVEL - 1;
  localparam int WIDTH = 4 * LEVEL + 3;
  localparam int HALF = 1 << (LEVEL - 1);

  for (genvar node = 0; node < NODES; node++) begin : g_node
    logic [BELOW_WIDTH-1:0] left;
    logic [BELOW_WIDTH-1:0] right;
    logic [LEVEL-1:0]       left_prefix;
    logic [LEVEL-1:0]       left_suffix;
    logic [LEVEL-1:0]       left_best;
    logic [LEVEL-1:0]       left_start;
    logic [LEVEL-1:0]       right_prefix;
    logic [LEVEL-1:0]       right_suffix;
    logic [LEVEL-1:0]       right_best;
    logic [LEVEL-1:0]       right_start;
    logic [LEVEL:0]         prefix;
    logic [LEVEL:0]         suffix;
    logic [LEVEL:0]         spanning;
    logic [LEVEL:0]         best;
    logic [LEVEL-1:0]       start;

    assign left = below[2*node*BELOW_WIDTH +: BELOW_WIDTH];
    assign right = below[(2*node+1)*BELOW_WIDTH +: BELOW_WIDTH];

    // FIELDS OF THE TWO HALVES
    assign left_prefix = left[0 +: LEVEL];
    assign left_suffix = left[LEVEL +: LEVEL];
    assign left_best = left[2*LEVEL +: LEVEL];
    assign right_prefix = right[0 +: LEVEL];
    assign right_suffix = right[LEVEL +: LEVEL];
    assign right_best = right[2*LEVEL +: LEVEL];

    if (LEVEL == 1) begin : g_leaf_start
      assign left_start = '0;
      assign right_start = '0;
    end else begin : g_node_start
      assign left_start = {1'b0, left[3*LEVEL +: LEVEL-1]};
      assign right_start = {1'b0, right[3*LEVEL +: LEVEL-1]};
    end

    // RUNS OF FREE CHUNKS AT EACH END
    assign prefix = (left_prefix == LEVEL'(HALF)) ? (LEVEL+1)'(HALF) + right_prefix : {1'b0, left_prefix};
    assign suffix = (right_suffix == LEVEL'(HALF)) ? (LEVEL+1)'(HALF) + left_suffix : {1'b0, right_suffix};
    assign spanning = left_suffix + right_prefix;

    // LARGEST SPAN, LOWEST START ON A TIE
    always_comb begin
      if ({1'b0, left_best} >= spanning && left_best >= right_best) begin
        best = {1'b0, left_best};
        start = left_start;
      end else if (spanning >= {1'b0, right_best}) begin
        best = spanning;
        start = LEVEL'(HALF) - left_suffix;
      end else begin
        best = {1'b0, right_best};
        start = LEVEL'(HALF) + right_start;
      end
    end

    assign above[node*WIDTH +: WIDTH] = {start, best, suffix, prefix};
  end

endmodule
