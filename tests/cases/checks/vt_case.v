// Two SLVT cells of three, over the SLVT share
module vt_case (
  input  a,
  input  b,
  output y
);

  wire first;
  wire second;

  NAND2xp5_ASAP7_75t_SL nand_fast (.A(a), .B(b), .Y(first));
  INVx1_ASAP7_75t_SL invert_fast (.A(first), .Y(second));
  BUFx2_ASAP7_75t_R buffer (.A(second), .Y(y));

endmodule
