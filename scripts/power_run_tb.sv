// ---------------------------------------------------------------------------
// power_run_tb.sv  Activity of brx in one window of a bench run
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_run_tb;

    brx_tb bench ();

    // The bench itself writes no files, so the activity of its design is
    // dumped from here, from the window's start to its end.
    initial begin
        longint start_ns;
        longint end_ns;
        string  activity_file;

        if ($value$plusargs("window_start_ns=%d", start_ns) &&
            $value$plusargs("window_end_ns=%d", end_ns) &&
            $value$plusargs("activity=%s", activity_file)) begin
            if (end_ns <= start_ns) begin
                $fatal(1, "power_run: FAIL, window %0d to %0d ns is empty", start_ns, end_ns);
            end
            #(start_ns * 1.0ns);
            $dumpfile(activity_file);
            $dumpvars(0, bench.dut);
            $display("power_run: activity of bench.dut from %0d ns", start_ns);
            #((end_ns - start_ns) * 1.0ns);
            $display("power_run: window %0d to %0d ns written to %s", start_ns, end_ns, activity_file);
            $finish;
        end
    end

endmodule
