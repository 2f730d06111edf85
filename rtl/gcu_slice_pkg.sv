// Field layouts shared by the units of the capture slice.
package gcu_slice_pkg;

  // INDEX BEAT AS QUEUED
  typedef struct packed {
    logic [23:0] meshlet;
    logic        last;
    logic [3:0]  keep;
    logic [95:0] index;    // triangle j in bits 24j+23:24j
  } index_beat_t;

  // WINDOW WORD
  typedef struct packed {
    logic        clamped;
    logic [15:0] z;
    logic [15:0] y;
    logic [15:0] x;
  } vertex_t;

  // TRIANGLE TAG
  typedef struct packed {
    logic [23:0] meshlet;
    logic        last;
    logic [6:0]  number;
  } tag_t;

endpackage
