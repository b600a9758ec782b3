library (carrier_equalizer) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00100,  0.02340,  0.30000");
  }
  cell ("carrier_equalizer") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0199;
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.70000");
        }
        cell_fall(scalar) {
          values("0.70000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("0.60000");
        }
        cell_fall(scalar) {
          values("0.60000");
        }
      }
    }
    pin("in_valid") {
      direction : input;
      capacitance : 0.0031;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-0.09512");
        }
        fall_constraint(scalar) {
          values("-0.09512");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-0.10000");
        }
        fall_constraint(scalar) {
          values("-0.10000");
        }
      }
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.0052;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("3.00000,3.10000,4.30000");
        }
        rise_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.10000,1.20000");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("3.00000,3.10000,4.30000");
        }
        fall_transition(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("0.02000,0.10000,1.20000");
        }
      }
    }
  }
}
