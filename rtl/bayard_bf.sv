// =============================================================================
// bayard_bf.sv: Bayard-BF sonar receive beamformer top level
// =============================================================================

module bayard_bf
  import bayard_pkg::*;
#(
  parameter int LANES = 4
) (
  // West stream
  input  logic [15:0] fe_tdata,
  input  logic        fe_tvalid,
  input  logic        fe_tlast,
  output logic        fe_tready,

  // East stream
  output logic [31:0] host_tdata,
  output logic        host_tvalid,
  output logic        host_tlast,
  output logic        host_tuser,
  input  logic        host_tready,

  // Core status
  output logic        core_clk_on,
  output logic        core_busy,

  // Clocks and resets
  input  logic        core_clk,
  input  logic        fe_clk,
  input  logic        host_clk,
  input  logic        scan_clk,
  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic        host_rst_n,

  // Test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Clocks and resets
  logic             core_free_clk;
  logic             core_gated_clk;
  logic             fe_root_clk;
  logic             host_root_clk;
  logic             core_reset_n;
  logic             fe_reset_n;
  logic             host_reset_n;
  logic             fe_ready_reset_n;
  logic             core_gate_enable;

  // Crossing handshakes
  logic             fe_core_reset;
  logic             fe_west_hold;
  logic             core_west_flush;
  logic             core_west_hold;
  logic             core_east_flush;
  logic             core_east_hold;
  logic             host_east_flush;
  logic             host_east_hold;

  // Parser to buffers
  logic             parser_ctl_write;
  control_entry_t   parser_ctl_data;
  logic [4:0]       parser_ctl_used;
  logic             parser_eb_write;
  logic [4:0]       parser_eb_element;
  logic [31:0]      parser_eb_data;
  logic             parser_eb_commit;
  logic [6:0]       parser_eb_used;
  logic             wake_toggle;

  // Core boundary
  logic             ctl_valid;
  control_entry_t   ctl_entry;
  logic             ctl_pop;
  logic             eb_valid;
  logic [5:0]       eb_head_slot;
  logic             eb_read;
  logic [8:0]       eb_read_addr;
  logic [3:0][31:0] eb_read_data;
  logic             eb_pop;
  logic [9:0]       of_free;
  logic             of_write;
  logic [63:0]      of_data;
  logic [2:0]       desc_free;
  logic             desc_write;
  logic [32:0]      desc_data;
  logic             busy;

  // Output FIFO to host port
  logic             word_available;
  logic             word_read;
  logic [63:0]      word_data;
  logic             descriptor_valid;
  logic [32:0]      descriptor;
  logic             descriptor_pop;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .fe_clk           (fe_clk),
    .host_clk         (host_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .fe_rst_n         (fe_rst_n),
    .host_rst_n       (host_rst_n),
    .core_gate_enable (core_gate_enable),
    .core_free_clk    (core_free_clk),
    .core_gated_clk   (core_gated_clk),
    .fe_root_clk      (fe_root_clk),
    .host_root_clk    (host_root_clk),
    .core_reset_n     (core_reset_n),
    .fe_reset_n       (fe_reset_n),
    .host_reset_n     (host_reset_n),
    .fe_ready_reset_n (fe_ready_reset_n),
    .fe_core_reset    (fe_core_reset),
    .fe_west_hold     (fe_west_hold),
    .core_west_flush  (core_west_flush),
    .core_west_hold   (core_west_hold),
    .core_east_flush  (core_east_flush),
    .core_east_hold   (core_east_hold),
    .host_east_flush  (host_east_flush),
    .host_east_hold   (host_east_hold)
  );

  idle_control u_idle_control (
    .clk         (core_free_clk),
    .rst_n       (core_reset_n),
    .wake_toggle (wake_toggle),
    .ctl_valid   (ctl_valid),
    .eb_valid    (eb_valid),
    .fe_flush    (core_west_flush),
    .host_flush  (core_east_flush),
    .busy        (busy),
    .ctl_pop     (ctl_pop),
    .eb_pop      (eb_pop),
    .gate_enable (core_gate_enable),
    .busy_status (core_busy)
  );

  assign core_clk_on = core_gate_enable;

  // ---------------------------------------------------------------------------
  // West side
  // ---------------------------------------------------------------------------
  fe_parser u_fe_parser (
    .clk         (fe_root_clk),
    .rst_n       (fe_reset_n),
    .ready_rst_n (fe_ready_reset_n),
    .hold        (fe_west_hold),
    .core_reset  (fe_core_reset),
    .fe_tdata    (fe_tdata),
    .fe_tvalid   (fe_tvalid),
    .fe_tlast    (fe_tlast),
    .fe_tready   (fe_tready),
    .ctl_write   (parser_ctl_write),
    .ctl_data    (parser_ctl_data),
    .ctl_used    (parser_ctl_used),
    .eb_write    (parser_eb_write),
    .eb_element  (parser_eb_element),
    .eb_data     (parser_eb_data),
    .eb_commit   (parser_eb_commit),
    .eb_used     (parser_eb_used),
    .wake_toggle (wake_toggle)
  );

  control_fifo u_control_fifo (
    .write_clk     (fe_root_clk),
    .write_rst_n   (fe_reset_n),
    .write_hold    (fe_west_hold),
    .write         (parser_ctl_write),
    .write_data    (parser_ctl_data),
    .write_used    (parser_ctl_used),
    .read_clk      (core_gated_clk),
    .read_free_clk (core_free_clk),
    .read_rst_n    (core_reset_n),
    .read_hold     (core_west_hold),
    .ctl_valid     (ctl_valid),
    .ctl_entry     (ctl_entry),
    .ctl_pop       (ctl_pop)
  );

  element_buffer u_element_buffer (
    .write_clk     (fe_root_clk),
    .write_rst_n   (fe_reset_n),
    .write_hold    (fe_west_hold),
    .write         (parser_eb_write),
    .write_element (parser_eb_element),
    .write_data    (parser_eb_data),
    .commit        (parser_eb_commit),
    .write_used    (parser_eb_used),
    .read_clk      (core_gated_clk),
    .read_free_clk (core_free_clk),
    .read_rst_n    (core_reset_n),
    .read_hold     (core_west_hold),
    .eb_valid      (eb_valid),
    .eb_head_slot  (eb_head_slot),
    .eb_read       (eb_read),
    .eb_read_addr  (eb_read_addr),
    .eb_read_data  (eb_read_data),
    .eb_pop        (eb_pop)
  );

  // ---------------------------------------------------------------------------
  // Core
  // ---------------------------------------------------------------------------
  beam_core #(
    .LANES (LANES)
  ) u_core (
    .clk          (core_gated_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .ctl_valid    (ctl_valid),
    .ctl_entry    (ctl_entry),
    .ctl_pop      (ctl_pop),
    .eb_valid     (eb_valid),
    .eb_head_slot (eb_head_slot),
    .eb_read      (eb_read),
    .eb_read_addr (eb_read_addr),
    .eb_read_data (eb_read_data),
    .eb_pop       (eb_pop),
    .fe_flush     (core_west_flush),
    .of_free      (of_free),
    .of_write     (of_write),
    .of_data      (of_data),
    .desc_free    (desc_free),
    .desc_write   (desc_write),
    .desc_data    (desc_data),
    .host_flush   (core_east_flush),
    .busy         (busy)
  );

  // ---------------------------------------------------------------------------
  // East side
  // ---------------------------------------------------------------------------
  output_fifo u_output_fifo (
    .write_clk        (core_gated_clk),
    .write_free_clk   (core_free_clk),
    .write_rst_n      (core_reset_n),
    .write_hold       (core_east_hold),
    .of_free          (of_free),
    .of_write         (of_write),
    .of_data          (of_data),
    .desc_free        (desc_free),
    .desc_write       (desc_write),
    .desc_data        (desc_data),
    .read_clk         (host_root_clk),
    .read_rst_n       (host_reset_n),
    .read_hold        (host_east_hold),
    .word_available   (word_available),
    .word_read        (word_read),
    .word_data        (word_data),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop)
  );

  host_port u_host_port (
    .clk              (host_root_clk),
    .rst_n            (host_reset_n),
    .flush            (host_east_flush),
    .hold             (host_east_hold),
    .descriptor_valid (descriptor_valid),
    .descriptor       (descriptor),
    .descriptor_pop   (descriptor_pop),
    .word_available   (word_available),
    .word_read        (word_read),
    .word_data        (word_data),
    .host_tdata       (host_tdata),
    .host_tvalid      (host_tvalid),
    .host_tlast       (host_tlast),
    .host_tuser       (host_tuser),
    .host_tready      (host_tready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched in the layout, which connects scan_in, scan_en
  // and scan_out.
  assign scan_out = '0;

endmodule
