// =============================================================================
// element_buffer.sv: 64-frame sample ring in four two-port macros
// =============================================================================

module element_buffer
  import bayard_pkg::*;
(
  // Write side, fe_clk
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_hold,
  input  logic              write,
  input  logic [4:0]        write_element,
  input  logic [31:0]       write_data,
  input  logic              commit,
  output logic [6:0]        write_used,

  // Read side, gated and free-running core_clk
  input  logic              read_clk,
  input  logic              read_free_clk,
  input  logic              read_rst_n,
  input  logic              read_hold,
  output logic              eb_valid,
  output logic [5:0]        eb_head_slot,
  input  logic              eb_read,
  input  logic [8:0]        eb_read_addr,
  output logic [3:0][31:0]  eb_read_data,
  input  logic              eb_pop
);

  logic [6:0]       write_pointer_q;
  logic [6:0]       write_gray_q;
  logic [6:0]       write_pointer_next;
  logic [6:0]       read_pointer_copy;
  logic [6:0]       read_pointer_q;
  logic [6:0]       read_gray_q;
  logic [6:0]       read_pointer_next;
  logic [6:0]       write_pointer_copy;
  logic [3:0]       macro_write;
  logic [8:0]       macro_write_addr;
  logic [3:0][31:0] macro_read_data;
  logic [3:0][31:0] read_data_q;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  assign write_pointer_next = write_pointer_q + 7'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (write_hold) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
    end else if (commit) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  gray_sync #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk    (write_clk),
    .rst_n  (write_rst_n),
    .clear  (write_hold),
    .gray   (read_gray_q),
    .binary (read_pointer_copy)
  );

  assign write_used = write_pointer_q - read_pointer_copy;

  // Macro m holds elements 8m to 8m+7
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_write[m] = write && !write_hold && write_element[4:3] == 2'(m);
    end
  end

  assign macro_write_addr = {write_element[2:0], write_pointer_q[5:0]};

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  sram_2p_512x32 u_mem_0 (
    .write_clk    (write_clk),
    .write_enable (macro_write[0]),
    .write_addr   (macro_write_addr),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (eb_read),
    .read_addr    (eb_read_addr),
    .read_data    (macro_read_data[0])
  );

  sram_2p_512x32 u_mem_1 (
    .write_clk    (write_clk),
    .write_enable (macro_write[1]),
    .write_addr   (macro_write_addr),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (eb_read),
    .read_addr    (eb_read_addr),
    .read_data    (macro_read_data[1])
  );

  sram_2p_512x32 u_mem_2 (
    .write_clk    (write_clk),
    .write_enable (macro_write[2]),
    .write_addr   (macro_write_addr),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (eb_read),
    .read_addr    (eb_read_addr),
    .read_data    (macro_read_data[2])
  );

  sram_2p_512x32 u_mem_3 (
    .write_clk    (write_clk),
    .write_enable (macro_write[3]),
    .write_addr   (macro_write_addr),
    .write_data   (write_data),
    .read_clk     (read_clk),
    .read_enable  (eb_read),
    .read_addr    (eb_read_addr),
    .read_data    (macro_read_data[3])
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------
  // Read data is captured at the macro pins
  always_ff @(posedge read_clk) begin
    read_data_q <= macro_read_data;
  end

  assign eb_read_data = read_data_q;

  gray_sync #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk    (read_free_clk),
    .rst_n  (read_rst_n),
    .clear  (read_hold),
    .gray   (write_gray_q),
    .binary (write_pointer_copy)
  );

  assign read_pointer_next = read_pointer_q + 7'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (read_hold) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (eb_pop) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign eb_valid     = write_pointer_copy != read_pointer_q && !read_hold;
  assign eb_head_slot = read_pointer_q[5:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_no_overflow : assert property (
    @(posedge write_clk) disable iff (!write_rst_n)
    (write || commit) && !write_hold |-> write_used < 7'(FRAME_SLOTS)
  ) else $error("element buffer written while full");

  a_no_underflow : assert property (
    @(posedge read_clk) disable iff (!read_rst_n)
    eb_pop && !read_hold |-> eb_valid
  ) else $error("element buffer popped while empty");

endmodule
