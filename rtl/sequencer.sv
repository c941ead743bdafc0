// =============================================================================
// sequencer.sv: ping, cell and round control of the core
// =============================================================================

module sequencer
  import bayard_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Control FIFO
  input  logic        ctl_valid,
  input  logic [18:0] ctl_entry,
  output logic        ctl_pop,

  // Element buffer
  input  logic        eb_valid,
  input  logic [5:0]  eb_head_slot,
  input  logic [1:0]  eb_ping,
  output logic        eb_read,
  output logic [8:0]  eb_read_addr,
  output logic        eb_pop,

  // Flushes
  input  logic        fe_flush,
  input  logic        host_flush,

  // Geometry
  output logic        geo_load,
  output logic        geo_first,
  output logic        geo_last,
  output logic [15:0] geo_data,
  output logic        geo_copy,
  input  logic        geo_error,
  input  logic        shadow_valid,
  input  logic        active_valid,
  input  logic [11:0] start,
  input  logic [9:0]  count,

  // Window
  output logic        stage_write,
  output logic [2:0]  stage_index,
  output logic        stage_zero,
  output logic        window_shift,
  output logic [4:0]  select_element,

  // Issue
  output logic [1:0]  transmitter,
  output logic        issue_valid,
  output logic        issue_first,
  output logic        issue_last,
  output logic [4:0]  issue_element,
  output logic [12:0] issue_n,
  output logic        lane_switch,
  output logic [2:0]  lane_round,

  // Transmit distance requests
  output logic        tx_request,
  output logic [12:0] tx_request_n,
  output logic [4:0]  tx_request_beam,
  output logic [$clog2(LANES)-1:0] tx_request_lane,
  input  logic        tx_result,

  // Sums and banks
  input  logic        sum_valid,
  input  logic        sum_clipped,
  output logic        sum_accept,
  output logic [2:0]  sum_round,
  output logic [8:0]  sum_cell,
  output logic        bank_read,
  output logic        bank_emit,
  input  logic        banks_active,
  input  logic        emission_active,
  input  logic        word_valid,
  input  logic        word_written,
  output logic        word_discard,

  // Output FIFO and descriptors
  input  logic [9:0]  of_free,
  input  logic [2:0]  desc_free,
  output logic        desc_write,
  output logic [32:0] desc_data,

  output logic        busy
);

  localparam int ROUNDS          = BEAMS / LANES;
  localparam int ROUND_WORDS     = LANES / 2;
  localparam int WINDOW_FRAMES   = TAPS;
  localparam int EXTRA_FRAMES    = TAPS - 1;
  localparam int SWITCH_LEAD     = ELEMENT_TERMS_DELAY - 1;
  localparam int SELECT_LEAD     = ELEMENT_TERMS_DELAY + LANE_TAP_DELAY - 3;
  localparam int ROUND_PIPE      = (SELECT_LEAD > SWITCH_LEAD) ? SELECT_LEAD : SWITCH_LEAD;

  typedef enum logic [2:0] {
    S_IDLE,
    S_HEADER,
    S_DECIDE,
    S_RUN,
    S_DRAIN,
    S_TRAILER
  } state_t;

  state_t state;

  // ===========================================================================
  // Flush edges
  // ===========================================================================
  logic fe_flush_q;
  logic host_flush_q;
  logic fe_flush_start;
  logic host_flush_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_flush_q   <= 1'b0;
      host_flush_q <= 1'b0;
    end else begin
      fe_flush_q   <= fe_flush;
      host_flush_q <= host_flush;
    end
  end

  assign fe_flush_start   = fe_flush && !fe_flush_q;
  assign host_flush_start = host_flush && !host_flush_q;

  // ===========================================================================
  // Control entries
  // ===========================================================================
  control_entry_t entry;
  logic           entry_geometry;
  logic           entry_notice;
  logic           entry_header_first;
  logic           entry_header_second;
  logic           take_geometry;
  logic           take_notice;
  logic           take_header_first;
  logic           take_header_second;
  logic           take_other;
  logic           head_clear;

  assign entry               = control_entry_t'(ctl_entry);
  assign entry_geometry      = !entry.is_header;
  assign entry_notice        = entry.is_header && entry.first && entry.last;
  assign entry_header_first  = entry.is_header && entry.first && !entry.last;
  assign entry_header_second = entry.is_header && !entry.first && entry.last;

  assign take_geometry      = ctl_valid && entry_geometry;
  assign take_notice        = ctl_valid && entry_notice;
  // A header waits until every frame of the pings before it has been checked
  // and discarded. Ping numbers wrap at four, so a stale frame left behind a
  // later header could otherwise pass for a frame of a later ping.
  assign take_header_first  = ctl_valid && entry_header_first && (state == S_IDLE || state == S_HEADER)
                           && head_clear;
  assign take_header_second = ctl_valid && entry_header_second;
  assign take_other         = ctl_valid && entry.is_header && !entry.first && !entry.last;

  assign ctl_pop = take_geometry || take_notice || take_header_first || take_header_second || take_other;

  // Next header at the control head
  logic       header_waiting;
  logic [1:0] waiting_ping;

  assign header_waiting = ctl_valid && entry_header_first;
  assign waiting_ping   = entry.data[9:8];

  assign geo_load  = take_geometry;
  assign geo_first = entry.first;
  assign geo_last  = entry.last;
  assign geo_data  = entry.data;

  // ===========================================================================
  // Header decision
  // ===========================================================================
  logic [1:0]  header_ping;
  logic [1:0]  header_tx;
  logic [15:0] header_frame;
  logic        resync;
  logic [1:0]  expected_tx;
  logic        tables_ready;
  logic        header_accept;
  logic        header_out_of_order;
  logic        header_ready;
  logic        ping_start;
  logic        ping_drop;
  logic        fetch_quiet;

  assign tables_ready = shadow_valid || active_valid;

  always_comb begin
    header_accept       = 1'b0;
    header_out_of_order = 1'b0;
    if (header_tx == 2'd0) begin
      header_accept       = tables_ready;
      header_out_of_order = tables_ready && !resync && expected_tx != 2'd0;
    end else if (!resync) begin
      header_accept       = header_tx == expected_tx && active_valid;
      header_out_of_order = header_tx != expected_tx;
    end
  end

  assign header_ready = fetch_quiet && (!header_accept || header_tx != 2'd3 || desc_free >= 3'd2);
  assign ping_start   = state == S_DECIDE && !fe_flush && header_ready && header_accept;
  assign ping_drop    = state == S_DECIDE && !fe_flush && header_ready && !header_accept;
  assign geo_copy     = ping_start && header_tx == 2'd0;

  // ===========================================================================
  // Ping context
  // ===========================================================================
  logic [1:0]  ping_number;
  logic        ping_emit;
  logic        abandon;
  logic        frame_open;
  logic [15:0] frame_number;
  logic [1:0]  last_header;
  logic        last_header_valid;
  logic [3:0]  dropped_mask;
  logic [9:0]  cells;
  logic [9:0]  frames_total;

  assign transmitter  = header_tx;
  assign cells        = count;
  assign frames_total = count + 10'(EXTRA_FRAMES);

  logic flush_cut;

  assign flush_cut = fe_flush_start || (host_flush_start && frame_open);

  // ===========================================================================
  // Frame fetch
  // ===========================================================================
  // A frame is read as eight words from each element-buffer macro. Word 0
  // returns two cycles after its read with the ping number, which decides
  // whether the frame is used, padded over or discarded. Reads of the rest of
  // the frame go on meanwhile, since they only land in the free staging frame.
  typedef struct packed {
    logic       valid;
    logic [2:0] index;
    logic       zero;
    logic       check;
    logic       dispose;
  } fetch_tag_t;

  logic       fetch_busy;
  logic [2:0] fetch_step;
  logic       fetch_pad;
  logic       pad_mode;
  logic       dispose_pending;
  logic       head_hold;
  logic [9:0] fetch_count;
  logic [9:0] loaded_count;
  logic [3:0] window_frames;
  logic       staging_loading;
  logic       staging_full;
  logic       pending_shift;
  fetch_tag_t tag_read;
  fetch_tag_t tag_data;
  logic       want_frame;
  logic       staging_ok;
  logic       fetch_start;
  logic       dispose_start;
  logic       fetch_last_step;
  logic       cell_end;
  logic       next_header;
  logic       next_header_seen;
  logic       frame_gap;
  logic [1:0] gap_count;
  logic       header_end;

  assign want_frame  = state == S_RUN && !abandon && fetch_count < frames_total;
  assign staging_ok  = fetch_count <= 10'(WINDOW_FRAMES) || (!staging_loading && !staging_full);
  assign fetch_start = want_frame && !fetch_busy && staging_ok && (pad_mode || eb_valid) && !fe_flush;

  assign dispose_start = (state == S_IDLE || state == S_HEADER)
                      && !fetch_busy && !dispose_pending && !tag_read.check && !tag_data.check
                      && eb_valid && !head_hold && !fe_flush;

  assign fetch_last_step = fetch_busy && fetch_step == 3'd7;
  assign head_clear      = fetch_quiet && (!eb_valid || head_hold);
  assign fetch_quiet     = !fetch_busy && !dispose_pending && !tag_read.check && !tag_data.check;

  // The parser numbers every header, so the header for ping p + 1 at the
  // control head means that ping p has no frames left to arrive. The gap is
  // confirmed over three more cycles, because the element-buffer pointer
  // crosses on its own synchronizer and can show one cycle after the header.
  assign next_header = header_waiting && waiting_ping == ping_number + 2'd1;
  assign frame_gap   = want_frame && !pad_mode && fetch_quiet && !eb_valid && !fe_flush && next_header;
  assign header_end  = frame_gap && gap_count == 2'd3;

  // Reads and pops
  assign eb_read      = !fe_flush && ((fetch_start && !pad_mode) || (fetch_busy && !fetch_pad) || dispose_start);
  assign eb_read_addr = {fetch_busy ? fetch_step : 3'd0, eb_head_slot};

  // Ping check of word 0
  logic [1:0] run_distance;
  logic [1:0] idle_distance;
  logic       check_run;
  logic       check_dispose;
  logic       check_accept;
  logic       check_later;
  logic       check_discard;
  logic       check_hold;
  logic       check_long;
  logic       idle_waiting;

  assign idle_waiting  = state == S_IDLE && header_waiting;
  assign run_distance  = eb_ping - ping_number;
  assign idle_distance = eb_ping - last_header;
  assign check_run     = tag_data.check && !tag_data.dispose;
  assign check_dispose = tag_data.check && tag_data.dispose;

  always_comb begin
    check_accept  = 1'b0;
    check_later   = 1'b0;
    check_discard = 1'b0;
    check_hold    = 1'b0;
    check_long    = 1'b0;
    if (check_run) begin
      // Distance 3 is a stale frame of the ping before, unless the next
      // header has arrived, after which it can only be a frame of ping p + 3.
      if (run_distance == 2'd0) begin
        check_accept = 1'b1;
      end else if (run_distance == 2'd3 && !next_header_seen && !next_header) begin
        check_discard = 1'b1;
        check_long    = !dropped_mask[eb_ping];
      end else begin
        check_later = 1'b1;
      end
    end else if (check_dispose) begin
      // With a header waiting, only a frame of the ping just before it is
      // stale. Frames of later pings are kept for them.
      if (idle_waiting) begin
        if (eb_ping == waiting_ping - 2'd1) begin
          check_discard = 1'b1;
          check_long    = !dropped_mask[eb_ping];
        end else begin
          check_hold = 1'b1;
        end
      end else if (!last_header_valid) begin
        check_discard = 1'b1;
      end else if (idle_distance == 2'd0 || idle_distance == 2'd3) begin
        check_discard = 1'b1;
        check_long    = !dropped_mask[eb_ping];
      end else begin
        check_hold = 1'b1;
      end
    end
  end

  assign eb_pop = !fe_flush && ((fetch_last_step && !fetch_pad) || check_discard);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_busy       <= 1'b0;
      fetch_step       <= '0;
      fetch_pad        <= 1'b0;
      pad_mode         <= 1'b0;
      dispose_pending  <= 1'b0;
      head_hold        <= 1'b0;
      fetch_count      <= '0;
      tag_read         <= '0;
      tag_data         <= '0;
      gap_count        <= '0;
      next_header_seen <= 1'b0;
    end else begin
      tag_data <= tag_read;

      if (!frame_gap) begin
        gap_count <= '0;
      end else if (gap_count != 2'd3) begin
        gap_count <= gap_count + 2'd1;
      end

      if (state == S_RUN && next_header) begin
        next_header_seen <= 1'b1;
      end

      if (fetch_start) begin
        tag_read <= '{valid: 1'b1, index: 3'd0, zero: pad_mode, check: !pad_mode, dispose: 1'b0};
      end else if (fetch_busy) begin
        tag_read <= '{valid: 1'b1, index: fetch_step, zero: fetch_pad, check: 1'b0, dispose: 1'b0};
      end else if (dispose_start) begin
        tag_read <= '{valid: 1'b0, index: 3'd0, zero: 1'b0, check: 1'b1, dispose: 1'b1};
      end else begin
        tag_read <= '0;
      end

      if (fetch_start) begin
        fetch_busy <= 1'b1;
        fetch_step <= 3'd1;
        fetch_pad  <= pad_mode;
      end else if (fetch_busy) begin
        fetch_step <= fetch_step + 3'd1;
        if (fetch_step == 3'd7) begin
          fetch_busy <= 1'b0;
        end
      end

      if (fetch_start && pad_mode) begin
        fetch_count <= fetch_count + 10'd1;
      end

      if (check_accept) begin
        fetch_count <= fetch_count + 10'd1;
      end

      // A later ping's frame ends this ping. The frame is kept for that ping,
      // and the rest of this one is read as zeros.
      if (check_later) begin
        fetch_busy <= 1'b0;
        pad_mode   <= 1'b1;
      end

      if (header_end) begin
        pad_mode <= 1'b1;
      end

      if (check_discard) begin
        fetch_busy <= 1'b0;
      end

      if (dispose_start) begin
        dispose_pending <= 1'b1;
      end

      if (check_dispose) begin
        dispose_pending <= 1'b0;
      end

      if (check_hold) begin
        head_hold <= 1'b1;
      end

      if (ping_start || ping_drop) begin
        head_hold <= 1'b0;
      end

      if (ping_start) begin
        fetch_count      <= '0;
        pad_mode         <= 1'b0;
        next_header_seen <= 1'b0;
      end

      if (fe_flush || abandon) begin
        fetch_busy      <= 1'b0;
        dispose_pending <= 1'b0;
        head_hold       <= 1'b0;
        tag_read        <= '0;
        tag_data        <= '0;
      end
    end
  end

  // ===========================================================================
  // Staging and window
  // ===========================================================================
  logic frame_landed;
  logic fill_shift;
  logic [9:0] window_cell;

  assign stage_write  = tag_data.valid;
  assign stage_index  = tag_data.index;
  assign stage_zero   = tag_data.zero;
  assign frame_landed = tag_data.valid && tag_data.index == 3'd7;

  assign fill_shift   = window_frames < 4'(WINDOW_FRAMES);

  // Words still on their way to the staging frame, of this frame or of one
  // given up at its ping check.
  assign staging_loading = tag_read.valid || tag_data.valid;
  assign window_shift = staging_full && (fill_shift || pending_shift || cell_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging_full    <= 1'b0;
      loaded_count    <= '0;
      window_frames   <= '0;
      pending_shift   <= 1'b0;
      window_cell     <= '0;
    end else begin
      if (frame_landed) begin
        staging_full <= 1'b1;
        loaded_count <= loaded_count + 10'd1;
      end

      pending_shift <= (pending_shift || cell_end) && !(window_shift && !fill_shift);

      if (window_shift) begin
        staging_full <= frame_landed;
        if (fill_shift) begin
          window_frames <= window_frames + 4'd1;
        end else begin
          window_cell <= window_cell + 10'd1;
        end
      end

      if (ping_start || fe_flush || abandon) begin
        staging_full    <= 1'b0;
        loaded_count    <= '0;
        window_frames   <= '0;
        pending_shift   <= 1'b0;
        window_cell     <= '0;
      end
    end
  end

  // ===========================================================================
  // Round issue
  // ===========================================================================
  logic [4:0] element;
  logic [2:0] issue_round;
  logic [9:0] issue_cell;
  logic       issue_last_round;
  logic [2:0] next_round;
  logic [9:0] next_cell;
  logic [2:0] rounds_in_flight;
  logic [5:0] words_in_flight;
  logic       frames_ready;
  logic       credit_ok;
  logic       tx_ready;
  logic       round_start;
  logic       round_done;
  logic       sum_event;

  assign frames_ready = next_round != 3'd0 || loaded_count >= next_cell + 10'(WINDOW_FRAMES);
  assign credit_ok    = !ping_emit || {4'd0, of_free} >= {8'd0, words_in_flight} + 14'(ROUND_WORDS);
  assign round_start  = state == S_RUN && !abandon && next_cell < cells
                     && (!issue_valid || element == 5'd31)
                     && frames_ready && tx_ready && credit_ok;
  assign round_done   = issue_valid && element == 5'd31 && !round_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid      <= 1'b0;
      element          <= '0;
      issue_round      <= '0;
      issue_cell       <= '0;
      issue_last_round <= 1'b0;
      next_round       <= '0;
      next_cell        <= '0;
    end else begin
      if (round_start) begin
        issue_valid      <= 1'b1;
        element          <= '0;
        issue_round      <= next_round;
        issue_cell       <= next_cell;
        issue_last_round <= next_round == 3'(ROUNDS - 1);
        if (next_round == 3'(ROUNDS - 1)) begin
          next_round <= '0;
          next_cell  <= next_cell + 10'd1;
        end else begin
          next_round <= next_round + 3'd1;
        end
      end else if (issue_valid) begin
        element <= element + 5'd1;
        if (round_done) begin
          issue_valid <= 1'b0;
        end
      end

      if (ping_start) begin
        next_round <= '0;
        next_cell  <= '0;
      end
    end
  end

  assign issue_first   = issue_valid && element == 5'd0;
  assign issue_last    = issue_valid && element == 5'd31;
  assign issue_element = element;
  assign issue_n       = 13'(start) + 13'(issue_cell);
  assign lane_round    = issue_round;

  // ===========================================================================
  // Transmit distance requests
  // ===========================================================================
  // The distances of a round are computed while the round before it is issued,
  // and those of round 0 while the window fills.
  localparam int LANE_BITS = $clog2(LANES);

  logic       request_active;
  logic [LANE_BITS-1:0] request_lane;
  logic [2:0] request_round;
  logic [9:0] request_cell;
  logic [4:0] tx_outstanding;
  logic       request_next;
  logic [2:0] following_round;
  logic [9:0] following_cell;

  always_comb begin
    if (next_round == 3'(ROUNDS - 1)) begin
      following_round = '0;
      following_cell  = next_cell + 10'd1;
    end else begin
      following_round = next_round + 3'd1;
      following_cell  = next_cell;
    end
  end

  assign request_next = round_start && following_cell < cells;
  assign tx_ready     = !request_active && tx_outstanding == 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_active <= 1'b0;
      request_lane   <= '0;
      request_round  <= '0;
      request_cell   <= '0;
      tx_outstanding <= '0;
    end else begin
      if (ping_start) begin
        request_active <= 1'b1;
        request_lane   <= '0;
        request_round  <= '0;
        request_cell   <= '0;
      end else if (request_next) begin
        request_active <= 1'b1;
        request_lane   <= '0;
        request_round  <= following_round;
        request_cell   <= following_cell;
      end else if (request_active) begin
        request_lane <= request_lane + 1'b1;
        if (request_lane == LANE_BITS'(LANES - 1)) begin
          request_active <= 1'b0;
        end
      end

      tx_outstanding <= tx_outstanding + 5'(request_active) - 5'(tx_result);
    end
  end

  assign tx_request      = request_active;
  assign tx_request_n    = 13'(start) + 13'(request_cell);
  assign tx_request_beam = 5'(32'(request_round) * LANES + 32'(request_lane));
  assign tx_request_lane = request_lane;

  // ===========================================================================
  // Round timing towards the lanes and the window select
  // ===========================================================================
  logic [1:0]                round_now;
  logic [ROUND_PIPE:1][1:0]  round_delay;
  logic [ROUND_PIPE:0][1:0]  round_pipe;
  logic       select_load;
  logic       select_load_last;
  logic       select_valid;
  logic       select_last_round;
  logic [4:0] select_count;
  logic [9:0] select_cell;

  // Entry k of the pipe is the round's first issue cycle delayed by k cycles.
  assign round_now  = {issue_first, issue_last_round};
  assign round_pipe = {round_delay, round_now};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_delay <= '0;
    end else begin
      round_delay <= round_pipe[ROUND_PIPE-1:0];
    end
  end

  assign lane_switch      = round_pipe[SWITCH_LEAD][1];
  assign select_load      = round_pipe[SELECT_LEAD][1];
  assign select_load_last = round_pipe[SELECT_LEAD][0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid      <= 1'b0;
      select_count      <= '0;
      select_last_round <= 1'b0;
      select_cell       <= '0;
    end else begin
      if (select_load) begin
        select_valid      <= 1'b1;
        select_count      <= '0;
        select_last_round <= select_load_last;
      end else if (select_valid) begin
        select_count <= select_count + 5'd1;
        if (select_count == 5'd31) begin
          select_valid <= 1'b0;
        end
      end

      if (cell_end) begin
        select_cell <= select_cell + 10'd1;
      end

      if (ping_start) begin
        select_cell <= '0;
      end
    end
  end

  assign select_element = select_count;
  assign cell_end       = select_valid && select_count == 5'd31 && select_last_round;

  // ===========================================================================
  // Sums
  // ===========================================================================
  assign sum_event  = sum_valid;
  assign sum_accept = !abandon;
  assign bank_read  = header_tx != 2'd0;
  assign bank_emit  = ping_emit;

  logic [2:0] sum_round_q;
  logic [9:0] sum_cell_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_round_q      <= '0;
      sum_cell_q       <= '0;
      rounds_in_flight <= '0;
    end else begin
      if (sum_event) begin
        if (sum_round_q == 3'(ROUNDS - 1)) begin
          sum_round_q <= '0;
          sum_cell_q  <= sum_cell_q + 10'd1;
        end else begin
          sum_round_q <= sum_round_q + 3'd1;
        end
      end

      rounds_in_flight <= rounds_in_flight + 3'(round_start) - 3'(sum_event);

      if (ping_start) begin
        sum_round_q <= '0;
        sum_cell_q  <= '0;
      end
    end
  end

  assign sum_round = sum_round_q;
  assign sum_cell  = sum_cell_q[8:0];

  // ===========================================================================
  // Output credit and pixel count
  // ===========================================================================
  logic [13:0] words_written;
  logic [5:0]  credit_add;
  logic [5:0]  credit_drop;

  assign credit_add  = (round_start && ping_emit) ? 6'(ROUND_WORDS) : 6'd0;
  assign credit_drop = (sum_event && ping_emit && abandon) ? 6'(ROUND_WORDS) : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_in_flight <= '0;
      words_written   <= '0;
    end else begin
      words_in_flight <= words_in_flight + credit_add - credit_drop - 6'(word_valid);
      if (ping_start && header_tx == 2'd3) begin
        words_written <= '0;
      end else if (word_written) begin
        words_written <= words_written + 14'd1;
      end
    end
  end

  // ===========================================================================
  // Ping state
  // ===========================================================================
  logic drained;
  logic trailer_cut;
  logic trailer_zero;
  logic [5:0] trailer_flags;
  logic [5:0] flags;
  logic       trailer_write;
  logic       header_write;

  assign drained = !issue_valid && rounds_in_flight == 3'd0 && !banks_active && !emission_active
                && fetch_quiet && !request_active && tx_outstanding == 5'd0;

  assign header_write  = ping_start && header_tx == 2'd3;
  assign trailer_write = state == S_TRAILER && desc_free >= 3'd1 && !host_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= S_IDLE;
      header_ping       <= '0;
      header_tx         <= '0;
      header_frame      <= '0;
      resync            <= 1'b1;
      expected_tx       <= '0;
      ping_number       <= '0;
      ping_emit         <= 1'b0;
      abandon           <= 1'b0;
      frame_open        <= 1'b0;
      frame_number      <= '0;
      last_header       <= '0;
      last_header_valid <= 1'b0;
      dropped_mask      <= '1;
      trailer_cut       <= 1'b0;
      trailer_zero      <= 1'b0;
      trailer_flags     <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (take_header_first) begin
            state <= S_HEADER;
          end
        end

        S_HEADER: begin
          if (take_header_second) begin
            state <= S_DECIDE;
          end
        end

        S_DECIDE: begin
          if (ping_start) begin
            state <= S_RUN;
          end else if (ping_drop) begin
            state <= S_IDLE;
          end
        end

        S_RUN: begin
          if (next_cell == cells && !round_start) begin
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (drained && !round_start) begin
            if (frame_open) begin
              state <= S_TRAILER;
            end else begin
              state <= S_IDLE;
            end
            if (!abandon) begin
              expected_tx <= header_tx + 2'd1;
            end
            abandon <= 1'b0;
          end
        end

        S_TRAILER: begin
          if (trailer_write) begin
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      if (take_header_first) begin
        header_ping <= entry.data[9:8];
        header_tx   <= entry.data[1:0];
      end

      if (take_header_second && state == S_HEADER) begin
        header_frame <= entry.data;
      end

      // A ping number with no header since the last reset counts as dropped,
      // so frames that arrive ahead of the first header carry no flag.
      if (ping_start || ping_drop) begin
        last_header               <= header_ping;
        last_header_valid         <= 1'b1;
        dropped_mask[header_ping] <= ping_drop;
      end

      if (ping_drop && (header_tx == 2'd0 || header_out_of_order)) begin
        resync <= 1'b1;
      end

      if (ping_start) begin
        resync      <= 1'b0;
        ping_number <= header_ping;
        ping_emit   <= header_tx == 2'd3;
        abandon     <= 1'b0;
        if (header_tx == 2'd0) begin
          frame_number <= header_frame;
        end
      end

      if (header_write) begin
        frame_open   <= 1'b1;
        trailer_cut  <= 1'b0;
        trailer_zero <= 1'b0;
      end

      if (trailer_write) begin
        frame_open <= 1'b0;
      end

      // Flushes: a frame whose header is out is closed with a cut trailer,
      // and the core waits for the next transmitter-0 ping.
      if (flush_cut && frame_open) begin
        trailer_cut   <= 1'b1;
        trailer_flags <= (trailer_cut ? trailer_flags : flags) | 6'(1 << FLAG_CUT);
      end

      if (host_flush_start && frame_open) begin
        trailer_zero <= 1'b1;
      end

      // The rest of a cut ping's frames are discarded without a flag.
      if (flush_cut) begin
        resync <= 1'b1;
        if (state == S_RUN || state == S_DRAIN) begin
          abandon                   <= 1'b1;
          state                     <= S_DRAIN;
          dropped_mask[ping_number] <= 1'b1;
        end
      end

      if (fe_flush_start) begin
        last_header_valid <= 1'b0;
        dropped_mask      <= '1;
        if (state == S_HEADER || state == S_DECIDE) begin
          state <= S_IDLE;
        end
      end
    end
  end

  // ===========================================================================
  // Flags
  // ===========================================================================
  logic [5:0] flag_events;
  logic       flags_clear;

  always_comb begin
    flag_events                    = '0;
    flag_events[FLAG_PING_SHORT]   = check_later || header_end;
    flag_events[FLAG_PING_LONG]    = check_discard && check_long;
    flag_events[FLAG_OUT_OF_ORDER] = ping_drop && header_out_of_order || ping_start && header_out_of_order;
    flag_events[FLAG_CLIPPED]      = sum_event && sum_accept && sum_clipped;
    flag_events[FLAG_DROPPED]      = take_notice || geo_error;
  end

  assign flags_clear = (trailer_write && !trailer_cut) || flush_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags_clear ? 6'd0 : flags) | flag_events;
    end
  end

  // ===========================================================================
  // Descriptors
  // ===========================================================================
  logic [15:0] pixel_beats;
  logic [5:0]  trailer_value;
  logic        tables_applied;

  // A host flush empties the output FIFO, so every word of the frame that
  // it cut is dropped: during the flush, and after it until the abandoned
  // ping has drained, since sums accepted before the abandon still leave the
  // banks and the emission register for up to eight cycles. trailer_zero
  // marks such a frame until the next header, and abandon lasts until the
  // drain.
  assign word_discard  = host_flush || (abandon && trailer_zero);

  assign pixel_beats   = trailer_zero ? 16'd0 : {1'b0, words_written, 1'b0};
  assign trailer_value = trailer_cut ? trailer_flags : flags;
  assign desc_write    = header_write || trailer_write;
  assign desc_data     = header_write ? {1'b0, 5'b0, tables_applied, count, frame_number}
                                      : {1'b1, pixel_beats, 8'b0, 2'b0, trailer_value};

  // ===========================================================================
  // Tables applied (header bit 26)
  // ===========================================================================
  // Set by a copy of the shadow tables to the active set, and by the host
  // reset's flush, since a header that carried the bit may have been lost
  // with the descriptor FIFO; cleared by the header that carries it. A copy
  // starts a transmitter-0 ping and a header a transmitter-3 ping, and no
  // header is written while the flush is high, so a set and a clear never
  // meet in one cycle.
  logic copy_enable;

  assign copy_enable = geo_copy && shadow_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tables_applied <= 1'b0;
    end else begin
      tables_applied <= copy_enable || host_flush || (tables_applied && !header_write);
    end
  end

  // ===========================================================================
  // Busy
  // ===========================================================================
  logic quiet;
  logic wait_control;
  logic wait_frame;

  assign quiet        = drained && !select_valid;
  assign wait_control = (state == S_IDLE || state == S_HEADER) && !ctl_valid && (!eb_valid || head_hold);
  assign wait_frame   = state == S_RUN && want_frame && !pad_mode && !eb_valid && !round_start;
  assign busy         = !(quiet && (wait_control || wait_frame)) || fe_flush || host_flush;

  // ===========================================================================
  // Assertions
  // ===========================================================================
  assert property (@(posedge clk) disable iff (!rst_n)
                   select_valid && !abandon |-> window_frames == 4'(WINDOW_FRAMES) && window_cell == select_cell)
    else $error("a lane selects from the window of another cell");

  assert property (@(posedge clk) disable iff (!rst_n)
                   window_shift && !fill_shift |-> !select_valid || cell_end)
    else $error("window shift inside a cell");

  assert property (@(posedge clk) disable iff (!rst_n)
                   ping_start |-> words_in_flight == 6'd0 && rounds_in_flight == 3'd0)
    else $error("ping start with words in flight");

endmodule
