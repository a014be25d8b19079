`timescale 1ns/1ps

module fecd_regs_tb;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4645_4344;
  localparam int COUNTERS = 13;
  localparam int REPORT_LIMIT = 12;

  // limits in cycles of the named clock
  localparam int TRANSFER_PCLK = 60;
  localparam int RESTORE_CLK = 150;
  localparam int CTRL_WRITE_CLK = 400;
  localparam int STEADY_CLK = 1000;
  localparam int WATCH_PCLK = 200;

  // unit inputs and outputs
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic pclk = 1'b0;
  logic prst = 1'b1;
  logic scan_mode = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic rec_valid = 1'b0;
  logic [7:0] rec_fail = '0;
  logic [9:0] rec_retry_issued = '0;
  logic [9:0] rec_retry_ok = '0;
  logic [1:0] ev_corrected = '0;
  logic [2:0] ev_deferred = '0;
  logic [2:0] ev_bubble = '0;
  logic [2:0] ev_dropped = '0;
  logic ev_frame_err = 1'b0;
  logic core_retry_en;

  fecd_regs dut (
    .clk(clk),
    .rst(rst),
    .pclk(pclk),
    .prst(prst),
    .scan_mode(scan_mode),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .rec_valid(rec_valid),
    .rec_fail(rec_fail),
    .rec_retry_issued(rec_retry_issued),
    .rec_retry_ok(rec_retry_ok),
    .ev_corrected(ev_corrected),
    .ev_deferred(ev_deferred),
    .ev_bubble(ev_bubble),
    .ev_dropped(ev_dropped),
    .ev_frame_err(ev_frame_err),
    .core_retry_en(core_retry_en)
  );

  // clocks: clk rises at 0.5 ns + k, pclk 0.37 ns after a clk edge
  always #0.5 clk = ~clk;

  initial begin
    #0.87;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // findings, counted per named check
  string check_name = "start";
  int check_errors = 0;
  int checks_run = 0;
  int checks_failed = 0;

  function automatic void report(input string message);
    check_errors++;
    if (check_errors <= REPORT_LIMIT) begin
      $display("REGS %t %s: %s", $realtime, check_name, message);
    end
  endfunction

  function automatic void begin_check(input string name);
    check_name = name;
    check_errors = 0;
    checks_run++;
  endfunction

  function automatic void end_check();
    if (check_errors == 0) begin
      $display("REGS PASS %s", check_name);
    end else begin
      $display("REGS FAIL %s: %0d findings", check_name, check_errors);
      checks_failed++;
    end
  endfunction

  // counter model
  logic [31:0] expected [COUNTERS];

  function automatic logic [11:0] counter_address(input int index);
    return index < 10 ? 12'h010 + 12'(4 * index) : 12'h040 + 12'(4 * (index - 10));
  endfunction

  function automatic string counter_name(input int index);
    case (index)
      0: return "BLOCKS";
      1: return "FAIL_BLOCKS";
      2: return "FAIL_COMPONENTS";
      3: return "CORRECTED_BITS";
      4: return "RETRIES_ISSUED";
      5: return "RETRIES_OK";
      6: return "DEFERRED";
      7: return "BUBBLES";
      8: return "DROPPED_RETRIES";
      9: return "FRAME_ERRORS";
      10: return "LAST_FAIL_COMPONENTS";
      11: return "LAST_RETRIES_ISSUED";
      default: return "LAST_RETRIES_OK";
    endcase
  endfunction

  function automatic void clear_model();
    for (int index = 0; index < COUNTERS; index++) begin
      expected[index] = '0;
    end
  endfunction

  function automatic void add_record(input logic [7:0] fail, input logic [9:0] issued,
                                     input logic [9:0] ok);
    expected[0] += 1;
    expected[1] += fail != 0;
    expected[2] += fail;
    expected[4] += issued;
    expected[5] += ok;
    expected[10] = fail;
    expected[11] = issued;
    expected[12] = ok;
  endfunction

  // apb access: inputs change on the falling edge, outputs are taken on the rising edge
  // that ends the access phase. With aligned set the caller is already at a falling edge.
  task automatic apb_access(input bit write, input logic [11:0] address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output int waits, input bit aligned = 1'b0);
    if (!aligned) begin
      @(negedge pclk);
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = wdata;
    @(negedge pclk);
    apb_enable = 1'b1;

    waits = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 50) begin
      waits++;
      @(posedge pclk);
    end
    rdata = apb_rdata;
    if (apb_ready !== 1'b1) begin
      report($sformatf("access to 0x%03h: apb_ready %b after %0d waits", address, apb_ready,
                       waits));
    end
    if (apb_slverr !== 1'b0) begin
      report($sformatf("access to 0x%03h: apb_slverr %b", address, apb_slverr));
    end
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waits;
    apb_access(1'b0, address, '0, data, waits);
    if ($isunknown(data)) begin
      report($sformatf("read of 0x%03h gives %h", address, data));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int waits;
    apb_access(1'b1, address, data, unused, waits);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      read_register(counter_address(index), value);
      if (value !== expected[index]) begin
        report($sformatf("%s: %s reads %0d, expected %0d", when, counter_name(index), value,
                         expected[index]));
      end
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] value,
                                input string name);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value) begin
      report($sformatf("%s reads %h, expected %h", name, data, value));
    end
  endtask

  task automatic wait_blocks(input logic [31:0] count);
    logic [31:0] value;
    int reads = 0;
    do begin
      read_register(ADDR_BLOCKS, value);
      reads++;
    end while (value !== count && reads < TRANSFER_PCLK / 2);
    if (value !== count) begin
      report($sformatf("BLOCKS reads %0d, not %0d, %0d pclk cycles after the record", value,
                       count, TRANSFER_PCLK));
    end
  endtask

  task automatic wait_retry_en(input logic value, input int limit, output int cycles);
    cycles = 0;
    while (core_retry_en !== value && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (core_retry_en !== value) begin
      report($sformatf("core_retry_en is %b, not %b, after %0d clk cycles", core_retry_en, value,
                       limit));
    end
  endtask

  // core side: one record in one clk cycle, driven like a flop output
  task automatic send_record(input logic [7:0] fail, input logic [9:0] issued,
                             input logic [9:0] ok);
    @(posedge clk);
    rec_valid <= 1'b1;
    rec_fail <= fail;
    rec_retry_issued <= issued;
    rec_retry_ok <= ok;
    @(posedge clk);
    rec_valid <= 1'b0;
    rec_fail <= '0;
    rec_retry_issued <= '0;
    rec_retry_ok <= '0;
    add_record(fail, issued, ok);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
  endtask

  // both resets, then the reset values
  task automatic power_up();
    int cycles;
    @(posedge clk);
    rst <= 1'b1;
    @(negedge pclk);
    prst = 1'b1;
    repeat (20) @(negedge pclk);
    prst = 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    clear_model();

    repeat (10) @(negedge pclk);
    check_register(ADDR_ID, ID_VALUE, "ID");
    check_register(ADDR_CTRL, 32'd1, "CTRL after power-up");
    check_register(ADDR_STATUS, 32'd1, "STATUS after power-up");
    wait_retry_en(1'b1, 0, cycles);
    check_counters("after power-up");
  endtask

  task automatic write_ctrl(input logic [31:0] value, output int cycles);
    write_register(ADDR_CTRL, value);
    wait_retry_en(value[0], CTRL_WRITE_CLK, cycles);
  endtask

  // records and their values, distinct so that a repeated or lost record shows
  logic [7:0] record_fail [4] = '{8'd3, 8'd6, 8'd1, 8'd11};
  logic [9:0] record_issued [4] = '{10'd5, 10'd9, 10'd2, 10'd17};
  logic [9:0] record_ok [4] = '{10'd2, 10'd4, 10'd1, 10'd8};

  // core reset alone after a number of completed transfers
  task automatic core_reset_case(input string name, input int records);
    begin_check(name);
    power_up();
    for (int record = 0; record < records; record++) begin
      send_record(record_fail[record], record_issued[record], record_ok[record]);
      wait_blocks(record + 1);
    end
    check_counters("before the core reset");

    fork
      core_reset(20);
      repeat (8) check_counters("after the core reset");
    join
    if (core_retry_en !== 1'b1) begin
      report($sformatf("core_retry_en is %b after the core reset, CTRL is 1", core_retry_en));
    end

    send_record(record_fail[3], record_issued[3], record_ok[3]);
    wait_blocks(records + 1);
    check_counters("record after the core reset");
    repeat (50) @(negedge pclk);
    check_counters("settled");
    end_check();
  endtask

  // core reset alone while a record is crossing, from gap clk edges after the record. A
  // transfer that a core reset starts after a completed one carries an empty record and adds
  // nothing, so only this case shows whether the core side keeps its held record.
  task automatic core_reset_in_flight_case(input int gap);
    begin_check($sformatf("core_reset_in_flight_%0d", gap));
    power_up();
    for (int record = 0; record < 2; record++) begin
      send_record(record_fail[record], record_issued[record], record_ok[record]);
      repeat (gap - 2) @(posedge clk);
      core_reset(20);
      wait_blocks(record + 1);
      repeat (4) check_counters($sformatf("after a core reset in transfer %0d", record + 1));
    end

    send_record(record_fail[3], record_issued[3], record_ok[3]);
    wait_blocks(3);
    repeat (50) @(negedge pclk);
    check_counters("record after the core resets");
    end_check();
  endtask

  // apb reset alone after one transfer
  task automatic apb_reset_case();
    logic [31:0] data;
    int waits;
    int cycles;
    int ctrl_cycles;
    begin_check("apb_reset_odd");
    power_up();
    write_ctrl(32'd0, cycles);
    send_record(record_fail[0], record_issued[0], record_ok[0]);
    wait_blocks(1);
    check_counters("before the APB reset");

    @(negedge pclk);
    prst = 1'b1;
    fork
      begin
        // the core takes the reset value of CTRL
        wait (prst === 1'b0);
        ctrl_cycles = 0;
        while (core_retry_en !== 1'b1 && ctrl_cycles < 10 * WATCH_PCLK) begin
          @(negedge clk);
          ctrl_cycles++;
        end
      end
      begin
        repeat (20) @(negedge pclk);
        clear_model();

        // an access whose setup phase is the first cycle after the reset
        prst = 1'b0;
        apb_access(1'b0, ADDR_BLOCKS, '0, data, waits, 1'b1);
        if (waits != 0 || data !== 32'd0) begin
          report($sformatf("first access after the APB reset: %0d waits, BLOCKS %h", waits,
                           data));
        end

        repeat (7) check_counters("after the APB reset");
        check_register(ADDR_CTRL, 32'd1, "CTRL after the APB reset");
      end
    join
    if (core_retry_en !== 1'b1) begin
      report($sformatf("core_retry_en is %b, not CTRL's reset value, after the APB reset",
                       core_retry_en));
    end else begin
      $display("NOTE ctrl_reset_cycles %0d (clk cycles after the APB reset)", ctrl_cycles);
    end

    send_record(record_fail[1], record_issued[1], record_ok[1]);
    wait_blocks(1);
    check_counters("record after the APB reset");
    repeat (50) @(negedge pclk);
    check_counters("settled");
    end_check();
  endtask

  // a core reset that falls between two pclk edges must still bring CTRL back
  int pclk_edges_in_reset = 0;

  always @(posedge pclk) begin
    if (rst === 1'b1) begin
      pclk_edges_in_reset++;
    end
  end

  task automatic short_core_reset(input string name, input int width, input int start_edge);
    int cycles;
    int restore_cycles = -1;
    bit seen_reset_value = 1'b0;
    bit status_low = 1'b0;
    string status_reads = "";
    realtime pclk_edge;
    realtime reset_start;
    realtime reset_end;
    logic [31:0] data;

    begin_check(name);
    write_ctrl(32'd0, cycles);
    repeat (20) @(negedge pclk);
    pclk_edges_in_reset = 0;

    fork
      begin
        @(posedge pclk);
        pclk_edge = $realtime;
        repeat (start_edge) @(posedge clk);
        rst <= 1'b1;
        reset_start = $realtime;
        repeat (width) @(posedge clk);
        rst <= 1'b0;
        reset_end = $realtime;

        // cycle 0 is the last clk cycle in reset
        for (int cycle = 0; cycle <= RESTORE_CLK; cycle++) begin
          @(negedge clk);
          if (core_retry_en === 1'b1) begin
            seen_reset_value = 1'b1;
          end else if (core_retry_en === 1'b0 && seen_reset_value) begin
            restore_cycles = cycle;
            break;
          end else if (core_retry_en !== 1'b0) begin
            report($sformatf("core_retry_en is %b", core_retry_en));
          end
        end

        if (!seen_reset_value) begin
          report("core_retry_en did not take CTRL's reset value in the core reset");
        end else if (restore_cycles < 0) begin
          report($sformatf("core_retry_en not back to 0 within %0d clk cycles", RESTORE_CLK));
        end else begin
          $display("NOTE ctrl_restore_cycles %0d %s", restore_cycles, name);
          for (int cycle = 0; cycle < STEADY_CLK; cycle++) begin
            @(negedge clk);
            if (core_retry_en !== 1'b0) begin
              report($sformatf("core_retry_en is %b again %0d clk cycles after the restore",
                               core_retry_en, cycle));
              break;
            end
          end
        end
      end
      begin
        for (int read = 0; read < 30; read++) begin
          read_register(ADDR_STATUS, data);
          status_reads = {status_reads, $sformatf("%0d", data)};
          status_low |= data === 32'd0;
        end
      end
    join

    if (pclk_edges_in_reset != 0) begin
      report($sformatf("rst was high at %0d pclk edges", pclk_edges_in_reset));
    end
    $display("NOTE %s rst from %.2f to %.2f ns after a pclk edge", name,
             reset_start - pclk_edge, reset_end - pclk_edge);
    $display("NOTE status_low_seen %0d %s (STATUS every 2 pclk cycles: %s)", status_low, name,
             status_reads);

    check_register(ADDR_CTRL, 32'd0, "CTRL after the short core reset");
    check_register(ADDR_STATUS, 32'd1, "STATUS after the short core reset");
    end_check();
  endtask

  initial begin
    int cycles;
    $timeformat(-9, 2, " ns", 10);

    core_reset_case("core_reset_odd", 1);
    core_reset_case("core_reset_even", 2);
    core_reset_in_flight_case(4);
    core_reset_in_flight_case(8);
    apb_reset_case();

    begin_check("ctrl_write");
    power_up();
    write_ctrl(32'd0, cycles);
    $display("NOTE ctrl_write_cycles %0d", cycles);
    write_ctrl(32'd1, cycles);
    write_ctrl(32'd0, cycles);
    end_check();

    // start_edge counts clk edges after a pclk edge, the tenth being the last in its period
    short_core_reset("short_reset_4_middle", 4, 3);
    short_core_reset("short_reset_4_after", 4, 1);
    short_core_reset("short_reset_4_before", 4, 6);
    short_core_reset("short_reset_1_middle", 1, 5);
    short_core_reset("short_reset_1_after", 1, 1);
    short_core_reset("short_reset_1_before", 1, 9);

    if (checks_failed == 0) begin
      $display("REGS PASS");
      $finish;
    end
    $display("REGS FAIL");
    $fatal(1, "%0d of %0d checks failed", checks_failed, checks_run);
  end

  initial begin
    #1_000_000;
    $display("REGS FAIL time-out in %s", check_name);
    $fatal(1, "bench time-out");
  end

endmodule
