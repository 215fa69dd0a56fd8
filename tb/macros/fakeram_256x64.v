// Behavioural model of the fakeram_256x64 macro: a write replaces the word

module fakeram_256x64 (
  output reg [64-1:0] rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [64-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [64-1:0] mem [0:255];

  // Fault injection for the memory test, off unless the run gives the plusarg
  // +macro_upset=1: then, the first time all ones have been written to every
  // word in ascending order, which only a march test does, bit 0 of word 255
  // is stored inverted. The test's next read of that word fails, and its next
  // write repairs it. Without the plusarg the model stores every bit as
  // written.
  reg [8:0] ones_run;
  reg       upset_done;
  reg       upset_enabled;
  wire      upset;

  initial begin
    ones_run      = 9'd0;
    upset_done    = 1'b0;
`ifdef SYNTHESIS
    // Synthesis readers, such as the RTL lint's, build no plusarg.
    upset_enabled = 1'b0;
`else
    upset_enabled = $test$plusargs("macro_upset=1");
`endif
  end

  assign upset = upset_enabled && ce_in && we_in && !upset_done && &wd_in && addr_in == 8'd255 && ones_run == 9'd255;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      if (upset)
        mem[addr_in] <= {wd_in[64-1:1], 1'b0};
      // Read data is 'x in a write cycle, since the macro's views leave it undefined
      rd_out <= we_in ? 'x : mem[addr_in];
    end
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      if (&wd_in && {1'b0, addr_in} == ones_run)
        ones_run <= ones_run + 9'd1;
      else if (&wd_in && addr_in == 8'd0)
        ones_run <= 9'd1;
      else
        ones_run <= 9'd0;
    end
    if (upset)
      upset_done <= 1'b1;
  end

endmodule
