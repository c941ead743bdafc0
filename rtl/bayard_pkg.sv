// =============================================================================
// bayard_pkg.sv: shared constants and formats of Bayard-BF
// =============================================================================

package bayard_pkg;

  // ---------------------------------------------------------------------------
  // Array and image sizes
  // ---------------------------------------------------------------------------
  localparam int ELEMENTS     = 32;
  localparam int TRANSMITTERS = 4;
  localparam int BEAMS        = 32;
  localparam int TAPS         = 8;
  localparam int MAX_CELLS    = 512;
  localparam int SAMPLE_BITS  = 12;
  localparam int PIXEL_BITS   = 16;

  // ---------------------------------------------------------------------------
  // West stream packet type codes (first beat of every packet)
  // ---------------------------------------------------------------------------
  localparam logic [15:0] TYPE_NULL     = 16'h0000;
  localparam logic [15:0] TYPE_HEADER   = 16'hB001;
  localparam logic [15:0] TYPE_GEOMETRY = 16'hB002;
  localparam logic [15:0] TYPE_FRAME    = 16'hB003;

  localparam int HEADER_BEATS   = 3;
  localparam int GEOMETRY_BEATS = 201;
  localparam int FRAME_BEATS    = 65;

  // Geometry payload offsets, counted from the first beat after the type code
  localparam int GEO_RX_POS     = 0;
  localparam int GEO_TX_POS     = 32;
  localparam int GEO_BEAM_SIN   = 36;
  localparam int GEO_APOD       = 68;
  localparam int GEO_START      = 196;
  localparam int GEO_COUNT      = 197;
  localparam int GEO_PHASE_STEP = 198;
  localparam int GEO_OUT_SHIFT  = 199;
  localparam int GEO_PAYLOAD    = 200;

  // ---------------------------------------------------------------------------
  // Control FIFO entry, fe_clk to core_clk
  // ---------------------------------------------------------------------------
  // Header: two entries, the first {ping[1:0] at 9:8, tx[1:0] at 1:0}, the
  // second the frame number. A header entry with both marks is a drop notice.
  localparam int CTL_BITS = 19;

  typedef struct packed {
    logic        is_header;
    logic        first;
    logic        last;
    logic [15:0] data;
  } control_entry_t;

  // ---------------------------------------------------------------------------
  // Element buffer word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [5:0]  spare;
    logic [1:0]  ping;
    logic [11:0] q;
    logic [11:0] i;
  } element_word_t;

  localparam int FRAME_SLOTS = 64;

  // ---------------------------------------------------------------------------
  // Output FIFO and frame descriptors, core_clk to host_clk
  // ---------------------------------------------------------------------------
  localparam int OUTPUT_DEPTH     = 512;
  localparam int DESCRIPTOR_DEPTH = 4;

  // Descriptor: {is_trailer, beat}. A header beat is {6'b0, W[9:0], frame[15:0]};
  // a trailer beat is {pixel_beats[15:0], 8'b0, flags[7:0]}.
  localparam int DESCRIPTOR_BITS = 33;

  localparam int FLAG_CUT          = 0;
  localparam int FLAG_PING_SHORT   = 1;
  localparam int FLAG_PING_LONG    = 2;
  localparam int FLAG_OUT_OF_ORDER = 3;
  localparam int FLAG_CLIPPED      = 4;
  localparam int FLAG_DROPPED      = 5;

  // ---------------------------------------------------------------------------
  // Beam lane timing
  // ---------------------------------------------------------------------------
  // Pipeline depths of the arithmetic units. A job's taps enter a lane
  // LANE_TAP_DELAY cycles after its operands, and its sum leaves
  // LANE_SUM_DELAY cycles after the last element's operands.
  localparam int ELEMENT_TERMS_DELAY = 2;
  localparam int TX_DISTANCE_DELAY   = 11;
  localparam int LANE_TAP_DELAY      = 10;
  localparam int LANE_SUM_DELAY      = 15;

endpackage
