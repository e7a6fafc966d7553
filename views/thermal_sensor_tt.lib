/* ========================================================================== */
/* thermal_sensor_tt.lib                                                      */
/* Thermal sensor timing view at TT                                           */
/* ========================================================================== */

library (thermal_sensor_tt) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SENSE, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  /* ------------------------------------------------------------------------ */
  /* Templates and buses                                                      */
  /* ------------------------------------------------------------------------ */
  lu_table_template (sensor_delay_5x6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 20, 80, 160, 320");
    index_2 ("0.36, 2.88, 11.52, 46.08, 92.16, 184.32");
  }
  type (bus_8) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  type (bus_10) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  /* ------------------------------------------------------------------------ */
  /* Sensor                                                                   */
  /* ------------------------------------------------------------------------ */
  cell (thermal_sensor) {
    area : 192;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;

    pg_pin (VDD_SENSE) {
      voltage_name : VDD_SENSE;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 2.5;
      related_power_pin : VDD_SENSE;
      related_ground_pin : VSS;
    }

    /* Trim window at the pins */
    bus (TRIM) {
      bus_type : bus_8;
      direction : input;
      capacitance : 1.5;
      related_power_pin : VDD_SENSE;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("100");
        }
        fall_constraint (scalar) {
          values ("100");
        }
      }
      timing () {
        related_pin : "CLK";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("40");
        }
        fall_constraint (scalar) {
          values ("40");
        }
      }
    }

    /* Code outputs, 200 ps launch plus a BUFx4-class load slope */
    bus (CODE) {
      bus_type : bus_10;
      direction : output;
      max_capacitance : 184.32;
      related_power_pin : VDD_SENSE;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_5x6) {
          values ( \
            " 200.0,  202.8,  211.3,  240.6,  279.1,  355.9", \
            " 204.1,  206.8,  215.3,  244.6,  283.0,  359.7", \
            " 214.5,  217.4,  226.2,  255.3,  293.7,  370.4", \
            " 221.6,  224.6,  233.8,  263.1,  301.4,  378.2", \
            " 229.5,  232.7,  242.5,  272.3,  310.5,  387.2" \
          );
        }
        rise_transition (sensor_delay_5x6) {
          values ( \
            "   7.3,   11.9,   27.4,   92.1,  180.0,  356.7", \
            "   7.4,   11.9,   27.5,   92.1,  180.0,  356.7", \
            "  10.3,   14.7,   29.5,   92.8,  180.3,  356.8", \
            "  13.4,   17.5,   31.8,   94.1,  180.8,  357.0", \
            "  18.0,   22.1,   35.9,   96.3,  182.4,  357.8" \
          );
        }
        cell_fall (sensor_delay_5x6) {
          values ( \
            " 200.0,  202.6,  210.6,  235.6,  267.5,  331.1", \
            " 204.4,  207.0,  215.0,  240.0,  271.9,  335.4", \
            " 218.4,  221.2,  229.6,  254.8,  286.6,  350.0", \
            " 230.1,  233.1,  242.1,  267.8,  299.6,  363.1", \
            " 247.3,  250.6,  260.5,  287.3,  318.8,  382.0" \
          );
        }
        fall_transition (sensor_delay_5x6) {
          values ( \
            "   7.9,   11.5,   23.6,   73.2,  141.0,  278.0", \
            "   7.9,   11.5,   23.7,   73.2,  141.0,  278.0", \
            "  11.6,   15.0,   26.4,   74.4,  141.5,  278.1", \
            "  15.2,   18.4,   29.5,   76.5,  142.6,  278.6", \
            "  20.8,   23.8,   34.4,   79.6,  144.8,  279.8" \
          );
        }
      }
    }

    pin (CODE_VALID) {
      direction : output;
      max_capacitance : 184.32;
      related_power_pin : VDD_SENSE;
      related_ground_pin : VSS;
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_delay_5x6) {
          values ( \
            " 200.0,  202.8,  211.3,  240.6,  279.1,  355.9", \
            " 204.1,  206.8,  215.3,  244.6,  283.0,  359.7", \
            " 214.5,  217.4,  226.2,  255.3,  293.7,  370.4", \
            " 221.6,  224.6,  233.8,  263.1,  301.4,  378.2", \
            " 229.5,  232.7,  242.5,  272.3,  310.5,  387.2" \
          );
        }
        rise_transition (sensor_delay_5x6) {
          values ( \
            "   7.3,   11.9,   27.4,   92.1,  180.0,  356.7", \
            "   7.4,   11.9,   27.5,   92.1,  180.0,  356.7", \
            "  10.3,   14.7,   29.5,   92.8,  180.3,  356.8", \
            "  13.4,   17.5,   31.8,   94.1,  180.8,  357.0", \
            "  18.0,   22.1,   35.9,   96.3,  182.4,  357.8" \
          );
        }
        cell_fall (sensor_delay_5x6) {
          values ( \
            " 200.0,  202.6,  210.6,  235.6,  267.5,  331.1", \
            " 204.4,  207.0,  215.0,  240.0,  271.9,  335.4", \
            " 218.4,  221.2,  229.6,  254.8,  286.6,  350.0", \
            " 230.1,  233.1,  242.1,  267.8,  299.6,  363.1", \
            " 247.3,  250.6,  260.5,  287.3,  318.8,  382.0" \
          );
        }
        fall_transition (sensor_delay_5x6) {
          values ( \
            "   7.9,   11.5,   23.6,   73.2,  141.0,  278.0", \
            "   7.9,   11.5,   23.7,   73.2,  141.0,  278.0", \
            "  11.6,   15.0,   26.4,   74.4,  141.5,  278.1", \
            "  15.2,   18.4,   29.5,   76.5,  142.6,  278.6", \
            "  20.8,   23.8,   34.4,   79.6,  144.8,  279.8" \
          );
        }
      }
    }

    /* The alarm is asynchronous and has no arc. */
    pin (ALARM) {
      direction : output;
      max_capacitance : 184.32;
      related_power_pin : VDD_SENSE;
      related_ground_pin : VSS;
    }
  }
}
