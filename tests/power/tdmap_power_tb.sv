`timescale 1ns / 1ps

module tdmap_power_tb;

  tdmap_tb bench ();

  // The activity file runs from the simulator's start option to the end of
  // the run, so the run is ended here at the close of the window.
  real stop_ns;
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
