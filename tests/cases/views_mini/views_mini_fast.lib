/* the fast corner, with the bus written without its bits */
library (views_mini_fast) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  lu_table_template (template_1) {
    variable_1 : input_net_transition ;
    index_1 ("0.01, 0.1") ;
  }
  type (bits_2) {
    base_type : array ;
    data_type : bit ;
    bit_width : 2 ;
    bit_from : 1 ;
    bit_to : 0 ;
  }
  cell (views_mini) {
    is_macro_cell : true ;
    pg_pin (VDD) {
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      pg_type : primary_ground ;
    }
    pin (clk_core) {
      direction : input ;
      clock : true ;
    }
    pin (clk_reg) {
      direction : input ;
      clock : true ;
    }
    pin (rst_core_n) {
      direction : input ;
      timing () {
        related_pin : "clk_core" ;
        timing_type : hold_rising ;
        rise_constraint (template_1) {
          values ("0.02, 0.03") ;
        }
      }
    }
    bus (d_in) {
      bus_type : bits_2 ;
      direction : input ;
      timing () {
        related_pin : "clk_core" ;
        timing_type : setup_rising ;
        rise_constraint (template_1) {
          values ("0.08, \
                   0.09") ;
        }
      }
    }
    pin (q_out) {
      direction : output ;
      timing () {
        related_pin : "clk_core" ;
        timing_type : rising_edge ;
        cell_rise (template_1) {
          values ("1.24, 1.31") ;
        }
      }
    }
  }
}
