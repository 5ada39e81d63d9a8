// Table port schedule: lookup reads, write-backs with their bypass, fill writes and the table read-back.
module dmap_update_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_end,
  input  logic       flush,
  input  logic       fill_busy,
  input  logic [7:0] fill_row,
  input  logic       lookup_read,
  input  logic [7:0] lookup_context,
  input  logic       lookup_valid,
  input  logic       table_request,
  input  logic [7:0] table_context,
  output logic [7:0] sram_address,
  output logic       sram_read,
  output logic       writeback_enable,
  output logic       bypass_enable,
  output logic       s09_valid,
  output logic       table_capture,
  output logic       table_done
);

  logic       writeback_valid;           // high in the write cycle of a pending write-back
  logic [7:0] writeback_context;
  logic       table_read;
  logic [7:0] write_address;

  // WRITE-BACK
  // A lookup read at edge 2k writes back at edge 2k+3. An init request cancels every write-back that
  // has not happened yet, and the bypass with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s09_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      s09_valid <= lookup_valid;
      writeback_valid <= s09_valid & ~flush & ~fill_busy;
    end
  end

  // The lookup context reads as context(n) while the data of n arrives, and as context(n+1) in the
  // cycle of the write-back of n.
  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      writeback_context <= lookup_context;
    end
  end

  assign writeback_enable = writeback_valid & ~flush;
  assign bypass_enable = writeback_enable & (lookup_context == writeback_context);

  // TABLE READ-BACK
  // Served by a read in a free write cycle. The read data of a lookup is already in the read
  // registers by then, and the next lookup read replaces the macro output only after the next edge.
  // Requests wait while a fill is pending, so that only filled entries are read.
  // The request stays high until table_done, so a read in flight blocks a second one.
  assign table_read = slot_end & table_request & ~writeback_valid & ~fill_busy & ~table_capture & ~table_done;

  // The banks capture the macro output beside the macro, so that only registers drive the select
  // across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_capture <= 1'b0;
      table_done <= 1'b0;
    end else begin
      table_capture <= table_read;
      table_done <= table_capture;
    end
  end

  // TABLE PORT
  assign sram_read = lookup_read | table_read;

  always_comb begin
    if (fill_busy) begin
      write_address = fill_row;
    end else if (writeback_valid) begin
      write_address = writeback_context;
    end else begin
      write_address = table_context;
    end
  end

  assign sram_address = slot_end ? write_address : lookup_context;

endmodule
