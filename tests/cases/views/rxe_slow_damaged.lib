/* timing view of the test case, its late rising arc of rep_valid 25 ps long */
/* clock-to-output arcs derated as the constraints derate the block: late 1.05, early 0.95. Clock tree paths carry no derate. */
library (rxe_slow) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,10");
    index_2("0,10");
  }
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,20");
    index_2("1,9");
  }
  type ("in_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("rxe_top") {
    /* early times stand in the groups with an sdf_cond */
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("in_valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint) {
          values("50,52",\
                 "48,50");
        }
        fall_constraint(constraint) {
          values("55,57", "53,55");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint) {
          values("30,28", "32,30");
        }
        fall_constraint(constraint) {
          values("35,33", "37,35");
        }
      }
    }
    bus("in_data") {
      bus_type : in_data;
      direction : input;
      pin("in_data[1]") {
        capacitance : 0.9;
      }
      pin("in_data[0]") {
        capacitance : 0.9;
      }
    }
    pin("rep_valid") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) {
          values("95,171", "104.5,180.5");
        }
        cell_fall(delay) {
          values("85.5,161.5", "95,171");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
          values("151,235", "161.5,245.5");
        }
        cell_fall(delay) {
          values("115.5,199.5", "126,210");
        }
      }
    }
  }
}
