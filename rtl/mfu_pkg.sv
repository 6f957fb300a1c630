package mfu_pkg;

  localparam int LANES = 8;

  localparam int MAX_JOINTS = 16;
  localparam int VALUE_BITS = 24;
  localparam int WORD_BITS = 32;
  localparam int ACCUMULATOR_BITS = 40;

  // macro index, as DEBUG_ADDRESS names it
  localparam int MACRO_T0 = 0;
  localparam int MACRO_T1 = 1;
  localparam int MACRO_I0 = 2;
  localparam int MACRO_I1 = 3;
  localparam int MACRO_E0 = 4;
  localparam int MACRO_E1 = 5;
  localparam int MACRO_O0 = 6;
  localparam int MACRO_O1 = 7;
  localparam int MACROS = 8;

  // status word fields
  localparam int STATUS_COUNT = 8;
  localparam int STATUS_PARENT = 9;
  localparam int STATUS_LENGTH = 10;
  localparam int STATUS_PIVOT = 11;
  localparam int STATUS_SATURATION = 12;

  // column buffer map
  localparam int COLUMN_COMPOSITE = 0;
  localparam int COLUMN_TAU = 160;
  localparam int COLUMN_SCRATCH_A = 176;
  localparam int COLUMN_MASS = 256;
  localparam int COLUMN_RECIPROCAL = 392;
  localparam int COLUMN_SCRATCH_B = 408;

  // inertia buffer map
  localparam int INERTIA_TAU = 160;

endpackage
