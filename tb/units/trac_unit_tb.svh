// -----------------------------------------------------------------------------
// trac_unit_tb.svh
// Clock, reset and verdict of the front unit testbenches
// -----------------------------------------------------------------------------

logic clk = 1'b0;
logic rst_n;
int   errors;

always #5 clk = ~clk;

task automatic finish_unit(input string summary);
  if (errors != 0) begin
    $display("FAIL %s: %0d errors, %s", UNIT, errors, summary);
    $fatal(1);
  end
  $display("PASS %s: %s", UNIT, summary);
  $finish;
endtask

// Watchdog
initial begin
  #100ms;
  $display("FAIL %s: timeout", UNIT);
  $fatal(1);
end
