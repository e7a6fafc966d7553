/* ========================================================================== */
/* thermal_sensor_ss.lib                                                      */
/* Thermal sensor timing view at SS                                           */
/* ========================================================================== */

library (thermal_sensor_ss) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SENSE, 0.63);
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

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
            " 200.0,  204.1,  217.0,  261.9,  321.0,  438.9", \
            " 204.3,  208.4,  221.3,  266.1,  325.2,  443.1", \
            " 218.3,  222.5,  235.6,  280.4,  339.2,  457.1", \
            " 228.5,  232.9,  246.5,  291.5,  350.5,  468.1", \
            " 241.2,  246.0,  260.5,  305.8,  364.2,  481.3" \
          );
        }
        rise_transition (sensor_delay_5x6) {
          values ( \
            "  10.6,   17.5,   41.3,  140.8,  275.7,  546.6", \
            "  10.6,   17.5,   41.4,  140.8,  275.8,  546.6", \
            "  14.1,   20.6,   43.3,  141.4,  276.0,  546.6", \
            "  18.0,   24.5,   46.5,  142.6,  276.4,  546.9", \
            "  24.4,   30.6,   52.2,  146.4,  278.5,  547.6" \
          );
        }
        cell_fall (sensor_delay_5x6) {
          values ( \
            " 200.0,  203.8,  215.3,  250.6,  295.5,  384.9", \
            " 204.3,  208.1,  219.6,  254.9,  299.8,  389.3", \
            " 220.7,  224.7,  236.5,  271.8,  316.4,  405.3", \
            " 234.2,  238.4,  251.0,  287.0,  331.7,  420.4", \
            " 253.4,  258.0,  271.7,  308.8,  353.7,  443.0" \
          );
        }
        fall_transition (sensor_delay_5x6) {
          values ( \
            "  12.3,   17.2,   34.1,  102.7,  196.7,  386.8", \
            "  12.3,   17.2,   34.1,  102.7,  196.7,  386.8", \
            "  16.2,   20.9,   36.6,  103.6,  197.1,  386.9", \
            "  21.2,   25.6,   40.9,  106.1,  198.4,  387.4", \
            "  28.5,   32.7,   47.4,  110.6,  202.8,  388.9" \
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
            " 200.0,  204.1,  217.0,  261.9,  321.0,  438.9", \
            " 204.3,  208.4,  221.3,  266.1,  325.2,  443.1", \
            " 218.3,  222.5,  235.6,  280.4,  339.2,  457.1", \
            " 228.5,  232.9,  246.5,  291.5,  350.5,  468.1", \
            " 241.2,  246.0,  260.5,  305.8,  364.2,  481.3" \
          );
        }
        rise_transition (sensor_delay_5x6) {
          values ( \
            "  10.6,   17.5,   41.3,  140.8,  275.7,  546.6", \
            "  10.6,   17.5,   41.4,  140.8,  275.8,  546.6", \
            "  14.1,   20.6,   43.3,  141.4,  276.0,  546.6", \
            "  18.0,   24.5,   46.5,  142.6,  276.4,  546.9", \
            "  24.4,   30.6,   52.2,  146.4,  278.5,  547.6" \
          );
        }
        cell_fall (sensor_delay_5x6) {
          values ( \
            " 200.0,  203.8,  215.3,  250.6,  295.5,  384.9", \
            " 204.3,  208.1,  219.6,  254.9,  299.8,  389.3", \
            " 220.7,  224.7,  236.5,  271.8,  316.4,  405.3", \
            " 234.2,  238.4,  251.0,  287.0,  331.7,  420.4", \
            " 253.4,  258.0,  271.7,  308.8,  353.7,  443.0" \
          );
        }
        fall_transition (sensor_delay_5x6) {
          values ( \
            "  12.3,   17.2,   34.1,  102.7,  196.7,  386.8", \
            "  12.3,   17.2,   34.1,  102.7,  196.7,  386.8", \
            "  16.2,   20.9,   36.6,  103.6,  197.1,  386.9", \
            "  21.2,   25.6,   40.9,  106.1,  198.4,  387.4", \
            "  28.5,   32.7,   47.4,  110.6,  202.8,  388.9" \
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
