// Crochet-RSQ constants

package rsq_pkg;

  // buffer geometry
  localparam int LANES = 8;
  localparam int PAGES = 256;
  localparam int PAGE_WORDS = 8;
  localparam int PAGE_BYTES = 32;
  localparam int MAX_FRAME_PAGES = 48;

  // accepted PDU lengths in bytes, CRC-32 included
  localparam int PDU_MIN_BYTES = 18;
  localparam int PDU_MAX_BYTES = 1522;

  // admitted frames outside the resequencer's windows
  localparam int QUEUE_DEPTH = 32;

  // every frame that the free pages can hold
  localparam int RELEASE_QUEUE_DEPTH = PAGES - LANES;

  // resequencing window
  localparam int WINDOW_SLOTS = 32;

  // skew timer ticks of 100 us at 85.77 and 111.232 MHz
  localparam int TICK_CYCLES = 8577;
  localparam int TICK_LONG_CYCLES = 11123;
  localparam logic [13:0] TICK_LONG_START = 14'(16384 + TICK_CYCLES - TICK_LONG_CYCLES);

  // MAC header
  localparam logic [1:0] FC_TYPE_PACKET = 2'b00;
  localparam logic [3:0] EH_TYPE_DS_SERVICE = 4'd9;

  // link word fields
  localparam int LINK_NEXT_LSB = 0;
  localparam int LINK_LAST_BIT = 8;
  localparam int LINK_BYTES_LSB = 9;
  localparam int LINK_PRIORITY_LSB = 15;

  // A head page's link word carries the frame's DSID, bits 13:0 in 31:18 and bits 19:14 in the
  // bytes field of a page that is not the last, or in the next field of one that is.
  localparam int LINK_DSID_LOW_LSB = 18;
  localparam int LINK_DSID_LAST_LSB = 0;

endpackage
