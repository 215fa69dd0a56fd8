// Reset synchronizer: asserts with the pin, releases on the second clock edge

module rsq_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic port_rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The port readies and valids take the last stage directly, so they leave
  // reset on the same edge as the logic behind them. They skip the scan bypass
  // below, which would give timing a path from the pin to the port outputs.
  assign port_rst_n = stage[1];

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

endmodule
