// =============================================================================
// beam_lane.sv: one beam lane of the delay-and-sum datapath
// =============================================================================

module beam_lane
  import bayard_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          job_valid,
  input  logic                          job_first,
  input  logic                          job_last,
  input  logic [32:0]                   a_term,
  input  logic signed [31:0]            b_term,
  input  logic [16:0]                   n_q,
  input  logic signed [15:0]            beam_sin,
  input  logic [16:0]                   tx_dist,
  input  logic [15:0]                   phase_step,
  input  logic [7:0]                    apod,
  input  logic [4:0]                    out_shift,
  input  logic [TAPS*2*SAMPLE_BITS-1:0] taps,
  output logic                          sum_valid,
  output logic signed [PIXEL_BITS-1:0]  sum_i,
  output logic signed [PIXEL_BITS-1:0]  sum_q,
  output logic                          sum_clipped
);

  // phase_step and out_shift are read at the stage that uses them instead of
  // being carried with the element. The active table changes only while the
  // lanes are empty, so this saves their pipeline registers.

  localparam int ACC_BITS = 32;

  // Only the job marks are reset
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } entry_control_t;

  typedef struct packed {
    logic first;
    logic last;
  } element_control_t;

  typedef struct packed {
    logic       clipped;
    logic [7:0] weight;
  } element_data_t;

  // ---------------------------------------------------------------------------
  // Receive distance
  // ---------------------------------------------------------------------------
  entry_control_t entry_control;
  entry_control_t distance_control;
  logic [7:0]     distance_apod;
  logic [16:0]    receive_dist;

  assign entry_control.valid = job_valid;
  assign entry_control.first = job_valid && job_first;
  assign entry_control.last  = job_valid && job_last;

  distance_pipe #(
    .CONTROL_BITS ($bits(entry_control_t)),
    .SIDE_BITS    (8)
  ) u_distance (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_term      (a_term),
    .b_term      (b_term),
    .beam_sin    (beam_sin),
    .control_in  (entry_control),
    .side_in     (apod),
    .distance    (receive_dist),
    .control_out (distance_control),
    .side_out    (distance_apod)
  );

  // ---------------------------------------------------------------------------
  // Tap position
  // ---------------------------------------------------------------------------
  // tx_dist - n_q + 48 is constant over a job. It is captured at job_first and
  // handed to a second register when element 0 reaches this stage, which
  // works because the distance pipeline is shorter than a job.
  logic signed [18:0] offset_entry_q;
  logic signed [18:0] offset_hold_q;
  logic signed [18:0] offset;
  logic signed [19:0] position;
  logic               in_window;

  gated_register #(
    .WIDTH (19)
  ) u_offset_entry (
    .clk         (clk),
    .enable      (job_valid && job_first),
    .test_enable (scan_en),
    .d           ($signed({2'b00, tx_dist}) - $signed({2'b00, n_q}) + 19'sd48),
    .q           (offset_entry_q)
  );

  assign offset    = distance_control.first ? offset_entry_q : offset_hold_q;
  assign position  = $signed({3'b000, receive_dist}) + offset;
  assign in_window = (position[19:7] == '0) && (position[6:4] != 3'd7);

  logic [6:0]       position_q;
  element_control_t position_control_q;
  element_data_t    position_data_q;

  always_ff @(posedge clk) begin
    offset_hold_q           <= offset;
    position_q              <= position[6:0];
    position_data_q.clipped <= distance_control.valid && !in_window;
    position_data_q.weight  <= (distance_control.valid && in_window) ? distance_apod : 8'd0;
  end

  // ---------------------------------------------------------------------------
  // Interpolation and carrier phase
  // ---------------------------------------------------------------------------
  logic [2:0]         tap_index;
  logic [2:0]         tap_next;
  logic [3:0]         fraction;
  logic signed [11:0] i_early;
  logic signed [11:0] i_late;
  logic signed [11:0] q_early;
  logic signed [11:0] q_late;
  logic signed [5:0]  weight_early;
  logic signed [5:0]  weight_late;
  logic signed [7:0]  delay;
  logic signed [24:0] phase_product;

  // Tap k+1 wraps at k = 7, where the element is clipped anyway
  assign tap_index     = position_q[6:4];
  assign tap_next      = tap_index + 3'd1;
  assign fraction      = position_q[3:0];
  assign i_early       = taps[24*tap_index +: 12];
  assign i_late        = taps[24*tap_next +: 12];
  assign q_early       = taps[24*tap_index + 12 +: 12];
  assign q_late        = taps[24*tap_next + 12 +: 12];
  assign weight_early  = 6'sd16 - $signed({2'b00, fraction});
  assign weight_late   = $signed({2'b00, fraction});

  // Only tau in -48 to 63 reaches the sum, and only product bits 19:10 matter
  assign delay         = $signed({1'b0, position_q}) - 8'sd48;
  assign phase_product = delay * $signed({1'b0, phase_step});

  logic signed [15:0] interpolated_i_q;
  logic signed [15:0] interpolated_q_q;
  logic [9:0]         phase_q;
  element_control_t   phase_control_q;
  element_data_t      phase_data_q;

  always_ff @(posedge clk) begin
    interpolated_i_q <= 16'(weight_early * i_early + weight_late * i_late);
    interpolated_q_q <= 16'(weight_early * q_early + weight_late * q_late);
    phase_q          <= phase_product[19:10];
    phase_data_q     <= position_data_q;
  end

  // ---------------------------------------------------------------------------
  // Phase table
  // ---------------------------------------------------------------------------
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  sine_table u_sine_table (
    .phase  (phase_q),
    .cosine (cosine),
    .sine   (sine)
  );

  logic signed [11:0] cosine_q;
  logic signed [11:0] sine_q;
  logic signed [15:0] table_i_q;
  logic signed [15:0] table_q_q;
  element_control_t   table_control_q;
  element_data_t      table_data_q;

  always_ff @(posedge clk) begin
    cosine_q     <= cosine;
    sine_q       <= sine;
    table_i_q    <= interpolated_i_q;
    table_q_q    <= interpolated_q_q;
    table_data_q <= phase_data_q;
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  logic signed [27:0] rotated_i;
  logic signed [27:0] rotated_q;

  assign rotated_i = table_i_q * cosine_q - table_q_q * sine_q;
  assign rotated_q = table_i_q * sine_q + table_q_q * cosine_q;

  logic signed [16:0] rotated_i_q;
  logic signed [16:0] rotated_q_q;
  element_control_t   rotated_control_q;
  element_data_t      rotated_data_q;

  always_ff @(posedge clk) begin
    rotated_i_q    <= rotated_i[27:11];
    rotated_q_q    <= rotated_q[27:11];
    rotated_data_q <= table_data_q;
  end

  // ---------------------------------------------------------------------------
  // Job marks
  // ---------------------------------------------------------------------------
  logic finished_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_control_q <= '0;
      phase_control_q    <= '0;
      table_control_q    <= '0;
      rotated_control_q  <= '0;
      finished_q         <= 1'b0;
      sum_valid          <= 1'b0;
    end else begin
      position_control_q.first <= distance_control.first;
      position_control_q.last  <= distance_control.last;
      phase_control_q          <= position_control_q;
      table_control_q          <= phase_control_q;
      rotated_control_q        <= table_control_q;
      finished_q               <= rotated_control_q.last;
      sum_valid                <= finished_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Apodization and accumulation
  // ---------------------------------------------------------------------------
  // Clipped and idle elements carry a zero weight, so the sum needs no enable.
  logic signed [8:0]          weight;
  logic signed [24:0]         contribution_i;
  logic signed [24:0]         contribution_q;
  logic signed [ACC_BITS-1:0] sum_i_q;
  logic signed [ACC_BITS-1:0] sum_q_q;
  logic                       clipped_q;

  assign weight         = $signed({1'b0, rotated_data_q.weight});
  assign contribution_i = rotated_i_q * weight;
  assign contribution_q = rotated_q_q * weight;

  always_ff @(posedge clk) begin
    if (rotated_control_q.first) begin
      sum_i_q   <= ACC_BITS'(contribution_i);
      sum_q_q   <= ACC_BITS'(contribution_q);
      clipped_q <= rotated_data_q.clipped;
    end else begin
      sum_i_q   <= sum_i_q + ACC_BITS'(contribution_i);
      sum_q_q   <= sum_q_q + ACC_BITS'(contribution_q);
      clipped_q <= clipped_q || rotated_data_q.clipped;
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding, scaling and saturation
  // ---------------------------------------------------------------------------
  // (2 acc >>> out_shift) + 1, halved, rounds half up for every shift and
  // gives acc itself at a shift of 0.
  logic signed [ACC_BITS:0] scaled_i;
  logic signed [ACC_BITS:0] scaled_q;
  logic signed [ACC_BITS:0] rounded_i;
  logic signed [ACC_BITS:0] rounded_q;

  assign scaled_i  = $signed({sum_i_q, 1'b0}) >>> out_shift;
  assign scaled_q  = $signed({sum_q_q, 1'b0}) >>> out_shift;
  assign rounded_i = (scaled_i + 1) >>> 1;
  assign rounded_q = (scaled_q + 1) >>> 1;

  function automatic logic signed [15:0] saturate(input logic signed [ACC_BITS:0] value);
    if (value > 32767) begin
      return 16'sh7FFF;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  gated_register #(
    .WIDTH (33)
  ) u_sum (
    .clk         (clk),
    .enable      (finished_q),
    .test_enable (scan_en),
    .d           ({saturate(rounded_i), saturate(rounded_q), clipped_q}),
    .q           ({sum_i, sum_q, sum_clipped})
  );

endmodule
