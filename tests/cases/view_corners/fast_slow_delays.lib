/* Hand-written test input for scripts/check_view_corners.py: one flop-like arc. */
library (blk) {
  time_unit : "1ns";
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("1.30");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.001, 0.1");
          values("1.85, \
                  2.10");
        }
        rise_transition(template_1) {
          index_1("0.001, 0.1");
          values("0.05, 0.2");
        }
      }
    }
  }
}
