// =============================================================================
// scan_bench.svh: pins and netlist instance of the scan benches
// =============================================================================

  logic [15:0] fe_tdata    = '0;
  logic        fe_tvalid   = 1'b0;
  logic        fe_tlast    = 1'b0;
  logic        fe_tready;
  logic [31:0] host_tdata;
  logic        host_tvalid;
  logic        host_tlast;
  logic        host_tuser;
  logic        host_tready = 1'b0;
  logic        core_clk_on;
  logic        core_busy;
  logic        core_clk    = 1'b0;
  logic        fe_clk      = 1'b0;
  logic        host_clk    = 1'b0;
  logic        scan_clk    = 1'b0;
  logic        core_rst_n  = 1'b1;
  logic        fe_rst_n    = 1'b1;
  logic        host_rst_n  = 1'b1;
  logic        scan_mode   = 1'b1;
  logic        scan_en     = 1'b1;
  logic [15:0] scan_in     = '0;
  logic [15:0] scan_out;

  bayard_bf dut (.*);
