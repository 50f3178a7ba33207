library (tsu_ff) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template (delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0,40");
    index_2 ("1,10");
  }
  lu_table_template (check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0,40");
    index_2 ("0,40");
  }
  type (u8_task_data) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("tsu") {
    pin (clk) {
      direction : input;
      clock : true;
    }
    pin (u0_cpl_valid) {
      direction : input;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (check) { values ("30,32", "34,36"); }
        fall_constraint (check) { values ("30,32", "34,36"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (check) { values ("10,12", "14,16"); }
        fall_constraint (check) { values ("10,12", "14,16"); }
      }
    }
    bus (u8_task_data) {
      bus_type : u8_task_data;
      direction : output;
      pin ("u8_task_data[1]") {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay) { values ("400,440", "420,460"); }
          cell_fall (delay) { values ("390,430", "410,450"); }
        }
      }
      pin ("u8_task_data[0]") {
        direction : output;
        timing () {
          related_pin : "clk";
          timing_type : rising_edge;
          cell_rise (delay) { values ("400,440", "420,460"); }
          cell_fall (delay) { values ("390,430", "410,450"); }
        }
      }
    }
  }
}
