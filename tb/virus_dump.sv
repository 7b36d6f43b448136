module mau_virus_dump (
  input logic start,
  input logic clk
);
  string window_file;
  string start_file;
  int cycles = 2000;

  // $dumpoff does nothing in this simulator, so a dump ends by closing the model's dumper
  task automatic close_dump();
    $c("vlSymsp->_traceDumpClose();");
  endtask

  initial begin
    void'($value$plusargs("dump_cycles=%d", cycles));
    if ($value$plusargs("vcd=%s", window_file)) begin
      @(posedge start);

      // A SAIF dumper counts one toggle on each bit that is high when it opens.
      // A second file, closed one picosecond after it opens, holds exactly those bits.
      if ($value$plusargs("dump_start=%s", start_file)) begin
        $dumpfile(start_file);
        $dumpvars;
        #1ps;
        close_dump();
      end

      $dumpfile(window_file);
      $dumpvars;
      repeat (cycles) @(negedge clk);
      #1ps;
      close_dump();
    end
  end
endmodule

bind mau_top_tb mau_virus_dump virus_dump (.start(dump_start), .clk(clk));
