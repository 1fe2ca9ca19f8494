// SEC-DED check bit generator for a 57-bit tag entry.
module kdir_ecc_enc (
  input  logic [56:0] data,
  output logic [63:0] code
);

  // Hsiao code: every odd-weight 7-bit column of weight three or more is
  // used once, which is exactly 57 columns, so each check bit covers 31
  // data bits.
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

  logic [6:0] check;

  always_comb begin
    for (int row = 0; row < 7; row++) begin
      check[row] = ^(data & ROWS[row]);
    end
  end

  assign code = {check, data};

endmodule
