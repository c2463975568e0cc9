// ============================================================================
// good.lib
// Seven pins as written, made by make_cases.py from rim_beam_typ.lib
// ============================================================================
library (rim_beam) {
  comment : "";
  /* Early times stand in the groups with an sdf_cond. */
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
  nom_temperature : 25.0;
  nom_voltage : 1.20;

  voltage_map("VDD", 1.20);
  voltage_map("VSS", 0.00);
  lu_table_template(template_1) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0,0.0186,0.039163,0.0966,0.174,0.3294,0.6408,1.263,2.506422");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0.0707687,0.312,1.4400001,2.4000001");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0707687,0.1872,0.312,0.5184,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0.0707687,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0,0.0186,0.03874,0.0966,0.174,0.3294,0.6408,1.263,2.479367");
  }
  
  
  
  
  
  
  lu_table_template(template_14) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0,0.0186,0.039168,0.0966,0.174,0.3294,0.6408,1.263,2.506763");
  }
  
  
  lu_table_template(template_17) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0.0031982,0.0234,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0031982,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0031982,0.0234,0.039,0.0648,0.108,0.18,0.3");
  }
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  
  type ("bm_data") {
    base_type : array;
    data_type : bit;
    bit_width : 36;
    bit_from : 35;
    bit_to : 0;
  }
  type ("cfg_acc_shift") {
    base_type : array;
    data_type : bit;
    bit_width : 3;
    bit_from : 2;
    bit_to : 0;
  }
  type ("cfg_gain_shift") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("cfg_threshold") {
    base_type : array;
    data_type : bit;
    bit_width : 16;
    bit_from : 15;
    bit_to : 0;
  }
  type ("pk_data") {
    base_type : array;
    data_type : bit;
    bit_width : 29;
    bit_from : 28;
    bit_to : 0;
  }
  type ("scan_in") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("scan_out") {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  type ("seq_bins") {
    base_type : array;
    data_type : bit;
    bit_width : 11;
    bit_from : 10;
    bit_to : 0;
  }
  type ("sts_busy_cycles") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }
  type ("sts_lags") {
    base_type : array;
    data_type : bit;
    bit_width : 32;
    bit_from : 31;
    bit_to : 0;
  }

  cell ("rim_beam") {
    area : 1759703.532;
    is_macro_cell : true;
    timing_model_type : extracted;
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("bm_valid") {
      direction : input;
      capacitance : 0.0112;
      rise_capacitance : 0.011176;
      rise_capacitance_range (0.011176, 0.011176);
      fall_capacitance : 0.010890;
      fall_capacitance_range (0.010890, 0.010890);
      max_transition : 2.50642;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.58304,0.57401,0.56404,0.53634,0.51081,0.47273,0.41822,0.34113,0.23872",\
 "0.58991,0.58088,0.5709,0.54321,0.51768,0.4796,0.42509,0.348,0.24559",\
 "0.59757,0.58854,0.57857,0.55088,0.52534,0.48726,0.43275,0.35566,0.25325",\
 "0.61926,0.61023,0.60025,0.57256,0.54702,0.50894,0.45443,0.37735,0.27494",\
 "0.63919,0.63016,0.62018,0.59249,0.56696,0.52888,0.47437,0.39728,0.29487",\
 "0.66867,0.65964,0.64966,0.62197,0.59643,0.55836,0.50385,0.42676,0.32435",\
 "0.71496,0.70593,0.69595,0.66826,0.64272,0.60465,0.55013,0.47305,0.37064",\
 "0.7821,0.77307,0.7631,0.7354,0.70987,0.67179,0.61728,0.54019,0.43778",\
 "0.8716,0.86257,0.85259,0.8249,0.79936,0.76128,0.70677,0.62968,0.52727");
        }
        fall_constraint(template_1) {
 values("0.55446,0.54564,0.5359,0.50883,0.48292,0.4439,0.38851,0.31652,0.22366",\
 "0.56133,0.55251,0.54277,0.5157,0.48979,0.45077,0.39538,0.32339,0.23053",\
 "0.56899,0.56018,0.55043,0.52336,0.49745,0.45843,0.40305,0.33105,0.23819",\
 "0.59068,0.58186,0.57212,0.54505,0.51914,0.48012,0.42473,0.35274,0.25988",\
 "0.61061,0.60179,0.59205,0.56498,0.53907,0.50005,0.44466,0.37267,0.27981",\
 "0.64009,0.63127,0.62153,0.59446,0.56855,0.52953,0.47414,0.40215,0.30929",\
 "0.68638,0.67756,0.66782,0.64075,0.61484,0.57582,0.52043,0.44844,0.35558",\
 "0.75352,0.7447,0.73496,0.70789,0.68198,0.64296,0.58757,0.51558,0.42272",\
 "0.84302,0.8342,0.82445,0.79738,0.77147,0.73246,0.67707,0.60508,0.51222");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.24822,-0.23824,-0.22721,-0.1966,-0.16838,-0.12629,-0.06604,0.01916,0.13235",\
 "-0.25443,-0.24445,-0.23342,-0.20282,-0.17459,-0.13251,-0.07226,0.01295,0.12613",\
 "-0.26137,-0.25139,-0.24036,-0.20975,-0.18153,-0.13944,-0.07919,0.00601,0.1192",\
 "-0.28099,-0.27101,-0.25998,-0.22938,-0.20115,-0.15907,-0.09882,-0.01361,0.09958",\
 "-0.29904,-0.28906,-0.27803,-0.24742,-0.2192,-0.17711,-0.11686,-0.03166,0.08153",\
 "-0.32573,-0.31575,-0.30472,-0.27412,-0.24589,-0.2038,-0.14355,-0.05835,0.05484",\
 "-0.36765,-0.35767,-0.34664,-0.31603,-0.28781,-0.24572,-0.18547,-0.10027,0.01292",\
 "-0.42846,-0.41848,-0.40746,-0.37685,-0.34862,-0.30654,-0.24629,-0.16109,-0.0479",\
 "-0.50957,-0.49959,-0.48856,-0.45796,-0.42973,-0.38764,-0.32739,-0.24219,-0.129");
        }
        fall_constraint(template_1) {
 values("-0.19548,-0.18574,-0.17497,-0.14505,-0.11641,-0.07328,-0.01207,0.0675,0.17014",\
 "-0.2017,-0.19195,-0.18118,-0.15126,-0.12263,-0.0795,-0.01828,0.06129,0.16392",\
 "-0.20863,-0.19889,-0.18812,-0.1582,-0.12956,-0.08644,-0.02522,0.05435,0.15699",\
 "-0.22826,-0.21851,-0.20774,-0.17782,-0.14919,-0.10606,-0.04484,0.03473,0.13736",\
 "-0.2463,-0.23656,-0.22579,-0.19587,-0.16723,-0.12411,-0.06289,0.01668,0.11932",\
 "-0.27299,-0.26325,-0.25248,-0.22256,-0.19392,-0.1508,-0.08958,-0.01001,0.09263",\
 "-0.31491,-0.30517,-0.2944,-0.26448,-0.23584,-0.19272,-0.1315,-0.05193,0.05071",\
 "-0.37573,-0.36598,-0.35521,-0.32529,-0.29666,-0.25353,-0.19231,-0.11274,-0.01011",\
 "-0.45683,-0.44709,-0.43632,-0.4064,-0.37776,-0.33464,-0.27342,-0.19385,-0.09121");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0452;
      rise_capacitance : 0.045230;
      rise_capacitance_range (0.045230, 0.045230);
      fall_capacitance : 0.043682;
      fall_capacitance_range (0.043682, 0.043682);
      max_transition : 2.50339;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.43001,0.43091,0.43183,0.4347,0.43748,0.44023,0.44617,0.46124,0.48529");
        }
        fall_constraint(template_2) {
 values("0.34023,0.34061,0.34113,0.34231,0.34324,0.3461,0.34882,0.34562,0.33698");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.65476");
        }
        fall_constraint(scalar) {
          values("3.65476");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.53718,0.54372,0.55102,0.57169,0.59069,0.61881,0.66297,0.72705,0.81255");
        }
        cell_fall(template_3) {
 values("0.53505,0.54134,0.54843,0.56826,0.58635,0.61452,0.65708,0.71203,0.78117");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.16866,1.17521,1.1825,1.20316,1.22214,1.25021,1.2943,1.35824,1.44348");
        }
        cell_fall(template_3) {
 values("1.17349,1.17978,1.18687,1.20668,1.22474,1.25287,1.29535,1.35016,1.41905");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0708;
      rise_capacitance : 0.070769;
      rise_capacitance_range (0.070769, 0.070769);
      fall_capacitance : 0.070769;
      fall_capacitance_range (0.070769, 0.070769);
      max_transition : 2.50740;
      max_capacitance : 2.40000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.62505,1.74449,2.27646,2.72619",\
 "1.65955,1.77899,2.31096,2.76069",\
 "1.67854,1.79799,2.32996,2.77968",\
 "1.70664,1.82609,2.35805,2.80778",\
 "1.75076,1.87021,2.40218,2.8519",\
 "1.81478,1.93423,2.4662,2.91592",\
 "1.90015,2.0196,2.55157,3.00129");
        }
        rise_transition(template_5) {
 values("0.05928,0.15581,0.26937,0.4617,0.7848,1.32246,2.21969");
        }
        cell_fall(template_4) {
 values("1.50388,1.61302,2.10502,2.52277",\
 "1.53838,1.64752,2.13953,2.55728",\
 "1.55738,1.66652,2.15852,2.57627",\
 "1.58547,1.69462,2.18662,2.60437",\
 "1.6296,1.73874,2.23074,2.64849",\
 "1.69362,1.80276,2.29476,2.71251",\
 "1.77899,1.88813,2.38013,2.79788");
        }
        fall_transition(template_5) {
 values("0.05316,0.14302,0.24967,0.4287,0.72891,1.22969,2.06465");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("2.4922,2.61175,3.1438,3.59355",\
 "2.5267,2.64625,3.1783,3.62805",\
 "2.5457,2.66525,3.1973,3.64704",\
 "2.57379,2.69334,3.2254,3.67514",\
 "2.61792,2.73747,3.26952,3.71926",\
 "2.68194,2.80148,3.33354,3.78328",\
 "2.76731,2.88686,3.41891,3.86865");
        }
        rise_transition(template_5) {
 values("0.05937,0.15584,0.26938,0.46172,0.78481,1.32247,2.21971");
        }
        cell_fall(template_6) {
 values("2.24588,2.44551,2.84711,3.26486",\
 "2.28038,2.48001,2.88161,3.29936",\
 "2.29938,2.499,2.9006,3.31836",\
 "2.32747,2.5271,2.9287,3.34645",\
 "2.3716,2.57122,2.97282,3.39058",\
 "2.43562,2.63524,3.03684,3.45459",\
 "2.52099,2.72061,3.12221,3.53997");
        }
        fall_transition(template_5) {
 values("0.0532,0.14304,0.24968,0.4287,0.72893,1.22969,2.06466");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0752;
      rise_capacitance : 0.075204;
      rise_capacitance_range (0.075204, 0.075204);
      fall_capacitance : 0.075213;
      fall_capacitance_range (0.075213, 0.075213);
      max_transition : 2.47937;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("0.45812,0.45031,0.44185,0.42169,0.40279,0.37416,0.33328,0.27602,0.19802",\
 "0.46499,0.45718,0.44872,0.42856,0.40966,0.38103,0.34015,0.28289,0.20489",\
 "0.47266,0.46484,0.45638,0.43622,0.41732,0.3887,0.34782,0.29055,0.21255",\
 "0.49435,0.48654,0.47807,0.45791,0.43901,0.41039,0.36951,0.31224,0.23424",\
 "0.51429,0.50648,0.49802,0.47786,0.45896,0.43033,0.38945,0.33219,0.25419",\
 "0.54379,0.53598,0.52752,0.50736,0.48846,0.45983,0.41895,0.36169,0.28369",\
 "0.59012,0.58231,0.57385,0.55369,0.53479,0.50616,0.46528,0.40802,0.33002",\
 "0.65734,0.64953,0.64107,0.62091,0.60201,0.57338,0.5325,0.47524,0.39724",\
 "0.74698,0.73917,0.73071,0.71055,0.69165,0.66302,0.62214,0.56488,0.48688");
        }
        fall_constraint(template_7) {
 values("0.46546,0.45772,0.44934,0.42947,0.41109,0.38369,0.34546,0.29622,0.23601",\
 "0.47234,0.46459,0.45621,0.43634,0.41796,0.39056,0.35234,0.30309,0.24288",\
 "0.48,0.47226,0.46387,0.444,0.42563,0.39823,0.36,0.31075,0.25055",\
 "0.50169,0.49395,0.48556,0.46569,0.44732,0.41992,0.38169,0.33244,0.27224",\
 "0.52164,0.51389,0.50551,0.48564,0.46726,0.43986,0.40164,0.35239,0.29218",\
 "0.55114,0.54339,0.53501,0.51514,0.49676,0.46937,0.43114,0.38189,0.32168",\
 "0.59747,0.58972,0.58134,0.56147,0.54309,0.5157,0.47747,0.42822,0.36801",\
 "0.66469,0.65694,0.64856,0.62869,0.61031,0.58292,0.54469,0.49544,0.43523",\
 "0.75433,0.74658,0.7382,0.71833,0.69995,0.67256,0.63433,0.58508,0.52487");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("0.58354,0.59217,0.60152,0.62378,0.64464,0.67623,0.72134,0.7845,0.87051",\
 "0.57733,0.58596,0.5953,0.61757,0.63843,0.67002,0.71512,0.77829,0.8643",\
 "0.5704,0.57903,0.58837,0.61063,0.6315,0.66309,0.70819,0.77135,0.85737",\
 "0.55078,0.5594,0.56875,0.59101,0.61188,0.64346,0.68857,0.75173,0.83775",\
 "0.53274,0.54137,0.55071,0.57298,0.59384,0.62543,0.67053,0.7337,0.81971",\
 "0.50606,0.51469,0.52404,0.5463,0.56716,0.59875,0.64386,0.70702,0.79303",\
 "0.46418,0.47281,0.48215,0.50441,0.52528,0.55687,0.60197,0.66513,0.75115",\
 "0.40342,0.41205,0.42139,0.44365,0.46452,0.49611,0.54121,0.60438,0.69039",\
 "0.32242,0.33105,0.3404,0.36266,0.38352,0.41511,0.46022,0.52338,0.60939");
        }
        fall_constraint(template_7) {
 values("0.65225,0.66081,0.67007,0.692,0.71227,0.74248,0.78461,0.83885,0.90508",\
 "0.64604,0.65459,0.66385,0.68579,0.70605,0.73626,0.77839,0.83263,0.89887",\
 "0.63911,0.64766,0.65692,0.67885,0.69912,0.72933,0.77146,0.8257,0.89194",\
 "0.61949,0.62804,0.6373,0.65923,0.6795,0.70971,0.75184,0.80608,0.87232",\
 "0.60145,0.61,0.61926,0.64119,0.66146,0.69167,0.7338,0.78804,0.85428",\
 "0.57477,0.58333,0.59259,0.61452,0.63479,0.665,0.70713,0.76137,0.8276",\
 "0.53289,0.54144,0.5507,0.57263,0.5929,0.62311,0.66524,0.71948,0.78572",\
 "0.47213,0.48068,0.48994,0.51187,0.53214,0.56235,0.60448,0.65872,0.72496",\
 "0.39113,0.39968,0.40894,0.43088,0.45114,0.48136,0.52349,0.57773,0.64396");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.0578;
      rise_capacitance : 0.057792;
      rise_capacitance_range (0.057792, 0.057792);
      fall_capacitance : 0.057506;
      fall_capacitance_range (0.057506, 0.057506);
      max_transition : 2.49364;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0079;
      rise_capacitance : 0.007859;
      rise_capacitance_range (0.007859, 0.007859);
      fall_capacitance : 0.007801;
      fall_capacitance_range (0.007801, 0.007801);
      max_transition : 2.50676;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_14) {
 values("0.58903,0.58123,0.57262,0.54864,0.5277,0.49708,0.45351,0.39176,0.30652",\
 "0.5959,0.58811,0.57949,0.55551,0.53457,0.50395,0.46038,0.39863,0.31339",\
 "0.60356,0.59577,0.58715,0.56318,0.54223,0.51162,0.46805,0.4063,0.32106",\
 "0.62525,0.61746,0.60884,0.58487,0.56392,0.53331,0.48974,0.42799,0.34275",\
 "0.6452,0.6374,0.62879,0.60481,0.58387,0.55325,0.50968,0.44793,0.36269",\
 "0.6747,0.66691,0.65829,0.63431,0.61337,0.58275,0.53918,0.47743,0.39219",\
 "0.72103,0.71324,0.70462,0.68064,0.6597,0.62908,0.58551,0.52376,0.43852",\
 "0.78825,0.78046,0.77184,0.74786,0.72692,0.6963,0.65273,0.59098,0.50574",\
 "0.87789,0.8701,0.86148,0.8375,0.81656,0.78594,0.74237,0.68062,0.59538");
        }
        fall_constraint(template_14) {
 values("0.5729,0.56512,0.55651,0.53256,0.5119,0.48211,0.44107,0.3876,0.31967",\
 "0.57978,0.57199,0.56338,0.53943,0.51878,0.48898,0.44794,0.39447,0.32654",\
 "0.58744,0.57965,0.57104,0.5471,0.52644,0.49664,0.4556,0.40213,0.33421",\
 "0.60913,0.60134,0.59274,0.56879,0.54813,0.51834,0.47729,0.42382,0.3559",\
 "0.62907,0.62129,0.61268,0.58873,0.56807,0.53828,0.49724,0.44377,0.37584",\
 "0.65858,0.65079,0.64218,0.61823,0.59758,0.56778,0.52674,0.47327,0.40534",\
 "0.70491,0.69712,0.68851,0.66456,0.64391,0.61411,0.57307,0.5196,0.45167",\
 "0.77213,0.76434,0.75573,0.73178,0.71113,0.68133,0.64029,0.58682,0.51889",\
 "0.86177,0.85398,0.84537,0.82142,0.80077,0.77097,0.72993,0.67646,0.60853");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_14) {
 values("-0.42431,-0.41569,-0.40617,-0.37967,-0.35652,-0.32268,-0.27453,-0.20628,-0.11206",\
 "-0.43053,-0.42191,-0.41239,-0.38589,-0.36274,-0.3289,-0.28074,-0.21249,-0.11828",\
 "-0.43746,-0.42885,-0.41932,-0.39282,-0.36967,-0.33584,-0.28768,-0.21943,-0.12522",\
 "-0.45709,-0.44847,-0.43895,-0.41245,-0.3893,-0.35546,-0.3073,-0.23905,-0.14484",\
 "-0.47513,-0.46652,-0.45699,-0.43049,-0.40734,-0.3735,-0.32535,-0.2571,-0.16289",\
 "-0.50182,-0.49321,-0.48368,-0.45718,-0.43403,-0.4002,-0.35204,-0.28379,-0.18958",\
 "-0.54374,-0.53513,-0.5256,-0.4991,-0.47595,-0.44211,-0.39396,-0.32571,-0.2315",\
 "-0.60456,-0.59594,-0.58642,-0.55992,-0.53677,-0.50293,-0.45478,-0.38653,-0.29231",\
 "-0.68566,-0.67705,-0.66752,-0.64102,-0.61787,-0.58404,-0.53588,-0.46763,-0.37342");
        }
        fall_constraint(template_14) {
 values("-0.3871,-0.3785,-0.36898,-0.34251,-0.31968,-0.28675,-0.24139,-0.18229,-0.10721",\
 "-0.39332,-0.38471,-0.3752,-0.34873,-0.3259,-0.29297,-0.2476,-0.1885,-0.11343",\
 "-0.40025,-0.39165,-0.38213,-0.35566,-0.33283,-0.2999,-0.25454,-0.19544,-0.12036",\
 "-0.41988,-0.41127,-0.40176,-0.37529,-0.35246,-0.31953,-0.27416,-0.21506,-0.13999",\
 "-0.43792,-0.42932,-0.4198,-0.39333,-0.3705,-0.33757,-0.29221,-0.23311,-0.15803",\
 "-0.46462,-0.45601,-0.44649,-0.42003,-0.39719,-0.36426,-0.3189,-0.2598,-0.18473",\
 "-0.50653,-0.49793,-0.48841,-0.46194,-0.43911,-0.40618,-0.36082,-0.30172,-0.22664",\
 "-0.56735,-0.55874,-0.54923,-0.52276,-0.49993,-0.467,-0.42163,-0.36254,-0.28746",\
 "-0.64845,-0.63985,-0.63033,-0.60387,-0.58103,-0.5481,-0.50274,-0.44364,-0.36856");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0032;
      rise_capacitance : 0.003198;
      rise_capacitance_range (0.003198, 0.003198);
      fall_capacitance : 0.003198;
      fall_capacitance_range (0.003198, 0.003198);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_17) {
 values("1.40391,1.46524,1.90412,2.24019",\
 "1.43841,1.49974,1.93862,2.27469",\
 "1.4574,1.51874,1.95762,2.29369",\
 "1.4855,1.54683,1.98572,2.32178",\
 "1.52962,1.59096,2.02984,2.36591",\
 "1.59364,1.65498,2.09386,2.42993",\
 "1.67901,1.74035,2.17923,2.5153");
        }
        rise_transition(template_18) {
 values("0.03055,0.10285,0.16493,0.26834,0.73156,1.21477");
        }
        cell_fall(template_17) {
 values("1.38607,1.43854,1.78918,2.05661",\
 "1.42057,1.47304,1.82368,2.09111",\
 "1.43956,1.49204,1.84268,2.1101",\
 "1.46766,1.52014,1.87077,2.1382",\
 "1.51178,1.56426,1.9149,2.18233",\
 "1.5758,1.62828,1.97892,2.24634",\
 "1.66118,1.71365,2.06429,2.33172");
        }
        fall_transition(template_19) {
 values("0.02577,0.08045,0.1271,0.20525,0.33716,0.55786,0.92355");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_17) {
 values("1.40432,1.46565,1.90453,2.2406",\
 "1.43882,1.50015,1.93904,2.2751",\
 "1.45781,1.51915,1.95803,2.2941",\
 "1.48591,1.54725,1.98613,2.3222",\
 "1.53003,1.59137,2.03025,2.36632",\
 "1.59405,1.65539,2.09427,2.43034",\
 "1.67942,1.74076,2.17964,2.51571");
        }
        rise_transition(template_18) {
 values("0.03058,0.10288,0.16496,0.26836,0.73159,1.2148");
        }
        cell_fall(template_17) {
 values("1.38693,1.43941,1.79005,2.05748",\
 "1.42144,1.47391,1.82455,2.09198",\
 "1.44043,1.49291,1.84354,2.11097",\
 "1.46853,1.521,1.87164,2.13907",\
 "1.51265,1.56513,1.91576,2.18319",\
 "1.57667,1.62914,1.97978,2.24721",\
 "1.66204,1.71452,2.06515,2.33258");
        }
        fall_transition(template_19) {
 values("0.02577,0.08045,0.1271,0.20525,0.33716,0.55786,0.92355");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
