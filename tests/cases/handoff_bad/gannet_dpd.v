module gannet_dpd ();
endmodule
