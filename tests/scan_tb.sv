`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int REPORT_LIMIT = 20;

  `include "scan_chains.svh"

  // pins
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic tx_valid;
  logic tx_start;
  logic [110:0] tx_data;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;

  fecd dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(1'b0),
    .rx_start(1'b0),
    .rx_data(128'd0),
    .rx_rel(256'd0),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_data(tx_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks shift at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int extra_cycles = 256;
  int seed = 1;
  int errors = 0;
  int compared [CHAINS];

  function automatic void report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("SCAN %0t ns: %s", $time, message);
    end
  endfunction

  initial begin
    int longest = 0;
    int cycles;
    bit pattern [CHAINS][];

    void'($value$plusargs("extra_cycles=%d", extra_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      compared[chain] = 0;
    end
    cycles = longest + extra_cycles;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int cycle = 1; cycle <= cycles; cycle++) begin
        pattern[chain][cycle] = $urandom() & 1;
      end
    end

    // bit k, driven after edge k, leaves after edge k + LENGTH
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered = cycle - LENGTH[chain];
        if (entered >= 1) begin
          logic expected = pattern[chain][entered] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            report($sformatf("chain %0d after edge %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                             chain, cycle, scan_out[chain], expected, entered));
          end
          compared[chain]++;
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge clk);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %s, %0d bits compared", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "true", compared[chain]);
      if (compared[chain] < extra_cycles) begin
        report($sformatf("chain %0d: only %0d bits compared", chain, compared[chain]));
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
