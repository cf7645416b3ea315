library (models_mini_slow) {
  comment : "";
  delay_model : table_lookup;
  simulation : false;
  capacitive_load_unit (1,pF);
  leakage_power_unit : 1pW;
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ns";
  voltage_unit : "1V";
  library_features(report_delay_calculation);

  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  slew_derate_from_library : 1.000;

  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;

  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.507113");
    index_2("0.004438,0.0234,0.0648,0.18,0.3");
  }
  lu_table_template(template_2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,1.263,2.507113");
    index_2("0.004438,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.507113");
    index_2("0.004438,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_4) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
  }
  lu_table_template(template_5) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
  }
  lu_table_template(template_6) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039174,0.0966,0.174,0.3294,0.6408,1.263,2.507113");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039174,0.0966,0.174,0.3294,0.6408,1.263,2.507113");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0,0.0186,0.039165,0.0966,0.174,0.3294,0.51636,0.6408,1.263,2.50657");
  }
  lu_table_template(template_9) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039174,0.0966,0.174,0.3294,0.6408,1.263,2.507113");
    index_2("0,0.0186,0.039165,0.0966,0.174,0.3294,0.51636,0.6408,1.263,2.50657");
  }
  lu_table_template(template_10) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0,0.0186,0.039174,0.0966,0.174,0.3294,0.6408,1.263,2.507106");
  }
  lu_table_template(template_11) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.507065");
  }
  lu_table_template(template_12) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0.00373,0.0234,0.18,0.3");
  }
  lu_table_template(template_13) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00373,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_14) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0.00373,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_15) {
    variable_1 : total_output_net_capacitance;
    index_1("0.00373,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0.005507,0.0234,0.18,0.3");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.005507,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.50705");
    index_2("0.005507,0.0234,0.108,0.18,0.3");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.005507,0.0234,0.039,0.108,0.18,0.3");
  }
  type ("d_in") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  type ("q_out") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }

  cell ("models_mini") {
    area : 384.653;
    is_macro_cell : true;
    timing_model_type : extracted;
    pin("ack") {
      direction : output;
      capacitance : 0.0044;
      rise_capacitance : 0.004438;
      rise_capacitance_range (0.004438, 0.004438);
      fall_capacitance : 0.004438;
      fall_capacitance_range (0.004438, 0.004438);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk_b";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("0.38085,0.46792,0.64871,1.1499,1.67153",\
 "0.44,0.52707,0.70786,1.20906,1.7307",\
 "0.48037,0.56744,0.74822,1.24945,1.77109",\
 "0.54674,0.63382,0.8146,1.31586,1.83754",\
 "0.64452,0.73162,0.91239,1.41373,1.93545",\
 "0.7824,0.86951,1.05028,1.55172,2.0735",\
 "0.97608,1.06326,1.24409,1.74546,2.26728");
        }
        rise_transition(template_2) {
 values("0.04551,0.15662,0.25266,0.41208,0.67954,1.12557,1.86904",\
 "0.04559,0.15663,0.25271,0.41214,0.67967,1.12558,1.86904",\
 "0.04559,0.15664,0.25271,0.41214,0.68001,1.12558,1.86905");
        }
        cell_fall(template_3) {
 values("0.37817,0.45486,0.76854,1.03477,1.47831",\
 "0.43733,0.51401,0.82769,1.09391,1.53748",\
 "0.4777,0.55439,0.86807,1.13428,1.57787",\
 "0.5441,0.62078,0.93446,1.20065,1.6443",\
 "0.64195,0.71862,1.03228,1.29844,1.74221",\
 "0.77988,0.85655,1.1702,1.43631,1.88022",\
 "0.9735,1.05024,1.36387,1.63,2.07378");
        }
        fall_transition(template_2) {
 values("0.03833,0.12846,0.20614,0.33577,0.55291,0.91513,1.51964",\
 "0.03833,0.12846,0.20617,0.33577,0.553,0.91518,1.51964",\
 "0.03833,0.12846,0.20617,0.33577,0.55374,0.91534,1.51965");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : rising_edge;
        cell_rise(template_1) {
 values("0.3812,0.46827,0.64905,1.15024,1.67187",\
 "0.44035,0.52742,0.7082,1.2094,1.73104",\
 "0.48071,0.56778,0.74856,1.24979,1.77144",\
 "0.54708,0.63416,0.81494,1.31621,1.83788",\
 "0.64487,0.73196,0.91273,1.41408,1.93579",\
 "0.78274,0.86986,1.05062,1.55206,2.07385",\
 "0.97642,1.06361,1.24443,1.7458,2.26762");
        }
        rise_transition(template_2) {
 values("0.04553,0.15664,0.25268,0.4121,0.67957,1.12559,1.86906",\
 "0.04561,0.15665,0.25273,0.41216,0.67969,1.1256,1.86906",\
 "0.04561,0.15666,0.25273,0.41216,0.68003,1.1256,1.86907");
        }
        cell_fall(template_3) {
 values("0.37855,0.45523,0.76892,1.03514,1.47869",\
 "0.4377,0.51439,0.82807,1.09429,1.53785",\
 "0.47808,0.55476,0.86844,1.13465,1.57825",\
 "0.54448,0.62116,0.93484,1.20103,1.64468",\
 "0.64232,0.719,1.03266,1.29882,1.74259",\
 "0.78026,0.85693,1.17058,1.43669,1.8806",\
 "0.97388,1.05062,1.36425,1.63038,2.07416");
        }
        fall_transition(template_2) {
 values("0.03838,0.12851,0.20619,0.33582,0.55295,0.91518,1.51968",\
 "0.03838,0.12851,0.20621,0.33582,0.55305,0.91523,1.51969",\
 "0.03838,0.12851,0.20621,0.33582,0.55378,0.91539,1.5197");
        }
      }
    }
    pin("clk_a") {
      direction : input;
      clock : true;
      capacitance : 0.0065;
      rise_capacitance : 0.006497;
      rise_capacitance_range (0.006497, 0.006497);
      fall_capacitance : 0.006167;
      fall_capacitance_range (0.006167, 0.006167);
      max_transition : 2.50705;
      timing() {
        related_pin : "clk_a";
        timing_type : min_pulse_width;
        rise_constraint(template_4) {
 values("0.20332,0.2059,0.20876,0.21672,0.22876,0.25478,0.29936,0.37985,0.52201");
        }
        fall_constraint(template_4) {
 values("0.24496,0.24545,0.24599,0.24751,0.25331,0.26095,0.27252,0.28014,0.27134");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("0.89856");
        }
        fall_constraint(scalar) {
          values("0.89856");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_5) {
 values("0.11577,0.12692,0.13926,0.17367,0.21172,0.27347,0.3624,0.48741,0.66629");
        }
        cell_fall(template_5) {
 values("0.09627,0.10633,0.11746,0.1485,0.18343,0.23636,0.30791,0.39703,0.50544");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_5) {
 values("0.11591,0.12706,0.1394,0.17381,0.21186,0.27361,0.36254,0.48755,0.66643");
        }
        cell_fall(template_5) {
 values("0.0964,0.10646,0.11758,0.14862,0.18355,0.23648,0.30803,0.39716,0.50557");
        }
      }
    }
    pin("clk_b") {
      direction : input;
      clock : true;
      capacitance : 0.0062;
      rise_capacitance : 0.006151;
      rise_capacitance_range (0.006151, 0.006151);
      fall_capacitance : 0.005821;
      fall_capacitance_range (0.005821, 0.005821);
      max_transition : 2.50711;
      timing() {
        related_pin : "clk_b";
        timing_type : min_pulse_width;
        rise_constraint(template_6) {
 values("0.19509,0.19768,0.20056,0.20858,0.22075,0.24699,0.2916,0.37199,0.5141");
        }
        fall_constraint(template_6) {
 values("0.23805,0.23857,0.23914,0.24074,0.24679,0.25487,0.26727,0.27582,0.26702");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("0.81637");
        }
        fall_constraint(scalar) {
          values("0.81637");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_7) {
 values("0.10955,0.1207,0.13303,0.16744,0.20538,0.26686,0.35516,0.47895,0.65638");
        }
        cell_fall(template_7) {
 values("0.09177,0.10182,0.11295,0.14397,0.17882,0.23156,0.30272,0.39117,0.4983");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_7) {
 values("0.10966,0.12081,0.13314,0.16755,0.20549,0.26697,0.35527,0.47906,0.65649");
        }
        cell_fall(template_7) {
 values("0.09186,0.10192,0.11304,0.14406,0.17892,0.23165,0.30281,0.39126,0.4984");
        }
      }
    }
    pin("mode") {
      direction : input;
      capacitance : 0.0091;
      rise_capacitance : 0.009150;
      rise_capacitance_range (0.009150, 0.009150);
      fall_capacitance : 0.009019;
      fall_capacitance_range (0.009019, 0.009019);
      max_transition : 2.50665;
    }
    pin("rst_n") {
      direction : input;
      capacitance : 0.0258;
      rise_capacitance : 0.025228;
      rise_capacitance_range (0.025228, 0.025228);
      fall_capacitance : 0.025842;
      fall_capacitance_range (0.025842, 0.025842);
      max_transition : 2.50657;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("-0.03291,-0.04009,-0.04804,-0.07022,-0.10011,-0.16012,-0.23219,-0.26157,-0.40842,-0.61067",\
 "-0.02113,-0.02831,-0.03625,-0.05843,-0.08832,-0.14833,-0.22041,-0.24979,-0.39664,-0.59889",\
 "-0.0081,-0.01528,-0.02322,-0.0454,-0.07529,-0.1353,-0.20738,-0.23676,-0.3836,-0.58586",\
 "0.02824,0.02106,0.01312,-0.00906,-0.03895,-0.09896,-0.17104,-0.20042,-0.34727,-0.54952",\
 "0.06888,0.0617,0.05376,0.03158,0.00169,-0.05832,-0.1304,-0.15978,-0.30663,-0.50888",\
 "0.13513,0.12794,0.12,0.09782,0.06793,0.00792,-0.06416,-0.09354,-0.24038,-0.44263",\
 "0.23123,0.22405,0.21611,0.19393,0.16404,0.10403,0.03195,0.00257,-0.14428,-0.34653",\
 "0.36678,0.35959,0.35165,0.32947,0.29958,0.23957,0.1675,0.13812,-0.00873,-0.21098",\
 "0.56078,0.55359,0.54565,0.52347,0.49358,0.43357,0.3615,0.33212,0.18527,-0.01698");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("0.08033,0.08764,0.09572,0.11829,0.14871,0.20978,0.28314,0.31401,0.46829,0.68606",\
 "0.06965,0.07696,0.08504,0.10762,0.13803,0.19911,0.27247,0.30333,0.45761,0.67538",\
 "0.05784,0.06515,0.07323,0.09581,0.12622,0.18729,0.26065,0.29152,0.4458,0.66357",\
 "0.02491,0.03222,0.0403,0.06287,0.09329,0.15436,0.22772,0.25859,0.41286,0.63063",\
 "-0.01205,-0.00474,0.00335,0.02592,0.05633,0.11741,0.19077,0.22163,0.37591,0.59368",\
 "-0.07236,-0.06505,-0.05696,-0.03439,-0.00397,0.0571,0.13046,0.16132,0.3156,0.53337",\
 "-0.16004,-0.15273,-0.14464,-0.12207,-0.09165,-0.03058,0.04278,0.07364,0.22792,0.44569",\
 "-0.28382,-0.27651,-0.26843,-0.24585,-0.21544,-0.15436,-0.08101,-0.05014,0.10414,0.32191",\
 "-0.46099,-0.45368,-0.4456,-0.42303,-0.39261,-0.33154,-0.25818,-0.22731,-0.07304,0.14474");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : hold_rising;
        rise_constraint(template_9) {
 values("-0.04028,-0.04746,-0.05541,-0.07761,-0.10752,-0.16757,-0.23974,-0.26914,-0.41609,-0.61838",\
 "-0.02849,-0.03568,-0.04363,-0.06582,-0.09574,-0.15579,-0.22796,-0.25736,-0.40431,-0.6066",\
 "-0.01546,-0.02265,-0.0306,-0.05279,-0.0827,-0.14276,-0.21493,-0.24432,-0.39127,-0.59357",\
 "0.02088,0.01369,0.00575,-0.01645,-0.04636,-0.10641,-0.17858,-0.20798,-0.35493,-0.55722",\
 "0.06144,0.05425,0.04631,0.02411,-0.0058,-0.06585,-0.13802,-0.16742,-0.31437,-0.51666",\
 "0.12745,0.12026,0.11231,0.09012,0.06021,0.00016,-0.07201,-0.10141,-0.24836,-0.45066",\
 "0.22298,0.21579,0.20785,0.18565,0.15574,0.09569,0.02352,-0.00588,-0.15283,-0.35512",\
 "0.35731,0.35012,0.34217,0.31998,0.29007,0.23002,0.15784,0.12845,-0.0185,-0.2208",\
 "0.54977,0.54259,0.53464,0.51244,0.48253,0.42248,0.35031,0.32091,0.17396,-0.02833");
        }
      }
      timing() {
        related_pin : "clk_b";
        timing_type : setup_rising;
        rise_constraint(template_9) {
 values("0.08735,0.09466,0.10275,0.12533,0.15576,0.21687,0.29029,0.32117,0.47554,0.69344",\
 "0.07667,0.08398,0.09207,0.11465,0.14508,0.20619,0.27961,0.31049,0.46487,0.68276",\
 "0.06485,0.07217,0.08025,0.10284,0.13327,0.19438,0.2678,0.29868,0.45305,0.67094",\
 "0.03191,0.03923,0.04731,0.0699,0.10033,0.16144,0.23486,0.26574,0.42011,0.638",\
 "-0.00498,0.00234,0.01042,0.03301,0.06344,0.12455,0.19797,0.22885,0.38322,0.60111",\
 "-0.06509,-0.05777,-0.04969,-0.0271,0.00333,0.06444,0.13786,0.16874,0.32311,0.541",\
 "-0.15227,-0.14496,-0.13687,-0.11429,-0.08385,-0.02275,0.05067,0.08155,0.23593,0.45382",\
 "-0.27497,-0.26765,-0.25957,-0.23698,-0.20655,-0.14544,-0.07202,-0.04114,0.11323,0.33112",\
 "-0.45075,-0.44344,-0.43535,-0.41276,-0.38233,-0.32123,-0.24781,-0.21692,-0.06255,0.15534");
        }
      }
    }
    pin("spare") {
      direction : input;
      capacitance : 0.0000;
      rise_capacitance : 0.000000;
      rise_capacitance_range (0.000000, 0.000000);
      fall_capacitance : 0.000000;
      fall_capacitance_range (0.000000, 0.000000);
      max_transition : 2.50740;
    }
    bus("d_in") {
      bus_type : d_in;
      direction : input;
      capacitance : 0.0000;
    pin("d_in[1]") {
      direction : input;
      capacitance : 0.0042;
      rise_capacitance : 0.004223;
      rise_capacitance_range (0.004223, 0.004223);
      fall_capacitance : 0.004154;
      fall_capacitance_range (0.004154, 0.004154);
      max_transition : 2.50711;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(template_10) {
 values("-0.14929,-0.15877,-0.16924,-0.19845,-0.2275,-0.27342,-0.33623,-0.42368,-0.54387",\
 "-0.13746,-0.14693,-0.15741,-0.18662,-0.21567,-0.26159,-0.3244,-0.41185,-0.53204",\
 "-0.12438,-0.13385,-0.14433,-0.17353,-0.20258,-0.2485,-0.31131,-0.39877,-0.51895",\
 "-0.08788,-0.09736,-0.10783,-0.13704,-0.16609,-0.21201,-0.27482,-0.36227,-0.48246",\
 "-0.04675,-0.05622,-0.0667,-0.09591,-0.12495,-0.17087,-0.23368,-0.32114,-0.44132",\
 "0.02051,0.01103,0.00056,-0.02865,-0.0577,-0.10362,-0.16643,-0.25388,-0.37407",\
 "0.11858,0.10911,0.09863,0.06942,0.04038,-0.00554,-0.06835,-0.15581,-0.27599",\
 "0.25722,0.24774,0.23727,0.20806,0.17901,0.13309,0.07028,-0.01717,-0.13736",\
 "0.45567,0.4462,0.43572,0.40651,0.37747,0.33155,0.26874,0.18128,0.0611");
        }
        fall_constraint(template_10) {
 values("-0.15728,-0.1663,-0.17627,-0.20408,-0.23367,-0.27759,-0.33807,-0.41399,-0.51027",\
 "-0.1455,-0.15452,-0.16449,-0.1923,-0.22189,-0.26582,-0.32629,-0.40222,-0.49849",\
 "-0.13248,-0.14149,-0.15147,-0.17927,-0.20887,-0.25279,-0.31327,-0.38919,-0.48547",\
 "-0.09615,-0.10517,-0.11514,-0.14295,-0.17254,-0.21646,-0.27694,-0.35286,-0.44914",\
 "-0.05556,-0.06457,-0.07454,-0.10235,-0.13195,-0.17587,-0.23634,-0.31227,-0.40855",\
 "0.0106,0.00158,-0.00839,-0.0362,-0.06579,-0.10971,-0.17019,-0.24611,-0.34239",\
 "0.10652,0.09751,0.08754,0.05973,0.03013,-0.01379,-0.07426,-0.15019,-0.24647",\
 "0.2418,0.23278,0.22281,0.195,0.16541,0.12148,0.06101,-0.01492,-0.11119",\
 "0.4354,0.42638,0.41641,0.3886,0.35901,0.31509,0.25461,0.17869,0.08241");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(template_10) {
 values("0.31998,0.33043,0.342,0.37424,0.40625,0.45682,0.52591,0.62206,0.75399",\
 "0.30924,0.31969,0.33126,0.3635,0.39551,0.44608,0.51518,0.61132,0.74325",\
 "0.29736,0.30782,0.31938,0.35162,0.38364,0.43421,0.5033,0.59944,0.73138",\
 "0.26424,0.2747,0.28626,0.3185,0.35052,0.40109,0.47018,0.56632,0.69826",\
 "0.22668,0.23714,0.2487,0.28095,0.31296,0.36353,0.43262,0.52877,0.6607",\
 "0.16515,0.1756,0.18717,0.21941,0.25142,0.30199,0.37108,0.46723,0.59916",\
 "0.07507,0.08552,0.09709,0.12933,0.16134,0.21191,0.28101,0.37715,0.50908",\
 "-0.05247,-0.04201,-0.03045,0.00179,0.03381,0.08438,0.15347,0.24961,0.38155",\
 "-0.23506,-0.2246,-0.21304,-0.1808,-0.14878,-0.09821,-0.02912,0.06702,0.19896");
        }
        fall_constraint(template_10) {
 values("0.28467,0.29463,0.30565,0.33639,0.3691,0.41764,0.48449,0.5684,0.67556",\
 "0.27399,0.28395,0.29497,0.32571,0.35842,0.40696,0.47381,0.55772,0.66488",\
 "0.26217,0.27214,0.28316,0.31389,0.3466,0.39515,0.46199,0.54591,0.65306",\
 "0.22923,0.23919,0.25021,0.28095,0.31366,0.3622,0.42904,0.51296,0.62012",\
 "0.19224,0.2022,0.21322,0.24396,0.27667,0.32521,0.39206,0.47597,0.58313",\
 "0.13186,0.14182,0.15285,0.18358,0.21629,0.26484,0.33168,0.41559,0.52275",\
 "0.04404,0.054,0.06503,0.09576,0.12847,0.17702,0.24386,0.32777,0.43493",\
 "-0.07996,-0.06999,-0.05897,-0.02823,0.00448,0.05302,0.11986,0.20378,0.31093",\
 "-0.25744,-0.24748,-0.23645,-0.20572,-0.17301,-0.12446,-0.05762,0.02629,0.13345");
        }
      }
    }
    pin("d_in[0]") {
      direction : input;
      capacitance : 0.0062;
      rise_capacitance : 0.006187;
      rise_capacitance_range (0.006187, 0.006187);
      fall_capacitance : 0.006118;
      fall_capacitance_range (0.006118, 0.006118);
      max_transition : 2.50706;
      timing() {
        related_pin : "clk_a";
        timing_type : hold_rising;
        rise_constraint(template_11) {
 values("-0.1601,-0.16953,-0.17996,-0.20903,-0.23783,-0.28346,-0.34601,-0.43265,-0.55432",\
 "-0.14827,-0.1577,-0.16813,-0.19719,-0.226,-0.27163,-0.33418,-0.42082,-0.54249",\
 "-0.13518,-0.14461,-0.15504,-0.18411,-0.21291,-0.25855,-0.3211,-0.40773,-0.52941",\
 "-0.09869,-0.10812,-0.11855,-0.14762,-0.17642,-0.22205,-0.2846,-0.37124,-0.49291",\
 "-0.05755,-0.06698,-0.07741,-0.10648,-0.13528,-0.18092,-0.24347,-0.3301,-0.45178",\
 "0.0097,0.00027,-0.01016,-0.03923,-0.06803,-0.11366,-0.17621,-0.26285,-0.38452",\
 "0.10778,0.09835,0.08792,0.05885,0.03005,-0.01559,-0.07814,-0.16478,-0.28645",\
 "0.24641,0.23698,0.22655,0.19748,0.16868,0.12305,0.0605,-0.02614,-0.14781",\
 "0.44487,0.43544,0.42501,0.39594,0.36714,0.3215,0.25895,0.17232,0.05064");
        }
        fall_constraint(template_11) {
 values("-0.1671,-0.17613,-0.18611,-0.21393,-0.24361,-0.28758,-0.3482,-0.42446,-0.52132",\
 "-0.15533,-0.16435,-0.17433,-0.20215,-0.23183,-0.2758,-0.33642,-0.41268,-0.50954",\
 "-0.1423,-0.15132,-0.1613,-0.18912,-0.21881,-0.26277,-0.32339,-0.39965,-0.49651",\
 "-0.10597,-0.115,-0.12498,-0.1528,-0.18248,-0.22645,-0.28707,-0.36333,-0.46019",\
 "-0.06538,-0.0744,-0.08438,-0.1122,-0.14188,-0.18585,-0.24647,-0.32273,-0.41959",\
 "0.00077,-0.00825,-0.01823,-0.04605,-0.07573,-0.1197,-0.18032,-0.25658,-0.35344",\
 "0.0967,0.08768,0.0777,0.04988,0.0202,-0.02377,-0.08439,-0.16065,-0.25751",\
 "0.23197,0.22295,0.21297,0.18515,0.15547,0.1115,0.05088,-0.02538,-0.12224",\
 "0.42557,0.41655,0.40657,0.37875,0.34907,0.3051,0.24448,0.16822,0.07136");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : setup_rising;
        rise_constraint(template_11) {
 values("0.3876,0.39805,0.40961,0.44182,0.47385,0.52469,0.59457,0.69155,0.82838",\
 "0.37691,0.38736,0.39892,0.43114,0.46317,0.51401,0.58389,0.68087,0.8177",\
 "0.3651,0.37555,0.38711,0.41933,0.45135,0.50219,0.57207,0.66905,0.80588",\
 "0.33215,0.3426,0.35416,0.38638,0.41841,0.46925,0.53913,0.63611,0.77294",\
 "0.29517,0.30562,0.31718,0.3494,0.38142,0.43226,0.50214,0.59912,0.73595",\
 "0.23479,0.24524,0.2568,0.28902,0.32104,0.37189,0.44176,0.53875,0.67558",\
 "0.14698,0.15743,0.16899,0.20121,0.23323,0.28407,0.35395,0.45094,0.58777",\
 "0.02299,0.03344,0.045,0.07722,0.10924,0.16009,0.22997,0.32695,0.46378",\
 "-0.15447,-0.14402,-0.13247,-0.10025,-0.06822,-0.01738,0.0525,0.14948,0.28631");
        }
        fall_constraint(template_11) {
 values("0.39787,0.40783,0.41883,0.44952,0.48215,0.5304,0.59683,0.68089,0.79058",\
 "0.38714,0.39709,0.40809,0.43878,0.47141,0.51966,0.58609,0.67015,0.77984",\
 "0.37526,0.38521,0.39622,0.4269,0.45953,0.50778,0.57422,0.65827,0.76796",\
 "0.34214,0.35209,0.36309,0.39378,0.42641,0.47466,0.5411,0.62515,0.73484",\
 "0.30458,0.31453,0.32554,0.35622,0.38885,0.4371,0.50354,0.58759,0.69729",\
 "0.24304,0.25299,0.264,0.29468,0.32731,0.37557,0.442,0.52605,0.63575",\
 "0.15296,0.16291,0.17392,0.2046,0.23723,0.28549,0.35192,0.43597,0.54567",\
 "0.02542,0.03537,0.04638,0.07707,0.10969,0.15795,0.22438,0.30843,0.41813",\
 "-0.15717,-0.14722,-0.13622,-0.10553,-0.0729,-0.02465,0.04179,0.12584,0.23553");
        }
      }
    }
    }
    bus("q_out") {
      bus_type : q_out;
      direction : output;
      capacitance : 0.0000;
    pin("q_out[1]") {
      direction : output;
      capacitance : 0.0037;
      rise_capacitance : 0.003730;
      rise_capacitance_range (0.003730, 0.003730);
      fall_capacitance : 0.003730;
      fall_capacitance_range (0.003730, 0.003730);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_12) {
 values("0.51804,0.60823,1.29036,1.81267",\
 "0.57715,0.66733,1.34946,1.87178",\
 "0.61752,0.7077,1.38983,1.91214",\
 "0.68399,0.77418,1.45631,1.97862",\
 "0.78214,0.87232,1.55445,2.07676",\
 "0.92044,1.01062,1.69275,2.21507",\
 "1.11561,1.20579,1.88792,2.41024");
        }
        rise_transition(template_13) {
 values("0.04013,0.15734,0.25373,0.41405,0.68181,1.1285,1.87379");
        }
        cell_fall(template_14) {
 values("0.50866,0.58838,0.90244,1.16876,1.61283",\
 "0.56777,0.64749,0.96155,1.22787,1.67193",\
 "0.60815,0.68787,1.00193,1.26825,1.71231",\
 "0.67465,0.75437,1.06843,1.33475,1.77881",\
 "0.77283,0.85255,1.16661,1.43293,1.87699",\
 "0.91116,0.99088,1.30493,1.57126,2.01532",\
 "1.10627,1.18598,1.50004,1.76636,2.21043");
        }
        fall_transition(template_15) {
 values("0.03573,0.12949,0.20744,0.33712,0.91684,1.52105");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        cell_rise(template_12) {
 values("0.51857,0.60875,1.29088,1.8132",\
 "0.57767,0.66786,1.34998,1.8723",\
 "0.61804,0.70822,1.39035,1.91267",\
 "0.68452,0.7747,1.45683,1.97915",\
 "0.78266,0.87284,1.55497,2.07729",\
 "0.92097,1.01115,1.69328,2.21559",\
 "1.11614,1.20632,1.88845,2.41077");
        }
        rise_transition(template_13) {
 values("0.04014,0.15734,0.25373,0.41405,0.68182,1.1285,1.8738");
        }
        cell_fall(template_14) {
 values("0.50901,0.58873,0.90279,1.16911,1.61317",\
 "0.56812,0.64784,0.9619,1.22822,1.67228",\
 "0.6085,0.68822,1.00227,1.2686,1.71266",\
 "0.675,0.75471,1.06877,1.3351,1.77916",\
 "0.77318,0.8529,1.16695,1.43328,1.87734",\
 "0.91151,0.99122,1.30528,1.57161,2.01567",\
 "1.10661,1.18633,1.50039,1.76671,2.21078");
        }
        fall_transition(template_15) {
 values("0.03574,0.12951,0.20746,0.33714,0.91685,1.52107");
        }
      }
    }
    pin("q_out[0]") {
      direction : output;
      capacitance : 0.0055;
      rise_capacitance : 0.005507;
      rise_capacitance_range (0.005507, 0.005507);
      fall_capacitance : 0.005507;
      fall_capacitance_range (0.005507, 0.005507);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_16) {
 values("0.51546,0.59763,1.28074,1.80371",\
 "0.57457,0.65674,1.33984,1.86282",\
 "0.61494,0.69711,1.38021,1.90319",\
 "0.68141,0.76358,1.44669,1.96966",\
 "0.77956,0.86173,1.54483,2.06781",\
 "0.91786,1.00003,1.68314,2.20611",\
 "1.11302,1.19519,1.8783,2.40128");
        }
        rise_transition(template_17) {
 values("0.05003,0.15738,0.25384,0.41418,0.68218,1.12923,1.87506");
        }
        cell_fall(template_18) {
 values("0.50688,0.57946,0.89389,1.16063,1.6052",\
 "0.56599,0.63857,0.953,1.21974,1.66431",\
 "0.60637,0.67895,0.99338,1.26012,1.70469",\
 "0.67286,0.74545,1.05988,1.32662,1.77119",\
 "0.77105,0.84363,1.15806,1.4248,1.86937",\
 "0.90937,0.98196,1.29639,1.56313,2.0077",\
 "1.10447,1.17706,1.49149,1.75823,2.2028");
        }
        fall_transition(template_19) {
 values("0.04346,0.12948,0.20752,0.55501,0.91792,1.52292");
        }
      }
      timing() {
        related_pin : "clk_a";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("0.51597,0.59814,1.28124,1.80422",\
 "0.57507,0.65724,1.34035,1.86332",\
 "0.61544,0.69761,1.38072,1.90369",\
 "0.68192,0.76409,1.4472,1.97017",\
 "0.78006,0.86223,1.54534,2.06831",\
 "0.91836,1.00053,1.68364,2.20662",\
 "1.11353,1.1957,1.87881,2.40178");
        }
        rise_transition(template_17) {
 values("0.05003,0.15738,0.25384,0.41418,0.68219,1.12923,1.87506");
        }
        cell_fall(template_18) {
 values("0.50726,0.57984,0.89427,1.16101,1.60558",\
 "0.56637,0.63895,0.95338,1.22012,1.66469",\
 "0.60675,0.67933,0.99376,1.2605,1.70507",\
 "0.67324,0.74583,1.06026,1.327,1.77157",\
 "0.77143,0.84401,1.15844,1.42518,1.86975",\
 "0.90975,0.98234,1.29677,1.56351,2.00808",\
 "1.10485,1.17744,1.49187,1.75861,2.20318");
        }
        fall_transition(template_19) {
 values("0.04355,0.12956,0.2076,0.5551,0.91801,1.523");
        }
      }
    }
    }
  }

}
