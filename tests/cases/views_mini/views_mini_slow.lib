library (views_mini_slow) {
  delay_model : table_lookup;
  time_unit : "1ns";
  capacitive_load_unit (1,pF);
  nom_voltage : 1.08;
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0.01,0.1");
  }
  type ("d_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("views_mini") {
    area : 960.0;
    is_macro_cell : true;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk_core") {
      direction : input;
      clock : true;
      capacitance : 0.014;
      timing() {
        related_pin : "clk_core";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("8.5");
        }
      }
    }
    pin("clk_reg") {
      direction : input;
      clock : true;
      capacitance : 0.010;
    }
    pin("rst_core_n") {
      direction : input;
      capacitance : 0.002;
      timing() {
        related_pin : "clk_core";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("0.30,0.35");
        }
      }
    }
    bus("d_in") {
      bus_type : d_in;
      direction : input;
      pin("d_in[1]") {
        direction : input;
        capacitance : 0.002;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("0.20,0.25");
          }
        }
        timing() {
          related_pin : "clk_core";
          timing_type : hold_rising;
          rise_constraint(template_1) {
            values("0.05,0.06");
          }
        }
      }
      pin("d_in[0]") {
        direction : input;
        capacitance : 0.002;
        timing() {
          related_pin : "clk_core";
          timing_type : setup_rising;
          rise_constraint(template_1) {
            values("0.20,0.25");
          }
        }
      }
    }
    pin("q_out") {
      direction : output;
      timing() {
        related_pin : "clk_core";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("2.88,3.05");
        }
      }
    }
  }
}
