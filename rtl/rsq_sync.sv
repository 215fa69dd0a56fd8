// Two-flop synchronizer for a level that changes without regard to the clock

module rsq_sync (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], in};
  end

  assign out = stage[1];

endmodule
