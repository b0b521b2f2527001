// ============================================================================
// shift_activity_dump.sv           Value dump of the shift bench's window
// ============================================================================

`timescale 1ns/1ps

module shift_activity_dump;

  string file_name;

  // The dump opens with the window and ends with the run, which the bench
  // ends at the window's close.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", file_name)) begin
      $display("DUMP FAIL no +activity_vcd=FILE given");
      $error("no dump file");
      $finish;
    end
    @(posedge trf_shift_tb.counting);
    $dumpfile(file_name);
    $dumpvars(0, trf_shift_tb.dut);
  end

endmodule

bind trf_shift_tb shift_activity_dump u_activity_dump ();
