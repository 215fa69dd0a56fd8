// Metal revision field of the ID register, one pair of kit tie cells a bit

module rsq_metal_revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] revision
);

  // Both cells of a pair stay in every revision, side by side, so that a
  // metal-only change can move a bit from one to the other.
  for (genvar i = 0; i < 4; i++) begin : g_bit
    logic high;
    logic low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_low (
      .L (low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
