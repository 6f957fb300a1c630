package mfu_pkg;

  localparam int LANES = 6;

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

  // constants in the operand formats
  localparam logic [23:0] ONE14 = 24'h004000;
  localparam logic [23:0] ONE18 = 24'h040000;
  localparam logic [23:0] ONE22 = 24'h400000;

  // lane operation streams
  localparam int STREAMS = 3;
  localparam int STREAM_COMPOSITE = 0;
  localparam int STREAM_COLUMN = 1;
  localparam int STREAM_B = 2;

  // lane groups of the stage A streams; stage B keeps the top lanes
  localparam int COMPOSITE_LANES = 3;
  localparam int B_LANES = LANES >= 8 ? 3 : 2;
  localparam int COLUMN_FIRST = COMPOSITE_LANES;
  localparam int COLUMN_WIDTH = LANES - COMPOSITE_LANES - B_LANES;

  // stage A scratch words
  localparam int SCRATCH_U = 176;
  localparam int SCRATCH_W = 179;

  // accumulations in flight per lane, and operand file words per stage
  localparam int LANE_CREDITS = 4;
  localparam int FILE_WORDS = 8;
  localparam int MAX_SHIFT = 16;

  typedef enum logic [1:0] {
    COMMAND_TERM = 2'd0,
    COMMAND_BASE = 2'd1,
    COMMAND_READ = 2'd2,
    COMMAND_WRITE = 2'd3
  } command_kind_t;

  typedef enum logic [2:0] {
    SOURCE_IMMEDIATE = 3'd0,
    SOURCE_FILE = 3'd1,
    SOURCE_TRANSFORM = 3'd2,
    SOURCE_INERTIA = 3'd3,
    SOURCE_COLUMN = 3'd4,
    SOURCE_ONE14 = 3'd5,
    SOURCE_ONE18 = 3'd6,
    SOURCE_ONE22 = 3'd7
  } source_t;

  typedef struct packed {
    command_kind_t kind;
    logic [LANES-1:0] lanes;
    logic clear;
    logic last;
    logic subtract;
    source_t a_source;
    logic [8:0] a_address;
    source_t b_source;
    logic [8:0] b_address;
    logic [31:0] immediate;
    logic [4:0] shift;
    logic write_word;
    logic write_file;
    logic [2:0] write_slot;
    logic relative;
    logic [8:0] write_address;
  } lane_command_t;

  // the part of a command that travels down the fetch to the lanes
  typedef struct packed {
    logic term;
    logic [LANES-1:0] lanes;
    logic clear;
    logic last;
    logic subtract;
    logic b_file;
    logic [2:0] b_slot;
    logic [4:0] shift;
    logic write_word;
    logic write_file;
    logic [2:0] write_slot;
    logic relative;
    logic [8:0] write_address;
  } lane_step_t;

endpackage
