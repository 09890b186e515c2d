// Banned cells of the kit update, one of each kind of replacement, for the
// ECO's ban replacement and its equivalence check
module adders (a, b, c, d, e, sum, carry, half_sum, half_carry, parity, match, sum_only);
  input a, b, c, d, e;
  output sum, carry, half_sum, half_carry, parity, match, sum_only;
  wire p;

  FAx1_ASAP7_75t_R full (.A(a), .B(b), .CI(c), .SN(sum), .CON(carry));
  HAxp5_ASAP7_75t_L half (.A(c), .B(d), .SN(half_sum), .CON(half_carry));
  XOR2x2_ASAP7_75t_SL exclusive (.A(d), .B(e), .Y(p));
  XNOR2x1_ASAP7_75t_SL equal (.A(p), .B(a), .Y(match));
  BUFx2_ASAP7_75t_R drive (.A(p), .Y(parity));
  FAx1_ASAP7_75t_SL sum_alone (.A(e), .B(d), .CI(a), .SN(sum_only));
endmodule
