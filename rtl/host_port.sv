// =============================================================================
// host_port.sv: east stream framing and output register
// =============================================================================

module host_port
  import bayard_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        hold,

  // Output FIFO
  input  logic        descriptor_valid,
  input  logic [32:0] descriptor,
  output logic        descriptor_pop,
  input  logic        word_available,
  output logic        word_read,
  input  logic [63:0] word_data,

  // East stream
  output logic [31:0] host_tdata,
  output logic        host_tvalid,
  output logic        host_tlast,
  output logic        host_tuser,
  input  logic        host_tready
);

  localparam logic [7:0] CUT_FLAGS = 8'(1 << FLAG_CUT);

  // Frame state
  logic        reset_trailer_q;
  logic        frame_open_q;
  logic        cut_q;
  logic        descriptor_full_q;
  logic [32:0] descriptor_q;
  logic [13:0] frame_words_q;
  logic [14:0] words_fetched_q;
  logic [15:0] pixel_beats_q;

  // Word pipeline and slots
  logic [1:0]  read_stage_q;
  logic [1:0]  slot_valid_q;
  logic [63:0] slot_q [2];
  logic        slot_write_q;
  logic        slot_read_q;
  logic        half_q;

  // Output register and skid buffer
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic        out_last_q;
  logic        out_user_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        skid_user_q;

  logic        trailer_pending;
  logic        header_pending;
  logic [14:0] trailer_words;
  logic [14:0] word_limit;
  logic [2:0]  in_flight;
  logic        pixel_ready;
  logic        trailer_ready;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_user;
  logic        beat_accept;
  logic        send_reset_trailer;
  logic        send_cut;
  logic        send_pixel;
  logic        send_trailer;
  logic        send_header;
  logic        send_orphan;
  logic        slot_free;
  logic        out_load;

  // ---------------------------------------------------------------------------
  // Frame bookkeeping
  // ---------------------------------------------------------------------------
  assign trailer_pending = frame_open_q && descriptor_full_q && descriptor_q[32];
  assign header_pending  = !frame_open_q && descriptor_full_q && !descriptor_q[32];
  assign trailer_words   = descriptor_q[31:17];

  // Words of the next frame can be visible no earlier than the trailer
  // written before them, so the trailer at the FIFO head limits the reads
  // in the cycle it appears.
  always_comb begin
    if (trailer_pending) begin
      word_limit = trailer_words;
    end else if ((frame_open_q || header_pending) && descriptor_valid && descriptor[32]) begin
      word_limit = descriptor[31:17];
    end else begin
      word_limit = {1'b0, frame_words_q};
    end
  end
  assign in_flight       = 3'(read_stage_q[0]) + 3'(read_stage_q[1]) + 3'(slot_valid_q[0]) + 3'(slot_valid_q[1]);
  assign pixel_ready     = frame_open_q && slot_valid_q[slot_read_q];
  assign trailer_ready   = trailer_pending && words_fetched_q == trailer_words && in_flight == 3'd0;

  // ---------------------------------------------------------------------------
  // Beat selection
  // ---------------------------------------------------------------------------
  // Only registered state selects the next beat. The skid buffer takes it
  // when the output register is stalled, so host_tready never reaches here.
  assign send_reset_trailer = reset_trailer_q;
  assign send_cut           = !send_reset_trailer && cut_q;
  assign send_pixel         = !send_reset_trailer && !send_cut && !hold && pixel_ready;
  assign send_trailer       = !send_reset_trailer && !send_cut && !hold && !pixel_ready && trailer_ready;
  assign send_header        = !send_reset_trailer && !send_cut && !hold && !frame_open_q && descriptor_full_q && !descriptor_q[32];
  assign send_orphan        = !send_reset_trailer && !send_cut && !hold && !frame_open_q && descriptor_full_q && descriptor_q[32];

  always_comb begin
    beat_data = descriptor_q[31:0];
    beat_last = 1'b0;
    beat_user = 1'b0;

    if (send_reset_trailer) begin
      beat_data = {16'd0, 8'd0, CUT_FLAGS};
      beat_last = 1'b1;
    end else if (send_cut) begin
      beat_data = {pixel_beats_q, 8'd0, CUT_FLAGS};
      beat_last = 1'b1;
    end else if (send_pixel) begin
      beat_data = half_q ? slot_q[slot_read_q][63:32] : slot_q[slot_read_q][31:0];
    end else if (send_trailer || send_orphan) begin
      beat_last = 1'b1;
    end else if (send_header) begin
      beat_user = 1'b1;
    end
  end

  assign beat_valid  = send_reset_trailer || send_cut || send_pixel || send_trailer || send_header || send_orphan;
  assign beat_accept = beat_valid && !skid_valid_q;
  assign slot_free   = beat_accept && send_pixel && half_q;

  // ---------------------------------------------------------------------------
  // Descriptor and word requests
  // ---------------------------------------------------------------------------
  assign descriptor_pop = !hold && !cut_q && descriptor_valid && !descriptor_full_q &&
                          (!frame_open_q || descriptor[32]);

  // At most two words are held in the read pipeline and the slots together.
  // Reads start while the header waits to be sent.
  assign word_read = !hold && !cut_q && (frame_open_q || header_pending) && word_available &&
                     words_fetched_q < word_limit &&
                     (in_flight <= 3'd1 || (in_flight == 3'd2 && slot_free));

  // ---------------------------------------------------------------------------
  // Frame state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_trailer_q   <= 1'b1;
      frame_open_q      <= 1'b0;
      cut_q             <= 1'b0;
      descriptor_full_q <= 1'b0;
      words_fetched_q   <= '0;
      pixel_beats_q     <= '0;
    end else begin
      if (send_reset_trailer && beat_accept) begin
        reset_trailer_q <= 1'b0;
      end

      // A flush from a core reset closes an open frame with a cut trailer
      if (flush && frame_open_q && !cut_q) begin
        cut_q <= 1'b1;
      end else if (send_cut && beat_accept) begin
        cut_q        <= 1'b0;
        frame_open_q <= 1'b0;
      end else if (send_header && beat_accept) begin
        frame_open_q <= 1'b1;
      end else if (send_trailer && beat_accept) begin
        frame_open_q <= 1'b0;
      end

      if (hold) begin
        descriptor_full_q <= 1'b0;
      end else if (descriptor_pop) begin
        descriptor_full_q <= 1'b1;
      end else if ((send_header || send_trailer || send_orphan) && beat_accept) begin
        descriptor_full_q <= 1'b0;
      end

      if (descriptor_pop && !frame_open_q) begin
        words_fetched_q <= '0;
      end else if (word_read) begin
        words_fetched_q <= words_fetched_q + 15'd1;
      end

      if (send_header && beat_accept) begin
        pixel_beats_q <= '0;
      end else if (send_pixel && beat_accept) begin
        pixel_beats_q <= pixel_beats_q + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_pop) begin
      descriptor_q <= descriptor;
    end

    if (descriptor_pop && !frame_open_q) begin
      frame_words_q <= {descriptor[25:16], 4'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Word pipeline
  // ---------------------------------------------------------------------------
  // A word read in cycle c is at the macro pins' register in cycle c + 2.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_q <= '0;
      slot_valid_q <= '0;
      slot_write_q <= 1'b0;
      slot_read_q  <= 1'b0;
      half_q       <= 1'b0;
    end else if (hold) begin
      read_stage_q <= '0;
      slot_valid_q <= '0;
      slot_write_q <= 1'b0;
      slot_read_q  <= 1'b0;
      half_q       <= 1'b0;
    end else begin
      read_stage_q <= {read_stage_q[0], word_read};

      // A slot freed and refilled at one edge ends full
      if (send_pixel && beat_accept) begin
        half_q <= !half_q;
        if (half_q) begin
          slot_valid_q[slot_read_q] <= 1'b0;
          slot_read_q               <= !slot_read_q;
        end
      end

      if (read_stage_q[1]) begin
        slot_valid_q[slot_write_q] <= 1'b1;
        slot_write_q               <= !slot_write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage_q[1]) begin
      slot_q[slot_write_q] <= word_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid buffer
  // ---------------------------------------------------------------------------
  // host_tready drives only these load enables and the skid select.
  assign out_load = host_tready || !out_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q  <= 1'b0;
      out_last_q   <= 1'b0;
      out_user_q   <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
      skid_user_q  <= 1'b0;
    end else if (out_load) begin
      out_valid_q  <= skid_valid_q || beat_valid;
      out_last_q   <= skid_valid_q ? skid_last_q : beat_last;
      out_user_q   <= skid_valid_q ? skid_user_q : beat_user;
      skid_valid_q <= 1'b0;
    end else if (beat_accept) begin
      skid_valid_q <= 1'b1;
      skid_last_q  <= beat_last;
      skid_user_q  <= beat_user;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data_q <= skid_valid_q ? skid_data_q : beat_data;
    end else if (beat_accept) begin
      skid_data_q <= beat_data;
    end
  end

  assign host_tdata  = out_data_q;
  assign host_tvalid = out_valid_q;
  assign host_tlast  = out_last_q;
  assign host_tuser  = out_user_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_stream_stable : assert property (
    @(posedge clk) disable iff (!rst_n)
    host_tvalid && !host_tready |=>
      host_tvalid && $stable(host_tdata) && $stable(host_tlast) && $stable(host_tuser)
  ) else $error("east beat changed while stalled");

  a_stream_known : assert property (
    @(posedge clk) disable iff (!rst_n)
    !$isunknown({host_tvalid, host_tlast, host_tuser})
  ) else $error("east control unknown");

  a_slot_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    read_stage_q[1] && !hold |-> !slot_valid_q[slot_write_q] || (slot_free && slot_write_q == slot_read_q)
  ) else $error("host port word slot overwritten");

  a_trailer_count : assert property (
    @(posedge clk) disable iff (!rst_n)
    trailer_pending |-> words_fetched_q <= trailer_words
  ) else $error("more words read than the trailer reports");

endmodule
