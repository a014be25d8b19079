module fecd_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,
  input  logic        scan_mode,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        rec_valid,
  input  logic [7:0]  rec_fail,
  input  logic [9:0]  rec_retry_issued,
  input  logic [9:0]  rec_retry_ok,
  input  logic [1:0]  ev_corrected,
  input  logic [2:0]  ev_deferred,
  input  logic [2:0]  ev_bubble,
  input  logic [2:0]  ev_dropped,
  input  logic        ev_frame_err,
  output logic        core_retry_en
);

  localparam logic [31:0] ID = 32'h4645_4344;

  // counters in register order from 0x010
  localparam int COUNTERS = 10;
  localparam int BLOCKS = 0;
  localparam int FAIL_BLOCKS = 1;
  localparam int FAIL_COMPONENTS = 2;
  localparam int CORRECTED_BITS = 3;
  localparam int RETRIES_ISSUED = 4;
  localparam int RETRIES_OK = 5;
  localparam int DEFERRED = 6;
  localparam int BUBBLES = 7;
  localparam int DROPPED_RETRIES = 8;
  localparam int FRAME_ERRORS = 9;

  // a transfer is acknowledged at most four pclk and three clk periods after it is sent
  // (43 clk cycles), in which at most 7 events a cycle and one record (up to 512 retries)
  // arrive. Ten bits hold that, and the sums never wrap.
  localparam int SUM_BITS = 10;

  // signals that cross between clk and pclk
  logic                core_running;
  logic                record_req;
  logic [SUM_BITS-1:0] record_held [COUNTERS];
  logic [7:0]          held_last_fail;
  logic [9:0]          held_last_issued;
  logic [9:0]          held_last_ok;
  logic                record_ack;
  logic                apb_running;
  logic                ctrl_req;
  logic                ctrl_held;
  logic                ctrl_ack;

  // core side: events of this cycle
  logic [SUM_BITS-1:0] incoming [COUNTERS];
  logic                event_seen;

  always_comb begin
    incoming[BLOCKS] = SUM_BITS'(rec_valid);
    incoming[FAIL_BLOCKS] = SUM_BITS'(rec_valid && rec_fail != 8'd0);
    incoming[FAIL_COMPONENTS] = rec_valid ? SUM_BITS'(rec_fail) : '0;
    incoming[CORRECTED_BITS] = SUM_BITS'(ev_corrected);
    incoming[RETRIES_ISSUED] = rec_valid ? SUM_BITS'(rec_retry_issued) : '0;
    incoming[RETRIES_OK] = rec_valid ? SUM_BITS'(rec_retry_ok) : '0;
    incoming[DEFERRED] = SUM_BITS'(ev_deferred);
    incoming[BUBBLES] = SUM_BITS'(ev_bubble);
    incoming[DROPPED_RETRIES] = SUM_BITS'(ev_dropped);
    incoming[FRAME_ERRORS] = SUM_BITS'(ev_frame_err);
  end

  assign event_seen = rec_valid | ev_frame_err | (|ev_corrected) | (|ev_deferred) | (|ev_bubble) | (|ev_dropped);

  // core side: reset status, stretched so that pclk always sees a core reset
  logic [4:0] restart_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_count <= '0;
      core_running <= 1'b0;
    end else if (!core_running) begin
      restart_count <= restart_count + 5'd1;
      core_running <= &restart_count;
    end
  end

  // core side: record accumulator
  logic                record_ack_seen;
  logic                record_idle;
  logic                record_send;
  logic                record_pending;
  logic                apb_running_seen;
  logic [SUM_BITS-1:0] record_sum [COUNTERS];
  logic [7:0]          record_last_fail;
  logic [9:0]          record_last_issued;
  logic [9:0]          record_last_ok;

  assign record_idle = record_req == record_ack_seen;
  assign record_send = !rst && record_pending && record_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
    end else begin
      record_pending <= event_seen || (record_pending && !record_idle);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (rst) begin
        record_sum[i] <= '0;
      end else begin
        record_sum[i] <= (record_send ? '0 : record_sum[i]) + incoming[i];
      end
    end
  end

  // no reset, read only while the block count is nonzero
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      record_last_fail <= rec_fail;
      record_last_issued <= rec_retry_issued;
      record_last_ok <= rec_retry_ok;
    end
  end

  // record request and held data
  // a core reset alone keeps a transfer in flight. Only while the pclk side is in reset
  // too does the request return to 0, with empty data. Power-up then leaves no unknown
  // state, and a transfer that this starts adds nothing.
  always_ff @(posedge clk) begin
    if (rst && !apb_running_seen) begin
      record_req <= 1'b0;
      for (int i = 0; i < COUNTERS; i++) begin
        record_held[i] <= '0;
      end
    end else if (record_send) begin
      record_req <= !record_req;
      for (int i = 0; i < COUNTERS; i++) begin
        record_held[i] <= record_sum[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_send) begin
      held_last_fail <= record_last_fail;
      held_last_issued <= record_last_issued;
      held_last_ok <= record_last_ok;
    end
  end

  fecd_sync u_record_ack_sync (
    .clk(clk),
    .d  (record_ack),
    .q  (record_ack_seen)
  );

  fecd_sync u_apb_running_sync (
    .clk(clk),
    .d  (apb_running),
    .q  (apb_running_seen)
  );

  // core side: control receiver
  logic ctrl_req_seen;
  logic ctrl_take;

  fecd_sync u_ctrl_req_sync (
    .clk(clk),
    .d  (ctrl_req),
    .q  (ctrl_req_seen)
  );

  // the acknowledge follows the request in every cycle, in reset too
  always_ff @(posedge clk) begin
    ctrl_ack <= ctrl_req_seen;
  end

  assign ctrl_take = ctrl_req_seen != ctrl_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_retry_en <= 1'b1;
    end else if (ctrl_take) begin
      core_retry_en <= ctrl_held;
    end
  end

  // apb side: reset status
  // the record receiver stays in its reset state for one pclk cycle after prst. This
  // covers the core side's late view of the apb reset when both sides were in reset.
  logic apb_active;

  always_ff @(posedge pclk) begin
    apb_running <= !prst;
  end

  assign apb_active = apb_running && !prst;

  // apb side: record receiver
  logic record_req_seen;
  logic record_take;
  logic record_has_block;

  fecd_sync u_record_req_sync (
    .clk(pclk),
    .d  (record_req),
    .q  (record_req_seen)
  );

  always_ff @(posedge pclk) begin
    record_ack <= record_req_seen;
  end

  assign record_take = apb_active && record_req_seen != record_ack;
  assign record_has_block = record_held[BLOCKS] != '0;

  // apb side: bus decode
  logic        apb_setup;
  logic        apb_access;
  logic        apb_wait;
  logic        write_ctrl;
  logic        clear_counters;
  logic        read_mapped;
  logic        write_mapped;
  logic [31:0] read_data;
  logic        ctrl_retry;
  logic        core_running_seen;
  logic [31:0] counter [COUNTERS];
  logic [7:0]  last_fail;
  logic [9:0]  last_issued;
  logic [9:0]  last_ok;

  assign apb_ready = !prst;
  assign apb_setup = apb_sel && !apb_enable;
  assign apb_wait = apb_sel && apb_enable && !apb_ready;
  assign apb_access = apb_sel && apb_enable && !prst;
  assign write_ctrl = apb_access && apb_write && apb_addr == 12'h004;
  assign clear_counters = apb_access && apb_write && apb_addr == 12'h00c && apb_wdata[0];

  always_comb begin
    read_data = '0;
    read_mapped = 1'b0;
    write_mapped = 1'b0;
    if (apb_addr[1:0] == 2'b00) begin
      case (apb_addr[11:2])
        10'h000: begin
          read_data = ID;
          read_mapped = 1'b1;
        end
        10'h001: begin
          read_data = {31'd0, ctrl_retry};
          read_mapped = 1'b1;
          write_mapped = 1'b1;
        end
        10'h002: begin
          read_data = {31'd0, core_running_seen};
          read_mapped = 1'b1;
        end
        10'h003: begin
          read_mapped = 1'b1;
          write_mapped = 1'b1;
        end
        10'h004, 10'h005, 10'h006, 10'h007, 10'h008, 10'h009, 10'h00a, 10'h00b, 10'h00c, 10'h00d: begin
          read_data = counter[apb_addr[5:2] - 4'd4];
          read_mapped = 1'b1;
        end
        10'h010: begin
          read_data = {24'd0, last_fail};
          read_mapped = 1'b1;
        end
        10'h011: begin
          read_data = {22'd0, last_issued};
          read_mapped = 1'b1;
        end
        10'h012: begin
          read_data = {22'd0, last_ok};
          read_mapped = 1'b1;
        end
        default: begin
          read_mapped = 1'b0;
        end
      endcase
    end
  end

  // read data and error are taken in the setup phase and again in every wait state, in
  // reset too, so that an access set up during the reset returns the value at its release
  always_ff @(posedge pclk) begin
    if (apb_setup || apb_wait) begin
      apb_rdata <= apb_write ? '0 : read_data;
      apb_slverr <= apb_write ? !write_mapped : !read_mapped;
    end else if (prst) begin
      apb_rdata <= '0;
      apb_slverr <= 1'b0;
    end
  end

  // apb side: registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_retry <= 1'b1;
    end else if (write_ctrl) begin
      ctrl_retry <= apb_wdata[0];
    end
  end

  // a clear and a transfer in one cycle leave the transfer's values
  always_ff @(posedge pclk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (prst) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= (clear_counters ? 32'd0 : counter[i]) + (record_take ? 32'(record_held[i]) : 32'd0);
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      last_fail <= '0;
      last_issued <= '0;
      last_ok <= '0;
    end else if (record_take && record_has_block) begin
      last_fail <= held_last_fail;
      last_issued <= held_last_issued;
      last_ok <= held_last_ok;
    end else if (clear_counters) begin
      last_fail <= '0;
      last_issued <= '0;
      last_ok <= '0;
    end
  end

  // apb side: core reset status
  logic core_running_last;
  logic core_restart;

  fecd_sync u_core_running_sync (
    .clk(pclk),
    .d  (core_running),
    .q  (core_running_seen)
  );

  always_ff @(posedge pclk) begin
    core_running_last <= core_running_seen;
  end

  assign core_restart = core_running_seen && !core_running_last;

  // apb side: control sender
  // the control word is sent after every write of CTRL, after the apb reset and whenever
  // the core leaves reset. Both sides in reset return the request to 0 with the default.
  logic ctrl_ack_seen;
  logic ctrl_idle;
  logic ctrl_pending;
  logic ctrl_send;

  fecd_sync u_ctrl_ack_sync (
    .clk(pclk),
    .d  (ctrl_ack),
    .q  (ctrl_ack_seen)
  );

  assign ctrl_idle = ctrl_req == ctrl_ack_seen;
  assign ctrl_send = !prst && ctrl_pending && ctrl_idle;

  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_pending <= 1'b1;
    end else begin
      ctrl_pending <= write_ctrl || core_restart || (ctrl_pending && !ctrl_idle);
    end
  end

  always_ff @(posedge pclk) begin
    if (prst && !core_running_seen) begin
      ctrl_req <= 1'b0;
      ctrl_held <= 1'b1;
    end else if (ctrl_send) begin
      ctrl_req <= !ctrl_req;
      ctrl_held <= ctrl_retry;
    end
  end

endmodule
