/* Bad case of the timing-view corner check (scripts/check_lib_corners.py), written by hand:
   the fast view carries the slow view's delays, as a fast view written with the slow
   libraries loaded would. The check must fail on it. */
library (bad_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  lu_table_template (t2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.05");
    index_2 ("0.001, 0.004");
  }
  cell (bad_block) {
    pin (clk) { direction : input; clock : true; capacitance : 0.001; }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (t2) {
          values ("0.300, 0.350", \
                  "0.310, 0.360");
        }
        cell_fall (t2) {
          values ("0.300, 0.350", \
                  "0.310, 0.360");
        }
      }
    }
  }
}
