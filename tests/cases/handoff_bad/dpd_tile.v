module dpd_tile ();
endmodule
