/* ========================================================================== */
/* thermal_sensor_ff.lib                                                      */
/* Thermal sensor timing view at FF                                           */
/* ========================================================================== */

library (thermal_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SENSE, 0.77);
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
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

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
            " 200.0,  202.0,  208.1,  228.8,  255.8,  309.8", \
            " 203.5,  205.5,  211.5,  232.1,  259.1,  313.2", \
            " 211.2,  213.1,  219.3,  239.9,  266.9,  320.7", \
            " 216.1,  218.2,  224.7,  245.3,  272.2,  326.3", \
            " 221.0,  223.2,  230.1,  251.1,  278.1,  331.9" \
          );
        }
        rise_transition (sensor_delay_5x6) {
          values ( \
            "   5.7,    8.9,   20.2,   66.7,  130.1,  257.7", \
            "   5.9,    9.2,   20.3,   66.8,  130.1,  257.7", \
            "   8.5,   11.6,   22.2,   67.5,  130.4,  257.8", \
            "  11.3,   14.2,   24.3,   68.6,  131.4,  258.2", \
            "  16.0,   18.6,   28.2,   71.3,  132.7,  258.9" \
          );
        }
        cell_fall (sensor_delay_5x6) {
          values ( \
            " 200.0,  201.9,  207.9,  226.6,  250.5,  298.1", \
            " 204.2,  206.1,  212.0,  230.6,  254.3,  301.9", \
            " 215.4,  217.5,  223.8,  242.8,  266.4,  313.6", \
            " 225.4,  227.6,  234.1,  253.5,  277.2,  324.7", \
            " 240.7,  243.0,  250.2,  270.4,  294.3,  341.8" \
          );
        }
        fall_transition (sensor_delay_5x6) {
          values ( \
            "   6.0,    8.7,   18.0,   56.3,  108.7,  214.6", \
            "   6.3,    8.9,   18.2,   56.4,  108.7,  214.6", \
            "   9.7,   12.1,   20.7,   57.7,  109.4,  214.8", \
            "  12.7,   15.0,   23.3,   59.3,  110.6,  215.2", \
            "  17.7,   19.9,   27.7,   62.7,  112.8,  216.6" \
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
            " 200.0,  202.0,  208.1,  228.8,  255.8,  309.8", \
            " 203.5,  205.5,  211.5,  232.1,  259.1,  313.2", \
            " 211.2,  213.1,  219.3,  239.9,  266.9,  320.7", \
            " 216.1,  218.2,  224.7,  245.3,  272.2,  326.3", \
            " 221.0,  223.2,  230.1,  251.1,  278.1,  331.9" \
          );
        }
        rise_transition (sensor_delay_5x6) {
          values ( \
            "   5.7,    8.9,   20.2,   66.7,  130.1,  257.7", \
            "   5.9,    9.2,   20.3,   66.8,  130.1,  257.7", \
            "   8.5,   11.6,   22.2,   67.5,  130.4,  257.8", \
            "  11.3,   14.2,   24.3,   68.6,  131.4,  258.2", \
            "  16.0,   18.6,   28.2,   71.3,  132.7,  258.9" \
          );
        }
        cell_fall (sensor_delay_5x6) {
          values ( \
            " 200.0,  201.9,  207.9,  226.6,  250.5,  298.1", \
            " 204.2,  206.1,  212.0,  230.6,  254.3,  301.9", \
            " 215.4,  217.5,  223.8,  242.8,  266.4,  313.6", \
            " 225.4,  227.6,  234.1,  253.5,  277.2,  324.7", \
            " 240.7,  243.0,  250.2,  270.4,  294.3,  341.8" \
          );
        }
        fall_transition (sensor_delay_5x6) {
          values ( \
            "   6.0,    8.7,   18.0,   56.3,  108.7,  214.6", \
            "   6.3,    8.9,   18.2,   56.4,  108.7,  214.6", \
            "   9.7,   12.1,   20.7,   57.7,  109.4,  214.8", \
            "  12.7,   15.0,   23.3,   59.3,  110.6,  215.2", \
            "  17.7,   19.9,   27.7,   62.7,  112.8,  216.6" \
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
