// CRC-16/CCITT-FALSE of the 104-bit 5-tuple, bit 103 first

module rsq_crc16 (
  input  logic [103:0] tuple,
  output logic [15:0]  crc
);

  localparam logic [15:0] POLY = 16'h1021;

  // The CRC is linear in the data, so each CRC bit is the XOR of a fixed set of
  // tuple bits plus the effect of the 0xFFFF start value. Both are worked out at
  // elaboration and every bit becomes one balanced XOR tree; the bit-serial loop
  // written out directly is 26 XOR levels deep.
  function automatic logic [15:0][103:0] tuple_masks();
    logic [15:0][103:0] state;
    logic [103:0]       feedback;
    state = '0;
    for (int i = 103; i >= 0; i--) begin
      feedback    = state[15];
      feedback[i] = ~feedback[i];
      for (int b = 15; b > 0; b--) begin
        state[b] = state[b-1] ^ (POLY[b] ? feedback : 104'd0);
      end
      state[0] = feedback;
    end
    return state;
  endfunction

  function automatic logic [15:0] start_term();
    logic [15:0] state;
    state = 16'hFFFF;
    for (int i = 0; i < 104; i++) begin
      state = {state[14:0], 1'b0} ^ (state[15] ? POLY : 16'h0000);
    end
    return state;
  endfunction

  localparam logic [15:0][103:0] MASKS = tuple_masks();
  localparam logic [15:0]        START = start_term();

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      crc[b] = START[b] ^ (^(tuple & MASKS[b]));
    end
  end

endmodule
