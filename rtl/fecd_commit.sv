module fecd_commit #(
  parameter int LANES = 4
) (
  input  logic                   flush,
  input  logic [6:0]             slot,
  input  logic [6:0]             lane_comp,
  input  logic                   lane_wrap,
  input  logic [5:0]             ep_ptr,
  input  logic [2:0]             ep_block,
  input  logic [7:0]             live_age,
  input  logic [17:0]            upd_free,
  input  logic [19:0]            hd_free,
  input  logic [16:0]            lane_delta_next,
  input  logic [16:0]            lane_delta_prev,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0]       lane_stale,
  input  logic [LANES-1:0]       lane_zero,
  input  logic [LANES-1:0]       lane_fail,
  input  logic [2*LANES-1:0]     lane_nflip,
  input  logic [8*LANES-1:0]     lane_pos0,
  input  logic [8*LANES-1:0]     lane_pos1,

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

  output logic [LANES-1:0]       taken_lane,
  output logic                   taken_eed,

  output logic [3:0]             bnd_enq,
  output logic [3:0]             bnd_mod,
  output logic [23:0]            bnd_mem,
  output logic [11:0]            bnd_age,
  output logic [27:0]            bnd_comp,
  output logic [27:0]            bnd_dist,
  output logic [67:0]            bnd_delta,

  output logic [2:0]             hd_flip_en,
  output logic [8:0]             hd_flip_blk,
  output logic [20:0]            hd_flip_row,
  output logic [20:0]            hd_flip_col,

  output logic [1:0]             corrected,
  output logic [2:0]             deferred
);

  // candidate LANES is the erasure engine
  localparam int N = LANES + 1;
  localparam int E = LANES;

  function automatic logic [2:0] lane_age(input int index);
    if (LANES == 3 && index == 2) begin
      lane_age = 3'd5;
    end else begin
      lane_age = 3'(index + 2);
    end
  endfunction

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

  // candidates
  logic [N-1:0]    cand;
  logic [2:0]      age [N];
  logic [6:0]      comp [N];
  logic [2:0]      flip_valid [N];
  logic [7:0]      pos [N][3];
  logic [16:0]     delta_next [N];
  logic [16:0]     delta_prev [N];
  logic [16:0]     own_delta [N];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      cand[i] = lane_valid[i] & ~lane_stale[i] & ~lane_zero[i] & ~lane_fail[i] & ~flush;
      age[i] = lane_age(i) + 3'(lane_wrap);
      comp[i] = lane_comp;
      flip_valid[i] = {1'b0, lane_nflip[2*i +: 2] == 2'd2, lane_nflip[2*i +: 2] != 2'd0};
      pos[i][0] = lane_pos0[8*i +: 8];
      pos[i][1] = lane_pos1[8*i +: 8];
      pos[i][2] = 8'd0;
      delta_next[i] = lane_delta_next;
      delta_prev[i] = lane_delta_prev;
      own_delta[i] = 17'd0;
    end
    cand[E] = eed_cand & ~flush;
    age[E] = eed_age;
    comp[E] = eed_comp;
    flip_valid[E] = {eed_nflip == 2'd3, eed_nflip[1], eed_nflip != 2'd0};
    pos[E][0] = eed_pos0;
    pos[E][1] = eed_pos1;
    pos[E][2] = eed_pos2;
    delta_next[E] = eed_delta_next;
    delta_prev[E] = eed_delta_prev;
    own_delta[E] = eed_syn;
  end

  // flips: q < 128 goes to set s - 1 (one age older), q >= 128 to set s + 1
  logic [N-1:0]    flip_enq [3];
  logic [2:0]      flip_age [N][3];
  logic [5:0]      flip_mem [N][3];
  logic [6:0]      flip_dist [N][3];
  logic [16:0]     flip_delta [N][3];
  logic [2:0]      flip_blk [N][3];
  logic [6:0]      flip_row [N][3];
  logic [6:0]      flip_col [N][3];

  always_comb begin
    for (int k = 0; k < N; k++) begin
      for (int f = 0; f < 3; f++) begin
        logic upper;
        upper = pos[k][f][7];
        flip_age[k][f] = upper ? age[k] - 3'd1 : age[k] + 3'd1;
        flip_enq[f][k] = flip_valid[k][f] & live_age[flip_age[k][f]];
        flip_mem[k][f] = age_memory(ep_ptr, flip_age[k][f]);
        flip_dist[k][f] = pos[k][f][6:0] - slot;
        flip_delta[k][f] = upper ? delta_next[k] : delta_prev[k];
        flip_blk[k][f] = ep_block - age[k] - 3'd1 + 3'(upper);
        flip_row[k][f] = upper ? comp[k] : pos[k][f][6:0];
        flip_col[k][f] = upper ? pos[k][f][6:0] : comp[k];
      end
    end
  end

  // room in the flip queues and the delta queues, as at the start of the cycle
  function automatic logic queue_room(input logic live, input logic [2:0] flags, input logic [1:0] count);
    case (count)
      2'd0:    queue_room = 1'b1;
      2'd1:    queue_room = ~live | flags[0];
      2'd2:    queue_room = ~live | flags[1];
      default: queue_room = ~live | flags[2];
    endcase
  endfunction

  logic [2:0]      free_flags [8];
  logic [N-1:0]    room;

  always_comb begin
    for (int a = 0; a < 8; a++) begin
      logic [5:0] memory;
      memory = age_memory(ep_ptr, 3'(a));
      free_flags[a] = '0;
      for (int m = 0; m < 6; m++) begin
        free_flags[a] = free_flags[a] | (upd_free[3*m +: 3] & {3{memory[m]}});
      end
    end
    for (int k = 0; k < N; k++) begin
      logic [1:0] older_count;
      logic [1:0] newer_count;
      logic       hd_room;
      older_count = '0;
      newer_count = '0;
      hd_room = 1'b1;
      for (int f = 0; f < 3; f++) begin
        older_count = older_count + 2'(flip_valid[k][f] && !pos[k][f][7]);
        newer_count = newer_count + 2'(flip_valid[k][f] & pos[k][f][7]);
      end
      for (int m = 0; m < 4; m++) begin
        logic [1:0] need;
        need = '0;
        for (int f = 0; f < 3; f++) begin
          need = need + 2'(flip_valid[k][f] & (flip_row[k][f][1:0] == 2'(m)));
        end
        hd_room = hd_room & ({3'd0, need} <= hd_free[5*m +: 5]);
      end
      room[k] = hd_room;
      room[k] = room[k] & queue_room(live_age[age[k] + 3'd1], free_flags[age[k] + 3'd1], older_count);
      room[k] = room[k] & queue_room(live_age[age[k] - 3'd1], free_flags[age[k] - 3'd1], newer_count);
      if (k == E) begin
        room[k] = room[k] & free_flags[age[k]][0];
      end
    end
  end

  // oldest set first; within one set the lane before the erasure engine
  logic [N-1:0]    ready;
  logic [N-1:0]    select;

  always_comb begin
    ready = cand & room;
    for (int i = 0; i < LANES; i++) begin
      logic blocked;
      blocked = ready[E] & (age[E] > age[i]);
      for (int j = i + 1; j < LANES; j++) begin
        blocked = blocked | ready[j];
      end
      select[i] = ready[i] & ~blocked;
    end
    select[E] = ready[E];
    for (int i = 0; i < LANES; i++) begin
      select[E] = select[E] & ~(ready[i] & (age[i] >= age[E]));
    end
  end

  assign taken_lane = select[LANES-1:0];
  assign taken_eed = select[E];

  // taken result
  always_comb begin
    bnd_enq = '0;
    bnd_mod = '0;
    bnd_mem = '0;
    bnd_age = '0;
    bnd_comp = '0;
    bnd_dist = '0;
    bnd_delta = '0;
    hd_flip_en = '0;
    hd_flip_blk = '0;
    hd_flip_row = '0;
    hd_flip_col = '0;
    for (int k = 0; k < N; k++) begin
      for (int f = 0; f < 3; f++) begin
        bnd_enq[f] = bnd_enq[f] | (select[k] & flip_enq[f][k]);
        bnd_mem[6*f +: 6] = bnd_mem[6*f +: 6] | (flip_mem[k][f] & {6{select[k]}});
        bnd_age[3*f +: 3] = bnd_age[3*f +: 3] | (flip_age[k][f] & {3{select[k]}});
        bnd_comp[7*f +: 7] = bnd_comp[7*f +: 7] | (pos[k][f][6:0] & {7{select[k]}});
        bnd_dist[7*f +: 7] = bnd_dist[7*f +: 7] | (flip_dist[k][f] & {7{select[k]}});
        bnd_delta[17*f +: 17] = bnd_delta[17*f +: 17] | (flip_delta[k][f] & {17{select[k]}});
        hd_flip_en[f] = hd_flip_en[f] | (select[k] & flip_valid[k][f]);
        hd_flip_blk[3*f +: 3] = hd_flip_blk[3*f +: 3] | (flip_blk[k][f] & {3{select[k]}});
        hd_flip_row[7*f +: 7] = hd_flip_row[7*f +: 7] | (flip_row[k][f] & {7{select[k]}});
        hd_flip_col[7*f +: 7] = hd_flip_col[7*f +: 7] | (flip_col[k][f] & {7{select[k]}});
      end
      bnd_mem[18 +: 6] = bnd_mem[18 +: 6] | (age_memory(ep_ptr, age[k]) & {6{select[k]}});
      bnd_age[9 +: 3] = bnd_age[9 +: 3] | (age[k] & {3{select[k]}});
      bnd_comp[21 +: 7] = bnd_comp[21 +: 7] | (comp[k] & {7{select[k]}});
      bnd_dist[21 +: 7] = bnd_dist[21 +: 7] | ((comp[k] - slot) & {7{select[k]}});
      bnd_delta[51 +: 17] = bnd_delta[51 +: 17] | (own_delta[k] & {17{select[k]}});
    end
    // a delta dropped because its set is not live still modifies that set's component
    bnd_mod[2:0] = hd_flip_en;
    bnd_enq[3] = select[E];
    bnd_mod[3] = |select;
  end

  // corrected bits and deferred results
  always_comb begin
    corrected = '0;
    deferred = '0;
    for (int k = 0; k < N; k++) begin
      for (int f = 0; f < 3; f++) begin
        corrected = corrected + 2'(select[k] & flip_valid[k][f]);
      end
      deferred = deferred + 3'(cand[k]);
    end
    deferred = deferred - 3'(|select);
  end

endmodule
