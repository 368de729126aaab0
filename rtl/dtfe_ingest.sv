// Descriptor ingest: checks the header and beat count and writes entry beats to the node buffer.
module dtfe_ingest
  import dtfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,
  input  logic         desc_last,
  output logic         nb_write,
  output logic [7:0]   nb_write_row,
  output logic [255:0] nb_write_data,
  output logic         commit_start,
  output logic [9:0]   commit_entries,
  output logic [1:0]   commit_status,
  input  logic         commit_done
);

  header_t     header;
  logic        accept;
  logic        header_beat;
  logic        header_bad;
  logic [9:0]  beats;              // entry beats accepted, saturating
  logic [9:0]  beats_with_this;
  logic [9:0]  expected_beats;
  logic        format_bad;
  logic        busy;
  logic        expect_header;
  logic        last_written;

  assign header = header_t'(desc_data);
  assign accept = desc_valid & desc_ready;
  assign header_beat = accept & expect_header;
  assign desc_ready = ~busy;

  // HEADER AND BEAT COUNT CHECKS
  assign beats_with_this = (beats == 10'h3ff) ? beats : beats + 10'd1;

  always_comb begin
    if (expect_header) begin
      format_bad = 1'b1;
    end else begin
      format_bad = header_bad | (beats_with_this != expected_beats);
    end
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      expect_header <= 1'b1;
      beats <= '0;
      header_bad <= 1'b0;
      expected_beats <= '0;
      commit_entries <= '0;
      commit_status <= STATUS_OK;
    end else begin
      if (accept && desc_last) begin
        busy <= 1'b1;
        commit_status <= format_bad ? STATUS_FORMAT : STATUS_OK;
      end else if (commit_done) begin
        busy <= 1'b0;
      end

      if (accept) begin
        expect_header <= desc_last;
      end

      if (header_beat) begin
        beats <= '0;
        header_bad <= (header.entry_count == 10'd0)
                    | (header.entry_count > 10'(ENTRIES))
                    | (|header.spare);
        expected_beats <= (header.entry_count + 10'd1) >> 1;
        commit_entries <= header.entry_count;
      end else if (accept) begin
        beats <= beats_with_this;
      end
    end
  end

  // NODE BUFFER WRITE
  // The beat is registered and written in the next cycle, so the stream inputs see only
  // their own flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      nb_write <= 1'b0;
      nb_write_row <= '0;
    end else begin
      nb_write <= accept & ~expect_header & (beats < 10'(ROWS));
      nb_write_row <= beats[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !expect_header) begin
      nb_write_data <= desc_data;
    end
  end

  // COMMIT START
  // The start follows the last write by one cycle, so the walker's first read never meets it.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_written <= 1'b0;
      commit_start <= 1'b0;
    end else begin
      last_written <= accept & desc_last;
      commit_start <= last_written;
    end
  end

endmodule
