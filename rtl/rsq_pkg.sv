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

endpackage
