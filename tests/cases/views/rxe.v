module rxe_top (clk,
    in_valid,
    rep_valid,
    in_data);
 input clk;
 input in_valid;
 output rep_valid;
 input [1:0] in_data;

 wire _0_;

 BUFx2_ASAP7_75t_R output1 (.A(_0_),
    .Y(rep_valid));
endmodule
