// Reset synchronizer: asserts with the pin, releases on the second clock edge

module rsq_reset_sync #(
  parameter bit SCAN_BYPASS = 1'b1
) (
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

  if (SCAN_BYPASS) begin : g_bypass
    // In scan mode the pin drives the reset, so the tester controls it directly.
    assign rst_n = scan_mode ? rst_pin_n : stage[1];
  end else begin : g_direct
    // Without the bypass no combinational path runs from the pin to the output,
    // which the port readies need. The output still falls with the pin.
    assign rst_n = stage[1];
  end

endmodule
