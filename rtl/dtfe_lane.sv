// Block-generator lane: one block offset and length a cycle from a walker job, three stages deep.
module dtfe_lane
  import dtfe_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      test_enable,
  input  logic      advance,
  input  lane_job_t job,
  output block_t    block
);

  // The offset sum is kept at 57 bits, which holds every displacement * extent + base exactly.
  // The length product is kept modulo 2^25 only, and its overflow is found from the
  // leading ones of the factors.
  localparam int OFFSET_WIDTH = 57;
  localparam int LENGTH_WIDTH = 25;

  function automatic logic [4:0] leading_one(input logic [23:0] value);
    logic [4:0] position;
    position = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        position = 5'(bit_index);
      end
    end
    return position;
  endfunction

  logic        stage1_valid;
  logic        stage1_nonzero;
  logic        stage1_long;       // length is 2^24 or more
  logic        stage1_edge;       // length lies in [2^23, 2^25)
  logic [47:0] stage1_base;
  logic        stage2_valid;
  logic        stage2_nonzero;
  logic        stage2_long;
  logic        stage2_edge;
  logic [47:0] stage2_base;

  // STAGE CLOCKS
  // A stage is clocked only to take a job or to empty itself.
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;

  dtfe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance & (job.valid | stage1_valid)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  dtfe_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance & (stage1_valid | stage2_valid)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  dtfe_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (advance & (stage2_valid | block.valid)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  // STAGES 1 AND 2: PARTIAL PRODUCTS AND COMPRESSION
  logic [OFFSET_WIDTH-1:0] offset_sum;
  logic [OFFSET_WIDTH-1:0] offset_carry;
  logic [LENGTH_WIDTH-1:0] length_sum;
  logic [LENGTH_WIDTH-1:0] length_carry;

  dtfe_lane_multiplier #(
    .MULTIPLICAND_WIDTH (32),
    .PRODUCT_WIDTH      (OFFSET_WIDTH)
  ) u_offset_multiplier (
    .stage1_clk   (stage1_clk),
    .stage2_clk   (stage2_clk),
    .multiplier   (job.extent),
    .multiplicand (job.displacement),
    .sum          (offset_sum),
    .carry        (offset_carry)
  );

  dtfe_lane_multiplier #(
    .MULTIPLICAND_WIDTH (25),
    .PRODUCT_WIDTH      (LENGTH_WIDTH)
  ) u_length_multiplier (
    .stage1_clk   (stage1_clk),
    .stage2_clk   (stage2_clk),
    .multiplier   (job.extent),
    .multiplicand ({1'b0, job.elements}),
    .sum          (length_sum),
    .carry        (length_carry)
  );

  // LENGTH RANGE
  // With leading ones at a and b the product lies in [2^(a+b), 2^(a+b+2)).
  logic [5:0] leading_sum;

  assign leading_sum = 6'(leading_one(job.elements)) + 6'(leading_one(job.extent));

  always_ff @(posedge stage1_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= job.valid;
    end
    stage1_nonzero <= (job.elements != '0) & (job.extent != '0);
    stage1_long <= leading_sum >= 6'd24;
    stage1_edge <= leading_sum == 6'd23;
    stage1_base <= job.base;
  end

  always_ff @(posedge stage2_clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
    stage2_nonzero <= stage1_nonzero;
    stage2_long <= stage1_long;
    stage2_edge <= stage1_edge;
    stage2_base <= stage1_base;
  end

  // STAGE 3: BASE ROW AND CARRY-PROPAGATE ADDERS
  // A zero-length block is dropped whole, so its offset cannot overflow.
  logic [OFFSET_WIDTH-1:0] base_row;
  logic [OFFSET_WIDTH-1:0] offset_row_sum;
  logic [OFFSET_WIDTH-1:0] offset_row_carry;
  logic [OFFSET_WIDTH-1:0] offset;
  logic [LENGTH_WIDTH-1:0] length;
  logic                    offset_overflow;
  logic                    length_overflow;

  assign base_row = {{(OFFSET_WIDTH - 48){stage2_base[47]}}, stage2_base};
  assign offset_row_sum = offset_sum ^ offset_carry ^ base_row;
  assign offset_row_carry = ((offset_sum & offset_carry) | (offset_sum & base_row) | (offset_carry & base_row)) << 1;
  assign offset = offset_row_sum + offset_row_carry;
  assign length = length_sum + length_carry;

  assign offset_overflow = ~((&offset[OFFSET_WIDTH-1:47]) | ~(|offset[OFFSET_WIDTH-1:47]));
  assign length_overflow = stage2_long | (stage2_edge & length[24]);

  always_ff @(posedge stage3_clk) begin
    if (reset) begin
      block.valid <= 1'b0;
      block.overflow <= 1'b0;
    end else begin
      block.valid <= stage2_valid & stage2_nonzero;
      block.overflow <= stage2_valid & stage2_nonzero & (offset_overflow | length_overflow);
    end
    block.offset <= offset[47:0];
    block.length <= length[23:0];
  end

endmodule
