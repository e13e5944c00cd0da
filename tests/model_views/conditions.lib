/* A cell with one input check arc for each value of test_mode, as the partition's model has. Test input of
   tests/model_views/run.py. */
library(conditions) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit(1, ff);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  nom_voltage : 0.7;
  nom_temperature : 25;
  nom_process : 1;
  cell(block) {
    pin(clk) {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin(test_mode) {
      direction : input;
      capacitance : 1;
    }
    pin(rst_n) {
      direction : input;
      capacitance : 1;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        when : "!test_mode";
        sdf_cond : "test_mode == 1'b0";
        rise_constraint(scalar) { values("10"); }
        fall_constraint(scalar) { values("10"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        when : "test_mode";
        sdf_cond : "test_mode == 1'b1";
        rise_constraint(scalar) { values("300"); }
        fall_constraint(scalar) { values("300"); }
      }
    }
  }
}
