/* a cut-down timing view in the form of the flow's */
library (bpe_slow) {
  time_unit : "1ns";
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,0.1");
  }
  cell ("bpe") {
    area : 200.0;
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("0.7,\
0.71");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
          values("0.1,0.2");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
          values("0.1,0.2");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("1.0,1.1");
        }
      }
    }
    pin("unused") {
      direction : input;
    }
  }
}
