// A task that waits on a falling edge of one clock and then on an event
// that the other clock's process triggers. The second wait must end on the
// next trigger (11.616 ns), not in the time step of the edge (11.457 ns).
// The sign-off's simulator, Verilator 5.046 with --binary --timing, prints
// 11457 twice; the team's simulator prints 11457 and 11616. The testbench waits for a core cycle
// through next_cycle for this reason (runs record Testbench mend).
`timescale 1ns/1ps
module event_after_edge;
  event ev;
  logic c = 0, h = 0;
  int cyc = 0;
  initial forever begin #0.5; c = 1; #0.556 c = 0; end
  initial begin #0.347; forever #1.111 h = ~h; end
  class waiter;
    int pend = 3;
    task automatic sync();
      while (pend != 0) @(negedge h);
    endtask
    task automatic go();
      repeat (3) @(ev);
      pend = 3;
      sync();
      $display("%t after the edge, cycle %0d", $realtime, cyc);
      @(ev);
      $display("%t after the event, cycle %0d", $realtime, cyc);
    endtask
  endclass
  waiter w;
  always @(negedge c) begin cyc++; -> ev; end
  always @(negedge h) if (w != null && w.pend > 0) w.pend--;
  initial begin w = new(); w.go(); $finish; end
endmodule
