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

endpackage
