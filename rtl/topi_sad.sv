// ----------------------------------------------------------------------------
// topi_sad.sv
// Segment sum of absolute luma differences, one shift
// ----------------------------------------------------------------------------

module topi_sad (
  input  logic        clk,
  input  logic        step,
  input  logic        restart,
  input  logic [1:0]  score,
  input  logic [19:0] next_luma,
  input  logic [19:0] prev_luma,
  output logic [14:0] sad
);

  logic [9:0] folded [2];
  logic [1:0] negative;
  logic [9:0] magnitude [2];
  logic [1:0] carry;
  logic       restart_delayed;

  // Absolute differences as one's complement plus a carry
  for (genvar p = 0; p < 2; p++) begin : gen_pixel
    logic [10:0] difference;

    assign difference  = {1'b0, next_luma[10*p +: 10]} - {1'b0, prev_luma[10*p +: 10]};
    assign negative[p] = score[p] & difference[10];
    assign folded[p]   = score[p] ? (difference[9:0] ^ {10{difference[10]}}) : 10'd0;
  end

  // Both magnitudes are registered apart, so the subtract and the sum of the
  // beat never share a stage with the broadcast fan-out
  always_ff @(posedge clk) begin
    if (step) begin
      magnitude[0]    <= folded[0];
      magnitude[1]    <= folded[1];
      carry           <= negative;
      restart_delayed <= restart;
    end
  end

  // Segment accumulator
  always_ff @(posedge clk) begin
    if (step) begin
      sad <= (restart_delayed ? 15'd0 : sad)
           + {5'd0, magnitude[0]}
           + {5'd0, magnitude[1]}
           + {14'd0, carry[0]}
           + {14'd0, carry[1]};
    end
  end

endmodule
