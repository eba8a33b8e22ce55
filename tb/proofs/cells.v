// Port lists of the kit cells that rtl/ instantiates, for proofs that cut them out
(* blackbox *)
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
endmodule

(* blackbox *)
module sg13g2_mux2_2 (input A0, input A1, input S, output X);
endmodule
