// Reset synchronizer: asserts with the pin, releases on the second clock edge

module rsq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // In scan mode the pin drives the reset, so the tester controls it directly.
  assign rst_n = scan_mode ? rst_pin_n : stage[1];

endmodule
