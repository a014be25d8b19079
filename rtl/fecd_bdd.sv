module fecd_bdd (
  input  logic        clk,
  input  logic [16:0] syn,
  output logic        fail,
  output logic [1:0]  nflip,
  output logic [7:0]  pos0,
  output logic [7:0]  pos1
);

  function automatic [7:0] times_alpha(input [7:0] x);
    times_alpha = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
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

  // entry u solves y^2 + y = alpha^u + 1 as {fail, log y1, log y0} with log y0 < log y1
  function automatic [8191:0] root_table();
    reg [2047:0] logs;
    reg [7:0] y;
    reg [7:0] k;
    reg [7:0] log_y;
    reg [7:0] log_y1;
    reg [7:0] index;
    integer q;
    integer u;
    begin
      logs = '0;
      y = 8'h01;
      for (q = 0; q < 255; q = q + 1) begin
        logs[8*y +: 8] = q[7:0];
        y = times_alpha(y);
      end
      for (u = 0; u < 256; u = u + 1) begin
        root_table[32*u +: 32] = 32'h0001_0000;
      end
      y = 8'h01;
      for (q = 0; q < 255; q = q + 1) begin
        k = gf_mul(y, y) ^ y;
        if (k > 8'h01) begin
          index = logs[8*(k ^ 8'h01) +: 8];
          log_y = q[7:0];
          log_y1 = logs[8*(y ^ 8'h01) +: 8];
          if (log_y < log_y1) begin
            root_table[32*index +: 32] = {16'h0000, log_y1, log_y};
          end else begin
            root_table[32*index +: 32] = {16'h0000, log_y, log_y1};
          end
        end
        y = times_alpha(y);
      end
    end
  endfunction

  localparam logic [8191:0] ROOTS = root_table();

  // roots of y^2 + y = 1 are alpha^85 and alpha^170
  localparam logic [7:0] UNIT_ROOT0 = 8'd85;
  localparam logic [7:0] UNIT_ROOT1 = 8'd170;

  // stage 1: logarithms of S1 and S3
  logic [7:0] log_s1;
  logic [7:0] log_s3;
  logic [7:0] log_s1_1;
  logic [7:0] log_s3_1;
  logic       s1_zero_1;
  logic       s3_zero_1;
  logic       parity_1;

  fecd_gf_log u_log_s1 (
    .element  (syn[7:0]),
    .exponent (log_s1)
  );

  fecd_gf_log u_log_s3 (
    .element  (syn[15:8]),
    .exponent (log_s3)
  );

  always_ff @(posedge clk) begin
    log_s1_1 <= log_s1;
    log_s3_1 <= log_s3;
    s1_zero_1 <= (syn[7:0] == 8'h00);
    s3_zero_1 <= (syn[15:8] == 8'h00);
    parity_1 <= syn[16];
  end

  // stage 2: u = log S3 - 3 log S1 mod 255, so that K = alpha^u + 1
  // 2 log S1 mod 255 is a rotation, and a carry out of bit 7 wraps to bit 0
  // sum_high carries exactly when the sum reaches 255, and then holds the sum mod 255
  logic [7:0] minus_once;
  logic [7:0] minus_twice;
  logic [7:0] partial_sum;
  logic [7:0] partial_carry;
  logic [8:0] sum_low;
  logic [8:0] sum_high;
  logic [7:0] u_2;
  logic [7:0] log_s1_2;
  logic       s1_zero_2;
  logic       s3_zero_2;
  logic       parity_2;

  assign minus_once = ~log_s1_1;
  assign minus_twice = ~{log_s1_1[6:0], log_s1_1[7]};
  assign partial_sum = log_s3_1 ^ minus_once ^ minus_twice;
  assign partial_carry = (log_s3_1 & minus_once) | (log_s3_1 & minus_twice) | (minus_once & minus_twice);
  assign sum_low = {1'b0, partial_sum} + {1'b0, partial_carry[6:0], partial_carry[7]};
  assign sum_high = sum_low + 9'd1;

  always_ff @(posedge clk) begin
    u_2 <= sum_high[8] ? sum_high[7:0] : sum_low[7:0];
    log_s1_2 <= log_s1_1;
    s1_zero_2 <= s1_zero_1;
    s3_zero_2 <= s3_zero_1;
    parity_2 <= parity_1;
  end

  // stage 3: roots from the table and the case decision
  logic [16:0] root_entry;
  logic        c_zero;
  logic        no_root;
  logic        quadratic;
  logic        fail_2;
  logic [1:0]  nflip_2;
  logic [7:0]  root0_3;
  logic [7:0]  root1_3;
  logic [7:0]  log_s1_3;
  logic        quadratic_3;
  logic        fail_3;
  logic [1:0]  nflip_3;

  // a compare per entry rather than a variable part-select, which the RTL reader
  // builds as a shifter over the whole table
  always_comb begin
    root_entry = '0;
    for (int u = 0; u < 256; u++) begin
      if (u_2 == 8'(u)) begin
        root_entry = ROOTS[32*u +: 17];
      end
    end
  end
  assign c_zero = ~s3_zero_2 & (u_2 == 8'h00);
  assign no_root = ~s3_zero_2 & root_entry[16];
  assign quadratic = ~s1_zero_2 & ~c_zero;
  assign fail_2 = s1_zero_2 ? ~s3_zero_2 : quadratic & (parity_2 | no_root);

  always_comb begin
    if (fail_2) begin
      nflip_2 = 2'd0;
    end else if (s1_zero_2) begin
      nflip_2 = {1'b0, parity_2};
    end else if (c_zero & parity_2) begin
      nflip_2 = 2'd1;
    end else begin
      nflip_2 = 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    root0_3 <= s3_zero_2 ? UNIT_ROOT0 : root_entry[7:0];
    root1_3 <= s3_zero_2 ? UNIT_ROOT1 : root_entry[15:8];
    log_s1_3 <= log_s1_2;
    quadratic_3 <= quadratic;
    fail_3 <= fail_2;
    nflip_3 <= nflip_2;
  end

  // stage 4: error positions log S1 + log y mod 255, in ascending order
  logic [8:0] pos_low0;
  logic [8:0] pos_high0;
  logic [8:0] pos_low1;
  logic [8:0] pos_high1;
  logic [7:0] error0;
  logic [7:0] error1;
  logic       swap;

  assign pos_low0 = {1'b0, log_s1_3} + {1'b0, root0_3};
  assign pos_high0 = pos_low0 + 9'd1;
  assign pos_low1 = {1'b0, log_s1_3} + {1'b0, root1_3};
  assign pos_high1 = pos_low1 + 9'd1;
  assign error0 = pos_high0[8] ? pos_high0[7:0] : pos_low0[7:0];
  assign error1 = pos_high1[8] ? pos_high1[7:0] : pos_low1[7:0];

  // root0 < root1, so only the larger sum can wrap alone
  assign swap = ~pos_high0[8] & pos_high1[8];

  always_ff @(posedge clk) begin
    fail <= fail_3;
    nflip <= nflip_3;
    pos0 <= ~quadratic_3 ? log_s1_3 : swap ? error1 : error0;
    pos1 <= ~quadratic_3 ? 8'hff : swap ? error0 : error1;
  end

endmodule
