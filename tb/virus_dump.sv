module mau_virus_dump (
  input logic start
);
  string file_name;

  initial begin
    if ($value$plusargs("vcd=%s", file_name)) begin
      @(posedge start);
      $dumpfile(file_name);
      $dumpvars;
    end
  end
endmodule

bind mau_top_tb mau_virus_dump virus_dump (.start(dump_start));
