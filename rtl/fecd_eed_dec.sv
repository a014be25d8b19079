module fecd_eed_dec (
  input  logic        clk,
  input  logic [16:0] syn,
  input  logic [7:0]  era0,
  input  logic [7:0]  era1,
  output logic        fail,
  output logic [1:0]  nflip,
  output logic [7:0]  pos0,
  output logic [7:0]  pos1,
  output logic [7:0]  pos2
);

  function automatic [7:0] times_alpha(input [7:0] x);
    times_alpha = {x[6:0], 1'b0} ^ (8'h1d & {8{x[7]}});
  endfunction

  function automatic [7:0] gf_square(input [7:0] x);
    reg [7:0] t;
    integer i;
    begin
      gf_square = 8'h00;
      t = 8'h01;
      for (i = 0; i < 8; i = i + 1) begin
        gf_square = gf_square ^ (t & {8{x[i]}});
        t = times_alpha(times_alpha(t));
      end
    end
  endfunction

  function automatic [7:0] gf_mul(input [7:0] a, input [7:0] b);
    reg [7:0] t;
    integer i;
    begin
      gf_mul = 8'h00;
      t = a;
      for (i = 0; i < 8; i = i + 1) begin
        gf_mul = gf_mul ^ (t & {8{b[i]}});
        t = times_alpha(t);
      end
    end
  endfunction

  // stage 1: erasure syndromes and trial syndromes
  // only the two trials that leave odd parity (cand_a, cand_b) can end in a single error,
  // and the other two succeed only on a zero syndrome, which is the test cand == q0
  logic [16:0] q0;
  logic [16:0] q1;
  logic [15:0] cand_a;
  logic [15:0] cand_b;
  logic        era_swap;
  logic [15:0] cand_a_1;
  logic [15:0] cand_b_1;
  logic        zero_a_1;
  logic        zero_b_1;
  logic        a_at_erasure_1;
  logic        b_at_erasure_1;
  logic        parity_1;
  logic        era_swap_1;
  logic [7:0]  era_low_1;
  logic [7:0]  era_high_1;

  fecd_pos_syn u_syn0 (
    .pos (era0),
    .syn (q0)
  );

  fecd_pos_syn u_syn1 (
    .pos (era1),
    .syn (q1)
  );

  assign cand_a = syn[15:0] ^ (syn[16] ? 16'h0000 : q0[15:0]);
  assign cand_b = syn[15:0] ^ q1[15:0] ^ (syn[16] ? q0[15:0] : 16'h0000);
  assign era_swap = era1 < era0;

  always_ff @(posedge clk) begin
    cand_a_1 <= cand_a;
    cand_b_1 <= cand_b;
    zero_a_1 <= (cand_a == q0[15:0]);
    zero_b_1 <= (cand_b == q0[15:0]);
    a_at_erasure_1 <= (cand_a[7:0] == q0[7:0]) | (cand_a[7:0] == q1[7:0]);
    b_at_erasure_1 <= (cand_b[7:0] == q0[7:0]) | (cand_b[7:0] == q1[7:0]);
    parity_1 <= syn[16];
    era_swap_1 <= era_swap;
    era_low_1 <= era_swap ? era1 : era0;
    era_high_1 <= era_swap ? era0 : era1;
  end

  // stage 2: single-error test S3 = S1^3 on both candidates
  logic [7:0] cube_a;
  logic [7:0] cube_b;
  logic       single_a;
  logic       single_b;
  logic       with_e0;
  logic       with_e1;
  logic [1:0] flip_count;
  logic [7:0] locator_2;
  logic       with_pos_2;
  logic       with_low_2;
  logic       with_high_2;
  logic       fail_2;
  logic [1:0] nflip_2;
  logic [7:0] era_low_2;
  logic [7:0] era_high_2;

  assign cube_a = gf_mul(gf_square(cand_a_1[7:0]), cand_a_1[7:0]);
  assign cube_b = gf_mul(gf_square(cand_b_1[7:0]), cand_b_1[7:0]);
  assign single_a = (cube_a == cand_a_1[15:8]) & ~a_at_erasure_1;
  assign single_b = (cube_b == cand_b_1[15:8]) & ~b_at_erasure_1;

  // at most one trial can succeed, because two would differ by a codeword of weight 4 or less
  assign with_e0 = parity_1 ? single_b | zero_a_1 : single_a | zero_b_1;
  assign with_e1 = single_b | zero_b_1;

  always_comb begin
    if (parity_1) begin
      flip_count = {single_b, 1'b1};
    end else begin
      flip_count = {~zero_a_1, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    locator_2 <= single_a ? cand_a_1[7:0] : cand_b_1[7:0];
    with_pos_2 <= single_a | single_b;
    with_low_2 <= era_swap_1 ? with_e1 : with_e0;
    with_high_2 <= era_swap_1 ? with_e0 : with_e1;
    fail_2 <= ~(single_a | single_b | zero_a_1 | zero_b_1);
    nflip_2 <= flip_count;
    era_low_2 <= era_low_1;
    era_high_2 <= era_high_1;
  end

  // stage 3: error position, log(0) = 255 covers an error on the parity bit
  logic [7:0] error_pos;
  logic [7:0] error_pos_3;
  logic       with_pos_3;
  logic       with_low_3;
  logic       with_high_3;
  logic       fail_3;
  logic [1:0] nflip_3;
  logic [7:0] era_low_3;
  logic [7:0] era_high_3;

  fecd_gf_log u_log (
    .element  (locator_2),
    .exponent (error_pos)
  );

  always_ff @(posedge clk) begin
    error_pos_3 <= error_pos;
    with_pos_3 <= with_pos_2;
    with_low_3 <= with_low_2;
    with_high_3 <= with_high_2;
    fail_3 <= fail_2;
    nflip_3 <= fail_2 ? 2'd0 : nflip_2;
    era_low_3 <= era_low_2;
    era_high_3 <= era_high_2;
  end

  // stage 4: merge the error into the ordered erasures and drop the unused ones
  logic [7:0] order0;
  logic [7:0] order1;
  logic [7:0] order2;
  logic       take0;
  logic       take1;

  always_comb begin
    if (error_pos_3 < era_low_3) begin
      order0 = error_pos_3;
      order1 = era_low_3;
      order2 = era_high_3;
      take0 = with_pos_3;
      take1 = with_low_3;
    end else if (error_pos_3 < era_high_3) begin
      order0 = era_low_3;
      order1 = error_pos_3;
      order2 = era_high_3;
      take0 = with_low_3;
      take1 = with_pos_3;
    end else begin
      order0 = era_low_3;
      order1 = era_high_3;
      order2 = error_pos_3;
      take0 = with_low_3;
      take1 = with_high_3;
    end
  end

  always_ff @(posedge clk) begin
    fail <= fail_3;
    nflip <= nflip_3;
    pos0 <= take0 ? order0 : take1 ? order1 : order2;
    pos1 <= (take0 & take1) ? order1 : order2;
    pos2 <= order2;
  end

endmodule
