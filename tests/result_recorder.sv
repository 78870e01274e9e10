// Result words that the top-level testbench takes, bound into it for the ECO bench scan

module result_recorder;

  int file;
  string path;

  initial begin
    if (!$value$plusargs("result_words=%s", path))
      path = "result_words.txt";
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", path);
  end

  // The testbench counts a word when it takes it, so the word is the one it compares.
  always @(met_tb.results_taken) begin
    $fdisplay(file, "%0d %0d %h", met_tb.cycle, met_tb.result_now[80], met_tb.result_now[79:0]);
    $fflush(file);
  end

endmodule

bind met_tb result_recorder recorder();
