module fecd_gf_log (
  input  logic [7:0] element,
  output logic [7:0] exponent
);

  function automatic [7:0] times_alpha(input [7:0] x);
    times_alpha = {x[6:0], 1'b0} ^ (x[7] ? 8'h1d : 8'h00);
  endfunction

  // log(0) is set to 255 so that a zero element maps to the parity position
  function automatic [2047:0] log_table();
    reg [7:0] x;
    integer q;
    begin
      log_table = '0;
      log_table[7:0] = 8'hff;
      x = 8'h01;
      for (q = 0; q < 255; q = q + 1) begin
        log_table[8*x +: 8] = q[7:0];
        x = times_alpha(x);
      end
    end
  endfunction

  localparam logic [2047:0] LOGS = log_table();

  // a compare per entry rather than a variable part-select, which the RTL reader
  // builds as a shifter over the whole table
  always_comb begin
    exponent = '0;
    for (int e = 0; e < 256; e++) begin
      if (element == 8'(e)) begin
        exponent = LOGS[8*e +: 8];
      end
    end
  end

endmodule
