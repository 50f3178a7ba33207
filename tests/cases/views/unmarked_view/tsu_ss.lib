/* Clock insertion
 *
 *   clock  sinks        pins      min     mean      max
 *   clk    registers       4   100.00   110.00   120.00
 *   aclk   registers       2   130.00   135.00   140.00
 */
library (tsu_ss) {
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
  lu_table_template (tree) {
    variable_1 : input_net_transition;
    index_1 ("0,40");
  }
  cell ("tsu") {
    pin ("aclk") {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (tree) { values ("130.00,134.00"); }
        cell_fall (tree) { values ("135.00,139.00"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (tree) { values ("140.00,144.00"); }
        cell_fall (tree) { values ("145.00,149.00"); }
      }
    }
    pin ("clk") {
      direction : input;
      clock : true;
      timing () {
        timing_type : min_clock_tree_path;
        cell_rise (tree) { values ("100.00,104.00"); }
        cell_fall (tree) { values ("105.00,109.00"); }
      }
      timing () {
        timing_type : max_clock_tree_path;
        cell_rise (tree) { values ("120.00,124.00"); }
        cell_fall (tree) { values ("125.00,129.00"); }
      }
    }
    pin ("rst_n") {
      direction : input;
      timing () {
        related_pin : "aclk";
        timing_type : setup_rising;
        rise_constraint (check) { values ("30,32", "34,36"); }
        fall_constraint (check) { values ("30,32", "34,36"); }
      }
      timing () {
        related_pin : "aclk";
        timing_type : hold_rising;
        rise_constraint (check) { values ("10,12", "14,16"); }
        fall_constraint (check) { values ("10,12", "14,16"); }
      }
    }
    pin ("u0_task_data[0]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { values ("700,740", "720,760"); }
        cell_fall (delay) { values ("690,730", "710,750"); }
      }
    }
    pin ("u0_task_data[1]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { values ("700,740", "720,760"); }
        cell_fall (delay) { values ("690,730", "710,750"); }
      }
    }
    pin ("u0_task_ready") {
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
    pin ("u0_task_valid") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { values ("700,740", "720,760"); }
        cell_fall (delay) { values ("690,730", "710,750"); }
      }
    }
    pin ("u8_task_data[0]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { values ("700,740", "720,760"); }
        cell_fall (delay) { values ("690,730", "710,750"); }
      }
    }
    pin ("u8_task_data[1]") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { values ("700,740", "720,760"); }
        cell_fall (delay) { values ("690,730", "710,750"); }
      }
    }
    pin ("u8_task_ready") {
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
    pin ("u8_task_valid") {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (delay) { values ("700,740", "720,760"); }
        cell_fall (delay) { values ("690,730", "710,750"); }
      }
    }
  }
}
