// Cut cells for the state elements, kept even where nothing reads them

(* blackbox, keep *)
module isolation_cut_flop (input C, input D, output Q);
endmodule

(* blackbox, keep *)
module isolation_cut_latch (input E, input D, output Q);
endmodule
