// Oboe-GMP shared constants
package oboe_pkg;

  // characters: {control flag, byte}
  localparam logic [8:0] CHAR_ERROR = 9'h100;
  localparam logic [8:0] CHAR_START = 9'h1FB;
  localparam logic [8:0] CHAR_TERMINATE = 9'h1FD;
  localparam logic [8:0] CHAR_SFD = 9'h0D5;

  // raw code groups, bit 0 first in time
  localparam logic [9:0] CODE_SFD = 10'h195;
  localparam logic [9:0] CODE_PREAMBLE = 10'h295;

  // mapping-buffer word
  localparam int TAG_SOF = 18;
  localparam int TAG_EOF = 19;
  localparam int TAG_CKSUM = 20;
  localparam int TAG_CF = 21;
  localparam int TAG_V6TRAIL = 22;
  localparam int TAG_INDEX_LSB = 23;
  localparam int TAG_BADFCS = 28;

  // mapping buffer
  localparam int BUFFER_SET_POINT = 256;
  localparam int BUFFER_MIN_FRAME_WORDS = 32;

  // ODU0 frame
  localparam int ODU_ROW_WORDS = 1912;
  localparam int ODU_VALID_PER = 486;
  localparam int ODU_CYCLE_PER = 625;
  localparam int OPU_PAYLOAD_BYTES = 15232;

  // GMP
  localparam int CM_NOMINAL = 14407;
  localparam int CM_MIN = 14390;
  localparam int CM_MAX = 14424;

  // ToD: one core cycle in 2^-16 ns
  localparam logic [63:0] TOD_CYCLE = 64'd655360;

  // calendar lead from odu_framer to the east output register, in core cycles
  localparam int CAL_LEAD = 32;

endpackage
