// Requests of one bank that may enter its round robin under the total-first rule.
module dpd_bank_eligible #(
  parameter int LANES = 8
) (
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0] lane_total,
  input  logic             total_won,     // a total won this bank in the previous cycle
  output logic [LANES-1:0] eligible
);

  logic [LANES-1:0] preferred;
  logic             any_preferred;

  assign preferred     = lane_total ^ {LANES{total_won}};
  assign any_preferred = |(request & preferred);
  assign eligible      = request & (preferred | {LANES{~any_preferred}});

endmodule
