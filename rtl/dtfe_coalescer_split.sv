// First coalescer stage: drops zero-length blocks and compares each block with the one before.
module dtfe_coalescer_split
  import dtfe_pkg::*;
#(
  parameter int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   advance,
  input  group_t                 group_in,
  input  block_t                 blocks [LANES],
  output logic                   split_valid,
  output logic                   split_finish,
  output logic [1:0]             split_status,
  output logic                   split_overflow,
  output logic [COUNT_WIDTH-1:0] split_count,            // blocks left after the zero-length ones
  output logic [47:0]            split_offset [LANES],
  output logic [23:0]            split_length [LANES],
  output logic [31:0]            split_stride [1:LANES-1], // offset k minus offset k-1
  output logic [LANES-1:1]       split_fits,             // that difference fits a signed 32-bit stride
  output logic [LANES-1:1]       split_same_length
);

  // PACKING
  // A block is valid only for a job of a valid group, so the group's valid bit stays off this
  // path.
  logic [COUNT_WIDTH-1:0] count;
  logic [47:0]            offset [LANES];
  logic [23:0]            length [LANES];

  always_comb begin
    logic [COUNT_WIDTH-1:0] slot;
    slot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = '0;
      length[lane] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int target = 0; target <= lane; target++) begin
        if (blocks[lane].valid && slot == COUNT_WIDTH'(target)) begin
          offset[target] = offset[target] | blocks[lane].offset;
          length[target] = length[target] | blocks[lane].length;
        end
      end
      slot = slot + COUNT_WIDTH'(blocks[lane].valid);
    end
    count = slot;
  end

  // NEIGHBOUR COMPARES
  logic [31:0]      stride [1:LANES-1];
  logic [LANES-1:1] fits;
  logic [LANES-1:1] same_length;

  always_comb begin
    logic [48:0] difference;
    for (int slot = 1; slot < LANES; slot++) begin
      difference = {offset[slot][47], offset[slot]} - {offset[slot-1][47], offset[slot-1]};
      stride[slot] = difference[31:0];
      fits[slot] = (&difference[48:31]) | ~(|difference[48:31]);
      same_length[slot] = length[slot] == length[slot-1];
    end
  end

  // CONTROL REGISTERS
  logic overflow;

  always_comb begin
    overflow = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow = overflow | blocks[lane].overflow;
    end
    overflow = overflow & group_in.valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      split_valid <= 1'b0;
      split_finish <= 1'b0;
      split_status <= STATUS_OK;
      split_overflow <= 1'b0;
      split_count <= '0;
    end else if (advance) begin
      split_valid <= group_in.valid;
      split_finish <= group_in.finish;
      split_status <= group_in.status;
      split_overflow <= overflow;
      split_count <= count;
    end
  end

  // DATA REGISTERS
  logic data_clk;

  dtfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & group_in.valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    split_offset <= offset;
    split_length <= length;
    split_stride <= stride;
    split_fits <= fits;
    split_same_length <= same_length;
  end

endmodule
