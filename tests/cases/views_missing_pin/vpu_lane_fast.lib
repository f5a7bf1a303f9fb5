library (vpu_lane_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1,pF);
  nom_process : 1.0;
  nom_temperature : -40.0;
  nom_voltage : 1.32;

  cell ("vpu_lane") {
    area : 820987.592;
    is_macro_cell : true;
    pg_pin ("VDD") {
      pg_type : primary_power;
    }
    pg_pin ("VSS") {
      pg_type : primary_ground;
    }
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0531;
    }
    pin ("rst_n") {
      direction : input;
      capacitance : 0.0145;
    }
    pin ("st_pop") {
      direction : input;
      capacitance : 0.0364;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.29789");
        }
        fall_constraint (scalar) {
          values ("0.29712");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.22945");
        }
        fall_constraint (scalar) {
          values ("0.17763");
        }
      }
    }
    pin ("bist_busy") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) {
          values ("0.60944");
        }
        rise_transition (scalar) {
          values ("0.04122");
        }
        cell_fall (scalar) {
          values ("0.61208");
        }
        fall_transition (scalar) {
          values ("0.03515");
        }
      }
    }
  }
}
