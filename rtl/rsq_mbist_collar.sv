// Memory test collar: test-side input select and read-data compare

module rsq_mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic               clk,
  input  logic               rst_n,
  input  rsq_pkg::bist_bus_t bist,
  input  logic               func_ce,
  input  logic               func_we,
  input  logic [7:0]         func_addr,
  input  logic [WIDTH-1:0]   func_wd,
  output logic               mem_ce,
  output logic               mem_we,
  output logic [7:0]         mem_addr,
  output logic [WIDTH-1:0]   mem_wd,
  input  logic [WIDTH-1:0]   mem_rd,
  output logic               fail
);

  logic [WIDTH-1:0] test_word;
  logic [WIDTH-1:0] expect_word;
  logic             check;
  logic             expect_even_bits;
  logic             expect_odd_bits;

  // test word, checkerboard by bit and word parity
  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      test_word[j] = bist.data ^ (bist.checkerboard & (j[0] ^ bist.addr[0]));
    end
  end

  // input select
  assign mem_ce   = bist.active ? bist.ce   : func_ce;
  assign mem_we   = bist.active ? bist.we   : func_we;
  assign mem_addr = bist.active ? bist.addr : func_addr;
  assign mem_wd   = bist.active ? test_word : func_wd;

  // expected word of the read issued last cycle, as its even and odd bits
  always_ff @(posedge clk) begin
    expect_even_bits <= bist.data ^ (bist.checkerboard & bist.addr[0]);
    expect_odd_bits  <= bist.data ^ (bist.checkerboard & ~bist.addr[0]);
  end

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      expect_word[j] = j[0] ? expect_odd_bits : expect_even_bits;
    end
  end

  // compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      fail  <= 1'b0;
    end else begin
      check <= bist.active & bist.ce & ~bist.we & bist.compare;
      fail  <= check & (mem_rd != expect_word);
    end
  end

endmodule
