`timescale 1ns / 1ps

// toggle counts of the whole bench from a given time to the end of the run
module power_window;
  real dump_from_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", dump_from_ns) && $value$plusargs("dump_file=%s", dump_file)) begin
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, spike_router_tb.dut);
      $display("power: toggle counts from %.3f ns into %s", $realtime, dump_file);
    end
  end
endmodule

bind spike_router_tb power_window u_power_window();
