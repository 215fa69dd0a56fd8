// March C- controller for one group of macros, all tested at once.
// The elements run up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0, first
// with a solid background and then with the checkerboard, one operation a cycle. Every
// read is compared by the collars, whose fail flags arrive two cycles later, so done
// rises two cycles after the last read. Dropping mbist_mode stops a test unfinished.

module rsq_mbist_ctrl #(
  parameter int MACROS = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  input  logic               collar_select,
  input  logic               start,
  output rsq_pkg::bist_bus_t bist,
  input  logic [MACROS-1:0]  fail,
  output logic               done,
  output logic               failed
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [1:0] flush;
  logic [2:0] element;
  logic       second;
  logic       checkerboard;
  logic [7:0] address;

  logic       two_operations;
  logic       downward;
  logic       write;
  logic       value;
  logic       address_last;

  // operation of the current cycle
  always_comb begin
    two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
    downward       = (element == 3'd3) || (element == 3'd4);
    write          = (element == 3'd0) || second;
    case (element)
      3'd1, 3'd3: value = second;
      3'd2, 3'd4: value = ~second;
      default:    value = 1'b0;
    endcase
    address_last = downward ? (address == 8'd0) : (address == 8'd255);
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      flush        <= 2'd0;
      element      <= 3'd0;
      second       <= 1'b0;
      checkerboard <= 1'b0;
      address      <= 8'd0;
      done         <= 1'b0;
      failed       <= 1'b0;
    end else if (!mbist_mode) begin
      running <= 1'b0;
      flush   <= 2'd0;
    end else if (start) begin
      running      <= 1'b1;
      flush        <= 2'd0;
      element      <= 3'd0;
      second       <= 1'b0;
      checkerboard <= 1'b0;
      address      <= 8'd0;
      done         <= 1'b0;
      failed       <= 1'b0;
    end else begin
      failed <= failed | (|fail);

      if (running) begin
        if (two_operations && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!address_last) begin
            address <= downward ? address - 8'd1 : address + 8'd1;
          end else if (element != LAST_ELEMENT) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (!checkerboard) begin
            element      <= 3'd0;
            checkerboard <= 1'b1;
            address      <= 8'd0;
          end else begin
            running <= 1'b0;
            flush   <= 2'd2;
          end
        end
      end

      // wait for the compares of the last reads
      if (flush != 2'd0) begin
        flush <= flush - 2'd1;
        if (flush == 2'd1)
          done <= 1'b1;
      end
    end
  end

  // bus to the collars
  assign bist.active       = collar_select;
  assign bist.ce           = running;
  assign bist.we           = write;
  assign bist.addr         = address;
  assign bist.data         = value;
  assign bist.checkerboard = checkerboard;
  assign bist.compare      = running & ~write;

endmodule
