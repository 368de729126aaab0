// Sizes, field layouts and unit interfaces of the datatype flattening engine.
package dtfe_pkg;

  // SIZING
  localparam int LANES = 2;                // block-generator lanes, 2 to 7
  localparam int FRAMES = 16;              // walker stack depth
  localparam int ENTRIES = 512;            // node buffer entries of 128 bits
  localparam int RUNS = 2048;              // IOV cache runs
  localparam int BANKS = 8;
  localparam int ROWS = 256;               // runs per bank
  localparam int CHUNKS = 256;             // allocation chunks of 8 runs
  localparam int HANDLES = 256;
  localparam int PORTS = 4;
  localparam int RUN_FIFO_DEPTH = 5;
  localparam int STEP_LIMIT_LOG2 = 30;     // walker steps before a commit ends with STATUS_RANGE

  // NODE KINDS
  localparam logic [2:0] KIND_CONTIGUOUS = 3'd0;
  localparam logic [2:0] KIND_VECTOR = 3'd1;
  localparam logic [2:0] KIND_INDEXED = 3'd2;
  localparam logic [2:0] KIND_STRUCT = 3'd3;
  localparam logic [2:0] KIND_SUBARRAY = 3'd4;   // final revision only

  // CHILD INDEX OF THE ONE-BYTE ELEMENT
  localparam logic [8:0] CHILD_BYTE = 9'd0;

  // COMMIT STATUS
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FORMAT = 2'd1;   // header, kind, spare bit, depth or entry count
  localparam logic [1:0] STATUS_RANGE = 2'd2;    // packed size, 48-bit overflow, fold range, step limit
  localparam logic [1:0] STATUS_FULL = 2'd3;     // no free handle or no free span

  // DESCRIPTOR HEADER, FIRST BEAT
  typedef struct packed {
    logic [245:0] spare;            // [255:10] zero
    logic [9:0]   entry_count;      // [9:0] 1 to 512
  } header_t;

  // NODE ENTRY
  typedef struct packed {
    logic [23:0] extent;            // [127:104] bytes
    logic [31:0] stride;            // [103:72] signed, in child extents (vector)
    logic [23:0] block_length;      // [71:48] child elements a block
    logic [23:0] count;             // [47:24] blocks, instances or members
    logic [8:0]  list;              // [23:15] first list entry
    logic [8:0]  child;             // [14:6] 0 is the one-byte element
    logic        spare;             // [5] zero
    logic        per_block;         // [4] indexed list holds lengths
    logic        dense;             // [3] one block [0, extent)
    logic [2:0]  kind;              // [2:0]
  } node_t;

  // STRUCT MEMBER ENTRY
  typedef struct packed {
    logic [55:0] spare;             // [127:72] zero
    logic [31:0] displacement;      // [71:40] signed, bytes
    logic [23:0] block_length;      // [39:16] child elements
    logic [6:0]  spare_low;         // [15:9] zero
    logic [8:0]  child;             // [8:0]
  } member_t;

  // INDEXED SLOT WITH LENGTH, TWO AN ENTRY
  typedef struct packed {
    logic [7:0]  spare;             // [63:56] zero
    logic [23:0] length;            // [55:32] child elements
    logic [31:0] displacement;      // [31:0] signed, in child extents
  } slot_t;

  // RUN, ONE BANK WORD
  typedef struct packed {
    logic [23:0] count;             // [127:104]
    logic [31:0] stride;            // [103:72] signed, bytes
    logic [23:0] length;            // [71:48] bytes
    logic [47:0] base;              // [47:0] bytes, two's complement
  } run_t;

  // RUN START, ONE RUN-START WORD
  typedef struct packed {
    logic [7:0]  owner;             // [31:24] handle
    logic [23:0] position;          // [23:0] packed byte position
  } run_start_t;

  // DIRECTORY ENTRY
  typedef struct packed {
    logic [8:0]  spare;             // [31:23] zero
    logic [11:0] run_count;         // [22:11]
    logic [10:0] first_run;         // [10:0]
  } directory_t;

  // SEGMENT, ONE DMA OUTPUT WORD
  typedef struct packed {
    logic [23:0] position;          // [95:72] packed byte position
    logic [23:0] length;            // [71:48] bytes
    logic [47:0] address;           // [47:0] byte offset
  } segment_t;

  // WALKER TO LANES, ONE JOB A LANE
  typedef struct packed {
    logic        valid;
    logic [47:0] base;              // bytes
    logic [31:0] displacement;      // signed, in child extents
    logic [23:0] extent;            // child extent, bytes
    logic [23:0] elements;          // child elements in the block
  } lane_job_t;

  // LANE TO COALESCER, ONE BLOCK A LANE
  typedef struct packed {
    logic        valid;             // length is not zero
    logic        overflow;          // offset left 48 bits or length reached 2^24
    logic [47:0] offset;
    logic [23:0] length;
  } block_t;

  // GROUP CONTROL, ALONGSIDE THE JOBS OR BLOCKS
  typedef struct packed {
    logic        valid;             // jobs or blocks present
    logic        finish;            // end of the commit, no jobs
    logic [1:0]  status;            // walker status, with finish
  } group_t;

  // COALESCER TO RUN WRITER
  typedef struct packed {
    logic        valid;
    logic        finish;            // end of the commit, no run
    logic [1:0]  status;            // with finish
    run_t        run;
    logic [23:0] position;          // packed byte position of the run's first byte
  } run_item_t;

endpackage
