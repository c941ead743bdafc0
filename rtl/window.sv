// =============================================================================
// window.sv: eight-tap sample window, staging frame and element select
// =============================================================================

module window
  import bayard_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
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
  // Read k of the element buffer returns element 8 m + k from macro m. Each
  // element loads through its own clock gate, once per range cell.
  sample_t staging [ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_stage
    localparam int MACRO = e / GROUP_SIZE;
    localparam int READ  = e % GROUP_SIZE;

    logic    stage_enable;
    sample_t stage_next;

    assign stage_enable = stage_write && stage_index == 3'(READ);
    assign stage_next   = stage_zero ? '0 : stage_data[32*MACRO +: SAMPLE_PAIR];

    gated_register #(
      .WIDTH (SAMPLE_PAIR)
    ) u_stage (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .d           (stage_next),
      .q           (staging[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Tap j of an element holds frame r + j of cell r. A shift moves every tap
  // down by one frame and takes the staging frame into tap 7. One bit of one
  // tap in the eight elements of a select group feeds one select multiplexer,
  // so those eight flops are placed together and share the gate's copies.
  row_t window_row [ELEMENTS];
  logic shift_clk;

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  for (genvar m = 0; m < GROUPS; m++) begin : g_group
    for (genvar j = 0; j < TAPS; j++) begin : g_tap
      for (genvar b = 0; b < SAMPLE_PAIR; b++) begin : g_bit
        logic [GROUP_SIZE-1:0] next_bits;
        logic [GROUP_SIZE-1:0] tap_bits;

        for (genvar k = 0; k < GROUP_SIZE; k++) begin : g_element
          if (j == TAPS - 1) begin : g_last
            assign next_bits[k] = staging[GROUP_SIZE*m + k][b];
          end else begin : g_inner
            assign next_bits[k] = window_row[GROUP_SIZE*m + k][SAMPLE_PAIR*(j+1) + b];
          end
          assign window_row[GROUP_SIZE*m + k][SAMPLE_PAIR*j + b] = tap_bits[k];
        end

        always_ff @(posedge shift_clk) begin
          tap_bits <= next_bits;
        end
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
