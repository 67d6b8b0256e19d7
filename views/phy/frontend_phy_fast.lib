/* ==========================================================================
   frontend_phy_fast.lib
   Front-end PHY timing model, fast corner
   ========================================================================== */

/* The PHY runs from its own 0.7 V rail and its figures hold at its pins
   whatever the core corner, so every view carries the same arcs: outputs
   valid 661 ps after clk and held for 30 ps after it, inputs with 661 ps
   setup and 30 ps hold. Each output has a late and an early arc from clk,
   told apart by the values of data_window. No constraint selects a value,
   so both arcs stay active, setup checks see 661 ps and hold checks 30 ps. */

library (frontend_phy_fast) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
  voltage_unit : "1V" ;
  current_unit : "1mA" ;
  leakage_power_unit : "1pW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, ff) ;

  nom_process : 1 ;
  nom_temperature : 0 ;
  nom_voltage : 0.7 ;
  voltage_map (VDDPHY, 0.7) ;
  voltage_map (VSS, 0) ;
  operating_conditions (PVT_0P7V_0C) {
    process : 1 ;
    temperature : 0 ;
    voltage : 0.7 ;
  }
  default_operating_conditions : PVT_0P7V_0C ;

  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
  default_fanout_load : 1 ;

  lu_table_template (phy_output_template) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("1, 4, 10, 22, 46") ;
  }

  type (phy_data_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 32 ;
    bit_from : 31 ;
    bit_to : 0 ;
    downto : true ;
  }

  cell (frontend_phy) {
    area : 4608 ;
    is_macro_cell : true ;
    dont_use : true ;
    dont_touch : true ;
    interface_timing : true ;

    mode_definition (data_window) {
      mode_value (late) { }
      mode_value (early) { }
    }

    pg_pin (VDDPHY) {
      voltage_name : VDDPHY ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }

    pin (clk) {
      direction : input ;
      clock : true ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      capacitance : 1.0 ;
    }

    pin (rst_n) {
      direction : input ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("661") ; }
        fall_constraint (scalar) { values ("661") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("30") ; }
        fall_constraint (scalar) { values ("30") ; }
      }
    }

    pin (rx_credit) {
      direction : input ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      capacitance : 1.0 ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (scalar) { values ("661") ; }
        fall_constraint (scalar) { values ("661") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (scalar) { values ("30") ; }
        fall_constraint (scalar) { values ("30") ; }
      }
    }

    pin (rx_valid) {
      direction : output ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      max_capacitance : 40 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "late") ;
        cell_rise (scalar) { values ("661") ; }
        cell_fall (scalar) { values ("661") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "early") ;
        cell_rise (scalar) { values ("30") ; }
        cell_fall (scalar) { values ("30") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
    }

    pin (rx_first) {
      direction : output ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      max_capacitance : 40 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "late") ;
        cell_rise (scalar) { values ("661") ; }
        cell_fall (scalar) { values ("661") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "early") ;
        cell_rise (scalar) { values ("30") ; }
        cell_fall (scalar) { values ("30") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
    }

    pin (link_up) {
      direction : output ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      max_capacitance : 40 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "late") ;
        cell_rise (scalar) { values ("661") ; }
        cell_fall (scalar) { values ("661") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "early") ;
        cell_rise (scalar) { values ("30") ; }
        cell_fall (scalar) { values ("30") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
    }

    bus (rx_data) {
      bus_type : phy_data_bus ;
      direction : output ;
      related_power_pin : VDDPHY ;
      related_ground_pin : VSS ;
      max_capacitance : 40 ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "late") ;
        cell_rise (scalar) { values ("661") ; }
        cell_fall (scalar) { values ("661") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        timing_sense : non_unate ;
        mode (data_window, "early") ;
        cell_rise (scalar) { values ("30") ; }
        cell_fall (scalar) { values ("30") ; }
        rise_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
        fall_transition (phy_output_template) { values ("12, 18, 30, 54, 102") ; }
      }
    }
  }
}
