library (part_SS) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  cell ("part") {
    area : 10.0
    is_macro_cell : true;
    pin("scan_clk") {
      direction : input;
      clock : true;
      capacitance : 0.5;
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("250.0");
        }
      }
    }
    pin("scan_in") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "scan_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("150.0");
        }
        fall_constraint(scalar) {
          values("140.0");
        }
      }
    }
  }
}
