// =============================================================================
// geometry.sv: shadow and active geometry tables
// =============================================================================

module geometry
  import bayard_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               load_first,
  input  logic               load_last,
  input  logic [15:0]        load_data,
  input  logic               abort,
  input  logic               copy,
  output logic               shadow_valid,
  output logic               active_valid,
  output logic               load_error,
  output logic signed [15:0] rx_pos [ELEMENTS],
  output logic signed [15:0] tx_pos [TRANSMITTERS],
  output logic signed [15:0] beam_sin [BEAMS],
  output logic [7:0]         apod [TRANSMITTERS][ELEMENTS],
  output logic [11:0]        start,
  output logic [9:0]         count,
  output logic [15:0]        phase_step,
  output logic [4:0]         out_shift
);

  // ---------------------------------------------------------------------------
  // Loader
  // ---------------------------------------------------------------------------
  logic       loading;
  logic [7:0] beat_count;
  logic [7:0] beat_index;
  logic       beat_write;
  logic       packet_good;

  assign beat_index  = load_first ? 8'd0 : beat_count;
  assign beat_write  = load && (load_first || loading) && beat_index < 8'(GEO_PAYLOAD);

  logic [9:0] shadow_count;

  assign packet_good = !load_first
                    && beat_count == 8'(GEO_PAYLOAD - 1)
                    && shadow_count != 10'd0
                    && shadow_count <= 10'(MAX_CELLS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading      <= 1'b0;
      beat_count   <= '0;
      shadow_valid <= 1'b0;
      active_valid <= 1'b0;
      load_error   <= 1'b0;
    end else begin
      load_error <= 1'b0;

      if (copy && shadow_valid) begin
        active_valid <= 1'b1;
        shadow_valid <= 1'b0;
      end

      if (abort) begin
        loading <= 1'b0;
        if (loading) begin
          load_error <= 1'b1;
        end
      end else if (load && load_first) begin
        loading      <= !load_last;
        beat_count   <= 8'd1;
        shadow_valid <= 1'b0;
        if (loading || load_last) begin
          load_error <= 1'b1;
        end
      end else if (load && loading) begin
        if (beat_count != 8'hff) begin
          beat_count <= beat_count + 8'd1;
        end
        if (load_last) begin
          loading <= 1'b0;
          if (packet_good) begin
            shadow_valid <= 1'b1;
          end else begin
            load_error <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow tables
  // ---------------------------------------------------------------------------
  // Each entry loads through clock gates enabled by its own beat. The five
  // bits of the output shift are too few for a gate and keep a hold
  // multiplexer.
  logic signed [15:0] shadow_rx_pos [ELEMENTS];
  logic signed [15:0] shadow_tx_pos [TRANSMITTERS];
  logic signed [15:0] shadow_beam_sin [BEAMS];
  logic [7:0]         shadow_apod [TRANSMITTERS][ELEMENTS];
  logic [11:0]        shadow_start;
  logic [15:0]        shadow_phase_step;
  logic [4:0]         shadow_out_shift;

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_rx
    gated_register #(
      .WIDTH (16)
    ) u_shadow (
      .clk         (clk),
      .enable      (beat_write && beat_index == 8'(GEO_RX_POS + e)),
      .test_enable (scan_en),
      .d           (load_data),
      .q           (shadow_rx_pos[e])
    );
  end

  for (genvar t = 0; t < TRANSMITTERS; t++) begin : g_tx
    gated_register #(
      .WIDTH (16)
    ) u_shadow (
      .clk         (clk),
      .enable      (beat_write && beat_index == 8'(GEO_TX_POS + t)),
      .test_enable (scan_en),
      .d           (load_data),
      .q           (shadow_tx_pos[t])
    );
  end

  for (genvar b = 0; b < BEAMS; b++) begin : g_sin
    gated_register #(
      .WIDTH (16)
    ) u_shadow (
      .clk         (clk),
      .enable      (beat_write && beat_index == 8'(GEO_BEAM_SIN + b)),
      .test_enable (scan_en),
      .d           (load_data),
      .q           (shadow_beam_sin[b])
    );
  end

  for (genvar t = 0; t < TRANSMITTERS; t++) begin : g_apod_tx
    for (genvar e = 0; e < ELEMENTS; e++) begin : g_apod
      gated_register #(
        .WIDTH (8)
      ) u_shadow (
        .clk         (clk),
        .enable      (beat_write && beat_index == 8'(GEO_APOD + ELEMENTS * t + e)),
        .test_enable (scan_en),
        .d           (load_data[7:0]),
        .q           (shadow_apod[t][e])
      );
    end
  end

  gated_register #(
    .WIDTH (12)
  ) u_shadow_start (
    .clk         (clk),
    .enable      (beat_write && beat_index == 8'(GEO_START)),
    .test_enable (scan_en),
    .d           (load_data[11:0]),
    .q           (shadow_start)
  );

  gated_register #(
    .WIDTH (10)
  ) u_shadow_count (
    .clk         (clk),
    .enable      (beat_write && beat_index == 8'(GEO_COUNT)),
    .test_enable (scan_en),
    .d           (load_data[9:0]),
    .q           (shadow_count)
  );

  gated_register #(
    .WIDTH (16)
  ) u_shadow_phase_step (
    .clk         (clk),
    .enable      (beat_write && beat_index == 8'(GEO_PHASE_STEP)),
    .test_enable (scan_en),
    .d           (load_data),
    .q           (shadow_phase_step)
  );

  always_ff @(posedge clk) begin
    if (beat_write && beat_index == 8'(GEO_OUT_SHIFT)) begin
      shadow_out_shift <= load_data[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Active tables
  // ---------------------------------------------------------------------------
  // A copy loads every entry at once, through one gate whose copies the layout
  // places next to each entry.
  logic copy_enable;
  logic copy_clk;

  assign copy_enable = copy && shadow_valid;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_enable),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    rx_pos     <= shadow_rx_pos;
    tx_pos     <= shadow_tx_pos;
    beam_sin   <= shadow_beam_sin;
    apod       <= shadow_apod;
    start      <= shadow_start;
    count      <= shadow_count;
    phase_step <= shadow_phase_step;
  end

  always_ff @(posedge clk) begin
    if (copy_enable) begin
      out_shift <= shadow_out_shift;
    end
  end

endmodule
