// Arbiter for the one port of the handle directory macro.
module dtfe_iov_directory
  import dtfe_pkg::*;
(
  input  logic       reset,

  // COMMIT WRITE, FIRST PRIORITY
  input  logic       commit_write,
  input  logic [7:0] commit_handle,
  input  directory_t commit_entry,

  // INVALIDATION READ
  input  logic       invalidate_read,
  input  logic [7:0] invalidate_handle,
  output logic       invalidate_grant,

  // MACRO
  output logic       macro_enable,
  output logic       macro_write,
  output logic [7:0] macro_address,
  output directory_t macro_write_data
);

  assign invalidate_grant = ~reset & ~commit_write & invalidate_read;

  assign macro_enable = commit_write | invalidate_grant;
  assign macro_write = commit_write;
  assign macro_address = commit_write ? commit_handle : invalidate_handle;
  assign macro_write_data = commit_entry;

endmodule
