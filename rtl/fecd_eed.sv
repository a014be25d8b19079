module fecd_eed #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,

  input  logic [6:0]           slot,
  input  logic                 tick,
  input  logic [7:0]           live_age,

  // retry pushes from the lanes
  input  logic [LANES-1:0]     push,
  input  logic [3*LANES-1:0]   push_age,
  input  logic [33*LANES-1:0]  push_word,

  // modifications of the taken result
  input  logic [3:0]           bnd_mod,
  input  logic [11:0]          bnd_age,
  input  logic [27:0]          bnd_comp,
  input  logic [27:0]          bnd_dist,

  // result, four cycles after the issue
  output logic                 cand,
  output logic [1:0]           nflip,
  output logic [7:0]           pos0,
  output logic [7:0]           pos1,
  output logic [7:0]           pos2,
  output logic [2:0]           age,
  output logic [6:0]           comp,
  output logic [16:0]          syn,
  output logic [16:0]          delta_next,
  output logic [16:0]          delta_prev,
  output logic [3:0]           dropped,
  output logic [LANES-1:0]     full
);

  localparam int DR = 4;

  function automatic logic [2:0] older(input logic [2:0] value, input logic step);
    older = (value == 3'd7) ? 3'd7 : value + 3'(step);
  endfunction

  // modification of set (age) component (comp) in this cycle. The second cycle of a delta
  // dropped for liveness needs no term, because a retry of that set is then either
  // discarded as not live or already stale.
  function automatic logic modified(input logic [3:0] mod, input logic [11:0] ages, input logic [27:0] comps,
                                    input logic [2:0] entry_age, input logic [6:0] entry_comp);
    logic hit;
    hit = 1'b0;
    for (int j = 0; j < 4; j++) begin
      hit = hit | (mod[j] & (ages[3*j +: 3] == entry_age) & (comps[7*j +: 7] == entry_comp));
    end
    modified = hit;
  endfunction

  // retry queues, one per lane, entry e of lane i at DR*i + e
  logic [LANES*DR-1:0]    entry_stale;
  logic [LANES*DR*3-1:0]  entry_age;
  logic [LANES*DR*7-1:0]  entry_comp;
  logic [LANES*DR*33-1:0] entry_word;
  logic [1:0]        head [LANES];
  logic [1:0]        tail [LANES];
  logic [2:0]        count [LANES];

  logic [LANES-1:0]  head_valid;
  logic [LANES-1:0]  head_stale;
  logic [2:0]        head_age [LANES];
  logic [6:0]        head_comp [LANES];
  logic [32:0]       head_word [LANES];
  logic [LANES-1:0]  head_hit;
  logic [LANES-1:0]  discard;
  logic [LANES-1:0]  drop_head;
  logic [LANES-1:0]  ready;
  logic [LANES-1:0]  select;
  logic [LANES-1:0]  pop;
  logic [LANES-1:0]  accept;
  logic [LANES-1:0]  drop_full;
  logic [LANES-1:0]  push_hit;
  logic [6:0]        push_comp;

  assign push_comp = slot - 7'd6;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      head_valid[i] = (count[i] != 3'd0);
      head_stale[i] = entry_stale[DR*i + int'(head[i])];
      head_age[i] = entry_age[3*(DR*i + int'(head[i])) +: 3];
      head_comp[i] = entry_comp[7*(DR*i + int'(head[i])) +: 7];
      head_word[i] = entry_word[33*(DR*i + int'(head[i])) +: 33];
      head_hit[i] = modified(bnd_mod, bnd_age, bnd_comp, head_age[i], head_comp[i]);
      discard[i] = head_valid[i] & (~live_age[head_age[i]] | head_stale[i]);
      drop_head[i] = head_valid[i] & ~live_age[head_age[i]];
      ready[i] = head_valid[i] & ~discard[i];
      accept[i] = push[i] & (count[i] != 3'(DR));
      drop_full[i] = push[i] & (count[i] == 3'(DR));
      full[i] = (count[i] == 3'(DR));
      push_hit[i] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        push_hit[i] = push_hit[i] | (bnd_mod[j] & (bnd_age[3*j +: 3] == push_age[3*i +: 3]) & (bnd_dist[7*j +: 7] == 7'd122));
      end
    end
  end

  // oldest set first; on equal age the higher lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          beaten = beaten | (ready[j] & (head_age[j] >= head_age[i]));
        end else if (j < i) begin
          beaten = beaten | (ready[j] & (head_age[j] > head_age[i]));
        end
      end
      select[i] = ready[i] & ~beaten;
    end
    pop = discard | select;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (flush) begin
        head[i] <= 2'd0;
        tail[i] <= 2'd0;
        count[i] <= 3'd0;
      end else begin
        head[i] <= head[i] + 2'(pop[i]);
        tail[i] <= tail[i] + 2'(accept[i]);
        count[i] <= count[i] - 3'(pop[i]) + 3'(accept[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < DR; e++) begin
        entry_stale[DR*i + e] <= entry_stale[DR*i + e]
                                 | modified(bnd_mod, bnd_age, bnd_comp, entry_age[3*(DR*i + e) +: 3], entry_comp[7*(DR*i + e) +: 7]);
        entry_age[3*(DR*i + e) +: 3] <= older(entry_age[3*(DR*i + e) +: 3], tick);
        if (accept[i] && tail[i] == 2'(e)) begin
          entry_stale[DR*i + e] <= push_hit[i];
          entry_age[3*(DR*i + e) +: 3] <= older(push_age[3*i +: 3], tick);
          entry_comp[7*(DR*i + e) +: 7] <= push_comp;
          entry_word[33*(DR*i + e) +: 33] <= push_word[33*i +: 33];
        end
      end
    end
  end

  // issue
  logic        issue;
  logic        issue_hit;
  logic [2:0]  issue_age;
  logic [6:0]  issue_comp;
  logic [32:0] issue_word;

  always_comb begin
    issue = |select;
    issue_hit = |(head_hit & select);
    issue_age = '0;
    issue_comp = '0;
    issue_word = '0;
    for (int i = 0; i < LANES; i++) begin
      issue_age = issue_age | (head_age[i] & {3{select[i]}});
      issue_comp = issue_comp | (head_comp[i] & {7{select[i]}});
      issue_word = issue_word | (head_word[i] & {33{select[i]}});
    end
  end

  // one error and two erasures, result four cycles after the issue
  logic dec_fail;

  fecd_eed_dec u_dec (
    .clk   (clk),
    .syn   (issue_word[16:0]),
    .era0  (issue_word[24:17]),
    .era1  (issue_word[32:25]),
    .fail  (dec_fail),
    .nflip (nflip),
    .pos0  (pos0),
    .pos1  (pos1),
    .pos2  (pos2)
  );

  // stage k at bit or slice k - 1
  logic [3:0]  stage_valid;
  logic [3:0]  stage_stale;
  logic [11:0] stage_age;
  logic [27:0] stage_comp;
  logic [67:0] stage_syn;
  logic [16:0] syn_column;
  logic [16:0] syn_row;

  always_ff @(posedge clk) begin
    if (flush) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_stale[0] <= issue_hit;
    stage_age[2:0] <= older(issue_age, tick);
    stage_comp[6:0] <= issue_comp;
    stage_syn[16:0] <= issue_word[16:0];
    for (int k = 1; k < 4; k++) begin
      stage_stale[k] <= stage_stale[k-1] | modified(bnd_mod, bnd_age, bnd_comp, stage_age[3*(k-1) +: 3], stage_comp[7*(k-1) +: 7]);
      stage_age[3*k +: 3] <= older(stage_age[3*(k-1) +: 3], tick);
      stage_comp[7*k +: 7] <= stage_comp[7*(k-1) +: 7];
      stage_syn[17*k +: 17] <= stage_syn[17*(k-1) +: 17];
    end
  end

  // neighbour deltas: set s + 1 gets syn(c), set s - 1 gets syn(128 + c)
  fecd_pos_syn u_syn_column (
    .pos ({1'b0, stage_comp[20:14]}),
    .syn (syn_column)
  );

  fecd_pos_syn u_syn_row (
    .pos ({1'b1, stage_comp[20:14]}),
    .syn (syn_row)
  );

  always_ff @(posedge clk) begin
    delta_next <= syn_column;
    delta_prev <= syn_row;
  end

  // result
  logic result_live;
  logic drop_result;

  assign result_live = live_age[stage_age[11:9]];
  assign drop_result = stage_valid[3] & ~stage_stale[3] & ~result_live;
  assign cand = stage_valid[3] & ~stage_stale[3] & result_live & ~dec_fail;
  assign age = stage_age[11:9];
  assign comp = stage_comp[27:21];
  assign syn = stage_syn[67:51];

  always_comb begin
    dropped = 4'(drop_result);
    for (int i = 0; i < LANES; i++) begin
      dropped = dropped + 4'(drop_head[i]) + 4'(drop_full[i]);
    end
  end

endmodule
