/* One link of the PHY row as Coupar-TPG sees it: rx_data may change at the rx_clk edge */
library (tpg_phy_link_fast) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.63;
  nom_temperature : 100;
  default_max_transition : 0.32;
  type (bus64) {
    base_type : array;
    data_type : bit;
    bit_width : 64;
    bit_from : 63;
    bit_to : 0;
    downto : true;
  }

  cell (tpg_phy_link) {
    area : 0;
    dont_use : true;
    dont_touch : true;
    pin (link_clk) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (rx_clk) {
      direction : output;
      timing () {
        related_pin : "link_clk";
        timing_sense : positive_unate;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("0.02"); }
        fall_transition (scalar) { values ("0.02"); }
      }
    }
    bus (rx_data) {
      bus_type : bus64;
      direction : output;
      timing () {
        related_pin : "link_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.0"); }
        cell_fall (scalar) { values ("0.0"); }
        rise_transition (scalar) { values ("0.02"); }
        fall_transition (scalar) { values ("0.02"); }
      }
    }
    pin (rx_rst_n) {
      direction : output;
    }
  }
}
