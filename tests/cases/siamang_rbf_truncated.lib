library (siamang_rbf_truncated) {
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
    pin (line_start) {
      direction : input;
      capacitance : 1.4;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-8"); }
