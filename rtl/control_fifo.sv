// =============================================================================
// control_fifo.sv: control entries from fe_clk to core_clk
// =============================================================================

module control_fifo
  import bayard_pkg::*;
(
  // Write side, fe_clk
  input  logic           write_clk,
  input  logic           write_rst_n,
  input  logic           write_hold,
  input  logic           write,
  input  control_entry_t write_data,
  output logic [4:0]     write_used,

  // Read side, gated and free-running core_clk
  input  logic           read_clk,
  input  logic           read_free_clk,
  input  logic           read_rst_n,
  input  logic           read_hold,
  output logic           ctl_valid,
  output control_entry_t ctl_entry,
  input  logic           ctl_pop
);

  localparam int DEPTH = 16;

  control_entry_t entry_q [DEPTH];
  logic [4:0]     write_pointer_q;
  logic [4:0]     write_gray_q;
  logic [4:0]     write_pointer_next;
  logic [4:0]     read_pointer_copy;
  logic [4:0]     read_pointer_q;
  logic [4:0]     read_gray_q;
  logic [4:0]     read_pointer_next;
  logic [4:0]     write_pointer_copy;
  logic           write_accept;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign write_accept       = write && !write_hold;
  assign write_pointer_next = write_pointer_q + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      entry_q[write_pointer_q[3:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_hold) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  gray_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk    (write_clk),
    .rst_n  (write_rst_n),
    .clear  (write_hold),
    .gray   (read_gray_q),
    .binary (read_pointer_copy)
  );

  assign write_used = write_pointer_q - read_pointer_copy;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  gray_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk    (read_free_clk),
    .rst_n  (read_rst_n),
    .clear  (read_hold),
    .gray   (write_gray_q),
    .binary (write_pointer_copy)
  );

  assign read_pointer_next = read_pointer_q + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (read_hold) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (ctl_pop) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign ctl_valid = write_pointer_copy != read_pointer_q && !read_hold;
  assign ctl_entry = entry_q[read_pointer_q[3:0]];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_no_overflow : assert property (
    @(posedge write_clk) disable iff (!write_rst_n)
    write_accept |-> write_used < 5'(DEPTH)
  ) else $error("control FIFO written while full");

  a_no_underflow : assert property (
    @(posedge read_clk) disable iff (!read_rst_n)
    ctl_pop && !read_hold |-> ctl_valid
  ) else $error("control FIFO popped while empty");

endmodule
