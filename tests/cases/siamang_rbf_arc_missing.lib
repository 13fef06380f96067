library (siamang_rbf_arc_missing) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (siamang_rbf) {
    area : 40464.7;
    interface_timing : true;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 10.5;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.7;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-150"); }
        fall_constraint (scalar) { values ("-150"); }
      }
    }
    /* line_start has its setup arc, but its hold arc is missing. */
    pin (line_start) {
      direction : input;
      capacitance : 1.4;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-8"); }
        fall_constraint (scalar) { values ("-8"); }
      }
    }
    pin (psum_in_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("49"); }
        fall_constraint (scalar) { values ("49"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("41"); }
        fall_constraint (scalar) { values ("41"); }
      }
    }
    pin (psum_out_valid) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("395"); }
        cell_fall (scalar) { values ("395"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
