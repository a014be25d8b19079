module fecd_row_syn (
  input  logic         clk,
  input  logic [127:0] data,
  output logic [16:0]  syn
);

  function automatic [7:0] alpha_power(input integer exponent);
    integer step;
    begin
      alpha_power = 8'h01;
      for (step = 0; step < exponent % 255; step = step + 1)
        alpha_power = {alpha_power[6:0], 1'b0} ^ (alpha_power[7] ? 8'h1d : 8'h00);
    end
  endfunction

  // columns that feed syndrome bit b: S1 from alpha^(128+c), S3 from alpha^(3(128+c)),
  // column 127 is the overall parity position and feeds the parity bit only
  function automatic [127:0] column_mask(input integer b);
    integer c;
    reg [7:0] power;
    begin
      column_mask = '0;
      for (c = 0; c < 127; c = c + 1) begin
        power = b < 8 ? alpha_power(128 + c) : alpha_power(3 * (128 + c));
        column_mask[c] = power[b % 8];
      end
    end
  endfunction

  logic [16:0] syn_next;

  for (genvar b = 0; b < 16; b++) begin : bit_tree
    localparam logic [127:0] MASK = column_mask(b);

    assign syn_next[b] = ^(data & MASK);
  end

  assign syn_next[16] = ^data;

  always_ff @(posedge clk) begin
    syn <= syn_next;
  end

endmodule
