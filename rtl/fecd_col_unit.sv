module fecd_col_unit (
  input  logic        accumulate_clock,
  input  logic        hold_clock,
  input  logic        restart,
  input  logic        row_is_one,
  input  logic [6:0]  row,
  input  logic        data,
  input  logic [1:0]  rel,
  output logic [34:0] hold_complement
);

  // minimal polynomials of alpha^-1 and alpha^-3: the eighth power in terms of powers 0..7
  localparam logic [7:0] S1_STEP = 8'b01110001;
  localparam logic [7:0] S3_STEP = 8'b11011101;

  logic [7:0] s1;
  logic [7:0] s3;
  logic       parity;
  logic [1:0] first_rel;
  logic [6:0] first_row;
  logic [1:0] second_rel;
  logic [6:0] second_row;

  // syndrome accumulator
  // S1 and S3 are kept in the power bases of alpha^-1 and alpha^-3 and multiplied by that
  // element once per row, so that no per-row constant has to be broadcast to the columns.
  // the former scales the result by alpha^128 and alpha^384.
  logic [7:0] s1_sum;
  logic [7:0] s3_sum;
  logic [7:0] s1_next;
  logic [7:0] s3_next;
  logic       parity_next;

  assign s1_sum = (s1 & {8{~restart}}) ^ {7'd0, data};
  assign s3_sum = (s3 & {8{~restart}}) ^ {7'd0, data};
  assign s1_next = {s1_sum[6:0], 1'b0} ^ (S1_STEP & {8{s1_sum[7]}});
  assign s3_next = {s3_sum[6:0], 1'b0} ^ (S3_STEP & {8{s3_sum[7]}});
  assign parity_next = (parity & ~restart) ^ data;

  // least-reliable tracker
  // rows arrive in ascending order, so a new key is smaller exactly when its reliability is.
  // the second key is empty until row 1 fills it.
  logic below_first;
  logic below_second;
  logic take_first;

  assign below_first = rel < first_rel;
  assign below_second = (rel < second_rel) | row_is_one;
  assign take_first = restart | below_first;

  always_ff @(posedge accumulate_clock) begin
    s1 <= s1_next;
    s3 <= s3_next;
    parity <= parity_next;
    if (take_first) begin
      first_rel <= rel;
      first_row <= row;
    end
    if (below_first) begin
      second_rel <= first_rel;
      second_row <= first_row;
    end else if (below_second) begin
      second_rel <= rel;
      second_row <= row;
    end
  end

  // hold bank
  // it keeps the complement because the kit's flip-flops only have an inverted output, so that
  // the copy from the accumulate bank needs no inverter
  always_ff @(posedge hold_clock) begin
    hold_complement <= ~{second_row, second_rel, first_row, first_rel, parity, s3, s1};
  end

endmodule
