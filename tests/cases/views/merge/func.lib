library (part_SS) {
  time_unit                      : "1ps";
  capacitive_load_unit (1,fF);

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  4.00000");
  }
  cell ("part") {
    area : 10.0
    is_macro_cell : true;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.6;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("200.0");
        }
      }
    }
    pin("scan_clk") {
      direction : input;
      capacitance : 0.5;
    }
    pin("test_mode") {
      direction : input;
      capacitance : 0.5;
    }
    pin("data_in") {
      direction : input;
      capacitance : 0.7;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-60.0");
        }
        fall_constraint(scalar) {
          values("-35.0");
        }
      }
    }
    pin("scan_in") {
      direction : input;
      capacitance : 0.8;
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  4.00000");
          values("300.0,310.0");
        }
      }
    }
  }
}
