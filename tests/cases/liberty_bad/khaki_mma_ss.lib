/* View of the small flat case (tests/cases/flat_small_*) at SS, written by write_timing_model, with 20 ps added to every setup value of data_in */
library (khaki_mma_ss) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,fF);
  leakage_power_unit : 1pW;
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    index_1("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_3) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,5,10,20,40,80,160,320");
    index_2("0,5,10,20,40,80,160,320");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,320");
    index_2("0.9502,2.88,5.76,23.04,46.08");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.9502,1.44,2.88,5.76,11.52,23.04,46.08");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80,160,320");
    index_2("0.9502,2.88,5.76,11.52,23.04,46.08");
  }

  cell ("khaki_mma") {
    area : 4.505;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("core_clk") {
      direction : input;
      clock : true;
      capacitance : 0.9810;
      rise_capacitance : 0.980232;
      rise_capacitance_range (0.732856, 0.980232);
      fall_capacitance : 0.981015;
      fall_capacitance_range (0.718046, 0.981015);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : min_pulse_width;
        rise_constraint(template_1) {
 values("35.8,37.92,40.04,40.04,42.8,80.57,161.13,321.05");
        }
        fall_constraint(template_1) {
 values("165.52,165.38,165.24,165.41,166.42,168.24,171.54,321.05");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("368.05408");
        }
        fall_constraint(scalar) {
          values("368.05408");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("0.00000");
        }
        cell_fall(scalar) {
          values("0.00000");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
 values("840.49,841.96,843.44,846.39,851.16,857.26,865.27,874.82");
        }
        cell_fall(template_2) {
 values("946.85,948.18,949.52,952.65,958.42,966.34,977.63,993.79");
        }
      }
    }
    pin("data_in") {
      direction : input;
      capacitance : 1.0491;
      rise_capacitance : 1.049103;
      rise_capacitance_range (0.982698, 1.049103);
      fall_capacitance : 1.045326;
      fall_capacitance_range (0.967446, 1.045326);
      max_transition : 320.00000;
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(template_3) {
 values("-2.66,-2.96,-3.25,-3.82,-10.3,-6.89,-10,-12.86",\
 "-1.97,-2.27,-2.56,-3.13,-9.61,-6.2,-9.31,-12.17",\
 "-1.28,-1.58,-1.87,-2.44,-8.92,-5.51,-8.62,-11.48",\
 "0.04,-0.25,-0.55,-1.12,-7.6,-4.19,-7.3,-10.16",\
 "-2.92,-3.22,-3.51,-4.08,-10.56,-7.15,-10.26,-13.12",\
 "2.73,2.44,2.14,1.57,-4.91,-1.5,-4.61,-7.47",\
 "3.27,2.97,2.68,2.11,-4.37,-0.96,-4.07,-6.93",\
 "4.34,4.05,3.75,3.18,-3.3,0.11,-3,-5.86");
        }
        fall_constraint(template_3) {
 values("22.34,14.05,5.77,9.22,7.2,13.8,12.79,18.76",\
 "19.56,11.27,2.99,6.45,4.42,11.02,10.01,15.99",\
 "16.78,8.5,0.21,3.67,1.64,8.25,7.23,13.21",\
 "19.15,10.86,2.58,6.03,4,10.61,9.6,15.57",\
 "18.43,10.14,1.85,5.31,3.28,9.89,8.88,14.85",\
 "27.24,18.95,10.67,14.13,12.1,18.7,17.69,23.67",\
 "33.78,25.49,17.21,20.66,18.64,25.24,24.23,30.2",\
 "39.69,31.4,23.11,26.57,24.54,31.15,30.14,36.11");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(template_3) {
 values("34.54,35.1,35.66,36.76,42.85,42.6,48.37,61.02",\
 "33.38,33.94,34.51,35.6,41.69,41.44,47.21,59.87",\
 "32.23,32.79,33.35,34.45,40.54,40.28,46.06,58.71",\
 "30,30.57,31.13,32.23,38.31,38.06,43.83,56.49",\
 "28.14,28.7,29.27,30.37,36.45,36.2,41.97,54.63",\
 "25.06,25.62,26.18,27.28,33.37,33.11,38.89,51.54",\
 "23.32,23.88,24.45,25.54,31.63,31.38,37.15,49.81",\
 "15.86,16.42,16.98,18.08,24.17,23.91,29.69,42.34");
        }
        fall_constraint(template_3) {
 values("26.72,27.78,28.83,26.89,34.76,37.56,43.41,56.09",\
 "25.4,26.46,27.52,25.57,33.44,36.24,42.1,54.77",\
 "24.09,25.14,26.2,24.25,32.12,34.93,40.78,53.46",\
 "17.53,18.58,19.64,17.69,25.57,28.37,34.22,46.9",\
 "16.69,17.75,18.8,16.86,24.73,27.53,33.38,46.06",\
 "8.17,9.23,10.28,8.34,16.21,19.01,24.86,37.54",\
 "-0.27,0.79,1.84,-0.1,7.77,10.57,16.43,29.1",\
 "-10.71,-9.65,-8.59,-10.54,-2.67,0.13,5.99,18.66");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 0.9502;
      rise_capacitance : 0.950186;
      rise_capacitance_range (0.676524, 0.950186);
      fall_capacitance : 0.860258;
      fall_capacitance_range (0.679629, 0.860258);
      max_transition : 320.00000;
      max_capacitance : 46.08000;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("864.6,878.55,895.55,984.57,1101.36",\
 "875.28,889.23,906.22,995.25,1112.04",\
 "881.37,895.32,912.32,1001.34,1118.13",\
 "889.37,903.32,920.32,1009.34,1126.13",\
 "898.89,912.84,929.84,1018.86,1135.65");
        }
        rise_transition(template_5) {
 values("22.08,28.17,44.69,76.04,139.47,268.82,531.3");
        }
        cell_fall(template_6) {
 values("863.07,877.62,893.24,918.48,964.27,1053.48",\
 "873.75,888.3,903.92,929.16,974.95,1064.16",\
 "879.84,894.39,910.01,935.25,981.04,1070.25",\
 "887.84,902.39,918.01,943.25,989.04,1078.25",\
 "897.36,911.91,927.53,952.77,998.56,1087.77");
        }
        fall_transition(template_5) {
 values("23.75,28.82,41.63,64.15,107.67,196.66,380.19");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("896.94,910.55,927.29,1016.12,1132.9",\
 "907.61,921.22,937.97,1026.79,1143.58",\
 "913.71,927.32,944.07,1032.89,1149.68",\
 "921.73,935.34,952.08,1040.91,1157.69",\
 "931.27,944.88,961.63,1050.45,1167.24");
        }
        rise_transition(template_5) {
 values("25.49,31.58,47.76,79.01,142.49,271.89,534.42");
        }
        cell_fall(template_6) {
 values("894.65,908.95,924.26,949.33,995.05,1084.24",\
 "905.33,919.62,934.93,960,1005.72,1094.92",\
 "911.42,925.72,941.03,966.1,1011.82,1101.02",\
 "919.44,933.73,949.04,974.11,1019.84,1109.03",\
 "928.98,943.28,958.59,983.66,1029.38,1118.58");
        }
        fall_transition(template_5) {
 values("25.62,30.69,43.18,65.55,109.03,198.05,381.63");
        }
      }
    }
  }

}
