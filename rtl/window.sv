// =============================================================================
// window.sv: eight-tap sample window, staging frame and element select
// =============================================================================

module window
  import bayard_pkg::*;
(
  input  logic         clk,
  input  logic         stage_write,
  input  logic [2:0]   stage_index,
  input  logic         stage_zero,
  input  logic [127:0] stage_data,
  input  logic         shift,
  input  logic [4:0]   select_element,
  output logic [191:0] taps
);

  localparam int SAMPLE_PAIR = 2 * SAMPLE_BITS;
  localparam int GROUPS      = 4;
  localparam int GROUP_SIZE  = ELEMENTS / GROUPS;

  typedef logic [SAMPLE_PAIR-1:0] sample_t;
  typedef logic [TAPS*SAMPLE_PAIR-1:0] row_t;

  // ---------------------------------------------------------------------------
  // Staging frame
  // ---------------------------------------------------------------------------
  // Read k of the element buffer returns element 8 m + k from macro m.
  sample_t staging [ELEMENTS];

  always_ff @(posedge clk) begin
    if (stage_write) begin
      for (int m = 0; m < GROUPS; m++) begin
        staging[GROUP_SIZE*m + int'(stage_index)] <= stage_zero ? '0 : stage_data[32*m +: SAMPLE_PAIR];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Tap j of an element holds frame r + j of cell r. A shift moves every tap
  // down by one frame and takes the staging frame into tap 7.
  row_t window_row [ELEMENTS];

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        window_row[e] <= {staging[e], window_row[e][TAPS*SAMPLE_PAIR-1:SAMPLE_PAIR]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element select, two registered stages
  // ---------------------------------------------------------------------------
  row_t       group_row [GROUPS];
  logic [1:0] group_select;

  always_ff @(posedge clk) begin
    for (int m = 0; m < GROUPS; m++) begin
      group_row[m] <= window_row[GROUP_SIZE*m + int'(select_element[2:0])];
    end
    group_select <= select_element[4:3];
  end

  always_ff @(posedge clk) begin
    taps <= group_row[group_select];
  end

endmodule
