// Radix-4 Booth multiplier of a lane, left in carry-save form after two register stages.
module dtfe_lane_multiplier #(
  parameter int MULTIPLICAND_WIDTH = 32,   // signed
  parameter int PRODUCT_WIDTH = 57
) (
  input  logic                          stage1_clk,
  input  logic                          stage2_clk,
  input  logic [23:0]                   multiplier,     // unsigned
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [PRODUCT_WIDTH-1:0]      sum,
  output logic [PRODUCT_WIDTH-1:0]      carry
);

  localparam int DIGITS = 13;
  localparam int PARTIAL_WIDTH = MULTIPLICAND_WIDTH + 1;

  typedef logic [PRODUCT_WIDTH-1:0] row_t;
  typedef logic [DIGITS-1:0][PRODUCT_WIDTH-1:0] rows_t;
  typedef struct packed {
    row_t carry;
    row_t sum;
  } pair_t;

  // CARRY-SAVE TREE
  // With masks set, the same tree tracks which bits can ever be one, so that the stage
  // registers hold only those bits.
  function automatic pair_t compress(input row_t a, input row_t b, input row_t c, input logic masks);
    pair_t result;
    result.sum = masks ? (a | b | c) : (a ^ b ^ c);
    result.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  function automatic pair_t reduce_low(input logic [6:0][PRODUCT_WIDTH-1:0] rows, input logic masks);
    pair_t first;
    pair_t second;
    pair_t third;
    pair_t fourth;
    first = compress(rows[0], rows[1], rows[2], masks);
    second = compress(rows[3], rows[4], rows[5], masks);
    third = compress(first.sum, first.carry, second.sum, masks);
    fourth = compress(third.sum, third.carry, second.carry, masks);
    return compress(fourth.sum, fourth.carry, rows[6], masks);
  endfunction

  function automatic pair_t reduce_high(input logic [5:0][PRODUCT_WIDTH-1:0] rows, input logic masks);
    pair_t first;
    pair_t second;
    pair_t third;
    first = compress(rows[0], rows[1], rows[2], masks);
    second = compress(rows[3], rows[4], rows[5], masks);
    third = compress(first.sum, first.carry, second.sum, masks);
    return compress(third.sum, third.carry, second.carry, masks);
  endfunction

  function automatic pair_t reduce_halves(input pair_t low, input pair_t high, input logic masks);
    pair_t first;
    first = compress(low.sum, low.carry, high.sum, masks);
    return compress(first.sum, first.carry, high.carry, masks);
  endfunction

  // ROW SHAPES
  // Sign extension is replaced by the usual constant prefix: ~s s s on the first row and
  // 1 ~s on the others. The constants cancel modulo 2^PRODUCT_WIDTH.
  function automatic rows_t row_shapes();
    rows_t shapes;
    shapes = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (digit == 0) begin
        shapes[digit] = row_t'({(PARTIAL_WIDTH + 3){1'b1}});
      end else begin
        shapes[digit] = row_t'({(PARTIAL_WIDTH + 2){1'b1}}) << (2 * digit);
        shapes[digit][2 * digit - 2] = 1'b1;
      end
    end
    return shapes;
  endfunction

  localparam rows_t SHAPES = row_shapes();
  localparam pair_t LOW_MASK = reduce_low(SHAPES[6:0], 1'b1);
  localparam pair_t HIGH_MASK = reduce_high(SHAPES[12:7], 1'b1);
  localparam pair_t TOTAL_MASK = reduce_halves(LOW_MASK, HIGH_MASK, 1'b1);

  // BOOTH RECODING AND PARTIAL PRODUCTS
  logic [26:0] window_bits;
  logic [DIGITS-1:0] negative;
  rows_t rows;

  assign window_bits = {2'b00, multiplier, 1'b0};

  always_comb begin
    logic [2:0] window;
    logic one;
    logic two;
    logic [PARTIAL_WIDTH-1:0] partial;
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = window_bits[2 * digit +: 3];
      one = window[1] ^ window[0];
      two = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
      negative[digit] = window[2];
      if (one) begin
        partial = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
      end else if (two) begin
        partial = {multiplicand, 1'b0};
      end else begin
        partial = '0;
      end
      partial = partial ^ {PARTIAL_WIDTH{negative[digit]}};
      if (digit == 0) begin
        rows[digit] = row_t'({~partial[PARTIAL_WIDTH-1], partial[PARTIAL_WIDTH-1], partial[PARTIAL_WIDTH-1], partial});
      end else begin
        rows[digit] = row_t'({2'b01, ~partial[PARTIAL_WIDTH-1], partial}) << (2 * digit);
        rows[digit][2 * digit - 2] = negative[digit - 1];
      end
    end
  end

  // STAGE 1: TWO HALVES OF THE TREE
  pair_t low_d;
  pair_t high_d;
  pair_t low_q;
  pair_t high_q;

  assign low_d = reduce_low(rows[6:0], 1'b0);
  assign high_d = reduce_high(rows[12:7], 1'b0);

  dtfe_lane_sparse_register #(.WIDTH(PRODUCT_WIDTH), .MASK(LOW_MASK.sum)) u_low_sum (
    .clk (stage1_clk),
    .d   (low_d.sum),
    .q   (low_q.sum)
  );

  dtfe_lane_sparse_register #(.WIDTH(PRODUCT_WIDTH), .MASK(LOW_MASK.carry)) u_low_carry (
    .clk (stage1_clk),
    .d   (low_d.carry),
    .q   (low_q.carry)
  );

  dtfe_lane_sparse_register #(.WIDTH(PRODUCT_WIDTH), .MASK(HIGH_MASK.sum)) u_high_sum (
    .clk (stage1_clk),
    .d   (high_d.sum),
    .q   (high_q.sum)
  );

  dtfe_lane_sparse_register #(.WIDTH(PRODUCT_WIDTH), .MASK(HIGH_MASK.carry)) u_high_carry (
    .clk (stage1_clk),
    .d   (high_d.carry),
    .q   (high_q.carry)
  );

  // STAGE 2: HALVES TO ONE PAIR
  pair_t total_d;

  assign total_d = reduce_halves(low_q, high_q, 1'b0);

  dtfe_lane_sparse_register #(.WIDTH(PRODUCT_WIDTH), .MASK(TOTAL_MASK.sum)) u_total_sum (
    .clk (stage2_clk),
    .d   (total_d.sum),
    .q   (sum)
  );

  dtfe_lane_sparse_register #(.WIDTH(PRODUCT_WIDTH), .MASK(TOTAL_MASK.carry)) u_total_carry (
    .clk (stage2_clk),
    .d   (total_d.carry),
    .q   (carry)
  );

endmodule
