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
    index_2("0,0.0186,0.039163,0.0966,0.174,0.3294,0.6408,1.263,2.506423");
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
    index_2("0.0660086,0.312,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0660086,0.1872,0.312,0.5184,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0.0660086,0.312,1.4400001,2.4000001");
  }
  lu_table_template(template_7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0.0660086,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0,0.0186,0.038737,0.0966,0.174,0.3294,0.6408,1.263,2.47914");
  }
  
  
  
  
  
  
  
  lu_table_template(template_16) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039115,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0,0.0186,0.039168,0.0966,0.174,0.3294,0.6408,1.263,2.506767");
  }
  
  
  lu_table_template(template_19) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.503392");
    index_2("0.0032092,0.0234,0.18,0.3");
  }
  lu_table_template(template_20) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0032092,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_21) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0032092,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
      rise_capacitance : 0.011170;
      rise_capacitance_range (0.011170, 0.011170);
      fall_capacitance : 0.010883;
      fall_capacitance_range (0.010883, 0.010883);
      max_transition : 2.50642;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.59145,0.58242,0.57244,0.54475,0.51922,0.48117,0.42675,0.34987,0.24755",\
 "0.59833,0.58929,0.57932,0.55162,0.52609,0.48805,0.43363,0.35675,0.25443",\
 "0.60599,0.59696,0.58698,0.55929,0.53376,0.49572,0.4413,0.36441,0.26209",\
 "0.62769,0.61866,0.60868,0.58099,0.55546,0.51741,0.46299,0.38611,0.28379",\
 "0.64761,0.63858,0.6286,0.6009,0.57538,0.53733,0.48291,0.40603,0.30371",\
 "0.67711,0.66808,0.6581,0.63041,0.60488,0.56683,0.51242,0.43553,0.33321",\
 "0.72344,0.71441,0.70443,0.67674,0.65121,0.61317,0.55875,0.48186,0.37954",\
 "0.79064,0.78161,0.77163,0.74394,0.71841,0.68037,0.62595,0.54906,0.44674",\
 "0.88025,0.87122,0.86124,0.83354,0.80802,0.76997,0.71555,0.63867,0.53635");
        }
        fall_constraint(template_1) {
 values("0.56173,0.55291,0.54317,0.5161,0.49021,0.45124,0.39595,0.32411,0.23138",\
 "0.5686,0.55979,0.55004,0.52298,0.49709,0.45811,0.40283,0.33099,0.23826",\
 "0.57627,0.56745,0.55771,0.53065,0.50476,0.46578,0.4105,0.33865,0.24592",\
 "0.59797,0.58915,0.57941,0.55234,0.52645,0.48748,0.43219,0.36035,0.26762",\
 "0.61788,0.60907,0.59933,0.57226,0.54637,0.5074,0.45211,0.38027,0.28754",\
 "0.64739,0.63857,0.62883,0.60176,0.57588,0.5369,0.48162,0.40977,0.31704",\
 "0.69372,0.6849,0.67516,0.6481,0.62221,0.58323,0.52795,0.4561,0.36337",\
 "0.76092,0.7521,0.74236,0.7153,0.68941,0.65043,0.59515,0.5233,0.43057",\
 "0.85052,0.84171,0.83197,0.8049,0.77901,0.74004,0.68475,0.61291,0.52018");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.25761,-0.24763,-0.2366,-0.20599,-0.17777,-0.13572,-0.07557,0.0094,0.12249",\
 "-0.26383,-0.25385,-0.24282,-0.21221,-0.18399,-0.14194,-0.0818,0.00318,0.11627",\
 "-0.27077,-0.26079,-0.24976,-0.21915,-0.19093,-0.14888,-0.08874,-0.00376,0.10933",\
 "-0.2904,-0.28042,-0.26939,-0.23879,-0.21057,-0.16852,-0.10837,-0.0234,0.08969",\
 "-0.30844,-0.29845,-0.28743,-0.25682,-0.2286,-0.18655,-0.1264,-0.04143,0.07166",\
 "-0.33515,-0.32517,-0.31414,-0.28353,-0.25532,-0.21326,-0.15312,-0.06814,0.04495",\
 "-0.37711,-0.36712,-0.3561,-0.32549,-0.29727,-0.25522,-0.19507,-0.1101,0.00299",\
 "-0.43798,-0.42799,-0.41697,-0.38636,-0.35814,-0.31609,-0.25594,-0.17097,-0.05788",\
 "-0.51918,-0.5092,-0.49817,-0.46756,-0.43934,-0.39729,-0.33715,-0.25217,-0.13908");
        }
        fall_constraint(template_1) {
 values("-0.20349,-0.19375,-0.18298,-0.15306,-0.12445,-0.08137,-0.02027,0.05914,0.16163",\
 "-0.20971,-0.19997,-0.1892,-0.15928,-0.13067,-0.08759,-0.02649,0.05292,0.15541",\
 "-0.21665,-0.20691,-0.19614,-0.16622,-0.13761,-0.09453,-0.03343,0.04598,0.14847",\
 "-0.23629,-0.22654,-0.21577,-0.18586,-0.15724,-0.11417,-0.05306,0.02634,0.12883",\
 "-0.25432,-0.24457,-0.23381,-0.20389,-0.17528,-0.1322,-0.07109,0.00831,0.1108",\
 "-0.28103,-0.27129,-0.26052,-0.23061,-0.20199,-0.15892,-0.09781,-0.0184,0.08409",\
 "-0.32299,-0.31324,-0.30248,-0.27256,-0.24395,-0.20087,-0.13976,-0.06036,0.04213",\
 "-0.38386,-0.37411,-0.36335,-0.33343,-0.30482,-0.26174,-0.20063,-0.12123,-0.01874",\
 "-0.46506,-0.45532,-0.44455,-0.41463,-0.38602,-0.34294,-0.28184,-0.20243,-0.09994");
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
 values("0.4265,0.4274,0.42833,0.43122,0.43397,0.43673,0.44266,0.45774,0.4818");
        }
        fall_constraint(template_2) {
 values("0.3353,0.33569,0.33621,0.33735,0.33831,0.34118,0.34391,0.34072,0.33209");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.66220");
        }
        fall_constraint(scalar) {
          values("3.66220");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.52896,0.53551,0.54282,0.5635,0.58249,0.61064,0.65486,0.71902,0.80466");
        }
        cell_fall(template_3) {
 values("0.52707,0.53336,0.54047,0.56028,0.57838,0.6066,0.64922,0.70425,0.77351");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.16878,1.17533,1.18263,1.2033,1.22226,1.25036,1.29449,1.35849,1.44383");
        }
        cell_fall(template_3) {
 values("1.17348,1.17977,1.18687,1.20666,1.22473,1.25289,1.29541,1.35028,1.41927");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0660;
      rise_capacitance : 0.066009;
      rise_capacitance_range (0.066009, 0.066009);
      fall_capacitance : 0.066009;
      fall_capacitance_range (0.066009, 0.066009);
      max_transition : 2.50740;
      max_capacitance : 2.40000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.62778,1.74378,1.99185,2.24713,2.67069",\
 "1.6623,1.7783,2.02637,2.28165,2.70521",\
 "1.68128,1.79728,2.04535,2.30063,2.72419",\
 "1.7094,1.8254,2.07347,2.32875,2.75232",\
 "1.75357,1.86957,2.11763,2.37292,2.79648",\
 "1.81764,1.93364,2.18171,2.43699,2.86055",\
 "1.90312,2.01912,2.26718,2.52247,2.94603");
        }
        rise_transition(template_5) {
 values("0.0557,0.15069,0.25699,0.43736,0.74081,1.24565,2.08813");
        }
        cell_fall(template_6) {
 values("1.50519,1.61026,2.07132,2.46194",\
 "1.53971,1.64478,2.10584,2.49646",\
 "1.55869,1.66376,2.12482,2.51544",\
 "1.58681,1.69188,2.15294,2.54356",\
 "1.63098,1.73604,2.19711,2.58772",\
 "1.69505,1.80012,2.26118,2.6518",\
 "1.78053,1.88559,2.34666,2.73728");
        }
        fall_transition(template_5) {
 values("0.04988,0.13758,0.23691,0.40427,0.68483,1.15276,1.93297");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_6) {
 values("2.48808,2.60416,3.10756,3.53115",\
 "2.52261,2.63869,3.14209,3.56568",\
 "2.54159,2.65767,3.16107,3.58466",\
 "2.56971,2.68579,3.18919,3.61278",\
 "2.61387,2.72995,3.23335,3.65694",\
 "2.67795,2.79403,3.29743,3.72102",\
 "2.76342,2.8795,3.3829,3.80649");
        }
        rise_transition(template_5) {
 values("0.05577,0.15071,0.257,0.43737,0.74082,1.24565,2.08814");
        }
        cell_fall(template_7) {
 values("2.24089,2.43099,2.80708,3.19771",\
 "2.27542,2.46552,2.84161,3.23223",\
 "2.2944,2.4845,2.86059,3.25121",\
 "2.32252,2.51262,2.88871,3.27933",\
 "2.36668,2.55678,2.93287,3.32349",\
 "2.43076,2.62086,2.99694,3.38757",\
 "2.51623,2.70633,3.08242,3.47304");
        }
        fall_transition(template_5) {
 values("0.04991,0.13759,0.23692,0.40427,0.68484,1.15277,1.93297");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0767;
      rise_capacitance : 0.076713;
      rise_capacitance_range (0.076713, 0.076713);
      fall_capacitance : 0.076722;
      fall_capacitance_range (0.076722, 0.076722);
      max_transition : 2.47914;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("0.48121,0.47339,0.46493,0.44481,0.42592,0.39731,0.35644,0.29918,0.2212",\
 "0.48808,0.48027,0.47181,0.45168,0.4328,0.40419,0.36332,0.30606,0.22808",\
 "0.49575,0.48794,0.47948,0.45935,0.44047,0.41186,0.37099,0.31373,0.23575",\
 "0.51746,0.50964,0.50118,0.48106,0.46217,0.43356,0.39269,0.33543,0.25745",\
 "0.53739,0.52957,0.52111,0.50099,0.4821,0.45349,0.41262,0.35536,0.27738",\
 "0.56691,0.5591,0.55064,0.53051,0.51163,0.48302,0.44215,0.38489,0.30691",\
 "0.61328,0.60547,0.59701,0.57689,0.558,0.52939,0.48852,0.43126,0.35328",\
 "0.68056,0.67275,0.66429,0.64416,0.62528,0.59667,0.5558,0.49854,0.42056",\
 "0.77031,0.7625,0.75404,0.73391,0.71503,0.68642,0.64555,0.58829,0.51031");
        }
        fall_constraint(template_8) {
 values("0.48574,0.478,0.46961,0.44978,0.43142,0.40404,0.36583,0.3166,0.25642",\
 "0.49262,0.48487,0.47649,0.45665,0.4383,0.41092,0.37271,0.32348,0.2633",\
 "0.50029,0.49254,0.48416,0.46432,0.44597,0.41859,0.38038,0.33115,0.27097",\
 "0.52199,0.51425,0.50586,0.48603,0.46767,0.44029,0.40208,0.35285,0.29267",\
 "0.54192,0.53417,0.52579,0.50595,0.4876,0.46022,0.42201,0.37278,0.3126",\
 "0.57145,0.5637,0.55532,0.53548,0.51713,0.48975,0.45154,0.40231,0.34213",\
 "0.61782,0.61007,0.60169,0.58185,0.5635,0.53612,0.49791,0.44868,0.3885",\
 "0.68509,0.67735,0.66897,0.64913,0.63078,0.6034,0.56519,0.51596,0.45578",\
 "0.77485,0.7671,0.75872,0.73888,0.72053,0.69315,0.65494,0.60571,0.54553");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("0.57714,0.58577,0.59512,0.61734,0.63819,0.66976,0.71486,0.77801,0.86401",\
 "0.57092,0.57955,0.5889,0.61112,0.63197,0.66354,0.70864,0.77179,0.85779",\
 "0.56399,0.57262,0.58196,0.60419,0.62503,0.6566,0.7017,0.76485,0.85085",\
 "0.54435,0.55298,0.56233,0.58455,0.6054,0.63697,0.68207,0.74522,0.83122",\
 "0.52633,0.53496,0.54431,0.56653,0.58738,0.61895,0.66404,0.7272,0.8132",\
 "0.49963,0.50826,0.51761,0.53983,0.56068,0.59225,0.63734,0.7005,0.7865",\
 "0.45771,0.46634,0.47568,0.49791,0.51875,0.55033,0.59542,0.65858,0.74457",\
 "0.3969,0.40553,0.41487,0.4371,0.45794,0.48952,0.53461,0.59777,0.68376",\
 "0.3158,0.32443,0.33378,0.356,0.37685,0.40842,0.45352,0.51667,0.60267");
        }
        fall_constraint(template_8) {
 values("0.66414,0.67269,0.68195,0.70385,0.72409,0.75429,0.79641,0.85064,0.91686",\
 "0.65792,0.66647,0.67573,0.69763,0.71787,0.74807,0.79019,0.84442,0.91064",\
 "0.65098,0.65953,0.66879,0.69069,0.71093,0.74113,0.78325,0.83748,0.90371",\
 "0.63135,0.6399,0.64916,0.67106,0.6913,0.7215,0.76362,0.81785,0.88407",\
 "0.61333,0.62188,0.63114,0.65303,0.67328,0.70348,0.74559,0.79983,0.86605",\
 "0.58663,0.59518,0.60444,0.62634,0.64658,0.67678,0.7189,0.77313,0.83935",\
 "0.5447,0.55325,0.56251,0.58441,0.60466,0.63485,0.67697,0.7312,0.79743",\
 "0.48389,0.49244,0.5017,0.5236,0.54384,0.57404,0.61616,0.67039,0.73662",\
 "0.4028,0.41135,0.42061,0.44251,0.46275,0.49295,0.53507,0.5893,0.65552");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.0521;
      rise_capacitance : 0.052144;
      rise_capacitance_range (0.052144, 0.052144);
      fall_capacitance : 0.051857;
      fall_capacitance_range (0.051857, 0.051857);
      max_transition : 2.49484;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0078;
      rise_capacitance : 0.007801;
      rise_capacitance_range (0.007801, 0.007801);
      fall_capacitance : 0.007742;
      fall_capacitance_range (0.007742, 0.007742);
      max_transition : 2.50677;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_16) {
 values("0.58815,0.58035,0.57173,0.54776,0.52681,0.4962,0.45263,0.39088,0.30563",\
 "0.59502,0.58723,0.57861,0.55464,0.53369,0.50308,0.45951,0.39775,0.31251",\
 "0.60269,0.5949,0.58628,0.56231,0.54136,0.51075,0.46718,0.40542,0.32018",\
 "0.6244,0.6166,0.60798,0.58401,0.56306,0.53245,0.48888,0.42713,0.34188",\
 "0.64433,0.63653,0.62791,0.60394,0.58299,0.55238,0.50881,0.44706,0.36181",\
 "0.67385,0.66606,0.65744,0.63347,0.61252,0.58191,0.53834,0.47658,0.39134",\
 "0.72022,0.71243,0.70381,0.67984,0.65889,0.62828,0.58471,0.52295,0.43771",\
 "0.7875,0.77971,0.77109,0.74712,0.72617,0.69556,0.65198,0.59023,0.50499",\
 "0.87725,0.86946,0.86084,0.83687,0.81592,0.78531,0.74173,0.67998,0.59474");
        }
        fall_constraint(template_16) {
 values("0.57201,0.56422,0.55561,0.53167,0.51101,0.48121,0.44017,0.3867,0.31877",\
 "0.57889,0.5711,0.56249,0.53854,0.51788,0.48809,0.44704,0.39357,0.32564",\
 "0.58656,0.57877,0.57016,0.54621,0.52556,0.49576,0.45471,0.40124,0.33332",\
 "0.60826,0.60047,0.59186,0.56792,0.54726,0.51746,0.47642,0.42295,0.35502",\
 "0.62819,0.6204,0.61179,0.58785,0.56719,0.53739,0.49635,0.44288,0.37495",\
 "0.65772,0.64993,0.64132,0.61737,0.59671,0.56692,0.52587,0.4724,0.40447",\
 "0.70409,0.6963,0.68769,0.66374,0.64309,0.61329,0.57225,0.51877,0.45085",\
 "0.77136,0.76358,0.75497,0.73102,0.71036,0.68057,0.63952,0.58605,0.51812",\
 "0.86112,0.85333,0.84472,0.82077,0.80011,0.77032,0.72927,0.6758,0.60787");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_16) {
 values("-0.4235,-0.41489,-0.40536,-0.37886,-0.35571,-0.32188,-0.27372,-0.20547,-0.11125",\
 "-0.42972,-0.42111,-0.41158,-0.38509,-0.36194,-0.3281,-0.27994,-0.21169,-0.11747",\
 "-0.43666,-0.42805,-0.41852,-0.39203,-0.36888,-0.33504,-0.28688,-0.21863,-0.12441",\
 "-0.4563,-0.44769,-0.43816,-0.41166,-0.38851,-0.35467,-0.30652,-0.23826,-0.14405",\
 "-0.47433,-0.46572,-0.45619,-0.42969,-0.40654,-0.37271,-0.32455,-0.2563,-0.16208",\
 "-0.50105,-0.49243,-0.48291,-0.45641,-0.43326,-0.39942,-0.35126,-0.28301,-0.1888",\
 "-0.543,-0.53439,-0.52486,-0.49836,-0.47521,-0.44138,-0.39322,-0.32497,-0.23075",\
 "-0.60387,-0.59526,-0.58573,-0.55923,-0.53608,-0.50225,-0.45409,-0.38584,-0.29162",\
 "-0.68507,-0.67646,-0.66693,-0.64044,-0.61729,-0.58345,-0.53529,-0.46704,-0.37282");
        }
        fall_constraint(template_16) {
 values("-0.38628,-0.37768,-0.36816,-0.34169,-0.31886,-0.28593,-0.24056,-0.18146,-0.10638",\
 "-0.3925,-0.3839,-0.37438,-0.34791,-0.32508,-0.29215,-0.24678,-0.18768,-0.1126",\
 "-0.39944,-0.39084,-0.38132,-0.35485,-0.33202,-0.29909,-0.25372,-0.19462,-0.11955",\
 "-0.41908,-0.41047,-0.40096,-0.37449,-0.35166,-0.31872,-0.27336,-0.21426,-0.13918",\
 "-0.43711,-0.4285,-0.41899,-0.39252,-0.36969,-0.33676,-0.29139,-0.23229,-0.15721",\
 "-0.46383,-0.45522,-0.4457,-0.41924,-0.3964,-0.36347,-0.31811,-0.25901,-0.18393",\
 "-0.50578,-0.49717,-0.48766,-0.46119,-0.43836,-0.40543,-0.36006,-0.30096,-0.22588",\
 "-0.56665,-0.55805,-0.54853,-0.52206,-0.49923,-0.4663,-0.42093,-0.36183,-0.28675",\
 "-0.64785,-0.63925,-0.62973,-0.60326,-0.58043,-0.5475,-0.50213,-0.44303,-0.36796");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0032;
      rise_capacitance : 0.003209;
      rise_capacitance_range (0.003209, 0.003209);
      fall_capacitance : 0.003209;
      fall_capacitance_range (0.003209, 0.003209);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_19) {
 values("1.4137,1.47516,1.914,2.25009",\
 "1.44823,1.50969,1.94852,2.28461",\
 "1.46721,1.52867,1.9675,2.30359",\
 "1.49533,1.55679,1.99562,2.33171",\
 "1.53949,1.60095,2.03979,2.37587",\
 "1.60357,1.66502,2.10386,2.43995",\
 "1.68904,1.7505,2.18934,2.52542");
        }
        rise_transition(template_20) {
 values("0.03095,0.10292,0.16495,0.26836,0.73157,1.21478");
        }
        cell_fall(template_19) {
 values("1.39482,1.44739,1.79793,2.06547",\
 "1.42934,1.48192,1.83245,2.09999",\
 "1.44832,1.5009,1.85143,2.11897",\
 "1.47644,1.52902,1.87955,2.1471",\
 "1.5206,1.57318,1.92372,2.19126",\
 "1.58468,1.63726,1.98779,2.25533",\
 "1.67016,1.72273,2.07327,2.34081");
        }
        fall_transition(template_21) {
 values("0.02614,0.08056,0.12717,0.20529,0.33711,0.55794,0.92368");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_19) {
 values("1.4141,1.47556,1.9144,2.25048",\
 "1.44863,1.51008,1.94892,2.28501",\
 "1.4676,1.52906,1.9679,2.30399",\
 "1.49573,1.55719,1.99602,2.33211",\
 "1.53989,1.60135,2.04019,2.37627",\
 "1.60396,1.66542,2.10426,2.44035",\
 "1.68944,1.7509,2.18974,2.52582");
        }
        rise_transition(template_20) {
 values("0.03099,0.10296,0.16499,0.2684,0.7316,1.21481");
        }
        cell_fall(template_19) {
 values("1.39573,1.44831,1.79885,2.06639",\
 "1.43026,1.48283,1.83337,2.10091",\
 "1.44923,1.50181,1.85235,2.11989",\
 "1.47736,1.52994,1.88047,2.14801",\
 "1.52152,1.5741,1.92463,2.19217",\
 "1.58559,1.63817,1.98871,2.25625",\
 "1.67107,1.72365,2.07418,2.34172");
        }
        fall_transition(template_21) {
 values("0.02614,0.08056,0.12717,0.20529,0.33711,0.55794,0.92368");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
