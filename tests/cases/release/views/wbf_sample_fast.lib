library (wbf_sample_fast) {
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
        rise_constraint (scalar) { values ("21.7") ; }
        fall_constraint (scalar) { values ("21.7") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("5.1") ; }
        fall_constraint (scalar) { values ("5.1") ; }
      }
    }
    pin (data_out) {
      direction : output ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (scalar) { values ("41.2") ; }
        cell_fall (scalar) { values ("39.1") ; }
      }
    }
  }
}
