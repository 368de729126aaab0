// Arbiter for the one port of the handle directory macro.
module dtfe_iov_directory
  import dtfe_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // COMMIT WRITE, FIRST PRIORITY
  input  logic             commit_write,
  input  logic [7:0]       commit_handle,
  input  directory_t       commit_entry,

  // INVALIDATION READ, SECOND PRIORITY
  input  logic             invalidate_read,
  input  logic [7:0]       invalidate_handle,
  output logic             invalidate_grant,

  // PORT MISSES, ROUND ROBIN
  input  logic [PORTS-1:0] dir_request,
  input  logic [7:0]       dir_handle [PORTS],
  output logic [PORTS-1:0] dir_grant,
  output logic [PORTS-1:0] dir_return,

  // MACRO
  output logic             macro_enable,
  output logic             macro_write,
  output logic [7:0]       macro_address,
  output directory_t       macro_write_data
);

  logic [1:0]       last_port;
  logic             port_turn;
  logic [PORTS-1:0] port_grant;

  // ROUND ROBIN AMONG THE PORTS
  // The port after the last one granted comes first.
  always_comb begin
    port_grant = '0;
    for (int offset = PORTS; offset >= 1; offset--) begin
      if (dir_request[2'(last_port + 2'(offset))]) begin
        port_grant = '0;
        port_grant[2'(last_port + 2'(offset))] = 1'b1;
      end
    end
  end

  assign port_turn = ~reset & ~commit_write & ~invalidate_read;
  assign invalidate_grant = ~reset & ~commit_write & invalidate_read;
  assign dir_grant = port_turn ? port_grant : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_port <= 2'd0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (dir_grant[port]) begin
          last_port <= 2'(port);
        end
      end
    end
  end

  // MACRO CONTROLS
  always_comb begin
    macro_address = commit_handle;
    if (!commit_write) begin
      if (invalidate_read) begin
        macro_address = invalidate_handle;
      end else begin
        for (int port = 0; port < PORTS; port++) begin
          if (port_grant[port]) begin
            macro_address = dir_handle[port];
          end
        end
      end
    end
  end

  assign macro_enable = commit_write | invalidate_grant | (|dir_grant);
  assign macro_write = commit_write;
  assign macro_write_data = commit_entry;

  // PORT READ RETURNS
  always_ff @(posedge clk) begin
    if (reset) begin
      dir_return <= '0;
    end else begin
      dir_return <= dir_grant;
    end
  end

endmodule
