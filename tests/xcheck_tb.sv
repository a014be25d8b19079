`timescale 1ns/1ps

module xcheck_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4645_4344;
  localparam int REPORT_LIMIT = 20;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_start = 1'b0;
  logic [127:0] rx_data = 'x;
  logic [255:0] rx_rel = 'x;
  logic tx_valid;
  logic tx_start;
  logic [110:0] tx_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = 'x;
  logic [31:0] apb_wdata = 'x;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  fecd dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .rx_data(rx_data),
    .rx_rel(rx_rel),
    .tx_valid(tx_valid),
    .tx_start(tx_start),
    .tx_data(tx_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run length
  int reset_cycles = 400;
  int rows = 1536;
  int idle_cycles = 200;
  int seed = 1;

  // clocks: 1 GHz core, 100 MHz APB at an unrelated phase
  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5 pclk = ~pclk;
  end

  // findings
  int errors = 0;
  int reports = 0;
  bit watch_outputs = 1'b0;

  function automatic void report(input string message);
    errors++;
    if (reports < REPORT_LIMIT) begin
      $display("XCHECK %0t ns: %s", $time, message);
      reports++;
    end
  endfunction

  function automatic void check_bits(input string name, input logic [1023:0] value,
                                     input logic [1023:0] mask, input int width,
                                     inout int unknown_bits);
    int count = 0;
    string bits = "";
    for (int i = 0; i < width; i++) begin
      if (mask[i] && $isunknown(value[i])) begin
        count++;
        if (count <= 8) begin
          bits = {bits, $sformatf(" %0d", i)};
        end
      end
    end
    if (count > 0) begin
      unknown_bits += count;
      report($sformatf("%s: %0d reset bits unknown, at flat bits%s", name, count, bits));
    end
  endfunction

  `include "xcheck_checks.svh"

  task automatic check_registers(input string when);
    int unknown_bits;
    int checked_bits;
    check_flops(unknown_bits, checked_bits);
    $display("XCHECK %s: %0d of %0d reset register bits unknown", when, unknown_bits, checked_bits);
    if (checked_bits == 0) begin
      report("no register was checked");
    end
  endtask

  // control outputs on every edge once the resets have been taken
  int rows_out = 0;

  always @(posedge clk) begin
    if (watch_outputs && $isunknown({tx_valid, tx_start})) begin
      report($sformatf("tx_valid %b tx_start %b", tx_valid, tx_start));
    end
    if (tx_valid === 1'b1) begin
      rows_out++;
    end
  end

  always @(posedge pclk) begin
    if (watch_outputs && $isunknown({apb_ready, apb_slverr})) begin
      report($sformatf("apb_ready %b apb_slverr %b", apb_ready, apb_slverr));
    end
  end

  // apb read, with its data checked in the access phase
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = address;
    @(negedge pclk);
    apb_enable = 1'b1;
    data = apb_rdata;
    if ($isunknown({apb_ready, apb_slverr, apb_rdata})) begin
      report($sformatf("read of 0x%03h: apb_ready %b apb_slverr %b apb_rdata %h",
                       address, apb_ready, apb_slverr, apb_rdata));
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_addr = 'x;
  endtask

  // rows: one framed stream of random rows from row 0
  task automatic send_rows(input int count);
    for (int row = 0; row < count; row++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_start = row % 128 == 0;
      for (int word = 0; word < 4; word++) begin
        rx_data[32*word +: 32] = $urandom();
      end
      for (int word = 0; word < 8; word++) begin
        rx_rel[32*word +: 32] = $urandom();
      end
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_start = 1'b0;
    rx_data = 'x;
    rx_rel = 'x;
  endtask

  initial begin
    logic [31:0] data;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("rows=%d", rows));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets from time 0, so every register starts unknown
    repeat (reset_cycles) @(negedge clk);
    watch_outputs = 1'b1;
    check_registers("in reset");

    @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(negedge clk);
    check_registers("after reset");

    apb_read(ADDR_ID, data);
    if (data !== ID_VALUE) begin
      report($sformatf("ID reads %h", data));
    end
    apb_read(ADDR_STATUS, data);

    send_rows(rows);
    repeat (idle_cycles) @(negedge clk);
    apb_read(ADDR_BLOCKS, data);
    check_registers("after the rows");
    $display("XCHECK %0d rows in, %0d rows out, BLOCKS %0d", rows, rows_out, data);

    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d findings", errors);
    end
    $finish;
  end

endmodule
