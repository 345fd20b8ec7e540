// Types used by the MBIST controller and the SRAM wrappers.
package vsc_test_pkg;

  localparam int MACROS = 20;

  // One operation a cycle, broadcast to every SRAM wrapper. A wrapper checks the
  // read data of the previous cycle when compare is set, so the compare fields
  // describe that earlier read.
  typedef struct packed {
    logic       active;                // macros driven from this bus
    logic       clear;                 // clear the fail flags
    logic       write;
    logic       read;
    logic [6:0] address;
    logic       checkerboard;          // background, 0 solid
    logic       value;                 // bit written, or bit expected by the read
    logic       compare;
    logic       compare_checkerboard;
    logic       compare_value;
    logic       compare_odd;           // row parity of the compared read
    logic       compare_upper;         // address bit 6 of the compared read
  } mbist_bus_t;

endpackage
