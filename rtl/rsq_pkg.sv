// Shared types

package rsq_pkg;

  // MBIST bus from a controller to the collars of its group
  typedef struct packed {
    logic       active;
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;
    logic       checkerboard;
    logic       compare;
  } bist_bus_t;

  // Generation of a hold queue, carried by the packets it holds so that a late
  // report of their cells is dropped once the queue has been cleared
  localparam int GENERATION_W = 5;

  // Revision fields of the ID register. The base revision counts sets of
  // base layers; the metal revision is set by tie cells, so a metal-only
  // change can move it (1.0 read 0x01 before the fields were defined).
  localparam logic [3:0] BASE_REVISION  = 4'h1;
  localparam logic [3:0] METAL_REVISION = 4'h0;

endpackage
