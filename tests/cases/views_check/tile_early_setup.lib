library (vsb_tile_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (vsb_tile) {
    area : 116.64;
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (data_in) {
      direction : input;
      capacitance : 0.6;
      /* setup is 100 ps earlier than the routed tile gives */
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-155.1"); }
        fall_constraint (scalar) { values ("-155.1"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("97.8"); }
        fall_constraint (scalar) { values ("97.8"); }
      }
    }
    pin (data_out) {
      direction : output;
      capacitance : 0.5;
      /* early arc first, marked by its condition, as in the level's own views */
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise (scalar) { values ("195.7"); }
        cell_fall (scalar) { values ("195.7"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("202.9"); }
        cell_fall (scalar) { values ("202.9"); }
        rise_transition (scalar) { values ("20.0"); }
        fall_transition (scalar) { values ("20.0"); }
      }
    }
  }
}
