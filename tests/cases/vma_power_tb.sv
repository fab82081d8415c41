// -----------------------------------------------------------------------------
// vma_power_tb.sv : workload run with a switching dump of one window
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_power_tb;

  vma_tb bench ();

  string  dump_file;
  longint window_start;
  longint window_end;

  // The dump covers exactly one window, so its activity needs no slicing.
  // The run then ends, since the bench has been judged in a full run.
  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("window_start_ns=%d", window_start) ||
          !$value$plusargs("window_end_ns=%d", window_end) || window_end <= window_start) begin
        $display("POWER-TB FAIL no window given for %s", dump_file);
        $finish;
      end
      #(window_start * 1ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #((window_end - window_start) * 1ns);
      $dumpflush;
      $display("POWER-TB dumped %0d to %0d ns", window_start, window_end);
      $finish;
    end
  end

endmodule
