// SEC-DED check of a 64-bit tag entry word.
module kdir_ecc_dec (
  input  logic [63:0] code,
  input  logic        correct,
  output logic        err_single,    // one bit in error
  output logic        err_double,    // uncorrectable
  output logic [56:0] flip           // data bit in error, zero unless correct
);

  // Same column order as the encoder
  function automatic logic [6:0][56:0] code_rows();
    logic [6:0][56:0] rows;
    int               column;
    rows   = '0;
    column = 0;
    for (int value = 1; value < 128; value++) begin
      if ($countones(value) >= 3 && ($countones(value) % 2) == 1) begin
        for (int row = 0; row < 7; row++) begin
          rows[row][column] = ((value >> row) & 1) != 0;
        end
        column++;
      end
    end
    return rows;
  endfunction

  localparam logic [6:0][56:0] ROWS = code_rows();

  logic [6:0] syndrome;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = code[57 + row] ^ (^(code[56:0] & ROWS[row]));
    end
  end

  // A check bit in error and a double error match no data column
  always_comb begin
    for (int column = 0; column < 57; column++) begin
      flip[column] = correct;
      for (int row = 0; row < 7; row++) begin
        if (syndrome[row] != ROWS[row][column]) begin
          flip[column] = 1'b0;
        end
      end
    end
  end

  // Odd syndrome weight is a single error (data or check bit), even and
  // non-zero is a double error.
  assign err_single = ^syndrome;
  assign err_double = (syndrome != 7'd0) && !(^syndrome);

endmodule
