`timescale 1ns/1ps

module fp32_add_tb;

  import row_model_pkg::*;

  initial begin
    int file;
    int checked;
    int failed;
    string comment;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] expected;
    logic [31:0] sum;

    file = $fopen("tests/cases/fp32_add/vectors.txt", "r");
    if (file == 0) begin
      $error("tests/cases/fp32_add/vectors.txt cannot be read");
      $display("BENCH FAIL");
      $finish;
    end
    void'($fgets(comment, file));

    checked = 0;
    failed = 0;
    while ($fscanf(file, "%h %h %h", a, b, expected) == 3) begin
      sum = fp32_add(a, b);
      checked++;
      if (sum !== expected) begin
        failed++;
        if (failed <= 20)
          $error("%08h + %08h gives %08h, expected %08h", a, b, sum, expected);
      end
    end
    $fclose(file);

    $display("%0d additions checked, %0d wrong", checked, failed);
    if (checked < 5000 || failed != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
