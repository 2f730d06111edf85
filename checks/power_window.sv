// Testbench wrapper that records the activity of an idle run or of the workload window.
`timescale 1ns/1ps
module power_window;

  localparam int SETTLE_CYCLES = 256;
  localparam int IDLE_CYCLES = 2048;

  gcu_tb bench ();

  string run = "workload";
  string file = "";

  // In the idle run the bench's workload is started, but no beat is ever
  // offered, so the block sees reset, configuration and then idle ports with
  // the clocks running. Activity is recorded once every slice has left reset
  // and the clock gates have had time to close.
  task automatic idle();
    force bench.vtx_valid = 1'b0;
    force bench.idx_valid = 1'b0;
    wait (bench.vtx_ready === 1'b1 && bench.idx_ready === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge bench.clk);
    record();
    repeat (IDLE_CYCLES) @(posedge bench.clk);
    if (bench.rec_valid !== 1'b0) $display("POWER FAIL: a record left the idle block");
  endtask

  // The workload is recorded over the bench's measurement window.
  task automatic workload();
    wait (bench.window_start < bench.CYCLES_MAX && bench.cycle >= bench.window_start);
    record();
    wait (bench.cycle >= bench.window_end);
  endtask

  // The simulator records activity from the time that the first run prints;
  // a dump of the window is written only when +dump names a file.
  task automatic record();
    $display("POWER WINDOW START %0d ps", longint'($realtime * 1000.0));
    if (file != "") begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  endtask

  initial begin
    void'($value$plusargs("power=%s", run));
    if (!$value$plusargs("dump=%s", file)) file = "";
    if (run == "idle") idle();
    else workload();
    $display("POWER WINDOW END %0d ps", longint'($realtime * 1000.0));
    $finish;
  end

endmodule
