`timescale 1ns/1ps
module power_tb;

nsb_tb bench ();

// ACTIVITY WINDOW
// With +from_ns and +to_ns, activity is recorded from the start of the
// bench's measurement window and the run ends with the window. The window
// comes from a first run of the same build, which prints it.
real         from_ns;
real         to_ns;
reg [8*512-1:0] saif_file;

initial begin
  if ($value$plusargs("from_ns=%f", from_ns) && $value$plusargs("to_ns=%f", to_ns) &&
      $value$plusargs("saif=%s", saif_file)) begin
    #(from_ns);
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $display("ACTIVITY %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end
end

// FIRST RUN
// The workload run goes on for a long drain after its window, so the
// first run stops once the bench has closed its window and printed its
// figures. Runs without that window go to their own end.
initial begin
  if ($test$plusargs("window_only")) begin
    wait (bench.measure_window);
    wait (!bench.measure_window);
    #1;
    $display("WINDOW CLOSED at %0.1f ns", $realtime);
    $finish;
  end
end

endmodule
