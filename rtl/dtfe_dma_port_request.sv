// Pin register and request queue of a DMA port.
module dtfe_dma_port_request (
  input  logic        clk,
  input  logic        reset,

  // PINS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [7:0]  req_handle,
  input  logic [10:0] req_run,

  // VALID BIT OF THE HANDLE IN THE PIN REGISTER
  output logic [7:0]  pin_lookup_handle,
  input  logic        pin_lookup_valid,

  // INVALIDATION BROADCAST
  input  logic        invalidate,
  input  logic [7:0]  invalidate_handle,

  // HEAD, THE REQUEST REGISTER
  input  logic        pop,
  output logic        head_valid,
  output logic [7:0]  head_handle,
  output logic [10:0] head_run,
  output logic        head_killed
);

  // The queue has three entries because ready is a register. A request accepted while the
  // queue holds one entry and the pin register another must still find room with nothing leaving.
  localparam int DEPTH = 3;

  // PIN REGISTER
  logic        pin_valid;
  logic [7:0]  pin_handle;
  logic [10:0] pin_run;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= req_valid & req_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_handle <= req_handle;
    pin_run <= req_run;
  end

  assign pin_lookup_handle = pin_handle;

  // QUEUE
  logic [DEPTH-1:0] entry_valid;
  logic [7:0]       entry_handle [DEPTH];
  logic [10:0]      entry_run [DEPTH];
  logic [DEPTH-1:0] entry_killed;

  // Both outcomes of the late pop are formed first, and the pop only selects. The valid
  // entries are always the lowest ones, so the first free entry follows from two bits.
  typedef struct packed {
    logic        valid;
    logic [7:0]  handle;
    logic [10:0] run;
    logic        killed;
  } entry_t;

  entry_t           marked [DEPTH];
  entry_t           above [DEPTH];       // the entry that moves down on a pop
  entry_t           incoming;
  entry_t           if_held [DEPTH];
  entry_t           if_popped [DEPTH];
  entry_t           next_entry [DEPTH];
  logic [DEPTH-1:0] below_valid;

  // A request whose handle is not valid in the cycle after it is taken is marked here, so that
  // a commit that takes the same handle before the request reaches the head cannot answer it.
  always_comb begin
    incoming = '{valid: pin_valid, handle: pin_handle, run: pin_run,
                 killed: ~pin_lookup_valid | (invalidate & (invalidate_handle == pin_handle))};

    for (int i = 0; i < DEPTH; i++) begin
      marked[i] = '{valid: entry_valid[i], handle: entry_handle[i], run: entry_run[i],
                    killed: entry_killed[i] | (invalidate & (invalidate_handle == entry_handle[i]))};
    end

    below_valid = {entry_valid[DEPTH-2:0], 1'b1};
    for (int i = 0; i < DEPTH - 1; i++) begin
      above[i] = marked[i + 1];
    end
    above[DEPTH - 1] = '0;

    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        if_held[i] = marked[i];
      end else if (below_valid[i]) begin
        if_held[i] = incoming;
      end else begin
        if_held[i] = '0;
      end

      if (above[i].valid) begin
        if_popped[i] = above[i];
      end else if (entry_valid[i]) begin
        if_popped[i] = incoming;
      end else begin
        if_popped[i] = '0;
      end

      next_entry[i] = pop ? if_popped[i] : if_held[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_killed <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_handle[i] <= 8'd0;
        entry_run[i] <= 11'd0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_valid[i] <= next_entry[i].valid;
        entry_handle[i] <= next_entry[i].handle;
        entry_run[i] <= next_entry[i].run;
        entry_killed[i] <= next_entry[i].killed;
      end
    end
  end

  // READY
  // Counts the entries after this edge and the request the pins take at it. A pop always
  // leaves room, since at most three are held when one leaves, so the late pop from the
  // bank grant only forces ready on.
  logic [2:0] held;

  assign held = 3'(entry_valid[0]) + 3'(entry_valid[1]) + 3'(entry_valid[2]) + 3'(pin_valid)
              + 3'(req_valid & req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_ready <= 1'b1;
    end else begin
      req_ready <= pop | (held < 3'(DEPTH));
    end
  end

  assign head_valid = entry_valid[0];
  assign head_handle = entry_handle[0];
  assign head_run = entry_run[0];
  assign head_killed = entry_killed[0];

endmodule
