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
    }
    pin("out_valid") {
      direction : output;
      capacitance : 0.0052;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.06038,2.16845,3.37043");
        }
        cell_fall(template_1) {
          index_1("0.00100,  0.02340,  0.30000");
          values("2.06038,2.16845,3.37043");
        }
      }
    }
  }
}
