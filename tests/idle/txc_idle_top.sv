`timescale 1ns/1ps

// The testbench with its design's activity recorded from time 0 until a given time
module txc_idle_top;

  txc_tb bench ();

  string activity_file;
  real until_ns;

  initial begin
    if ($value$plusargs("activity=%s", activity_file)) begin
      if (!$value$plusargs("activity_until_ns=%f", until_ns)) begin
        $display("ERROR +activity needs +activity_until_ns");
        $finish;
      end
      $dumpfile(activity_file);
      $dumpvars(0, bench.dut);
      #(until_ns);
      $display("ACTIVITY until %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
