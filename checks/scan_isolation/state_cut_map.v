// Every flop and latch that the Liberty import creates becomes a cut cell

(* techmap_celltype = "$_DFF_P_ $_DFF_N_" *)
module isolation_cut_flop_map (input C, input D, output Q);
  isolation_cut_flop _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));
endmodule

(* techmap_celltype = "$_DLATCH_P_ $_DLATCH_N_" *)
module isolation_cut_latch_map (input E, input D, output Q);
  isolation_cut_latch _TECHMAP_REPLACE_ (.E(E), .D(D), .Q(Q));
endmodule
