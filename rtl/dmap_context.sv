// Holds each decided symbol until the next decision and issues its table lookup.
module dmap_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        s04_valid,
  input  logic [15:0] s04_point,
  input  logic [3:0]  label,               // decision of the symbol in s04, at the end of this cycle
  output logic        lookup_read,         // table read at the end of this cycle
  output logic [7:0]  lookup_context,
  output logic        lookup_valid,        // read data arrives in this cycle
  output logic [15:0] lookup_point,        // symbol of that read
  output logic [3:0]  lookup_decision,
  output logic [1:0]  flushed
);

  // Two decision registers take the decisions in turn, so that the held symbol stays in place
  // while the following one is decided and looked up.
  logic [1:0][15:0] held_point;
  logic [1:0][3:0]  held_decision;
  logic             newest;                // register with the latest decision
  logic             held;                  // the latest decision still waits for its lookup
  logic             lookup_due;
  logic [3:0]       previous_decision;
  logic [1:0]       gated_clk;

  // The latest decision completes the context of the one before, in the first cycle of a slot.
  assign lookup_read = lookup_due & ~flush;
  assign lookup_context = {previous_decision, held_decision[newest]};
  assign lookup_point = held_point[~newest];
  assign lookup_decision = held_decision[~newest];
  assign flushed = flush ? 2'(held) + 2'(lookup_due) : 2'd0;

  // CONTEXT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 1'b0;
      held <= 1'b0;
      lookup_due <= 1'b0;
      lookup_valid <= 1'b0;
      previous_decision <= 4'd0;
    end else begin
      lookup_valid <= lookup_read;
      if (flush) begin
        held <= 1'b0;
        lookup_due <= 1'b0;
        previous_decision <= 4'd0;
      end else begin
        lookup_due <= s04_valid & held;
        if (s04_valid) begin
          newest <= ~newest;
          held <= 1'b1;
        end
        if (lookup_valid) begin
          previous_decision <= lookup_decision;
        end
      end
    end
  end

  // DECISION REGISTERS
  for (genvar index = 0; index < 2; index++) begin : g_decision
    logic [15:0] s05_point;
    logic [3:0]  s05_decision;

    dmap_clock_gate u_gate (
      .clk       (clk),
      .enable    (s04_valid & (newest != 1'(index))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk[index])
    );

    always_ff @(posedge gated_clk[index]) begin
      s05_point <= s04_point;
      s05_decision <= label;
    end

    assign held_point[index] = s05_point;
    assign held_decision[index] = s05_decision;
  end

endmodule
