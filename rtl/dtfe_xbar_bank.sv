// One crossbar bank: arbitration for the bank's macros and the bank read register.
module dtfe_xbar_bank
  import dtfe_pkg::*;
#(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  // PORT READS
  input  logic [PORTS-1:0] rd_request,
  input  logic [2:0]       rd_bank [PORTS],
  input  logic [7:0]       rd_row [PORTS],
  output logic [PORTS-1:0] grant,

  // RUN WRITER
  input  logic             wr_valid,
  input  logic [2:0]       wr_bank,
  input  logic [7:0]       wr_row,
  input  logic             wr_fill,

  // MACRO CONTROLS
  output logic             bank_enable,
  output logic             bank_write,
  output logic [7:0]       bank_address,

  // READ DATA
  input  run_t             bank_read_run,
  input  run_start_t       bank_read_start,
  output run_t             read_run,
  output run_start_t       read_start,
  output logic [PORTS-1:0] read_select       // port whose bus takes the read register
);

  logic [PORTS-1:0] request;
  logic             write_hit;
  logic [1:0]       last_port;
  logic [PORTS-1:0] port_grant;
  logic [PORTS-1:0] read_port;              // granted in the previous cycle, data at the macro now

  // REQUESTS FOR THIS BANK
  for (genvar port = 0; port < PORTS; port++) begin : g_request
    assign request[port] = rd_request[port] & (rd_bank[port] == BANK);
  end

  assign write_hit = (wr_valid & (wr_bank == BANK)) | wr_fill;

  // ROUND ROBIN AMONG THE PORTS
  // The port after the last one granted comes first. The writer overrides every read.
  always_comb begin
    port_grant = '0;
    for (int offset = PORTS; offset >= 1; offset--) begin
      if (request[2'(last_port + 2'(offset))]) begin
        port_grant = '0;
        port_grant[2'(last_port + 2'(offset))] = 1'b1;
      end
    end
  end

  assign grant = write_hit ? '0 : port_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_port <= 2'd0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (grant[port]) begin
          last_port <= 2'(port);
        end
      end
    end
  end

  // MACRO CONTROLS
  always_comb begin
    bank_address = wr_row;
    if (!write_hit) begin
      bank_address = 8'd0;
      for (int port = 0; port < PORTS; port++) begin
        bank_address = bank_address | (rd_row[port] & {8{port_grant[port]}});
      end
    end
  end

  assign bank_enable = write_hit | (|request);
  assign bank_write = write_hit;

  // READ REGISTER
  // The macro holds read data for one cycle only, so a granted read is always captured.
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_port <= '0;
      read_select <= '0;
    end else begin
      read_port <= grant;
      read_select <= read_port;
    end
  end

  dtfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|read_port),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_run <= bank_read_run;
    read_start <= bank_read_start;
  end

endmodule
