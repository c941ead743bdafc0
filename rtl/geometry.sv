// =============================================================================
// geometry.sv: shadow and active geometry tables
// =============================================================================

module geometry
  import bayard_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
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
  logic signed [15:0] shadow_rx_pos [ELEMENTS];
  logic signed [15:0] shadow_tx_pos [TRANSMITTERS];
  logic signed [15:0] shadow_beam_sin [BEAMS];
  logic [7:0]         shadow_apod [TRANSMITTERS][ELEMENTS];
  logic [11:0]        shadow_start;
  logic [15:0]        shadow_phase_step;
  logic [4:0]         shadow_out_shift;

  always_ff @(posedge clk) begin
    if (beat_write) begin
      for (int e = 0; e < ELEMENTS; e++) begin
        if (beat_index == 8'(GEO_RX_POS + e)) begin
          shadow_rx_pos[e] <= load_data;
        end
      end
      for (int t = 0; t < TRANSMITTERS; t++) begin
        if (beat_index == 8'(GEO_TX_POS + t)) begin
          shadow_tx_pos[t] <= load_data;
        end
      end
      for (int b = 0; b < BEAMS; b++) begin
        if (beat_index == 8'(GEO_BEAM_SIN + b)) begin
          shadow_beam_sin[b] <= load_data;
        end
      end
      for (int t = 0; t < TRANSMITTERS; t++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          if (beat_index == 8'(GEO_APOD + ELEMENTS * t + e)) begin
            shadow_apod[t][e] <= load_data[7:0];
          end
        end
      end
      if (beat_index == 8'(GEO_START)) begin
        shadow_start <= load_data[11:0];
      end
      if (beat_index == 8'(GEO_COUNT)) begin
        shadow_count <= load_data[9:0];
      end
      if (beat_index == 8'(GEO_PHASE_STEP)) begin
        shadow_phase_step <= load_data;
      end
      if (beat_index == 8'(GEO_OUT_SHIFT)) begin
        shadow_out_shift <= load_data[4:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Active tables
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (copy && shadow_valid) begin
      rx_pos     <= shadow_rx_pos;
      tx_pos     <= shadow_tx_pos;
      beam_sin   <= shadow_beam_sin;
      apod       <= shadow_apod;
      start      <= shadow_start;
      count      <= shadow_count;
      phase_step <= shadow_phase_step;
      out_shift  <= shadow_out_shift;
    end
  end

endmodule
