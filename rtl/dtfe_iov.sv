// IOV cache: run and run-start banks, handle directory, allocation, invalidation and status registers.
module dtfe_iov
  import dtfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             test_mode,
  input  logic             test_enable,

  // RUNS AND COMPLETION
  input  run_item_t        run_item,
  output logic             run_ready,
  output logic             commit_done,
  output logic             desc_done_valid,
  output logic [7:0]       desc_done_handle,
  output logic [1:0]       desc_done_status,

  // BANK WRITES TO THE CROSSBAR
  output logic             wr_valid,
  output logic [2:0]       wr_bank,
  output logic [7:0]       wr_row,
  output run_t             wr_run,
  output run_start_t       wr_start,
  output logic [7:0]       wr_fill,

  // BANK MACROS, CONTROLLED BY THE CROSSBAR
  input  logic [BANKS-1:0] bank_enable,
  input  logic [BANKS-1:0] bank_write,
  input  logic [7:0]       bank_address [BANKS],
  input  run_t             bank_write_run [BANKS],
  input  run_start_t       bank_write_start [BANKS],
  output run_t             bank_read_run [BANKS],
  output run_start_t       bank_read_start [BANKS],

  // PORT LOOKUPS
  input  logic [7:0]       pin_lookup_handle [PORTS],
  output logic [PORTS-1:0] pin_lookup_valid,
  input  logic [7:0]       lookup_handle [PORTS],
  output logic [PORTS-1:0] lookup_valid,
  output logic [7:0]       lookup_first_chunk [PORTS],
  input  logic [7:0]       chunk_row [PORTS],
  output logic [PORTS-1:0] chunk_free,

  // HANDLE BROADCAST
  output logic             bcast_valid,
  output logic [7:0]       bcast_handle,
  output logic             bcast_invalidate,

  // APB CROSSING
  input  logic             apb_request,
  input  logic             apb_write,
  input  logic [11:0]      apb_address,
  input  logic [31:0]      apb_write_data,
  output logic             apb_acknowledge,
  output logic [31:0]      apb_read_data,
  output logic             apb_error
);

  // MACRO ENABLE GATING
  // Chip enables are held low in reset and in test mode. The core reset is itself released in
  // test mode, so test_mode gates them too.
  logic             macro_allowed;
  logic [BANKS-1:0] bank_chip_enable;

  assign macro_allowed = ~reset & ~test_mode;
  assign bank_chip_enable = bank_enable & {BANKS{macro_allowed}};

  // RUN WRITER
  logic        span_current;
  logic [7:0]  span_first;
  logic [8:0]  span_length;
  logic        releasing;
  logic        free_current;
  logic        free_available;
  logic [7:0]  free_handle;
  logic        done_valid;
  logic        commit_write;
  logic [7:0]  commit_handle;
  logic [7:0]  commit_first_chunk;
  logic [11:0] commit_run_count;
  logic [8:0]  commit_chunks;
  logic        commit_active;

  dtfe_iov_writer u_writer (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .run_item           (run_item),
    .run_ready          (run_ready),
    .span_current       (span_current),
    .span_first         (span_first),
    .span_length        (span_length),
    .start_hold         (releasing),
    .free_current       (free_current),
    .free_available     (free_available),
    .free_handle        (free_handle),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_row             (wr_row),
    .wr_run             (wr_run),
    .wr_start           (wr_start),
    .wr_fill            (wr_fill),
    .done_valid         (done_valid),
    .done_handle        (desc_done_handle),
    .done_status        (desc_done_status),
    .commit_write       (commit_write),
    .commit_handle      (commit_handle),
    .commit_first_chunk (commit_first_chunk),
    .commit_run_count   (commit_run_count),
    .commit_chunks      (commit_chunks),
    .commit_active      (commit_active)
  );

  assign desc_done_valid = done_valid;
  assign commit_done = done_valid;

  // HANDLES
  logic [7:0] check_handle;
  logic       check_valid;
  logic       clear_valid;
  logic [7:0] clear_handle;
  logic [8:0] valid_count;

  dtfe_iov_handles u_handles (
    .clk                (clk),
    .reset              (reset),
    .set_valid          (commit_write),
    .set_handle         (commit_handle),
    .set_first_chunk    (commit_first_chunk),
    .clear_valid        (clear_valid),
    .clear_handle       (clear_handle),
    .pin_lookup_handle  (pin_lookup_handle),
    .pin_lookup_valid   (pin_lookup_valid),
    .lookup_handle      (lookup_handle),
    .lookup_valid       (lookup_valid),
    .lookup_first_chunk (lookup_first_chunk),
    .check_handle       (check_handle),
    .check_valid        (check_valid),
    .free_current       (free_current),
    .free_available     (free_available),
    .free_handle        (free_handle),
    .valid_count        (valid_count)
  );

  // BROADCAST
  // A commit and an invalidation never broadcast in the same cycle, because the invalidation
  // waits for the commit.
  assign bcast_valid = commit_write | clear_valid;
  assign bcast_handle = commit_write ? commit_handle : clear_handle;
  assign bcast_invalidate = ~commit_write;

  // CHUNK ALLOCATION
  // The commit's allocation has the update port first. A free that meets it waits a cycle.
  logic       allocate_valid;
  logic       free_valid;
  logic [7:0] free_first;
  logic [8:0] free_count;
  logic       free_grant;
  logic       update_valid;
  logic [7:0] update_first;
  logic [8:0] update_count;
  logic [8:0] free_chunks;

  assign allocate_valid = commit_write & (commit_chunks != 9'd0);
  assign free_grant = ~allocate_valid;
  assign update_valid = allocate_valid | free_valid;
  assign update_first = allocate_valid ? commit_first_chunk : free_first;
  assign update_count = allocate_valid ? commit_chunks : free_count;

  dtfe_iov_allocator u_allocator (
    .clk          (clk),
    .reset        (reset),
    .update_valid (update_valid),
    .update_free  (~allocate_valid),
    .update_first (update_first),
    .update_count (update_count),
    .span_current (span_current),
    .span_first   (span_first),
    .span_length  (span_length),
    .free_chunks  (free_chunks),
    .lookup_chunk (chunk_row),
    .lookup_free  (chunk_free)
  );

  // INVALIDATION
  logic       invalidate_request;
  logic [7:0] invalidate_handle;
  logic       invalidate_accept;
  logic       invalidate_read;
  logic [7:0] invalidate_dir_handle;
  logic       invalidate_grant;

  dtfe_iov_invalidator u_invalidator (
    .clk              (clk),
    .reset            (reset),
    .request          (invalidate_request),
    .request_handle   (invalidate_handle),
    .accept           (invalidate_accept),
    .check_handle     (check_handle),
    .check_valid      (check_valid),
    .commit_broadcast (commit_write),
    .clear_valid      (clear_valid),
    .clear_handle     (clear_handle),
    .dir_read         (invalidate_read),
    .dir_handle       (invalidate_dir_handle),
    .dir_grant        (invalidate_grant),
    .dir_first_chunk  (dir_data.first_run[10:3]),
    .dir_run_count    (dir_data.run_count),
    .free_valid       (free_valid),
    .free_first       (free_first),
    .free_count       (free_count),
    .free_grant       (free_grant),
    .releasing        (releasing)
  );

  // DIRECTORY
  /* verilator lint_off UNUSEDSIGNAL */
  directory_t dir_data;                   // spare bits unread
  /* verilator lint_on UNUSEDSIGNAL */
  directory_t commit_entry;
  logic       directory_enable;
  logic       directory_write;
  logic [7:0] directory_address;
  directory_t directory_write_data;

  assign commit_entry = '{spare: 9'd0, run_count: commit_run_count, first_run: {commit_first_chunk, 3'b000}};

  dtfe_iov_directory u_directory_port (
    .reset             (reset),
    .commit_write      (commit_write),
    .commit_handle     (commit_handle),
    .commit_entry      (commit_entry),
    .invalidate_read   (invalidate_read),
    .invalidate_handle (invalidate_dir_handle),
    .invalidate_grant  (invalidate_grant),
    .macro_enable      (directory_enable),
    .macro_write       (directory_write),
    .macro_address     (directory_address),
    .macro_write_data  (directory_write_data)
  );

  dtfe_sram_256x32 u_directory (
    .clk        (clk),
    .enable     (directory_enable & macro_allowed),
    .write      (directory_write),
    .address    (directory_address),
    .write_data (directory_write_data),
    .read_data  (dir_data)
  );

  // STATUS REGISTERS
  dtfe_iov_registers u_registers (
    .clk                (clk),
    .reset              (reset),
    .apb_request        (apb_request),
    .apb_write          (apb_write),
    .apb_address        (apb_address),
    .apb_write_data     (apb_write_data),
    .apb_acknowledge    (apb_acknowledge),
    .apb_read_data      (apb_read_data),
    .apb_error          (apb_error),
    .invalidate_request (invalidate_request),
    .invalidate_handle  (invalidate_handle),
    .invalidate_accept  (invalidate_accept),
    .valid_count        (valid_count),
    .free_chunks        (free_chunks),
    .commit_active      (commit_active),
    .done_valid         (done_valid),
    .done_status        (desc_done_status)
  );

  // RUN BANKS
  dtfe_sram_256x128 u_run_bank0 (
    .clk        (clk),
    .enable     (bank_chip_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_run[0]),
    .read_data  (bank_read_run[0])
  );

  dtfe_sram_256x128 u_run_bank1 (
    .clk        (clk),
    .enable     (bank_chip_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_run[1]),
    .read_data  (bank_read_run[1])
  );

  dtfe_sram_256x128 u_run_bank2 (
    .clk        (clk),
    .enable     (bank_chip_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_run[2]),
    .read_data  (bank_read_run[2])
  );

  dtfe_sram_256x128 u_run_bank3 (
    .clk        (clk),
    .enable     (bank_chip_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_run[3]),
    .read_data  (bank_read_run[3])
  );

  dtfe_sram_256x128 u_run_bank4 (
    .clk        (clk),
    .enable     (bank_chip_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_run[4]),
    .read_data  (bank_read_run[4])
  );

  dtfe_sram_256x128 u_run_bank5 (
    .clk        (clk),
    .enable     (bank_chip_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_run[5]),
    .read_data  (bank_read_run[5])
  );

  dtfe_sram_256x128 u_run_bank6 (
    .clk        (clk),
    .enable     (bank_chip_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_run[6]),
    .read_data  (bank_read_run[6])
  );

  dtfe_sram_256x128 u_run_bank7 (
    .clk        (clk),
    .enable     (bank_chip_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_run[7]),
    .read_data  (bank_read_run[7])
  );

  // RUN-START BANKS
  dtfe_sram_256x32 u_start_bank0 (
    .clk        (clk),
    .enable     (bank_chip_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_start[0]),
    .read_data  (bank_read_start[0])
  );

  dtfe_sram_256x32 u_start_bank1 (
    .clk        (clk),
    .enable     (bank_chip_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_start[1]),
    .read_data  (bank_read_start[1])
  );

  dtfe_sram_256x32 u_start_bank2 (
    .clk        (clk),
    .enable     (bank_chip_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_start[2]),
    .read_data  (bank_read_start[2])
  );

  dtfe_sram_256x32 u_start_bank3 (
    .clk        (clk),
    .enable     (bank_chip_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_start[3]),
    .read_data  (bank_read_start[3])
  );

  dtfe_sram_256x32 u_start_bank4 (
    .clk        (clk),
    .enable     (bank_chip_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_start[4]),
    .read_data  (bank_read_start[4])
  );

  dtfe_sram_256x32 u_start_bank5 (
    .clk        (clk),
    .enable     (bank_chip_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_start[5]),
    .read_data  (bank_read_start[5])
  );

  dtfe_sram_256x32 u_start_bank6 (
    .clk        (clk),
    .enable     (bank_chip_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_start[6]),
    .read_data  (bank_read_start[6])
  );

  dtfe_sram_256x32 u_start_bank7 (
    .clk        (clk),
    .enable     (bank_chip_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_start[7]),
    .read_data  (bank_read_start[7])
  );

endmodule
