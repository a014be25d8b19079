`timescale 1ns/1ps

module fecd_tb;

  localparam int IN_DEPTH = 1 << 16;
  localparam int EXP_DEPTH = 1 << 16;
  localparam int CNT_WORDS = 15;
  localparam int REPORT_LIMIT = 20;
  localparam int APB_MAX_WAITS = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int COUNT_READ_SLACK = 12;
  localparam int POWER_UP_RESET_MIN = 64;
  localparam int LINES_AFTER_READ = 400;
  localparam int RECORD_SETTLE = 300;
  localparam int WATCHDOG_MARGIN = 4000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CMD = 12'h00C;
  localparam logic [11:0] ADDR_BLOCKS = 12'h010;
  localparam logic [11:0] ADDR_DEFERRED = 12'h028;
  localparam logic [11:0] ADDR_LAST_RETRIES_OK = 12'h048;
  localparam logic [31:0] ID_VALUE = 32'h4645_4344;

  // counter registers in read order, BLOCKS first. Register i > 0 is word i + 2 of the .cnt file.
  localparam int COUNT_REGS = 13;
  localparam int CNT_BLOCKS_LOW = 1;
  localparam int CNT_BLOCKS_HIGH = 2;
  localparam int CNT_FAIL_COMPONENTS = 4;
  localparam int CNT_RETRIES_ISSUED = 6;
  localparam int CNT_RETRIES_OK = 7;
  localparam int CNT_DEFERRED = 8;
  localparam int CNT_BUBBLES = 9;
  localparam int CNT_DROPPED = 10;
  localparam int CNT_FRAME_ERRORS = 11;
  localparam int CNT_LAST_FAIL_COMPONENTS = 12;
  localparam int CNT_LAST_RETRIES_OK = 14;

  function automatic logic [11:0] count_address(input int index);
    if (index < 10)
      return ADDR_BLOCKS + 12'(4 * index);
    return 12'h040 + 12'(4 * (index - 10));
  endfunction

  function automatic string count_name(input int index);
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
      12: return "LAST_RETRIES_OK";
      default: return "?";
    endcase
  endfunction

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_start = 1'b0;
  logic [127:0] rx_data = '0;
  logic [255:0] rx_rel = '0;
  logic tx_valid;
  logic tx_start;
  logic [110:0] tx_data;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_sel = 1'b0;
  logic apb_enable = 1'b0;
  logic apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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

  // run selection and case files
  string test_name = "";
  string case_name = "";
  string case_dir = "tests/cases";
  real period_ns = 1.0;
  real pclk_offset_ns = 3.37;

  logic [399:0] in_mem [IN_DEPTH];
  logic [191:0] exp_mem [EXP_DEPTH];
  logic [31:0] cnt_mem [CNT_WORDS];

  int in_lines = 0;
  int exp_rows = 0;
  int count_cycle = 0;
  int judge_from = 0;
  int reset_count = 0;
  int reset_first [8];
  int reset_last [8];
  bit held_reset = 1'b0;
  int held_from = 0;

  bit loaded = 1'b0;
  bit input_done = 1'b0;
  bit sequence_done = 1'b0;
  int errors = 0;

  // progress
  int cycle = -1;
  int pclk_cycle = -1;
  int exp_index = 0;
  int rows_seen = 0;
  int latency_max = 0;
  int last_start_cycle = -1;
  int block_cycles_max = 0;
  int block_cycles_min = 0;
  int block_intervals = 0;
  int counts_checked = 0;
  logic [31:0] counts_read [COUNT_REGS];

  task automatic report_error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors not printed");
  endtask

  task automatic case_fault(input string message);
    errors++;
    $display("ERROR case %s: %s", case_name, message);
  endtask

  // load and scan the case
  task automatic load_case();
    string base;
    logic last_rst;

    foreach (in_mem[i])
      in_mem[i] = '0;
    foreach (exp_mem[i])
      exp_mem[i] = '0;
    foreach (cnt_mem[i])
      cnt_mem[i] = '1;
    foreach (counts_read[i])
      counts_read[i] = '1;

    base = {case_dir, "/", case_name};
    $readmemh({base, ".in"}, in_mem);
    $readmemh({base, ".exp"}, exp_mem);
    $readmemh({base, ".cnt"}, cnt_mem);

    in_lines = 0;
    for (int i = 0; i < IN_DEPTH; i++) begin
      if (in_mem[i][399] === 1'b1) begin
        in_lines = i + 1;
        break;
      end
    end
    if (in_lines == 0)
      case_fault({base, ".in has no end line (missing file?)"});

    exp_rows = -1;
    for (int i = 0; i < EXP_DEPTH; i++) begin
      if (exp_mem[i] === {192{1'b1}}) begin
        exp_rows = i;
        break;
      end
    end
    if (exp_rows < 0) begin
      case_fault({base, ".exp has no end line (missing file?)"});
      exp_rows = 0;
    end
    if (exp_rows == 0)
      case_fault("no output rows are expected");
    for (int i = 0; i < exp_rows; i++) begin
      if (exp_mem[i][127] !== 1'b1)
        case_fault($sformatf("row %0d lacks its valid bit", i));
      if (exp_mem[i][159:128] >= exp_mem[i][191:160])
        case_fault($sformatf("row %0d leaves before it enters", i));
      if (int'(exp_mem[i][191:160]) >= in_lines)
        case_fault($sformatf("row %0d leaves at cycle %0d, after the input ends", i, exp_mem[i][191:160]));
      if (i > 0 && exp_mem[i][191:160] <= exp_mem[i - 1][191:160])
        case_fault($sformatf("row %0d is not in cycle order", i));
    end

    count_cycle = int'(cnt_mem[0]);
    if (cnt_mem[0] === '1 || count_cycle < 0 || count_cycle + LINES_AFTER_READ > in_lines)
      case_fault($sformatf("counter read cycle %0d does not leave %0d cycles of input (%0d lines)",
                           count_cycle, LINES_AFTER_READ, in_lines));
    if (cnt_mem[CNT_BLOCKS_LOW] > cnt_mem[CNT_BLOCKS_HIGH])
      case_fault("BLOCKS bounds are reversed");

    // core reset intervals on the pins
    reset_count = 0;
    foreach (reset_first[i]) begin
      reset_first[i] = 0;
      reset_last[i] = 0;
    end
    last_rst = 1'b1;
    for (int i = 0; i < in_lines; i++) begin
      if (in_mem[i][386] === 1'b0 && last_rst === 1'b1) begin
        if (reset_count < 8)
          reset_first[reset_count] = i;
        reset_count++;
      end
      if (in_mem[i][386] === 1'b1 && last_rst === 1'b0 && reset_count <= 8)
        reset_last[reset_count - 1] = i - 1;
      last_rst = in_mem[i][386];
    end
    held_reset = 1'b0;
    held_from = 0;
    if (reset_count > 1 && reset_count <= 8 && last_rst === 1'b0) begin
      held_reset = 1'b1;
      held_from = reset_first[reset_count - 1];
      reset_last[reset_count - 1] = in_lines - 1;
    end
    if (reset_count == 0) begin
      case_fault("rst_n is never asserted");
      judge_from = in_lines;
    end else begin
      judge_from = reset_first[0] + 3;
      if (reset_first[0] != 0 || reset_last[0] + 1 < POWER_UP_RESET_MIN)
        case_fault($sformatf("power-up reset on the pins in cycles %0d to %0d, not from cycle 0 for %0d cycles",
                             reset_first[0], reset_last[0], POWER_UP_RESET_MIN));
    end

    // core reset held to the end of the case
    // tx_valid is 0 from three cycles after rst_n falls. Records taken 300 cycles before the read cycle are
    // known to have arrived (the BLOCKS low bound), so the reset must start that early for final counters.
    if (held_reset) begin
      for (int i = 0; i < exp_rows; i++)
        if (int'(exp_mem[i][191:160]) >= held_from + 3)
          case_fault($sformatf("row %0d leaves at cycle %0d, inside the core reset held from cycle %0d", i,
                               exp_mem[i][191:160], held_from));
      if (count_cycle - RECORD_SETTLE < held_from + 3)
        case_fault($sformatf("counter read cycle %0d is less than %0d cycles after the core reset held from cycle %0d",
                             count_cycle, RECORD_SETTLE + 3, held_from));
    end
  endtask

  // clocks
  initial begin
    wait (loaded);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    wait (loaded);
    #(pclk_offset_ns);
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pclk_cycle <= pclk_cycle + 1;

  // row pins
  task automatic drive_line(input int line);
    rst_n = in_mem[line][386];
    rx_valid = in_mem[line][385];
    rx_start = in_mem[line][384];
    rx_data = in_mem[line][383:256];
    rx_rel = in_mem[line][255:0];
  endtask

  // tx pins of one cycle against the expected rows
  task automatic check_outputs(input int k);
    logic [191:0] row;
    int interval;

    // outputs before the power-up reset has acted are not judged
    if (k >= judge_from && tx_valid === 1'b1 && tx_start === 1'b1) begin
      if (last_start_cycle >= 0) begin
        interval = k - last_start_cycle;
        if (block_intervals == 0 || interval > block_cycles_max)
          block_cycles_max = interval;
        if (block_intervals == 0 || interval < block_cycles_min)
          block_cycles_min = interval;
        block_intervals++;
      end
      last_start_cycle = k;
    end

    if (exp_index < exp_rows && int'(exp_mem[exp_index][191:160]) == k) begin
      row = exp_mem[exp_index];
      if (tx_valid !== 1'b1) begin
        report_error($sformatf("row %0d (rx cycle %0d): tx_valid is %b", exp_index, row[159:128], tx_valid));
      end else begin
        rows_seen++;
        if (k - int'(row[159:128]) > latency_max)
          latency_max = k - int'(row[159:128]);
        if (tx_start !== row[111])
          report_error($sformatf("row %0d: tx_start is %b, expected %b", exp_index, tx_start, row[111]));
        if (tx_data !== row[110:0])
          report_error($sformatf("row %0d (rx cycle %0d): tx_data differs in bits %h",
                                 exp_index, row[159:128], tx_data ^ row[110:0]));
      end
      exp_index++;
    end else if (k >= judge_from && tx_valid !== 1'b0) begin
      report_error($sformatf("tx_valid is %b where no row is expected", tx_valid));
    end
  endtask

  always @(negedge clk) begin
    if (loaded && !input_done && cycle >= 0) begin
      if (cycle < in_lines) begin
        check_outputs(cycle);
        drive_line(cycle);
      end else begin
        input_done = 1'b1;
      end
    end
  end

  // APB, driven 1 ns after the rising edge of pclk
  task automatic pclk_step();
    @(posedge pclk);
    #1.0;
  endtask

  // a write returns no read data
  task automatic check_write_rdata(input logic [11:0] addr);
    if (apb_rdata !== 32'h0)
      report_error($sformatf("apb_rdata is %h in the access phase of a write to %h", apb_rdata, addr));
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr, output int waits);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    pclk_step();
    apb_enable = 1'b1;
    waits = 0;
    #1.0;
    while (apb_ready !== 1'b1) begin
      if (write)
        check_write_rdata(addr);
      if (apb_ready !== 1'b0)
        report_error($sformatf("apb_ready is %b at address %h", apb_ready, addr));
      waits++;
      if (waits > APB_MAX_WAITS) begin
        report_error($sformatf("APB access to %h never completes", addr));
        break;
      end
      pclk_step();
      #1.0;
    end
    if (write)
      check_write_rdata(addr);
    rdata = apb_rdata;
    slverr = apb_slverr;
    pclk_step();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    int waits;
    apb_transfer(1'b0, addr, 32'h0, rdata, slverr, waits);
    if (waits != 0)
      report_error($sformatf("APB read of %h took %0d wait states", addr, waits));
  endtask

  task automatic apb_write_reg(input logic [11:0] addr, input logic [31:0] wdata, output logic slverr);
    logic [31:0] rdata;
    int waits;
    apb_transfer(1'b1, addr, wdata, rdata, slverr, waits);
    if (waits != 0)
      report_error($sformatf("APB write of %h took %0d wait states", addr, waits));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] rdata;
    logic slverr;
    apb_read(addr, rdata, slverr);
    if (slverr !== 1'b0)
      report_error($sformatf("%s: slverr on read of %h", what, addr));
    if ((rdata & mask) !== (value & mask))
      report_error($sformatf("%s: read %h from %h, expected %h (mask %h)", what, rdata, addr, value, mask));
  endtask

  task automatic expect_error_read(input logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    apb_read(addr, rdata, slverr);
    if (slverr !== 1'b1)
      report_error($sformatf("read of %h: slverr is %b, expected 1", addr, slverr));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expected_slverr);
    logic slverr;
    apb_write_reg(addr, wdata, slverr);
    if (slverr !== expected_slverr)
      report_error($sformatf("write of %h to %h: slverr is %b, expected %b", wdata, addr, slverr,
                             expected_slverr));
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target && !input_done)
      pclk_step();
  endtask

  // counters at the case's read cycle; after an APB reset BLOCKS counts only the records since its release
  task automatic check_counters(input int blocks_since);
    logic [31:0] rdata;
    logic slverr;
    int low;
    int high;

    if (cycle > count_cycle)
      report_error($sformatf("counter reads start late, at cycle %0d", cycle));
    wait_cycle(count_cycle);
    if (cycle > count_cycle + COUNT_READ_SLACK)
      report_error($sformatf("counter reads start at cycle %0d, not near %0d", cycle, count_cycle));

    for (int i = 0; i < COUNT_REGS; i++) begin
      apb_read(count_address(i), rdata, slverr);
      if (slverr !== 1'b0)
        report_error($sformatf("slverr on %s", count_name(i)));
      if (i == 0) begin
        low = int'(cnt_mem[CNT_BLOCKS_LOW]);
        high = int'(cnt_mem[CNT_BLOCKS_HIGH]);
        if (blocks_since >= 0) begin
          low = (count_cycle - 300 - blocks_since) / 128 - 1;
          high = (cycle - blocks_since) / 128 + 2;
        end
        if (int'(rdata) < low || int'(rdata) > high)
          report_error($sformatf("BLOCKS is %0d, expected %0d to %0d", rdata, low, high));
      end else if (rdata !== cnt_mem[i + 2]) begin
        report_error($sformatf("%s is %0d, expected %0d", count_name(i), rdata, cnt_mem[i + 2]));
      end
      counts_read[i] = rdata;
      counts_checked++;
    end
    $display("NOTE counters read from cycle %0d to %0d", count_cycle, cycle);
  endtask

  // counters after a clear or an APB reset: only BLOCKS may have moved
  task automatic check_counters_cleared(input int since_cycle, input int regs, input string what);
    logic [31:0] rdata;
    logic slverr;
    int bound;

    for (int i = 0; i < regs; i++) begin
      apb_read(count_address(i), rdata, slverr);
      if (slverr !== 1'b0)
        report_error($sformatf("slverr on %s after %s", count_name(i), what));
      if (i == 0) begin
        bound = (cycle - since_cycle) / 128 + 1;
        if (rdata > bound)
          report_error($sformatf("BLOCKS is %0d after %s, at most %0d records can have arrived", rdata, what,
                                 bound));
      end else if (rdata !== 32'h0) begin
        report_error($sformatf("%s is %0d after %s, expected 0", count_name(i), rdata, what));
      end
      counts_checked++;
    end
  endtask

  // a case without any failed decode gives the same rows whatever retry_en is
  function automatic bit retry_free();
    return cnt_mem[CNT_FAIL_COMPONENTS] == 0 && cnt_mem[CNT_RETRIES_ISSUED] == 0 && cnt_mem[CNT_DROPPED] == 0;
  endfunction

  function automatic bit counters_zero();
    for (int i = 3; i < CNT_WORDS; i++)
      if (cnt_mem[i] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // register access and error responses
  task automatic register_checks_early();
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    logic slverr;

    expect_read(ADDR_ID, '1, ID_VALUE, "ID");
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL reset value");
    expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS out of reset");
    expect_read(ADDR_CMD, '1, 32'h0, "CMD reads 0");

    expect_error_read(12'h038);
    expect_error_read(12'h03C);
    expect_error_read(12'h04C);
    expect_error_read(12'h100);
    expect_error_read(12'hFFC);
    expect_error_read(12'h001);
    expect_error_read(12'h006);
    expect_error_read(12'h013);

    expect_write(ADDR_ID, 32'h0, 1'b1);
    expect_write(ADDR_STATUS, 32'h0, 1'b1);
    expect_write(ADDR_BLOCKS, 32'h0, 1'b1);
    expect_write(ADDR_DEFERRED, 32'h5, 1'b1);
    expect_write(ADDR_LAST_RETRIES_OK, 32'h1, 1'b1);
    expect_write(12'h050, 32'h1, 1'b1);
    expect_write(12'h005, 32'h0, 1'b1);
    expect_write(12'h006, 32'h0, 1'b1);
    expect_read(ADDR_ID, '1, ID_VALUE, "ID after a write");
    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL after misaligned writes");

    if (retry_free()) begin
      expect_write(ADDR_CTRL, 32'h0, 1'b0);
      expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL read-back of 0");
      expect_write(ADDR_CTRL, 32'h1, 1'b0);
      expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL read-back of 1");
    end else begin
      case_fault("a failed decode in the case, so CTRL can not be written");
    end

    apb_read(ADDR_BLOCKS, blocks_before, slverr);
    expect_write(ADDR_CMD, 32'h0, 1'b0);
    expect_write(12'h00D, 32'h1, 1'b1);
    apb_read(ADDR_BLOCKS, blocks_after, slverr);
    if (blocks_after < blocks_before)
      report_error($sformatf("BLOCKS fell from %0d to %0d without a clear", blocks_before, blocks_after));
    $display("NOTE register checks done at cycle %0d", cycle);
  endtask

  // clear, once the counters are known
  task automatic register_checks_late();
    logic [31:0] rdata;
    logic slverr;
    int clear_cycle;

    expect_write(12'h00E, 32'h1, 1'b1);
    apb_read(ADDR_BLOCKS, rdata, slverr);
    if (rdata < cnt_mem[CNT_BLOCKS_LOW])
      report_error($sformatf("BLOCKS is %0d after a misaligned write to CMD", rdata));

    expect_write(ADDR_CMD, 32'h1, 1'b0);
    clear_cycle = cycle;
    check_counters_cleared(clear_cycle, 2, "a clear");
  endtask

  // APB reset alone, in mid-traffic, then an access in the first pclk cycle after it
  task automatic apb_reset_check();
    logic [31:0] rdata;
    logic slverr;
    int waits;
    int first;
    int reset_cycle;
    int start_cycle;

    if (!retry_free() || !counters_zero())
      case_fault("the APB reset run needs a case with every counter but BLOCKS at 0");
    start_cycle = count_cycle - 520;
    if (exp_rows == 0 || start_cycle < int'(exp_mem[0][191:160]) + 100)
      case_fault("the case leaves no room for an APB reset in mid-traffic");

    wait_cycle(reset_last[0] + 100);
    expect_write(ADDR_CTRL, 32'h0, 1'b0);
    expect_read(ADDR_CTRL, 32'h1, 32'h0, "CTRL before the APB reset");
    wait_cycle(start_cycle);

    presetn = 1'b0;
    first = pclk_cycle;
    for (int i = 0; i < APB_RESET_CYCLES; i++) begin
      #1.0;
      if (apb_ready !== (i < 2 ? 1'b1 : 1'b0))
        report_error($sformatf("apb_ready is %b in pclk cycle %0d of the APB reset", apb_ready, i));
      pclk_step();
    end
    presetn = 1'b1;
    reset_cycle = cycle;
    $display("NOTE APB reset in pclk cycles %0d to %0d, released at cycle %0d", first,
             first + APB_RESET_CYCLES - 1, reset_cycle);
    if (pclk_cycle != first + APB_RESET_CYCLES)
      report_error("APB reset sequence lost its pclk alignment");

    // setup in the first cycle after release; prst holds two more cycles
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = ADDR_CTRL;
    #1.0;
    if (apb_ready !== 1'b0)
      report_error($sformatf("apb_ready is %b in the first cycle after the APB reset", apb_ready));
    pclk_step();
    apb_enable = 1'b1;
    waits = 0;
    #1.0;
    while (apb_ready !== 1'b1 && waits <= APB_MAX_WAITS) begin
      if (apb_ready !== 1'b0)
        report_error($sformatf("apb_ready is %b after the APB reset", apb_ready));
      waits++;
      pclk_step();
      #1.0;
    end
    rdata = apb_rdata;
    slverr = apb_slverr;
    pclk_step();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    if (waits != 1)
      report_error($sformatf("first access after the APB reset took %0d wait states, expected 1", waits));
    if (slverr !== 1'b0 || rdata[0] !== 1'b1)
      report_error($sformatf("first access after the APB reset read CTRL %h slverr %b, expected bit 0 set",
                             rdata, slverr));

    expect_read(ADDR_CTRL, 32'h1, 32'h1, "CTRL after the APB reset");
    expect_read(ADDR_ID, '1, ID_VALUE, "ID after the APB reset");
    check_counters_cleared(reset_cycle, COUNT_REGS, "the APB reset");
    check_counters(reset_cycle);
  endtask

  // STATUS around a core reset in mid-traffic
  task automatic core_reset_check();
    int first;
    int last;

    if (reset_count < 2) begin
      case_fault("no core reset in mid-traffic");
      return;
    end
    first = reset_first[1];
    last = reset_last[1];
    if (exp_rows == 0 || int'(exp_mem[0][191:160]) >= first)
      case_fault("the core reset comes before any output");
    if (last + 3 >= in_lines || in_mem[last + 3][386:384] !== 3'b111)
      case_fault($sformatf("no row start on the pins in cycle %0d, the first accepted cycle", last + 3));
    if (in_mem[last + 1][386] !== 1'b1 || in_mem[last + 2][386] !== 1'b1)
      case_fault("rst_n does not stay released after the core reset");
    $display("NOTE core reset in cycles %0d to %0d, row start in cycle %0d", first, last, last + 3);

    if (last - first >= 150 && cycle < first + 60) begin
      wait_cycle(first + 60);
      expect_read(ADDR_STATUS, 32'h1, 32'h0, "STATUS during the core reset");
      if (cycle > last)
        report_error("STATUS read during the core reset ended after it");
    end else begin
      $display("NOTE core reset too short for a STATUS read inside it");
    end
    if (last + 110 < count_cycle) begin
      wait_cycle(last + 80);
      expect_read(ADDR_STATUS, 32'h1, 32'h1, "STATUS after the core reset");
    end
  endtask

  // APB reset over the whole power-up reset of the core, so that both sides start from reset together
  task automatic power_up_reset();
    presetn = 1'b0;
    while (cycle <= reset_last[0] && !input_done)
      pclk_step();
    presetn = 1'b1;
    #1.0;
    if (apb_ready !== 1'b0)
      report_error($sformatf("apb_ready is %b in the pclk cycle that releases the power-up APB reset", apb_ready));
    $display("NOTE power-up reset: rst_n low in cycles 0 to %0d, presetn released at cycle %0d", reset_last[0],
             cycle);
    pclk_step();
  endtask

  // register sequence of the run
  initial begin
    wait (loaded);
    power_up_reset();

    case (test_name)
      "apb": begin
        wait_cycle(reset_last[0] + 100);
        register_checks_early();
        check_counters(-1);
        register_checks_late();
      end
      "apb_reset":
        apb_reset_check();
      "core_reset": begin
        core_reset_check();
        check_counters(-1);
      end
      default:
        check_counters(-1);
    endcase
    sequence_done = 1'b1;
    $display("NOTE register sequence done at cycle %0d", cycle);
  end

  // watchdog
  initial begin
    wait (loaded);
    #((in_lines + WATCHDOG_MARGIN) * period_ns);
    $display("ERROR watchdog: no end after %0d cycles", in_lines + WATCHDOG_MARGIN);
    $display("BENCH FAIL");
    $finish;
  end

  // run-specific conditions on the case and the measured figures
  task automatic final_checks();
    if (!sequence_done)
      report_error($sformatf("register sequence still running when the input ends (cycle %0d)", in_lines));
    if (exp_index != exp_rows)
      report_error($sformatf("%0d of %0d expected rows were reached", exp_index, exp_rows));
    if (counts_checked == 0)
      report_error("no counter was read");

    case (test_name)
      "workload": begin
        if (counts_read[CNT_BUBBLES - 2] !== 32'h0)
          report_error($sformatf("BUBBLES is %0d at the design point, where none is allowed",
                                 counts_read[CNT_BUBBLES - 2]));
        if (block_intervals == 0)
          report_error("fewer than two blocks left");
        else if (block_cycles_min != 128 || block_cycles_max != 128)
          report_error($sformatf("blocks left %0d to %0d cycles apart, expected 128", block_cycles_min,
                                 block_cycles_max));
        $display("FIGURE block_cycles %0d", block_cycles_max);
      end
      "high_noise":
        if (cnt_mem[CNT_DEFERRED] == 0)
          case_fault("no deferred result in the high-noise case");
      "retry":
        if (cnt_mem[CNT_RETRIES_ISSUED] == 0 || cnt_mem[CNT_RETRIES_OK] == 0)
          case_fault("no retry issued or succeeded in the retry case");
      "framing":
        if (cnt_mem[CNT_FRAME_ERRORS] == 0)
          case_fault("no framing error in the framing case");
      "apb_reset":
        if (reset_count > 1)
          case_fault("a core reset in the APB reset run");
      "drop_burst":
        if (cnt_mem[CNT_DROPPED] < 8)
          case_fault($sformatf("%0d dropped retries in the drop burst case, fewer than a burst of eight",
                               cnt_mem[CNT_DROPPED]));
      "last_record": begin
        if (!held_reset)
          case_fault("the last record case does not end in a held core reset");
        if (cnt_mem[CNT_FRAME_ERRORS] == 0)
          case_fault("no re-framing before the held core reset");
        for (int i = CNT_LAST_FAIL_COMPONENTS; i <= CNT_LAST_RETRIES_OK; i++)
          if (cnt_mem[i] == 0)
            case_fault($sformatf("%s is 0 in the last record case", count_name(i - 2)));
      end
      "retry_flush": begin
        if (!held_reset)
          case_fault("the retry flush case does not end in a held core reset");
        if (cnt_mem[CNT_FRAME_ERRORS] == 0)
          case_fault("no re-framing in the retry flush case");
        if (cnt_mem[CNT_RETRIES_ISSUED] == 0 || cnt_mem[CNT_DROPPED] == 0)
          case_fault("no retry issued or dropped in the retry flush case");
      end
      default: ;
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pclk_offset_ns=%f", pclk_offset_ns));

    case (test_name)
      "workload", "clean", "high_noise", "retry", "dr3_race", "dr8_deltas", "drop_burst", "framing",
      "last_record", "retry_flush", "apb", "apb_reset", "core_reset": ;
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    load_case();
    $display("NOTE test %s, case %s: %0d input lines, %0d output rows, counters at cycle %0d", test_name,
             case_name, in_lines, exp_rows, count_cycle);
    if (held_reset)
      $display("NOTE core reset held from cycle %0d to the end", held_from);
    if (in_lines > 0)
      drive_line(0);
    loaded = 1'b1;

    wait (input_done);
    final_checks();
    $display("NOTE %0d of %0d rows seen, %0d counters read, %0d errors", rows_seen, exp_rows, counts_checked,
             errors);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
