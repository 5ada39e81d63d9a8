// Init sequencer that fills every context with the nominal points, one context a slot.
module dmap_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_end,
  input  logic       configured,
  input  logic       applied,
  input  logic       init_request,
  output logic       fill_busy,
  output logic       fill_write,
  output logic [7:0] fill_row
);

  logic fill_wait;                         // the request came in the first cycle of a slot

  // A fill is pending from the core reset, and starts writing once the settings are loaded.
  assign fill_write = fill_busy & configured & ~fill_wait & slot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_busy <= 1'b1;
      fill_wait <= 1'b0;
      fill_row <= 8'd0;
    end else begin
      if (init_request) begin
        fill_busy <= 1'b1;
        fill_wait <= ~slot_end;
        fill_row <= 8'd0;
      end else begin
        if (slot_end) begin
          fill_wait <= 1'b0;
        end
        if (applied && fill_busy) begin
          fill_row <= 8'd0;
        end else if (fill_write) begin
          fill_row <= fill_row + 8'd1;
          if (fill_row == 8'd255) begin
            fill_busy <= 1'b0;
          end
        end
      end
    end
  end

endmodule
