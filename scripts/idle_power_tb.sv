`timescale 1ns/1ps

module idle_power_tb;

  chios_smon_tb bench ();

  // WINDOW END
  // The simulator records activity from the window's start to the end of the
  // run, so the run stops where the window ends.
  real window_end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns - $realtime);
      $display("WINDOW END %0.1f", $realtime);
      $finish;
    end
  end

endmodule
