module fecd_pos_syn (
  input  logic [7:0]  pos,
  output logic [16:0] syn
);

  function automatic [7:0] times_alpha(input [7:0] x);
    times_alpha = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
  endfunction

  // alpha^(3q) and alpha^q for q = 0..254; entry 255 is the parity bit and stays zero
  function automatic [4095:0] power_table();
    reg [7:0] x1;
    reg [7:0] x3;
    integer q;
    begin
      power_table = '0;
      x1 = 8'h01;
      x3 = 8'h01;
      for (q = 0; q < 255; q = q + 1) begin
        power_table[16*q +: 16] = {x3, x1};
        x1 = times_alpha(x1);
        x3 = times_alpha(times_alpha(times_alpha(x3)));
      end
    end
  endfunction

  localparam logic [4095:0] POWERS = power_table();

  // a compare per entry rather than a variable part-select, which the RTL reader
  // builds as a shifter over the whole table
  always_comb begin
    syn = {1'b1, 16'h0000};
    for (int q = 0; q < 256; q++) begin
      if (pos == 8'(q)) begin
        syn[15:0] = POWERS[16*q +: 16];
      end
    end
  end

endmodule
