// Flip-flops whose active-low reset has priority over their enable, mapped ahead of the kit's
// flip-flop mapping to a plain flip-flop behind one library gate that the reset alone decides:
// AND2 for a reset to 0, NAND2 of the inverted next state for a reset to 1. The gate is a library
// cell, so logic optimization cannot merge the reset into the next-state logic, where the cell models'
// four-state evaluation can keep a register unknown through reset (design review, R30). The flip-flop
// takes the register's name. Registers whose enable has priority over their reset ($_SDFFCE_*) and
// those with an active-high clear are left to the kit's mapping.
(* techmap_celltype = "$_SDFF_PN0_" *)
module kvs_sdff_pn0 (input C, input D, input R, output Q);
  wire next;
  AND2x2_ASAP7_75t_L reset_gate (.A(R), .B(D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFF_PN1_" *)
module kvs_sdff_pn1 (input C, input D, input R, output Q);
  wire next;
  NAND2x1_ASAP7_75t_L reset_gate (.A(R), .B(~D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN0P_" *)
module kvs_sdffe_pn0p (input C, input D, input R, input E, output Q);
  wire next;
  AND2x2_ASAP7_75t_L reset_gate (.A(R), .B(E ? D : Q), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN0N_" *)
module kvs_sdffe_pn0n (input C, input D, input R, input E, output Q);
  wire next;
  AND2x2_ASAP7_75t_L reset_gate (.A(R), .B(E ? Q : D), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN1P_" *)
module kvs_sdffe_pn1p (input C, input D, input R, input E, output Q);
  wire next;
  NAND2x1_ASAP7_75t_L reset_gate (.A(R), .B(~(E ? D : Q)), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule

(* techmap_celltype = "$_SDFFE_PN1N_" *)
module kvs_sdffe_pn1n (input C, input D, input R, input E, output Q);
  wire next;
  NAND2x1_ASAP7_75t_L reset_gate (.A(R), .B(~(E ? Q : D)), .Y(next));
  \$_DFF_P_ _TECHMAP_REPLACE_ (.C(C), .D(next), .Q(Q));
endmodule
