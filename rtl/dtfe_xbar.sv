// Bank crossbar: per-bank arbitration of writer and port reads, and the four port read buses.
module dtfe_xbar
  import dtfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  // PORT READS
  input  logic [PORTS-1:0] rd_request,
  input  logic [2:0]       rd_bank [PORTS],
  input  logic [7:0]       rd_row [PORTS],
  output logic [PORTS-1:0] rd_grant,

  // RUN WRITER
  input  logic             wr_valid,
  input  logic [2:0]       wr_bank,
  input  logic [7:0]       wr_row,
  input  run_t             wr_run,
  input  run_start_t       wr_start,
  input  logic [7:0]       wr_fill,

  // BANK MACROS
  output logic [BANKS-1:0] bank_enable,
  output logic [BANKS-1:0] bank_write,
  output logic [7:0]       bank_address [BANKS],
  output run_t             bank_write_run [BANKS],
  output run_start_t       bank_write_start [BANKS],
  input  run_t             bank_read_run [BANKS],
  input  run_start_t       bank_read_start [BANKS],

  // PORT READ BUSES
  output logic [PORTS-1:0] bus_valid,
  output run_t             bus_run [PORTS],
  output run_start_t       bus_start [PORTS]
);

  logic [PORTS-1:0] bank_grant [BANKS];
  logic [PORTS-1:0] read_select [BANKS];
  run_t             read_run [BANKS];
  run_start_t       read_start [BANKS];

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    dtfe_xbar_bank #(
      .BANK (3'(bank))
    ) u_bank (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (test_enable),
      .rd_request      (rd_request),
      .rd_bank         (rd_bank),
      .rd_row          (rd_row),
      .grant           (bank_grant[bank]),
      .wr_valid        (wr_valid),
      .wr_bank         (wr_bank),
      .wr_row          (wr_row),
      .wr_fill         (wr_fill[bank]),
      .bank_enable     (bank_enable[bank]),
      .bank_write      (bank_write[bank]),
      .bank_address    (bank_address[bank]),
      .bank_read_run   (bank_read_run[bank]),
      .bank_read_start (bank_read_start[bank]),
      .read_run        (read_run[bank]),
      .read_start      (read_start[bank]),
      .read_select     (read_select[bank])
    );

    assign bank_write_run[bank] = wr_fill[bank] ? '0 : wr_run;
    assign bank_write_start[bank] = wr_start;
  end

  // GRANTS
  always_comb begin
    rd_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      rd_grant = rd_grant | bank_grant[bank];
    end
  end

  // READ BUSES
  // Only the AND-OR sits between the bank read registers and the ports' segment registers,
  // because the bus crosses the whole bank row in one cycle.
  for (genvar port = 0; port < PORTS; port++) begin : g_bus
    always_comb begin
      bus_valid[port] = 1'b0;
      bus_run[port] = '0;
      bus_start[port] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        bus_valid[port] = bus_valid[port] | read_select[bank][port];
        bus_run[port] = bus_run[port] | (read_run[bank] & {$bits(run_t){read_select[bank][port]}});
        bus_start[port] = bus_start[port] | (read_start[bank] & {$bits(run_start_t){read_select[bank][port]}});
      end
    end
  end

endmodule
