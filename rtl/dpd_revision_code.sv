// Revision code, each bit taken from its own pair of tie cells so that a metal change can flip it.
module dpd_revision_code #(
  parameter logic [7:0] CODE = 8'h10
) (
  output logic [7:0] code
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_high (
      .H(high)
    );

    TIELOx1_ASAP7_75t_R u_low (
      .L(low)
    );

    assign code[b] = CODE[b] ? high : low;
  end

endmodule
