// =============================================================================
// beam_core.sv: geometry, sequencer, window, lanes and image banks
// =============================================================================

module beam_core
  import bayard_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ctl_valid,
  input  logic [18:0]      ctl_entry,
  output logic             ctl_pop,
  input  logic             eb_valid,
  input  logic [5:0]       eb_head_slot,
  output logic             eb_read,
  output logic [8:0]       eb_read_addr,
  input  logic [3:0][31:0] eb_read_data,
  output logic             eb_pop,
  input  logic             fe_flush,
  input  logic [9:0]       of_free,
  output logic             of_write,
  output logic [63:0]      of_data,
  input  logic [2:0]       desc_free,
  output logic             desc_write,
  output logic [32:0]      desc_data,
  input  logic             host_flush,
  output logic             busy
);

  // ---------------------------------------------------------------------------
  // Elaboration checks
  // ---------------------------------------------------------------------------
  // Each stops elaboration by naming a module that does not exist.
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    lanes_must_be_4_or_8 u_stop ();
  end

  if (TX_DISTANCE_DELAY < ELEMENT_TERMS_DELAY) begin : g_distance_check
    tx_distance_delay_must_not_be_below_element_terms_delay u_stop ();
  end

  if (ELEMENT_TERMS_DELAY < 1 || ELEMENT_TERMS_DELAY + LANE_TAP_DELAY < 4) begin : g_delay_check
    lane_delays_too_short_for_the_round_timing u_stop ();
  end

  localparam int PAIRS     = LANES / 2;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int SIDE_BITS = 2 + 8 + 13;

  // ---------------------------------------------------------------------------
  // Geometry
  // ---------------------------------------------------------------------------
  logic               geo_load;
  logic               geo_first;
  logic               geo_last;
  logic [15:0]        geo_data;
  logic               geo_copy;
  logic               geo_error;
  logic               shadow_valid;
  logic               active_valid;
  logic signed [15:0] rx_pos [ELEMENTS];
  logic signed [15:0] tx_pos [TRANSMITTERS];
  logic signed [15:0] beam_sin [BEAMS];
  logic [7:0]         apod [TRANSMITTERS][ELEMENTS];
  logic [11:0]        start;
  logic [9:0]         count;
  logic [15:0]        phase_step;
  logic [4:0]         out_shift;

  geometry u_geometry (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load         (geo_load),
    .load_first   (geo_first),
    .load_last    (geo_last),
    .load_data    (geo_data),
    .abort        (fe_flush),
    .copy         (geo_copy),
    .shadow_valid (shadow_valid),
    .active_valid (active_valid),
    .load_error   (geo_error),
    .rx_pos       (rx_pos),
    .tx_pos       (tx_pos),
    .beam_sin     (beam_sin),
    .apod         (apod),
    .start        (start),
    .count        (count),
    .phase_step   (phase_step),
    .out_shift    (out_shift)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic        stage_write;
  logic [2:0]  stage_index;
  logic        stage_zero;
  logic        window_shift;
  logic [4:0]  select_element;
  logic [1:0]  transmitter;
  logic        issue_valid;
  logic        issue_first;
  logic        issue_last;
  logic [4:0]  issue_element;
  logic [12:0] issue_n;
  logic        lane_switch;
  logic [2:0]  lane_round;
  logic        tx_request;
  logic [12:0] tx_request_n;
  logic [4:0]  tx_request_beam;
  logic [LANE_BITS-1:0] tx_request_lane;
  logic        tx_result;
  logic        sum_valid;
  logic        sum_clipped;
  logic        sum_accept;
  logic [2:0]  sum_round;
  logic [8:0]  sum_cell;
  logic        bank_read;
  logic        bank_emit;
  logic        banks_active;
  logic        emission_active;
  logic        word_valid;
  logic        word_discard;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_valid       (ctl_valid),
    .ctl_entry       (ctl_entry),
    .ctl_pop         (ctl_pop),
    .eb_valid        (eb_valid),
    .eb_head_slot    (eb_head_slot),
    .eb_ping         (eb_read_data[0][25:24]),
    .eb_read         (eb_read),
    .eb_read_addr    (eb_read_addr),
    .eb_pop          (eb_pop),
    .fe_flush        (fe_flush),
    .host_flush      (host_flush),
    .geo_load        (geo_load),
    .geo_first       (geo_first),
    .geo_last        (geo_last),
    .geo_data        (geo_data),
    .geo_copy        (geo_copy),
    .geo_error       (geo_error),
    .shadow_valid    (shadow_valid),
    .active_valid    (active_valid),
    .start           (start),
    .count           (count),
    .stage_write     (stage_write),
    .stage_index     (stage_index),
    .stage_zero      (stage_zero),
    .window_shift    (window_shift),
    .select_element  (select_element),
    .transmitter     (transmitter),
    .issue_valid     (issue_valid),
    .issue_first     (issue_first),
    .issue_last      (issue_last),
    .issue_element   (issue_element),
    .issue_n         (issue_n),
    .lane_switch     (lane_switch),
    .lane_round      (lane_round),
    .tx_request      (tx_request),
    .tx_request_n    (tx_request_n),
    .tx_request_beam (tx_request_beam),
    .tx_request_lane (tx_request_lane),
    .tx_result       (tx_result),
    .sum_valid       (sum_valid),
    .sum_clipped     (sum_clipped),
    .sum_accept      (sum_accept),
    .sum_round       (sum_round),
    .sum_cell        (sum_cell),
    .bank_read       (bank_read),
    .bank_emit       (bank_emit),
    .banks_active    (banks_active),
    .emission_active (emission_active),
    .word_valid      (word_valid),
    .word_written    (of_write),
    .word_discard    (word_discard),
    .of_free         (of_free),
    .desc_free       (desc_free),
    .desc_write      (desc_write),
    .desc_data       (desc_data),
    .busy            (busy)
  );

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  logic [191:0] taps;

  window u_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .stage_write    (stage_write),
    .stage_index    (stage_index),
    .stage_zero     (stage_zero),
    .stage_data     (eb_read_data),
    .shift          (window_shift),
    .select_element (select_element),
    .taps           (taps)
  );

  // ---------------------------------------------------------------------------
  // Element terms
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        first;
    logic        last;
    logic [7:0]  apod;
    logic [12:0] n;
  } element_side_t;

  element_side_t       issue_side;
  element_side_t       job_side;
  logic                job_valid;
  logic [32:0]         a_term;
  logic signed [31:0]  b_term;

  assign issue_side.first = issue_first;
  assign issue_side.last  = issue_last;
  assign issue_side.apod  = apod[transmitter][issue_element];
  assign issue_side.n     = issue_n;

  element_terms #(
    .SIDE_BITS (SIDE_BITS)
  ) u_element_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (issue_valid),
    .n         (issue_n),
    .rx_pos    (rx_pos[issue_element]),
    .side_in   (issue_side),
    .valid_out (job_valid),
    .a_term    (a_term),
    .b_term    (b_term),
    .side_out  (job_side)
  );

  // ---------------------------------------------------------------------------
  // Transmit distances
  // ---------------------------------------------------------------------------
  logic [16:0] distance;
  logic [LANE_BITS-1:0] distance_lane;
  logic [16:0] next_tx_dist [LANES];
  logic [16:0] lane_tx_dist [LANES];
  logic signed [15:0] lane_beam_sin [LANES];

  tx_distance #(
    .SIDE_BITS (LANE_BITS)
  ) u_tx_distance (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (tx_request),
    .n         (tx_request_n),
    .position  (tx_pos[transmitter]),
    .beam_sin  (beam_sin[tx_request_beam]),
    .side_in   (tx_request_lane),
    .valid_out (tx_result),
    .distance  (distance),
    .side_out  (distance_lane)
  );

  // The next round's distances wait here until the round's first element
  // enters the lanes, then all lanes switch together.
  for (genvar i = 0; i < LANES; i++) begin : g_distance
    gated_register #(
      .WIDTH (17)
    ) u_next (
      .clk         (clk),
      .enable      (tx_result && distance_lane == LANE_BITS'(i)),
      .test_enable (scan_en),
      .d           (distance),
      .q           (next_tx_dist[i])
    );

    gated_register #(
      .WIDTH (33)
    ) u_lane_terms (
      .clk         (clk),
      .enable      (lane_switch),
      .test_enable (scan_en),
      .d           ({next_tx_dist[i], beam_sin[5'(32'(lane_round) * LANES + i)]}),
      .q           ({lane_tx_dist[i], lane_beam_sin[i]})
    );
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic               lane_sum_valid [LANES];
  logic signed [15:0] lane_sum_i [LANES];
  logic signed [15:0] lane_sum_q [LANES];
  logic               lane_sum_clipped [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    beam_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .job_valid   (job_valid),
      .job_first   (job_side.first),
      .job_last    (job_side.last),
      .a_term      (a_term),
      .b_term      (b_term),
      .n_q         ({job_side.n, 4'b0000}),
      .beam_sin    (lane_beam_sin[i]),
      .tx_dist     (lane_tx_dist[i]),
      .phase_step  (phase_step),
      .apod        (job_side.apod),
      .out_shift   (out_shift),
      .taps        (taps),
      .sum_valid   (lane_sum_valid[i]),
      .sum_i       (lane_sum_i[i]),
      .sum_q       (lane_sum_q[i]),
      .sum_clipped (lane_sum_clipped[i])
    );
  end

  always_comb begin
    sum_clipped = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      sum_clipped = sum_clipped || lane_sum_clipped[i];
    end
  end

  assign sum_valid = lane_sum_valid[0];

  // ---------------------------------------------------------------------------
  // Bank routing
  // ---------------------------------------------------------------------------
  // Lanes 2 m and 2 m + 1 of round j hold beams b and b + 1, b = j LANES + 2 m.
  // Their pair goes to bank b[2:1] at address {b[4:3], cell}.
  logic        bank_update [4];
  logic [10:0] bank_address [4];
  logic [63:0] bank_pair [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_update[k]  = 1'b0;
      bank_address[k] = {2'b00, sum_cell};
      bank_pair[k]    = '0;
    end
    for (int m = 0; m < PAIRS; m++) begin
      logic [4:0] beam;
      beam = 5'(32'(sum_round) * LANES + 2 * m);
      bank_update[beam[2:1]]  = sum_valid && sum_accept;
      bank_address[beam[2:1]] = {beam[4:3], sum_cell};
      bank_pair[beam[2:1]]    = {lane_sum_q[2*m+1], lane_sum_i[2*m+1], lane_sum_q[2*m], lane_sum_i[2*m]};
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [63:0] bank_result [4];
  logic [63:0] bank_result_next [4];
  logic [3:0]  bank_emit_next;
  logic [3:0]  bank_emit_ready;
  logic [3:0]  bank_active;

  accum_bank u_bank_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .update      (bank_update[0]),
    .read        (bank_read),
    .emit        (bank_emit),
    .address     (bank_address[0]),
    .pair        (bank_pair[0]),
    .result      (bank_result[0]),
    .result_next (bank_result_next[0]),
    .emit_next   (bank_emit_next[0]),
    .emit_ready  (bank_emit_ready[0]),
    .active      (bank_active[0])
  );

  accum_bank u_bank_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .update      (bank_update[1]),
    .read        (bank_read),
    .emit        (bank_emit),
    .address     (bank_address[1]),
    .pair        (bank_pair[1]),
    .result      (bank_result[1]),
    .result_next (bank_result_next[1]),
    .emit_next   (bank_emit_next[1]),
    .emit_ready  (bank_emit_ready[1]),
    .active      (bank_active[1])
  );

  accum_bank u_bank_2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .update      (bank_update[2]),
    .read        (bank_read),
    .emit        (bank_emit),
    .address     (bank_address[2]),
    .pair        (bank_pair[2]),
    .result      (bank_result[2]),
    .result_next (bank_result_next[2]),
    .emit_next   (bank_emit_next[2]),
    .emit_ready  (bank_emit_ready[2]),
    .active      (bank_active[2])
  );

  accum_bank u_bank_3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .update      (bank_update[3]),
    .read        (bank_read),
    .emit        (bank_emit),
    .address     (bank_address[3]),
    .pair        (bank_pair[3]),
    .result      (bank_result[3]),
    .result_next (bank_result_next[3]),
    .emit_next   (bank_emit_next[3]),
    .emit_ready  (bank_emit_ready[3]),
    .active      (bank_active[3])
  );

  assign banks_active = |bank_active;

  // ---------------------------------------------------------------------------
  // Emission
  // ---------------------------------------------------------------------------
  emission u_emission (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en        (scan_en),
    .discard         (word_discard),
    .first_word_next (bank_result_next[0]),
    .first_emit_next (bank_emit_next[0]),
    .bank_word       (bank_result[1:3]),
    .bank_emit       (bank_emit_ready[3:1]),
    .of_write        (of_write),
    .of_data         (of_data),
    .word_valid      (word_valid),
    .active          (emission_active)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  for (genvar i = 1; i < LANES; i++) begin : g_lockstep_check
    assert property (@(posedge clk) disable iff (!rst_n) lane_sum_valid[i] == lane_sum_valid[0])
      else $error("lanes out of lockstep");
  end

endmodule
