module fecd_sched #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // entry
  input  logic                   e1_valid,
  input  logic                   e1_start,
  output logic                   ent_take,
  output logic                   ent_zero,
  output logic [6:0]             ent_row,

  // framing
  output logic                   flush,
  output logic                   fr_framed,
  output logic                   fr_row0,
  output logic [4:0]             fr_epoch,

  // time base of the decode units
  output logic [6:0]             slot,
  output logic [5:0]             ep_ptr,
  output logic                   tick,
  output logic [7:0]             live_age,

  input  logic                   core_retry_en,

  // set update units, bits [m] or fields [m*W +: W]
  output logic [5:0]             upd_live,
  output logic [5:0]             upd_lane,
  output logic [5:0]             upd_qclr,
  output logic [5:0]             upd_form,
  output logic [5:0]             upd_taken,
  input  logic [17:0]            upd_free,
  input  logic [5:0]             upd_bubble,
  input  logic [767:0]           upd_clean,
  input  logic [5:0]             upd_wr,
  input  logic [41:0]            upd_wr_comp,
  input  logic [5:0]             upd_wr_new,

  // taken result: three flips and the own component
  output logic [3:0]             bnd_enq,
  output logic [3:0]             bnd_mod,
  output logic [23:0]            bnd_mem,
  output logic [11:0]            bnd_age,
  output logic [27:0]            bnd_comp,
  output logic [27:0]            bnd_dist,
  output logic [67:0]            bnd_delta,

  // lane results
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_stale,
  input  logic [LANES-1:0]       lane_zero,
  input  logic [LANES-1:0]       lane_fail,
  input  logic [2*LANES-1:0]     lane_nflip,
  input  logic [8*LANES-1:0]     lane_pos0,
  input  logic [8*LANES-1:0]     lane_pos1,

  // erasure engine
  output logic [LANES-1:0]       eed_push,
  output logic [3*LANES-1:0]     eed_push_age,
  input  logic                   eed_cand,
  input  logic [1:0]             eed_nflip,
  input  logic [7:0]             eed_pos0,
  input  logic [7:0]             eed_pos1,
  input  logic [7:0]             eed_pos2,
  input  logic [2:0]             eed_age,
  input  logic [6:0]             eed_comp,
  input  logic [16:0]            eed_syn,
  input  logic [16:0]            eed_delta_next,
  input  logic [16:0]            eed_delta_prev,
  input  logic [3:0]             eed_dropped,
  input  logic [LANES-1:0]       eed_full,

  // hard-decision flips
  output logic [2:0]             hd_flip_en,
  output logic [8:0]             hd_flip_blk,
  output logic [20:0]            hd_flip_row,
  output logic [20:0]            hd_flip_col,
  input  logic [19:0]            hd_free,

  // records and events
  output logic                   rec_valid,
  output logic [7:0]             rec_fail,
  output logic [9:0]             rec_retry_issued,
  output logic [9:0]             rec_retry_ok,
  output logic [1:0]             ev_corrected,
  output logic [2:0]             ev_deferred,
  output logic [2:0]             ev_bubble,
  output logic [2:0]             ev_dropped,
  output logic                   ev_frame_err
);

  // lane count check
  generate
    if (LANES == 5) begin : g_lanes_five
      $error("LANES = 5 needs the age-1 delta path, which is not built");
    end else if (LANES < 3 || LANES > 5) begin : g_lanes_range
      $error("LANES must be 3 or 4");
    end
  endgenerate

  function automatic logic [2:0] lane_age(input int index);
    if (LANES == 3 && index == 2) begin
      lane_age = 3'd5;
    end else begin
      lane_age = 3'(index + 2);
    end
  endfunction

  // memory of the set of age a: bit (E - a) mod 6 of the one-hot epoch pointer
  function automatic logic [5:0] age_memory(input logic [5:0] pointer, input logic [2:0] age);
    // a case rather than a modulo of the age, which the RTL reader builds as a divider
    case (age)
      3'd1, 3'd7: age_memory = {pointer[0], pointer[5:1]};
      3'd2:       age_memory = {pointer[1:0], pointer[5:2]};
      3'd3:       age_memory = {pointer[2:0], pointer[5:3]};
      3'd4:       age_memory = {pointer[3:0], pointer[5:4]};
      3'd5:       age_memory = {pointer[4:0], pointer[5]};
      default:    age_memory = pointer;
    endcase
  endfunction

  function automatic logic [7:0] live_by_age(input logic [2:0] epochs);
    logic [7:0] live;
    live = '0;
    for (int a = 1; a <= 5; a++) begin
      live[a] = (epochs >= 3'(a + 1));
    end
    live_by_age = live;
  endfunction

  function automatic logic [4:0] count_ones16(input logic [15:0] bits);
    logic [4:0] sum;
    sum = '0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + 5'(bits[i]);
    end
    count_ones16 = sum;
  endfunction

  // framing
  logic       framed;
  logic [6:0] e1_row;
  logic       acquire;
  logic       reframe;
  logic       restart;
  logic       row_zero;
  logic       frame_error;
  logic       reframe_q;

  assign e1_row = ent_row + 7'd1;
  assign acquire = ~framed & e1_valid & e1_start;
  assign reframe = framed & e1_valid & e1_start & (e1_row != 7'd0);
  assign restart = acquire | reframe;
  assign row_zero = framed & (e1_row == 7'd0);
  assign frame_error = reframe | (framed & ~e1_valid) | (row_zero & e1_valid & ~e1_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      framed <= 1'b0;
      ent_take <= 1'b0;
      ent_zero <= 1'b0;
      ent_row <= 7'd0;
      reframe_q <= 1'b0;
      fr_row0 <= 1'b0;
      fr_epoch <= 5'd0;
    end else begin
      framed <= framed | acquire;
      ent_take <= framed | acquire;
      ent_zero <= framed & ~e1_valid;
      reframe_q <= reframe;
      fr_row0 <= restart | row_zero;
      if (restart) begin
        ent_row <= 7'd0;
        fr_epoch <= 5'd0;
      end else if (framed) begin
        ent_row <= e1_row;
        if (row_zero) begin
          fr_epoch <= (fr_epoch == 5'd23) ? 5'd0 : fr_epoch + 5'd1;
        end
      end
    end
  end

  assign fr_framed = framed;
  assign flush = rst | reframe_q;

  // read-frame time base: slot (t + 2) mod 128 and epoch floor((t + 2) / 128)
  logic [2:0] epochs;
  logic [2:0] epoch_block;
  logic [6:0] slot_next;
  logic [5:0] pointer_next;
  logic [2:0] epochs_next;
  logic [2:0] block_next;

  assign tick = framed & (slot == 7'd127);

  always_comb begin
    slot_next = slot;
    pointer_next = ep_ptr;
    epochs_next = epochs;
    block_next = epoch_block;
    if (restart) begin
      slot_next = 7'd4;
      pointer_next = 6'b000001;
      epochs_next = 3'd0;
      block_next = 3'd0;
    end else if (framed) begin
      slot_next = slot + 7'd1;
      if (tick) begin
        pointer_next = {ep_ptr[4:0], ep_ptr[5]};
        epochs_next = (epochs == 3'd7) ? 3'd7 : epochs + 3'd1;
        block_next = epoch_block + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 7'd0;
      ep_ptr <= 6'b000001;
      epochs <= 3'd0;
      epoch_block <= 3'd0;
    end else begin
      slot <= slot_next;
      ep_ptr <= pointer_next;
      epochs <= epochs_next;
      epoch_block <= block_next;
    end
  end

  assign live_age = live_by_age(epochs);

  // live and lane-bound memories, registered from the next epoch state
  logic [7:0] live_next;
  logic [5:0] live_memory_next;
  logic [5:0] lane_memory_next;

  always_comb begin
    live_next = live_by_age(epochs_next);
    live_memory_next = '0;
    lane_memory_next = '0;
    for (int a = 1; a <= 5; a++) begin
      live_memory_next = live_memory_next | (age_memory(pointer_next, 3'(a)) & {6{live_next[a]}});
    end
    for (int i = 0; i < LANES; i++) begin
      lane_memory_next = lane_memory_next | (age_memory(pointer_next, lane_age(i)) & {6{live_next[lane_age(i)]}});
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      upd_live <= '0;
      upd_lane <= '0;
    end else begin
      upd_live <= live_memory_next;
      upd_lane <= lane_memory_next;
    end
  end

  // the queue of the retiring set is emptied with its last write-back, so a delta
  // still queued keeps its component failing in the record
  assign upd_qclr = {6{flush}} | ({6{slot == 7'd6}} & ep_ptr);

  // former select, row epoch e >= 1, memory e mod 6, three cycles after the entry row
  logic [5:0] row_pointer;
  logic       row_formed;
  logic [5:0] form_1;
  logic [5:0] form_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_pointer <= 6'b000001;
      row_formed <= 1'b0;
    end else if (restart) begin
      row_pointer <= 6'b000001;
      row_formed <= 1'b0;
    end else if (row_zero) begin
      row_pointer <= {row_pointer[4:0], row_pointer[5]};
      row_formed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      form_1 <= '0;
      form_2 <= '0;
      upd_form <= '0;
    end else begin
      form_1 <= row_pointer & {6{ent_take & row_formed}};
      form_2 <= form_1;
      upd_form <= form_2;
    end
  end

  // lane components at the result stage and their deltas
  logic [6:0]  lane_comp;
  logic [6:0]  lane_comp_next;
  logic        lane_wrap;
  logic [16:0] lane_delta_next;
  logic [16:0] lane_delta_prev;
  logic [16:0] syn_column;
  logic [16:0] syn_row;

  assign lane_comp_next = slot_next - 7'd6;

  always_ff @(posedge clk) begin
    lane_comp <= lane_comp_next;
    lane_wrap <= (slot_next < 7'd6);
  end

  fecd_pos_syn u_syn_column (
    .pos (8'(lane_comp_next)),
    .syn (syn_column)
  );

  fecd_pos_syn u_syn_row (
    .pos ({1'b1, lane_comp_next}),
    .syn (syn_row)
  );

  always_ff @(posedge clk) begin
    lane_delta_next <= syn_column;
    lane_delta_prev <= syn_row;
  end

  // commit decision
  logic [LANES-1:0] taken_lane;
  logic             taken_eed;
  logic [1:0]       corrected;
  logic [2:0]       deferred;

  fecd_commit #(
    .LANES (LANES)
  ) u_commit (
    .flush           (flush),
    .slot            (slot),
    .lane_comp       (lane_comp),
    .lane_wrap       (lane_wrap),
    .ep_ptr          (ep_ptr),
    .ep_block        (epoch_block),
    .live_age        (live_age),
    .upd_free        (upd_free),
    .hd_free         (hd_free),
    .lane_delta_next (lane_delta_next),
    .lane_delta_prev (lane_delta_prev),
    .lane_valid      (lane_valid),
    .lane_stale      (lane_stale),
    .lane_zero       (lane_zero),
    .lane_fail       (lane_fail),
    .lane_nflip      (lane_nflip),
    .lane_pos0       (lane_pos0),
    .lane_pos1       (lane_pos1),
    .eed_cand        (eed_cand),
    .eed_nflip       (eed_nflip),
    .eed_pos0        (eed_pos0),
    .eed_pos1        (eed_pos1),
    .eed_pos2        (eed_pos2),
    .eed_age         (eed_age),
    .eed_comp        (eed_comp),
    .eed_syn         (eed_syn),
    .eed_delta_next  (eed_delta_next),
    .eed_delta_prev  (eed_delta_prev),
    .taken_lane      (taken_lane),
    .taken_eed       (taken_eed),
    .bnd_enq         (bnd_enq),
    .bnd_mod         (bnd_mod),
    .bnd_mem         (bnd_mem),
    .bnd_age         (bnd_age),
    .bnd_comp        (bnd_comp),
    .bnd_dist        (bnd_dist),
    .bnd_delta       (bnd_delta),
    .hd_flip_en      (hd_flip_en),
    .hd_flip_blk     (hd_flip_blk),
    .hd_flip_row     (hd_flip_row),
    .hd_flip_col     (hd_flip_col),
    .corrected       (corrected),
    .deferred        (deferred)
  );

  // lane write-back of a taken result, and retry pushes
  logic [5:0] issued_memory;
  logic [5:0] succeeded_memory;
  logic [3:0] lane_dropped;

  always_comb begin
    upd_taken = '0;
    issued_memory = '0;
    lane_dropped = '0;
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] age;
      logic [5:0] memory;
      logic       attempt;
      age = lane_age(i) + 3'(lane_wrap);
      memory = age_memory(ep_ptr, age);
      attempt = lane_valid[i] & ~lane_stale[i] & ~lane_zero[i] & lane_fail[i] & core_retry_en & ~flush;
      upd_taken = upd_taken | (memory & {6{taken_lane[i]}});
      eed_push[i] = attempt & live_age[age];
      eed_push_age[3*i +: 3] = age;
      issued_memory = issued_memory | (memory & {6{eed_push[i] & ~eed_full[i]}});
      lane_dropped = lane_dropped + 4'(attempt && !live_age[age]);
    end
    succeeded_memory = age_memory(ep_ptr, eed_age) & {6{taken_eed}};
  end

  // retries issued and succeeded per set, cleared when the record is taken
  logic [9:0] issued [6];
  logic [9:0] succeeded [6];
  logic       record_slot;

  assign record_slot = (epochs == 3'd7) & (slot == 7'd6);

  always_ff @(posedge clk) begin
    for (int m = 0; m < 6; m++) begin
      if (flush || (record_slot && ep_ptr[m])) begin
        issued[m] <= 10'd0;
        succeeded[m] <= 10'd0;
      end else begin
        issued[m] <= issued[m] + 10'(issued_memory[m]);
        succeeded[m] <= succeeded[m] + 10'(succeeded_memory[m]);
      end
    end
  end

  // failing components of the retiring set: the bitmap at the first slot of
  // the frame, corrected by the tail writes of slots 0 to 6
  logic [127:0] retiring_clean;
  logic         retiring_write;
  logic [6:0]   retiring_comp;
  logic         retiring_old;
  logic         retiring_new;
  logic [4:0]   part [8];
  logic [4:0]   part_q [8];
  logic [7:0]   part_sum;
  logic [7:0]   dirty;
  logic         snap_1;
  logic         record_q;
  logic [3:0]   correction;
  logic [3:0]   correction_next;
  logic [9:0]   record_issued;
  logic [9:0]   record_succeeded;

  always_comb begin
    retiring_clean = '0;
    retiring_write = 1'b0;
    retiring_comp = '0;
    retiring_new = 1'b0;
    for (int m = 0; m < 6; m++) begin
      retiring_clean = retiring_clean | (upd_clean[128*m +: 128] & {128{ep_ptr[m]}});
      retiring_write = retiring_write | (upd_wr[m] & ep_ptr[m]);
      retiring_comp = retiring_comp | (upd_wr_comp[7*m +: 7] & {7{ep_ptr[m]}});
      retiring_new = retiring_new | (upd_wr_new[m] & ep_ptr[m]);
    end
    retiring_old = retiring_clean[retiring_comp];
    for (int g = 0; g < 8; g++) begin
      part[g] = count_ones16(~retiring_clean[16*g +: 16]);
    end
    part_sum = '0;
    for (int g = 0; g < 8; g++) begin
      part_sum = part_sum + 8'(part_q[g]);
    end
    correction_next = correction;
    if (retiring_write) begin
      correction_next = correction + {3'd0, retiring_old} - {3'd0, retiring_new};
    end
    record_issued = '0;
    record_succeeded = '0;
    for (int m = 0; m < 6; m++) begin
      record_issued = record_issued | (issued[m] & {10{ep_ptr[m]}});
      record_succeeded = record_succeeded | (succeeded[m] & {10{ep_ptr[m]}});
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      snap_1 <= 1'b0;
      record_q <= 1'b0;
    end else begin
      snap_1 <= (epochs == 3'd7) & (slot == 7'd0);
      record_q <= record_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (slot == 7'd0) begin
      part_q <= part;
    end
    if (snap_1) begin
      dirty <= part_sum;
    end
    if (slot == 7'd0) begin
      correction <= (retiring_write) ? {3'd0, retiring_old} - {3'd0, retiring_new} : 4'd0;
    end else begin
      correction <= correction_next;
    end
    if (record_slot) begin
      rec_fail <= dirty + {{4{correction_next[3]}}, correction_next};
      rec_retry_issued <= record_issued;
      rec_retry_ok <= record_succeeded;
    end
  end

  // decode events reach the counters one cycle after their decision, and none decided in a
  // flush cycle or in the cycle before one is counted. A re-frame is known one cycle ahead
  // of its flush, and the accumulator drops what arrives during a core reset.
  logic       quiet;
  logic       record_counted;
  logic [4:0] dropped_sum;
  logic [4:0] dropped_backlog;
  logic [2:0] bubbles;

  assign quiet = flush | reframe;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_counted <= 1'b0;
    end else begin
      record_counted <= record_q & ~quiet;
    end
  end

  assign rec_valid = record_counted & ~flush;

  always_comb begin
    bubbles = '0;
    for (int m = 0; m < 6; m++) begin
      bubbles = bubbles + 3'(upd_bubble[m]);
    end
  end

  // drops carried over from earlier cycles are still counted in a flush
  assign dropped_sum = dropped_backlog + (quiet ? 5'd0 : 5'(lane_dropped) + 5'(eed_dropped));

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_corrected <= 2'd0;
      ev_deferred <= 3'd0;
      ev_bubble <= 3'd0;
      ev_dropped <= 3'd0;
      ev_frame_err <= 1'b0;
      dropped_backlog <= 5'd0;
    end else begin
      ev_corrected <= quiet ? 2'd0 : corrected;
      ev_deferred <= quiet ? 3'd0 : deferred;
      ev_bubble <= quiet ? 3'd0 : bubbles;
      ev_frame_err <= frame_error;
      if (dropped_sum > 5'd7) begin
        ev_dropped <= 3'd7;
        dropped_backlog <= dropped_sum - 5'd7;
      end else begin
        ev_dropped <= 3'(dropped_sum);
        dropped_backlog <= 5'd0;
      end
    end
  end

endmodule
