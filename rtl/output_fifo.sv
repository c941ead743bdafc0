// =============================================================================
// output_fifo.sv: pixel words and frame descriptors to host_clk
// =============================================================================

module output_fifo
  import bayard_pkg::*;
(
  // Write side, gated and free-running core_clk
  input  logic        write_clk,
  input  logic        write_free_clk,
  input  logic        write_rst_n,
  input  logic        write_hold,
  output logic [9:0]  of_free,
  input  logic        of_write,
  input  logic [63:0] of_data,
  output logic [2:0]  desc_free,
  input  logic        desc_write,
  input  logic [32:0] desc_data,

  // Read side, host_clk
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_hold,
  output logic        word_available,
  input  logic        word_read,
  output logic [63:0] word_data,
  output logic        descriptor_valid,
  output logic [32:0] descriptor,
  input  logic        descriptor_pop
);

  logic [9:0]  word_write_pointer_q;
  logic [9:0]  word_write_gray_q;
  logic [9:0]  word_write_pointer_next;
  logic [9:0]  word_read_pointer_copy;
  logic [9:0]  word_used;
  logic [9:0]  word_read_pointer_q;
  logic [9:0]  word_read_gray_q;
  logic [9:0]  word_read_pointer_next;
  logic [9:0]  word_write_pointer_copy;
  logic        word_write_accept;
  logic        word_read_accept;
  logic [31:0] low_read_data;
  logic [31:0] high_read_data;
  logic [63:0] word_data_q;

  logic [32:0] descriptor_q [DESCRIPTOR_DEPTH];
  logic [2:0]  desc_write_pointer_q;
  logic [2:0]  desc_write_gray_q;
  logic [2:0]  desc_write_pointer_next;
  logic [2:0]  desc_read_pointer_copy;
  logic [2:0]  desc_used;
  logic [2:0]  desc_read_pointer_q;
  logic [2:0]  desc_read_gray_q;
  logic [2:0]  desc_read_pointer_next;
  logic [2:0]  desc_write_pointer_copy;
  logic        desc_write_accept;

  // ---------------------------------------------------------------------------
  // Word write side
  // ---------------------------------------------------------------------------
  assign word_write_accept       = of_write && !write_hold;
  assign word_write_pointer_next = word_write_pointer_q + 10'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      word_write_pointer_q <= '0;
      word_write_gray_q    <= '0;
    end else if (write_hold) begin
      word_write_pointer_q <= '0;
      word_write_gray_q    <= '0;
    end else if (of_write) begin
      word_write_pointer_q <= word_write_pointer_next;
      word_write_gray_q    <= word_write_pointer_next ^ (word_write_pointer_next >> 1);
    end
  end

  gray_sync #(
    .WIDTH (10)
  ) u_word_read_pointer_sync (
    .clk    (write_free_clk),
    .rst_n  (write_rst_n),
    .clear  (write_hold),
    .gray   (word_read_gray_q),
    .binary (word_read_pointer_copy)
  );

  assign word_used = word_write_pointer_q - word_read_pointer_copy;
  assign of_free   = write_hold ? 10'd0 : 10'(OUTPUT_DEPTH) - word_used;

  // ---------------------------------------------------------------------------
  // Macros, bits 31:0 and 63:32
  // ---------------------------------------------------------------------------
  sram_2p_512x32 u_mem_lo (
    .write_clk    (write_clk),
    .write_enable (word_write_accept),
    .write_addr   (word_write_pointer_q[8:0]),
    .write_data   (of_data[31:0]),
    .read_clk     (read_clk),
    .read_enable  (word_read_accept),
    .read_addr    (word_read_pointer_q[8:0]),
    .read_data    (low_read_data)
  );

  sram_2p_512x32 u_mem_hi (
    .write_clk    (write_clk),
    .write_enable (word_write_accept),
    .write_addr   (word_write_pointer_q[8:0]),
    .write_data   (of_data[63:32]),
    .read_clk     (read_clk),
    .read_enable  (word_read_accept),
    .read_addr    (word_read_pointer_q[8:0]),
    .read_data    (high_read_data)
  );

  // ---------------------------------------------------------------------------
  // Word read side
  // ---------------------------------------------------------------------------
  gray_sync #(
    .WIDTH (10)
  ) u_word_write_pointer_sync (
    .clk    (read_clk),
    .rst_n  (read_rst_n),
    .clear  (read_hold),
    .gray   (word_write_gray_q),
    .binary (word_write_pointer_copy)
  );

  assign word_available         = word_write_pointer_copy != word_read_pointer_q && !read_hold;
  assign word_read_accept       = word_read && word_available;
  assign word_read_pointer_next = word_read_pointer_q + 10'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      word_read_pointer_q <= '0;
      word_read_gray_q    <= '0;
    end else if (read_hold) begin
      word_read_pointer_q <= '0;
      word_read_gray_q    <= '0;
    end else if (word_read_accept) begin
      word_read_pointer_q <= word_read_pointer_next;
      word_read_gray_q    <= word_read_pointer_next ^ (word_read_pointer_next >> 1);
    end
  end

  // Read data is captured at the macro pins
  always_ff @(posedge read_clk) begin
    word_data_q <= {high_read_data, low_read_data};
  end

  assign word_data = word_data_q;

  // ---------------------------------------------------------------------------
  // Descriptor write side
  // ---------------------------------------------------------------------------
  assign desc_write_accept       = desc_write && !write_hold;
  assign desc_write_pointer_next = desc_write_pointer_q + 3'd1;

  always_ff @(posedge write_clk) begin
    if (desc_write_accept) begin
      descriptor_q[desc_write_pointer_q[1:0]] <= desc_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      desc_write_pointer_q <= '0;
      desc_write_gray_q    <= '0;
    end else if (write_hold) begin
      desc_write_pointer_q <= '0;
      desc_write_gray_q    <= '0;
    end else if (desc_write) begin
      desc_write_pointer_q <= desc_write_pointer_next;
      desc_write_gray_q    <= desc_write_pointer_next ^ (desc_write_pointer_next >> 1);
    end
  end

  gray_sync #(
    .WIDTH (3)
  ) u_desc_read_pointer_sync (
    .clk    (write_free_clk),
    .rst_n  (write_rst_n),
    .clear  (write_hold),
    .gray   (desc_read_gray_q),
    .binary (desc_read_pointer_copy)
  );

  assign desc_used = desc_write_pointer_q - desc_read_pointer_copy;
  assign desc_free = write_hold ? 3'd0 : 3'(DESCRIPTOR_DEPTH) - desc_used;

  // ---------------------------------------------------------------------------
  // Descriptor read side
  // ---------------------------------------------------------------------------
  gray_sync #(
    .WIDTH (3)
  ) u_desc_write_pointer_sync (
    .clk    (read_clk),
    .rst_n  (read_rst_n),
    .clear  (read_hold),
    .gray   (desc_write_gray_q),
    .binary (desc_write_pointer_copy)
  );

  assign desc_read_pointer_next = desc_read_pointer_q + 3'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      desc_read_pointer_q <= '0;
      desc_read_gray_q    <= '0;
    end else if (read_hold) begin
      desc_read_pointer_q <= '0;
      desc_read_gray_q    <= '0;
    end else if (descriptor_pop && descriptor_valid) begin
      desc_read_pointer_q <= desc_read_pointer_next;
      desc_read_gray_q    <= desc_read_pointer_next ^ (desc_read_pointer_next >> 1);
    end
  end

  assign descriptor_valid = desc_write_pointer_copy != desc_read_pointer_q && !read_hold;
  assign descriptor       = descriptor_q[desc_read_pointer_q[1:0]];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  a_word_no_overflow : assert property (
    @(posedge write_clk) disable iff (!write_rst_n)
    word_write_accept |-> word_used < 10'(OUTPUT_DEPTH)
  ) else $error("output FIFO written while full");

  a_desc_no_overflow : assert property (
    @(posedge write_clk) disable iff (!write_rst_n)
    desc_write_accept |-> desc_used < 3'(DESCRIPTOR_DEPTH)
  ) else $error("descriptor FIFO written while full");

endmodule
