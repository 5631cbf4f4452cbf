// smallest case of the mutation flow's fault: an indexed part-select with a
// negative signed base, the form that Yosys wrote for the table_data write
// of rxe_ahb up to commit cd5e1dc. The standard puts data at bit 32*index with x elsewhere:
//   index 1 base -32 shifted xxxxxxxxxxxxxxxx89abcdefxxxxxxxx
// the mutation flow's simulator, version 5.046, prints
//   00000000000000000000000089abcdef for every index.
module part_select_negative_base;
  reg [1:0] index;
  wire [31:0] data = 32'h89abcdef;
  wire [33:0] base = - { index, 5'h00 };
  wire [127:0] shifted = data[$signed(base) +: 128];
  integer i;
  initial begin
    for (i = 0; i < 4; i = i + 1) begin
      index = i;
      #1;
      $display("index %0d base %0d shifted %h", index, $signed(base), shifted);
    end
    $finish;
  end
endmodule
