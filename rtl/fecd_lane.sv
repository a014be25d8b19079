module fecd_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,

  input  logic [6:0]   slot,
  input  logic [5:0]   ep_ptr,

  // set update units, bits [m] or words [33*m +: 33]
  input  logic [5:0]   upd_lane,
  input  logic [5:0]   upd_read,
  input  logic [5:0]   upd_bubble,
  input  logic [197:0] upd_word2,
  input  logic [197:0] upd_word6,

  // modifications of the taken result
  input  logic [2:0]   bnd_enq,
  input  logic [3:0]   bnd_mod,
  input  logic [23:0]  bnd_mem,
  input  logic [27:0]  bnd_dist,

  // result, six cycles after the read
  output logic         res_valid,
  output logic         res_stale,
  output logic         res_zero,
  output logic         res_fail,
  output logic [1:0]   res_nflip,
  output logic [7:0]   res_pos0,
  output logic [7:0]   res_pos1,
  output logic [32:0]  res_word
);

  localparam int AGE = (LANES == 3 && INDEX == 2) ? 5 : INDEX + 2;

  function automatic logic [5:0] age_memory(input logic [5:0] pointer, input int age);
    logic [5:0] memory;
    for (int m = 0; m < 6; m++) begin
      memory[m] = pointer[(m + age) % 6];
    end
    age_memory = memory;
  endfunction

  function automatic logic [32:0] word_of(input logic [197:0] words, input logic [5:0] memory);
    logic [32:0] word;
    word = '0;
    for (int m = 0; m < 6; m++) begin
      word = word | (words[33*m +: 33] & {33{memory[m]}});
    end
    word_of = word;
  endfunction

  // memory of the read k cycles ago, at slice k - 1
  logic [5:0]  memory_now;
  logic [35:0] memory_at;

  assign memory_now = age_memory(ep_ptr, AGE);

  always_ff @(posedge clk) begin
    memory_at <= {memory_at[29:0], memory_now};
  end

  // modification of this lane's read k cycles ago
  function automatic logic modified(input logic [3:0] mod, input logic [23:0] mem, input logic [27:0] distance,
                                    input logic [5:0] memory, input int k);
    logic hit;
    hit = 1'b0;
    for (int j = 0; j < 4; j++) begin
      hit = hit | (mod[j] & (|(mem[6*j +: 6] & memory)) & (distance[7*j +: 7] == 7'(128 - k)));
    end
    modified = hit;
  endfunction

  // read pipeline, stage k at bit k - 1 (k - 3 in zero and stale)
  logic [5:0]  valid;
  logic [3:0]  zero;
  logic [3:0]  stale;
  logic [32:0] word;

  assign word = word_of(upd_word2, memory_at[11:6]);

  always_ff @(posedge clk) begin
    if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], |(upd_read & memory_now)};
    end
  end

  // a delta dropped in the cycle after the read, because its set has just stopped being
  // live, is missing from the forwarded word and counts again in the next cycle. Only the
  // age-5 lane reads a set that can stop being live one cycle later.
  logic late_drop;

  always_ff @(posedge clk) begin
    late_drop <= modified({1'b0, bnd_mod[2:0] & ~bnd_enq}, bnd_mem, bnd_dist, memory_at[5:0], 1);
  end

  always_ff @(posedge clk) begin
    zero[0] <= (word[16:0] == 17'd0);
    stale[0] <= modified(bnd_mod, bnd_mem, bnd_dist, memory_at[11:6], 2) | (late_drop && AGE == 5);
    for (int k = 4; k <= 6; k++) begin
      zero[k-3] <= zero[k-4];
      stale[k-3] <= stale[k-4] | modified(bnd_mod, bnd_mem, bnd_dist, memory_at[6*(k-2) +: 6], k - 1);
    end
  end

  // bounded-distance decoder, syndrome in at r + 2, result at r + 6
  fecd_bdd u_bdd (
    .clk   (clk),
    .syn   (word[16:0]),
    .fail  (res_fail),
    .nflip (res_nflip),
    .pos0  (res_pos0),
    .pos1  (res_pos1)
  );

  assign res_valid = valid[5];
  assign res_stale = stale[3];
  assign res_zero = zero[3];
  assign res_word = word_of(upd_word6, memory_at[35:30]);

  // every read frame gives the lane all 128 slots once its set is live
  logic       active;
  logic       used;
  logic [7:0] slots_given;
  logic       whole_frame;

  assign active = |(upd_lane & memory_now);
  assign used = |((upd_read | upd_bubble) & memory_now);

  always_ff @(posedge clk) begin
    if (flush) begin
      slots_given <= 8'd0;
      whole_frame <= 1'b0;
    end else if (slot == 7'd0) begin
      slots_given <= 8'(active);
      whole_frame <= 1'b1;
    end else begin
      slots_given <= slots_given + 8'(active);
    end
  end

  always_ff @(posedge clk) begin
    if (!flush && whole_frame && slot == 7'd127) begin
      dr9_full_pass: assert (slots_given + 8'(active) == 8'd0 || slots_given + 8'(active) == 8'd128);
    end
    if (!flush) begin
      dr1_slot_owner: assert (active || !used);
    end
  end

endmodule
