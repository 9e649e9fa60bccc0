/* ==========================================================================
 * pll_1g_ff.lib : PLL timing view, fast corner
 * ========================================================================== */

library (pll_1g_ff) {
  delay_model               : table_lookup;
  time_unit                 : "1ps";
  voltage_unit              : "1V";
  current_unit              : "1mA";
  leakage_power_unit        : "1uW";
  pulling_resistance_unit   : "1kohm";
  capacitive_load_unit (1, ff);

  nom_process               : 1;
  nom_temperature           : 0;
  nom_voltage               : 0.77;
  voltage_map (VDDPLL, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process     : 1;
    temperature : 0;
    voltage     : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  input_threshold_pct_rise  : 50;
  input_threshold_pct_fall  : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library  : 1;
  default_max_transition    : 320;

  lu_table_template (pll_delay_2x4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 40");
    index_2 ("1, 4, 10, 20");
  }
  lu_table_template (pll_slew_1x4) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4, 10, 20");
  }

  type (pll_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from  : 5;
    bit_to    : 0;
    downto    : true;
  }

  cell (pll_1g) {
    area           : 900;
    is_macro_cell  : true;
    dont_touch     : true;
    dont_use       : true;

    cell_leakage_power : 0;  /* the 4 mA supply current is added by the sign-off power settings */

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type      : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type      : primary_ground;
    }

    /* Reference input */
    pin (ref_clk) {
      direction          : input;
      clock              : true;
      capacitance        : 0.80;
      max_transition     : 40;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSS;
    }

    /* Control inputs, static while the PLL runs */
    pin (rst) {
      direction          : input;
      capacitance        : 0.50;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSS;
    }
    pin (bypass) {
      direction          : input;
      capacitance        : 0.50;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSS;
    }
    bus (div) {
      bus_type           : pll_div_bus;
      direction          : input;
      capacitance        : 0.50;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSS;
    }

    /* Clock output, one load */
    pin (clk_out) {
      direction          : output;
      max_capacitance    : 18;
      max_transition     : 25;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSS;
      /* Bypass path, used by the scan clock */
      timing () {
        related_pin   : "ref_clk";
        timing_type   : combinational;
        timing_sense  : positive_unate;
        cell_rise (pll_delay_2x4) {
          values ("36.0, 37.0, 39.5, 44.0", \
                  "41.0, 42.0, 44.5, 49.0");
        }
        cell_fall (pll_delay_2x4) {
          values ("36.0, 37.0, 39.5, 44.0", \
                  "41.0, 42.0, 44.5, 49.0");
        }
        rise_transition (pll_slew_1x4) {
          values ("9.5, 10.8, 13.4, 18.0");
        }
        fall_transition (pll_slew_1x4) {
          values ("9.5, 10.8, 13.4, 18.0");
        }
      }
    }

    /* Lock output, from the lock detector on the reference clock */
    pin (lock) {
      direction          : output;
      max_capacitance    : 20;
      related_power_pin  : VDDPLL;
      related_ground_pin : VSS;
      timing () {
        related_pin   : "ref_clk";
        timing_type   : rising_edge;
        timing_sense  : non_unate;
        cell_rise (pll_delay_2x4) {
          values ("68.0, 70.0, 73.0, 78.5", \
                  "72.0, 74.0, 77.0, 82.5");
        }
        cell_fall (pll_delay_2x4) {
          values ("68.0, 70.0, 73.0, 78.5", \
                  "72.0, 74.0, 77.0, 82.5");
        }
        rise_transition (pll_slew_1x4) {
          values ("9.5, 11.5, 15.5, 22.0");
        }
        fall_transition (pll_slew_1x4) {
          values ("9.5, 11.5, 15.5, 22.0");
        }
      }
    }
  }
}
