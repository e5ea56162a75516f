// Port and reset waveform of the side-by-side testbench's older block
module side_by_side_dump;

  string path;

  initial begin
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, side_by_side_tb);
      $dumpvars(1, side_by_side_tb.old_dut);
      $dumpvars(1, side_by_side_tb.old_dut.u_core_reset);
      $dumpvars(1, side_by_side_tb.old_dut.u_stream_out);
      $dumpvars(1, side_by_side_tb.old_dut.u_slot_control);
    end
  end

endmodule

bind side_by_side_tb side_by_side_dump u_dump ();
