// Datatype flattening engine: commits type descriptors as runs and serves them as DMA segments.
module dtfe
  import dtfe_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // DESCRIPTOR STREAM
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  input  logic         desc_last,
  output logic         desc_done_valid,
  output logic [7:0]   desc_done_handle,
  output logic [1:0]   desc_done_status,

  // DMA PORT 0
  input  logic         dma0_req_valid,
  output logic         dma0_req_ready,
  input  logic [7:0]   dma0_req_handle,
  input  logic [10:0]  dma0_req_run,
  output logic         dma0_seg_valid,
  input  logic         dma0_seg_ready,
  output logic [95:0]  dma0_seg_data,
  output logic         dma0_seg_last,
  output logic         dma0_seg_error,
  // DMA PORT 1
  input  logic         dma1_req_valid,
  output logic         dma1_req_ready,
  input  logic [7:0]   dma1_req_handle,
  input  logic [10:0]  dma1_req_run,
  output logic         dma1_seg_valid,
  input  logic         dma1_seg_ready,
  output logic [95:0]  dma1_seg_data,
  output logic         dma1_seg_last,
  output logic         dma1_seg_error,
  // DMA PORT 2
  input  logic         dma2_req_valid,
  output logic         dma2_req_ready,
  input  logic [7:0]   dma2_req_handle,
  input  logic [10:0]  dma2_req_run,
  output logic         dma2_seg_valid,
  input  logic         dma2_seg_ready,
  output logic [95:0]  dma2_seg_data,
  output logic         dma2_seg_last,
  output logic         dma2_seg_error,
  // DMA PORT 3
  input  logic         dma3_req_valid,
  output logic         dma3_req_ready,
  input  logic [7:0]   dma3_req_handle,
  input  logic [10:0]  dma3_req_run,
  output logic         dma3_seg_valid,
  input  logic         dma3_seg_ready,
  output logic [95:0]  dma3_seg_data,
  output logic         dma3_seg_last,
  output logic         dma3_seg_error,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [11:0]  apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic core_reset;
  logic apb_reset;

  dtfe_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  dtfe_reset_sync u_apb_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .reset     (apb_reset)
  );

  // Scan chains are stitched after placement; the RTL ties the outputs low.
  assign scan_out = '0;

  // INGEST TO NODE BUFFER AND WALKER
  logic         ingest_ready;
  logic         nb_write;
  logic [7:0]   nb_write_row;
  logic [255:0] nb_write_data;
  logic         nb_read;
  logic [8:0]   nb_read_entry;
  logic [255:0] nb_read_data;
  logic         commit_start;
  logic [9:0]   commit_entries;
  logic [1:0]   commit_status;
  logic         commit_done;

  assign desc_ready = ingest_ready & ~core_reset;

  dtfe_ingest u_ingest (
    .clk            (clk),
    .reset          (core_reset),
    .desc_valid     (desc_valid),
    .desc_ready     (ingest_ready),
    .desc_data      (desc_data),
    .desc_last      (desc_last),
    .nb_write       (nb_write),
    .nb_write_row   (nb_write_row),
    .nb_write_data  (nb_write_data),
    .commit_start   (commit_start),
    .commit_entries (commit_entries),
    .commit_status  (commit_status),
    .commit_done    (commit_done)
  );

  dtfe_node_buffer u_node_buffer (
    .clk        (clk),
    .reset      (core_reset),
    .test_mode  (test_mode),
    .write      (nb_write),
    .write_row  (nb_write_row),
    .write_data (nb_write_data),
    .read       (nb_read),
    .read_entry (nb_read_entry),
    .read_data  (nb_read_data)
  );

  // WALKER AND LANES
  group_t    walker_group;
  lane_job_t jobs [LANES];
  group_t    lane_group;
  block_t    blocks [LANES];
  logic      group_ready;
  logic      abort;

  dtfe_walker u_walker (
    .clk            (clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .commit_start   (commit_start),
    .commit_entries (commit_entries),
    .commit_status  (commit_status),
    .nb_read        (nb_read),
    .nb_read_entry  (nb_read_entry),
    .nb_read_data   (nb_read_data),
    .group_out      (walker_group),
    .jobs           (jobs),
    .group_ready    (group_ready),
    .abort          (abort)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dtfe_lane u_lane (
      .clk         (clk),
      .reset       (core_reset),
      .test_enable (scan_en),
      .advance     (group_ready),
      .job         (jobs[lane]),
      .block       (blocks[lane])
    );
  end

  dtfe_lane_control u_lane_control (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .advance     (group_ready),
    .group_in    (walker_group),
    .group_out   (lane_group)
  );

  // COALESCER
  run_item_t run_item;
  logic      run_ready;

  dtfe_coalescer u_coalescer (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .group_in    (lane_group),
    .blocks      (blocks),
    .group_ready (group_ready),
    .run_item    (run_item),
    .run_ready   (run_ready),
    .abort       (abort)
  );

  // IOV CACHE AND CROSSBAR
  logic               wr_valid;
  logic [2:0]         wr_bank;
  logic [7:0]         wr_row;
  run_t               wr_run;
  run_start_t         wr_start;
  logic [7:0]         wr_fill;
  logic [BANKS-1:0]   bank_enable;
  logic [BANKS-1:0]   bank_write;
  logic [7:0]         bank_address [BANKS];
  run_t               bank_write_run [BANKS];
  run_start_t         bank_write_start [BANKS];
  run_t               bank_read_run [BANKS];
  run_start_t         bank_read_start [BANKS];
  logic [7:0]         pin_lookup_handle [PORTS];
  logic [PORTS-1:0]   pin_lookup_valid;
  logic [7:0]         lookup_handle [PORTS];
  logic [PORTS-1:0]   lookup_valid;
  logic [7:0]         lookup_first_chunk [PORTS];
  logic [7:0]         chunk_row [PORTS];
  logic [PORTS-1:0]   chunk_free;
  logic               bcast_valid;
  logic [7:0]         bcast_handle;
  logic               bcast_invalidate;
  logic [PORTS-1:0]   rd_request;
  logic [2:0]         rd_bank [PORTS];
  logic [7:0]         rd_row [PORTS];
  logic [PORTS-1:0]   rd_grant;
  logic [PORTS-1:0]   bus_valid;
  run_t               bus_run [PORTS];
  run_start_t         bus_start [PORTS];
  logic               core_request;
  logic               core_write;
  logic [11:0]        core_address;
  logic [31:0]        core_write_data;
  logic               core_acknowledge;
  logic [31:0]        core_read_data;
  logic               core_error;

  dtfe_iov u_iov (
    .clk                (clk),
    .reset              (core_reset),
    .test_mode          (test_mode),
    .test_enable        (scan_en),
    .run_item           (run_item),
    .run_ready          (run_ready),
    .commit_done        (commit_done),
    .desc_done_valid    (desc_done_valid),
    .desc_done_handle   (desc_done_handle),
    .desc_done_status   (desc_done_status),
    .wr_valid           (wr_valid),
    .wr_bank            (wr_bank),
    .wr_row             (wr_row),
    .wr_run             (wr_run),
    .wr_start           (wr_start),
    .wr_fill            (wr_fill),
    .bank_enable        (bank_enable),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .bank_write_run     (bank_write_run),
    .bank_write_start   (bank_write_start),
    .bank_read_run      (bank_read_run),
    .bank_read_start    (bank_read_start),
    .pin_lookup_handle  (pin_lookup_handle),
    .pin_lookup_valid   (pin_lookup_valid),
    .lookup_handle      (lookup_handle),
    .lookup_valid       (lookup_valid),
    .lookup_first_chunk (lookup_first_chunk),
    .chunk_row          (chunk_row),
    .chunk_free         (chunk_free),
    .bcast_valid        (bcast_valid),
    .bcast_handle       (bcast_handle),
    .bcast_invalidate   (bcast_invalidate),
    .apb_request        (core_request),
    .apb_write          (core_write),
    .apb_address        (core_address),
    .apb_write_data     (core_write_data),
    .apb_acknowledge    (core_acknowledge),
    .apb_read_data      (core_read_data),
    .apb_error          (core_error)
  );

  dtfe_xbar u_xbar (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .rd_request       (rd_request),
    .rd_bank          (rd_bank),
    .rd_row           (rd_row),
    .rd_grant         (rd_grant),
    .wr_valid         (wr_valid),
    .wr_bank          (wr_bank),
    .wr_row           (wr_row),
    .wr_run           (wr_run),
    .wr_start         (wr_start),
    .wr_fill          (wr_fill),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_write_run   (bank_write_run),
    .bank_write_start (bank_write_start),
    .bank_read_run    (bank_read_run),
    .bank_read_start  (bank_read_start),
    .bus_valid        (bus_valid),
    .bus_run          (bus_run),
    .bus_start        (bus_start)
  );

  // DMA PORTS
  logic [PORTS-1:0] port_req_valid;
  logic [PORTS-1:0] port_req_ready;
  logic [7:0]       port_req_handle [PORTS];
  logic [10:0]      port_req_run [PORTS];
  logic [PORTS-1:0] port_seg_valid;
  logic [PORTS-1:0] port_seg_ready;
  logic [95:0]      port_seg_data [PORTS];
  logic [PORTS-1:0] port_seg_last;
  logic [PORTS-1:0] port_seg_error;

  assign port_req_valid[0] = dma0_req_valid;
  assign dma0_req_ready = port_req_ready[0] & ~core_reset;
  assign port_req_handle[0] = dma0_req_handle;
  assign port_req_run[0] = dma0_req_run;
  assign dma0_seg_valid = port_seg_valid[0];
  assign port_seg_ready[0] = dma0_seg_ready;
  assign dma0_seg_data = port_seg_data[0];
  assign dma0_seg_last = port_seg_last[0];
  assign dma0_seg_error = port_seg_error[0];

  assign port_req_valid[1] = dma1_req_valid;
  assign dma1_req_ready = port_req_ready[1] & ~core_reset;
  assign port_req_handle[1] = dma1_req_handle;
  assign port_req_run[1] = dma1_req_run;
  assign dma1_seg_valid = port_seg_valid[1];
  assign port_seg_ready[1] = dma1_seg_ready;
  assign dma1_seg_data = port_seg_data[1];
  assign dma1_seg_last = port_seg_last[1];
  assign dma1_seg_error = port_seg_error[1];

  assign port_req_valid[2] = dma2_req_valid;
  assign dma2_req_ready = port_req_ready[2] & ~core_reset;
  assign port_req_handle[2] = dma2_req_handle;
  assign port_req_run[2] = dma2_req_run;
  assign dma2_seg_valid = port_seg_valid[2];
  assign port_seg_ready[2] = dma2_seg_ready;
  assign dma2_seg_data = port_seg_data[2];
  assign dma2_seg_last = port_seg_last[2];
  assign dma2_seg_error = port_seg_error[2];

  assign port_req_valid[3] = dma3_req_valid;
  assign dma3_req_ready = port_req_ready[3] & ~core_reset;
  assign port_req_handle[3] = dma3_req_handle;
  assign port_req_run[3] = dma3_req_run;
  assign dma3_seg_valid = port_seg_valid[3];
  assign port_seg_ready[3] = dma3_seg_ready;
  assign dma3_seg_data = port_seg_data[3];
  assign dma3_seg_last = port_seg_last[3];
  assign dma3_seg_error = port_seg_error[3];

  for (genvar port = 0; port < PORTS; port++) begin : g_dma_port
    dtfe_dma_port u_dma_port (
      .clk                (clk),
      .reset              (core_reset),
      .test_enable        (scan_en),
      .req_valid          (port_req_valid[port]),
      .req_ready          (port_req_ready[port]),
      .req_handle         (port_req_handle[port]),
      .req_run            (port_req_run[port]),
      .seg_valid          (port_seg_valid[port]),
      .seg_ready          (port_seg_ready[port]),
      .seg_data           (port_seg_data[port]),
      .seg_last           (port_seg_last[port]),
      .seg_error          (port_seg_error[port]),
      .pin_lookup_handle  (pin_lookup_handle[port]),
      .pin_lookup_valid   (pin_lookup_valid[port]),
      .lookup_handle      (lookup_handle[port]),
      .lookup_valid       (lookup_valid[port]),
      .lookup_first_chunk (lookup_first_chunk[port]),
      .chunk_row          (chunk_row[port]),
      .chunk_free         (chunk_free[port]),
      .rd_request         (rd_request[port]),
      .rd_bank            (rd_bank[port]),
      .rd_row             (rd_row[port]),
      .rd_grant           (rd_grant[port]),
      .bus_valid          (bus_valid[port]),
      .bus_run            (bus_run[port]),
      .bus_start          (bus_start[port]),
      .bcast_valid        (bcast_valid),
      .bcast_handle       (bcast_handle),
      .bcast_invalidate   (bcast_invalidate)
    );
  end

  // APB SLAVE
  logic core_in_reset;

  assign core_in_reset = core_reset;

  dtfe_apb u_apb (
    .pclk             (pclk),
    .reset            (apb_reset),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (core_acknowledge),
    .core_read_data   (core_read_data),
    .core_error       (core_error),
    .core_in_reset    (core_in_reset)
  );

endmodule
