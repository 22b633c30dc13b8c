// RLS engine reciprocal: min(floor(2**28 / g0), 65535), four quotient bits a cycle.
// Two restoring radix-4 steps run per cycle over four cycles. For g0 > 4096 the
// quotient has 16 bits and the partial remainder starts at 4096, so the first
// step compares the divisor with constants while 3 * g0 is formed beside it.
module rls_divider (
  input  logic               clk,
  input  logic               first,
  input  logic               run,
  input  logic signed [15:0] divisor,
  output logic [15:0]        quotient
);

  function automatic logic [16:0] radix4(input logic [14:0] rem, input logic [15:0] d, input logic [16:0] d3);
    logic [17:0] r4;
    logic [17:0] less1;
    logic [17:0] less2;
    logic [17:0] less3;
    r4 = {1'b0, rem, 2'b00};
    less1 = r4 - {2'b00, d};
    less2 = r4 - {1'b0, d, 1'b0};
    less3 = r4 - {1'b0, d3};
    if (!less3[17]) begin
      return {2'd3, less3[14:0]};
    end else if (!less2[17]) begin
      return {2'd2, less2[14:0]};
    end else if (!less1[17]) begin
      return {2'd1, less1[14:0]};
    end
    return {2'd0, r4[14:0]};
  endfunction

  logic [15:0] d;
  logic [16:0] triple;
  logic [16:0] divisor3;
  logic [14:0] remainder;
  logic [11:0] partial;
  logic        clamp;
  logic [1:0]  digit_hi;
  logic [1:0]  digit_lo;
  logic [14:0] rem_hi;
  logic [14:0] rem_lo;
  logic [17:0] from_top;

  assign d = divisor;
  assign triple = {1'b0, d} + {d, 1'b0};

  // first step from the constant partial remainder 4096: 4 * 4096 = 16384
  always_comb begin
    from_top = '0;
    if (!first) begin
      {digit_hi, rem_hi} = radix4(remainder, d, divisor3);
    end else if (d <= 16'd5461) begin
      from_top = 18'd16384 - {2'b00, d} - {1'b0, d, 1'b0};
      {digit_hi, rem_hi} = {2'd3, from_top[14:0]};
    end else if (d <= 16'd8192) begin
      from_top = 18'd16384 - {1'b0, d, 1'b0};
      {digit_hi, rem_hi} = {2'd2, from_top[14:0]};
    end else if (d <= 16'd16384) begin
      from_top = 18'd16384 - {2'b00, d};
      {digit_hi, rem_hi} = {2'd1, from_top[14:0]};
    end else begin
      {digit_hi, rem_hi} = {2'd0, 15'd16384};
    end
  end

  assign {digit_lo, rem_lo} = radix4(rem_hi, d, first ? triple : divisor3);

  always_ff @(posedge clk) begin
    if (first) begin
      divisor3 <= triple;
      clamp <= divisor <= 16'sd4096;
    end
    if (first | run) begin
      remainder <= rem_lo;
      partial <= {partial[7:0], digit_hi, digit_lo};
      quotient <= {partial, digit_hi, digit_lo} | {16{clamp & ~first}};
    end
  end

endmodule
