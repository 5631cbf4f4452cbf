module rxe_top (clk,
    in_valid,
    rep_valid,
    ft_out_data,
    haddr,
    in_data,
    rep_data);
 input clk;
 input in_valid;
 output rep_valid;
 output [1:0] ft_out_data;
 input [1:0] haddr;
 input [1:0] in_data;
 output [1:0] rep_data;

endmodule
