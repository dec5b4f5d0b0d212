`timescale 1ns/1ps

module power_harness;

  real from_ns;
  real to_ns;
  string activity;

  dmsc_tb bench ();

  // ACTIVITY WINDOW
  // The bench stays as written. The harness records the device's activity from one time to
  // another of the bench's run and ends the simulation there.
  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
        || !$value$plusargs("activity=%s", activity)) begin
      $fatal(1, "POWER HARNESS needs +activity_from_ns, +activity_to_ns and +activity");
    end
    #(from_ns);
    $dumpfile(activity);
    $dumpvars(0, bench);
    $display("POWER HARNESS recording from %0.3f ns", $realtime);
    #(to_ns - from_ns);
    $display("POWER HARNESS recorded to %0.3f ns", $realtime);
    $finish;
  end

endmodule
