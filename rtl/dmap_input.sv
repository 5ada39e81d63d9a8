// Symbol input register with slot alignment and the drop rules.
module dmap_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_tvalid,
  input  logic [15:0] sym_tdata,
  input  logic        configured,
  input  logic        fill_busy,
  input  logic        flush,
  output logic        slot_end,
  output logic        s00_advance,       // s01 loads at the end of this cycle
  output logic [15:0] s00_data,
  output logic        accepted,
  output logic [1:0]  dropped
);

  logic phase;
  logic s00_valid;
  logic waiting;                           // accepted beat held for the next slot boundary
  logic accepted_previous;
  logic hold;

  // SLOT PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign slot_end = phase;

  // ACCEPT OR DROP
  assign accepted = s00_valid & configured & ~fill_busy & ~flush & ~accepted_previous;
  assign s00_advance = slot_end & (accepted | (waiting & ~flush));
  assign hold = accepted & ~slot_end;
  assign dropped = {1'b0, s00_valid & ~accepted} + {1'b0, waiting & flush};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s00_valid <= 1'b0;
      waiting <= 1'b0;
      accepted_previous <= 1'b0;
    end else begin
      s00_valid <= sym_tvalid;
      waiting <= hold;
      accepted_previous <= accepted;
    end
  end

  // INPUT REGISTER
  // The register keeps a beat that waits for the slot boundary. A beat arriving in that cycle is
  // dropped anyway, because it follows an accepted beat after one cycle. It samples the ports on the
  // free-running clock, because a bench that drives them at the clock edge races a gated clock.
  always_ff @(posedge clk) begin
    if (sym_tvalid && !hold) begin
      s00_data <= sym_tdata;
    end
  end

endmodule
