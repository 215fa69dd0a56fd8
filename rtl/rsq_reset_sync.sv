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
    // The bypass is built from kit cells, as the clock gate is, because
    // synthesis merged a plain mux with the logic behind it and kept a
    // consensus term that repeats the pin, which then reached every register
    // behind the reset with scan_mode low.
    logic scan_mode_n;

    INVx2_ASAP7_75t_R u_mode_inv (
      .A (scan_mode),
      .Y (scan_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
      .A1 (scan_mode),
      .A2 (rst_pin_n),
      .B1 (scan_mode_n),
      .B2 (stage[1]),
      .Y  (rst_n)
    );
  end else begin : g_direct
    // Without the bypass no combinational path runs from the pin to the output,
    // which the port readies need. The output still falls with the pin.
    assign rst_n = stage[1];
  end

endmodule
