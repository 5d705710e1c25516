library (handoff_model_bad) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  cell (driggs_tsc) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.005;
    }
    pin (apb_psel) {
      direction : input;
      capacitance : 0.005;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("0.5"); }
        fall_constraint (scalar) { values ("0.5"); }
      }
    }
    pin (cor_valid) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("2.0"); }
        cell_fall (scalar) { values ("2.0"); }
        rise_transition (scalar) { values ("0.1"); }
        fall_transition (scalar) { values ("0.1"); }
      }
    }
    pin (spare_out) {
      direction : output;
    }
  }
}
