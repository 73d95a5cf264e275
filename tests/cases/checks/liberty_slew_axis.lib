library (fetlar_pfu_SS) {
  comment : "";
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("5,40,160");
    index_2("0,40,160");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("5,40,160");
    index_2("0.5,5,20");
  }
  type ("data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("fetlar_pfu") {
    area : 100.0;
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(scalar) {
          values("145.0");
        }
      }
    }
    pin("valid") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(constraint_template) {
 values("-20.5,-22,-30",\
 "-18,-20,-28",\
 "-10,-12,-20");
        }
        fall_constraint(constraint_template) {
 values("-25,-27,-35",\
 "-23,-25,-33",\
 "-15,-17,-25");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(constraint_template) {
 values("60.25,64,80",\
 "58,62,78",\
 "50,54,70");
        }
        fall_constraint(constraint_template) {
 values("55,59,75",\
 "53,57,73",\
 "45,49,65");
        }
      }
    }
    bus("data") {
      bus_type : data;
      direction : input;
      pin("data[1]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_template) {
 values("110,114,130",\
 "108,112,128",\
 "100,104,120");
          }
          fall_constraint(constraint_template) {
 values("105,109,125",\
 "103,107,123",\
 "95,99,115");
          }
        }
      }
      pin("data[0]") {
        direction : input;
        timing() {
          related_pin : "clk";
          timing_type : setup_rising;
          rise_constraint(constraint_template) {
 values("90,94,110",\
 "88,92,108",\
 "80,84,100");
          }
          fall_constraint(constraint_template) {
 values("85,89,105",\
 "83,87,103",\
 "75,79,95");
          }
        }
      }
    }
    pin("ready") {
      direction : output;
      capacitance : 0.5;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay_template) {
 values("400,420,480",\
 "410,430,490",\
 "430,450,510");
        }
        cell_fall(delay_template) {
 values("395,415,475",\
 "405,425,485",\
 "425,445,505");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
 values("440,460,520",\
 "450,470,530",\
 "470,490,550");
        }
        cell_fall(delay_template) {
 values("435,455,515",\
 "445,465,525",\
 "465,485,545");
        }
      }
    }
  }
}
