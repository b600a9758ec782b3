library (equalizer) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pF);
  time_unit : "1ns";
  voltage_unit : "1v";
  nom_temperature : 25.0;
  nom_voltage : 1.20;
}
