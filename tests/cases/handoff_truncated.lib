/* ----------------------------------------------------------------------------
 * handoff_truncated.lib  Lane timing view cut off inside a pin group
 * ---------------------------------------------------------------------------- */
library (smj_lane_func_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : 1pW;
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.70;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }

  cell ("smj_lane") {
    area : 12151.0;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("cfg_clear") {
      direction : input;
      capacitance : 0.62;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-31.32,-29.47,-27.61,-23.99,-17.15,-6.4,8.61,29.65",\
 "-32.71,-30.86,-29.01,-25.39,
