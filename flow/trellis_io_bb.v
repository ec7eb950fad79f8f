// nextpnr's pad cell, which yosys knows only as a simulation model
(* blackbox *)
module TRELLIS_IO #(parameter DIR = "INPUT") (inout B, input I, input T, output O);
endmodule
