// =============================================================================
// fe_parser.sv: front-end packet decoder and buffer writer
// =============================================================================

module fe_parser
  import bayard_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           ready_rst_n,
  input  logic           hold,
  input  logic           core_reset,

  // West stream
  input  logic [15:0]    fe_tdata,
  input  logic           fe_tvalid,
  input  logic           fe_tlast,
  output logic           fe_tready,

  // Control FIFO
  output logic           ctl_write,
  output control_entry_t ctl_data,
  input  logic [4:0]     ctl_used,

  // Element buffer
  output logic           eb_write,
  output logic [4:0]     eb_element,
  output logic [31:0]    eb_data,
  output logic           eb_commit,
  input  logic [6:0]     eb_used,

  // Ping header seen, to the idle control
  output logic           wake_toggle
);

  typedef enum logic [2:0] {
    DISCARD,
    TYPE,
    HEADER_TX,
    HEADER_FRAME,
    HEADER_PAUSE,
    GEOMETRY,
    FRAME,
    DROP
  } state_t;

  localparam control_entry_t DROP_NOTICE = '{is_header: 1'b1, first: 1'b1, last: 1'b1, data: 16'h0000};

  state_t      state_q;
  state_t      state_d;
  logic [1:0]  ping_q;
  logic [1:0]  ping_d;
  logic [5:0]  beat_q;
  logic        first_q;
  logic        wake_q;
  logic        ready_q;
  logic        ready_d;
  logic [1:0]  transmitter_q;
  logic [15:0] frame_number_q;
  logic [11:0] sample_i_q;
  logic        take;
  logic        notice;
  logic        header_entry;
  logic        geometry_alone;
  logic [4:0]  ctl_used_next;
  logic [6:0]  eb_used_next;
  logic        ctl_room;
  logic        eb_room;

  assign take        = fe_tvalid && ready_q && !hold;

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------
  always_comb begin
    state_d        = state_q;
    ping_d         = ping_q;
    notice         = 1'b0;
    header_entry   = 1'b0;
    geometry_alone = 1'b0;
    eb_write       = 1'b0;
    eb_commit      = 1'b0;

    unique case (state_q)
      DISCARD: begin
        if (take && fe_tlast) begin
          state_d = TYPE;
        end
      end

      TYPE: begin
        if (take) begin
          unique case (fe_tdata)
            TYPE_NULL: begin
              if (!fe_tlast) begin
                state_d = DROP;
              end
            end
            TYPE_HEADER: begin
              notice  = fe_tlast;
              state_d = fe_tlast ? TYPE : HEADER_TX;
            end
            TYPE_GEOMETRY: begin
              geometry_alone = fe_tlast;
              state_d        = fe_tlast ? TYPE : GEOMETRY;
            end
            TYPE_FRAME: begin
              notice  = fe_tlast;
              state_d = fe_tlast ? TYPE : FRAME;
            end
            default: begin
              notice  = fe_tlast;
              state_d = fe_tlast ? TYPE : DROP;
            end
          endcase
        end
      end

      HEADER_TX: begin
        if (take) begin
          notice  = fe_tlast;
          state_d = fe_tlast ? TYPE : HEADER_FRAME;
        end
      end

      HEADER_FRAME: begin
        if (take) begin
          header_entry = fe_tlast;
          state_d      = fe_tlast ? HEADER_PAUSE : DROP;
          if (fe_tlast) begin
            ping_d = ping_q + 2'd1;
          end
        end
      end

      HEADER_PAUSE: begin
        state_d = TYPE;
      end

      GEOMETRY: begin
        if (take && fe_tlast) begin
          state_d = TYPE;
        end
      end

      FRAME: begin
        if (take) begin
          eb_write = beat_q[0];
          if (fe_tlast) begin
            eb_commit = beat_q == 6'd63;
            notice    = beat_q != 6'd63;
            state_d   = TYPE;
          end else if (beat_q == 6'd63) begin
            state_d = DROP;
          end
        end
      end

      DROP: begin
        if (take && fe_tlast) begin
          notice  = 1'b1;
          state_d = TYPE;
        end
      end

      default: begin
        state_d = DISCARD;
      end
    endcase

    // A packet cut by a flush is discarded to its end. At a packet boundary
    // the next beat is a type beat, so nothing is discarded.
    if (hold && state_d != TYPE) begin
      state_d = DISCARD;
    end
  end

  // ---------------------------------------------------------------------------
  // Control entries
  // ---------------------------------------------------------------------------
  always_comb begin
    ctl_write = 1'b0;
    ctl_data  = DROP_NOTICE;

    if (state_q == HEADER_PAUSE) begin
      ctl_write = !hold;
      ctl_data  = '{is_header: 1'b1, first: 1'b0, last: 1'b1, data: frame_number_q};
    end else if (header_entry) begin
      ctl_write = 1'b1;
      ctl_data  = '{is_header: 1'b1, first: 1'b1, last: 1'b0, data: {6'd0, ping_d, 6'd0, transmitter_q}};
    end else if (state_q == GEOMETRY && take) begin
      ctl_write = 1'b1;
      ctl_data  = '{is_header: 1'b0, first: first_q, last: fe_tlast, data: fe_tdata};
    end else if (geometry_alone) begin
      // A type code alone still goes to the loader as a one-beat packet, so
      // that its length check discards the shadow set and raises the flag.
      ctl_write = 1'b1;
      ctl_data  = '{is_header: 1'b0, first: 1'b1, last: 1'b1, data: fe_tdata};
    end else if (notice) begin
      ctl_write = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Element words
  // ---------------------------------------------------------------------------
  // The Q beat goes from the pins into the macro at the edge that takes it,
  // so a frame is complete with no further fe_clk edge.
  assign eb_element = beat_q[5:1];
  assign eb_data    = {6'd0, ping_q, fe_tdata[11:0], sample_i_q};

  // ---------------------------------------------------------------------------
  // Parser state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      ping_q  <= '0;
      beat_q  <= '0;
      first_q <= 1'b0;
      wake_q  <= 1'b0;
    end else begin
      state_q <= state_d;
      ping_q  <= ping_d;

      if (state_q == FRAME && take) begin
        beat_q <= beat_q + 6'd1;
      end else if (state_q == TYPE) begin
        beat_q <= '0;
      end

      if (state_q == GEOMETRY && take) begin
        first_q <= 1'b0;
      end else if (state_q == TYPE) begin
        first_q <= 1'b1;
      end

      if (header_entry) begin
        wake_q <= !wake_q;
      end
    end
  end

  // Payload registers
  always_ff @(posedge clk) begin
    if (state_q == HEADER_TX && take) begin
      transmitter_q <= fe_tdata[1:0];
    end

    if (header_entry) begin
      frame_number_q <= fe_tdata;
    end

    if (state_q == FRAME && take && !beat_q[0]) begin
      sample_i_q <= fe_tdata[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // fe_tready
  // ---------------------------------------------------------------------------
  // Computed at the edge that takes a beat, for the room left after it. A
  // header's last beat needs two control entries, any other beat at most
  // one, and a sample beat needs a free frame slot.
  assign ctl_used_next = ctl_used + 5'(ctl_write);
  assign eb_used_next  = eb_used + 7'(eb_commit);

  assign ctl_room = state_d == HEADER_FRAME ? ctl_used_next <= 5'd14 : ctl_used_next <= 5'd15;
  assign eb_room  = state_d != FRAME || eb_used_next < 7'd64;

  // The core reset flag is used unsynchronized here. It rises only while
  // ready_q is held cleared by the same reset and falls only after the
  // synchronized flag has set hold.
  assign ready_d = !hold && !core_reset && state_d != HEADER_PAUSE && ctl_room && eb_room;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
    end
  end

  assign fe_tready   = ready_q;
  assign wake_toggle = wake_q;

endmodule
