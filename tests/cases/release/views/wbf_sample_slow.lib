library (wbf_sample_slow) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  cell (wbf_sample) {
    area : 93.312 ;
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.61 ;
    }
    pin (scan_en) {
      direction : input ;
      capacitance : 0.52 ;
    }
    pin (data_in) {
      direction : input ;
      capacitance : 0.48 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("42.1") ; }
        fall_constraint (scalar) { values ("42.1") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("3.2") ; }
        fall_constraint (scalar) { values ("3.2") ; }
      }
    }
    pin (data_out) {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("80.0") ; }
        cell_fall (scalar) { values ("75.8") ; }
      }
    }
  }
}
