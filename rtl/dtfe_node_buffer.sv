// Node buffer: 512 entries of 128 bits, even entries in bank A and odd entries in bank B.
module dtfe_node_buffer
  import dtfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic         write,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  input  logic         read,
  input  logic [8:0]   read_entry,
  output logic [255:0] read_data
);

  logic         enable;
  logic [7:0]   address_a;
  logic [7:0]   address_b;
  logic [127:0] data_a;
  logic [127:0] data_b;
  logic         odd_read;

  // ADDRESSES
  // Bank A holds entry e + 1 when e is odd, so it reads row (e + 1) / 2. Entry 511 wraps to
  // row 0 of bank A, whose data is never used.
  assign enable = (read | write) & ~reset & ~test_mode;
  assign address_a = write ? write_row : read_entry[8:1] + {7'd0, read_entry[0]};
  assign address_b = write ? write_row : read_entry[8:1];

  // BANK A, EVEN ENTRIES
  dtfe_sram_256x64 u_bank_a_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address_a),
    .write_data (write_data[63:0]),
    .read_data  (data_a[63:0])
  );

  dtfe_sram_256x64 u_bank_a_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address_a),
    .write_data (write_data[127:64]),
    .read_data  (data_a[127:64])
  );

  // BANK B, ODD ENTRIES
  dtfe_sram_256x64 u_bank_b_low (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address_b),
    .write_data (write_data[191:128]),
    .read_data  (data_b[63:0])
  );

  dtfe_sram_256x64 u_bank_b_high (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address_b),
    .write_data (write_data[255:192]),
    .read_data  (data_b[127:64])
  );

  // ENTRY ORDER
  always_ff @(posedge clk) begin
    if (reset) begin
      odd_read <= 1'b0;
    end else begin
      odd_read <= read_entry[0];
    end
  end

  assign read_data = odd_read ? {data_a, data_b} : {data_b, data_a};

endmodule
