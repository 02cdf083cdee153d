module frontend_table_select (
  input  logic [3:0][127:0] bank_data,
  input  logic [3:0]        select,
  output logic [127:0]      row
);

  always_comb begin
    row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      row |= bank_data[bank] & {128{select[bank]}};
    end
  end

endmodule
