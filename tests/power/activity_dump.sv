// ----------------------------------------------------------------------
// activity_dump.sv
// Value-change dump of the block for power
// ----------------------------------------------------------------------

module activity_dump;

  string file;

  // The dump starts at time zero and runs to the end of the test, so the
  // activity covers the same whole run as the sign-off figure.
  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, dwu_q256);
    end
  end

endmodule

bind dwu_q256 activity_dump u_activity_dump ();
