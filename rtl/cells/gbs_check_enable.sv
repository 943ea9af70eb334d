// Assertion enable, set once rst_n has been low at four edges in a row
module gbs_check_enable (
  input  logic clk,
  input  logic rst_n,
  output bit   checks_on
);

  // The simulator may start from any state, and a reset that comes through
  // pipeline registers can first show short false lows. The actions only
  // feed the checks, so synthesis drops them.
  int reset_low = 0;

  initial checks_on = 1'b0;

  assert property (@(posedge clk) rst_n !== 1'b0) reset_low = 0;
    else begin
      reset_low++;
      if (reset_low >= 4) checks_on = 1'b1;
    end

endmodule
