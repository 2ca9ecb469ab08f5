// =============================================================================
// glaze_data_array.sv
// Eight data banks and their slice read registers
// =============================================================================

module glaze_data_array
  import glaze_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic                      access_enable,
  input  logic                      access_write,
  input  logic [DATA_ROW_WIDTH-1:0] access_address,
  input  logic [LINE_BITS-1:0]      write_data,

  input  logic                      capture,
  output logic [LINE_BITS-1:0]      slice_data
);

  // Bank k holds bytes 8k to 8k+7 of every line.
  for (genvar k = 0; k < DATA_BANKS; k++) begin : g_bank
    logic [BANK_BITS-1:0] read_data;
    logic [BANK_BITS-1:0] slice;
    logic                 slice_clk;

    glaze_sram_data u_bank (
      .clk        (clk),
      .enable     (access_enable),
      .write      (access_write),
      .address    (access_address),
      .write_data (write_data[k*BANK_BITS +: BANK_BITS]),
      .read_data  (read_data)
    );

    // Slice register
    glaze_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice <= read_data;
    end

    assign slice_data[k*BANK_BITS +: BANK_BITS] = slice;
  end

endmodule
