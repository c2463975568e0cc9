// ============================================================================
// scaled.lib
// bm_valid setup arc scaled, made by make_cases.py from rim_beam_typ.lib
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
    index_1("0,0.0186,0.039166,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507318");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039166,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039166,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
    index_2("0.0778416,0.18,0.3");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0778416,0.108,0.18,0.3");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0778416,0.18,0.3");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039166,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
    index_2("0,0.0186,0.038577,0.0966,0.174,0.3294,0.6408,1.263,2.46891");
  }
  
  
  
  
  
  lu_table_template(template_13) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039166,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
    index_2("0,0.0186,0.039176,0.0966,0.174,0.3294,0.6408,1.263,2.507294");
  }
  
  
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506626");
    index_2("0.0030008,0.0234,0.18,0.3");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0030008,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0030008,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
    area : 1663283.522;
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
      capacitance : 0.0033;
      rise_capacitance : 0.003290;
      rise_capacitance_range (0.003290, 0.003290);
      fall_capacitance : 0.003232;
      fall_capacitance_range (0.003232, 0.003232);
      max_transition : 2.50732;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.52054,0.51285,0.50434,0.48061,0.46007,0.42981,0.38586,0.32214,0.22757",\
 "0.5296,0.52191,0.5134,0.48967,0.46913,0.43887,0.39492,0.3312,0.23663",\
 "0.53973,0.53204,0.52353,0.4998,0.47926,0.449,0.40505,0.34133,0.24676",\
 "0.56805,0.56036,0.55185,0.52811,0.50757,0.47732,0.43337,0.36965,0.27508",\
 "0.59518,0.58749,0.57898,0.55524,0.5347,0.50445,0.4605,0.39678,0.30221",\
 "0.6367,0.629,0.6205,0.59676,0.57622,0.54596,0.50202,0.4383,0.34372",\
 "0.69916,0.69147,0.68296,0.65922,0.63868,0.60843,0.56448,0.50076,0.40619",\
 "0.78716,0.77947,0.77096,0.74722,0.72668,0.69643,0.65248,0.58876,0.49419",\
 "0.90432,0.89663,0.88812,0.86439,0.84385,0.81359,0.76964,0.70592,0.61135");
        }
        fall_constraint(template_1) {
 values("0.5343,0.5265,0.51788,0.49381,0.47319,0.44332,0.40201,0.3459,0.26959",\
 "0.54336,0.53556,0.52694,0.50287,0.48225,0.45238,0.41107,0.35496,0.27865",\
 "0.55349,0.54569,0.53706,0.513,0.49238,0.46251,0.4212,0.36509,0.28878",\
 "0.58181,0.57401,0.56538,0.54132,0.52069,0.49082,0.44951,0.3934,0.3171",\
 "0.60894,0.60114,0.59251,0.56845,0.54783,0.51796,0.47664,0.42053,0.34423",\
 "0.65045,0.64266,0.63403,0.60997,0.58934,0.55947,0.51816,0.46205,0.38575",\
 "0.71291,0.70512,0.69649,0.67243,0.6518,0.62193,0.58062,0.52451,0.44821",\
 "0.80092,0.79312,0.78449,0.76043,0.73981,0.70994,0.66862,0.61251,0.53621",\
 "0.91808,0.91028,0.90166,0.87759,0.85697,0.8271,0.78579,0.72968,0.65337");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.24110,-0.22835,-0.21425,-0.17490,-0.14089,-0.09076,-0.01805,0.08718,0.24252",\
 "-0.25339,-0.24064,-0.22654,-0.18720,-0.15318,-0.10306,-0.03033,0.07488,0.23023",\
 "-0.26714,-0.25438,-0.24028,-0.20094,-0.16694,-0.11680,-0.04408,0.06114,0.21648",\
 "-0.30558,-0.29281,-0.27871,-0.23937,-0.20537,-0.15524,-0.08252,0.02269,0.17805",\
 "-0.34239,-0.32964,-0.31554,-0.27619,-0.24218,-0.19206,-0.11932,-0.01411,0.14124",\
 "-0.39875,-0.38599,-0.37188,-0.33254,-0.29853,-0.24840,-0.17568,-0.07047,0.08489",\
 "-0.48351,-0.47076,-0.45664,-0.41730,-0.38329,-0.33318,-0.26045,-0.15524,0.00012",\
 "-0.60294,-0.59019,-0.57608,-0.53673,-0.50272,-0.45261,-0.37987,-0.27466,-0.11931",\
 "-0.76194,-0.74919,-0.73509,-0.69575,-0.66173,-0.61161,-0.53889,-0.43366,-0.27832");
        }
        fall_constraint(template_1) {
 values("-0.19851,-0.18989,-0.18036,-0.15377,-0.13099,-0.098,-0.05239,0.00949,0.09248",\
 "-0.20671,-0.19809,-0.18855,-0.16196,-0.13919,-0.1062,-0.06059,0.00129,0.08428",\
 "-0.21587,-0.20725,-0.19772,-0.17113,-0.14835,-0.11536,-0.06975,-0.00787,0.07512",\
 "-0.24149,-0.23287,-0.22334,-0.19675,-0.17397,-0.14098,-0.09537,-0.03349,0.0495",\
 "-0.26604,-0.25742,-0.24788,-0.22129,-0.19852,-0.16553,-0.11992,-0.05804,0.02495",\
 "-0.3036,-0.29498,-0.28545,-0.25886,-0.23608,-0.20309,-0.15748,-0.0956,-0.01261",\
 "-0.36011,-0.35149,-0.34196,-0.31537,-0.29259,-0.2596,-0.214,-0.15211,-0.06912",\
 "-0.43973,-0.43111,-0.42158,-0.39499,-0.37221,-0.33922,-0.29362,-0.23173,-0.14874",\
 "-0.54574,-0.53712,-0.52759,-0.501,-0.47822,-0.44523,-0.39962,-0.33774,-0.25475");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0237;
      rise_capacitance : 0.023714;
      rise_capacitance_range (0.023714, 0.023714);
      fall_capacitance : 0.022911;
      fall_capacitance_range (0.022911, 0.022911);
      max_transition : 2.50663;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.40066,0.40171,0.40297,0.40791,0.41066,0.41355,0.41999,0.4344,0.46113");
        }
        fall_constraint(template_2) {
 values("0.32898,0.32964,0.33027,0.33049,0.33289,0.33802,0.34343,0.34515,0.3391");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("4.05413");
        }
        fall_constraint(scalar) {
          values("4.05413");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.85565,0.86428,0.87391,0.90085,0.92666,0.96615,1.02557,1.10928,1.22071");
        }
        cell_fall(template_3) {
 values("0.83899,0.84742,0.85674,0.88133,0.90697,0.94758,1.00648,1.08385,1.1789");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.04228,1.05091,1.06056,1.08752,1.11336,1.1529,1.21238,1.29618,1.40775");
        }
        cell_fall(template_3) {
 values("1.05119,1.05962,1.06895,1.09355,1.11922,1.15987,1.21884,1.2963,1.39148");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0778;
      rise_capacitance : 0.077842;
      rise_capacitance_range (0.077842, 0.077842);
      fall_capacitance : 0.077842;
      fall_capacitance_range (0.077842, 0.077842);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.73332,2.03104,2.37539",\
 "1.77856,2.07628,2.42063",\
 "1.8044,2.10212,2.44647",\
 "1.84394,2.14166,2.48601",\
 "1.90343,2.20115,2.5455",\
 "1.98724,2.28496,2.62931",\
 "2.09882,2.39654,2.7409");
        }
        rise_transition(template_5) {
 values("0.32173,0.44457,0.73933,1.23117");
        }
        cell_fall(template_4) {
 values("1.5858,1.82391,2.09682",\
 "1.63104,1.86916,2.14206",\
 "1.65688,1.895,2.1679",\
 "1.69642,1.93454,2.20744",\
 "1.75591,1.99402,2.26693",\
 "1.83972,2.07783,2.35074",\
 "1.95131,2.18942,2.46232");
        }
        fall_transition(template_6) {
 values("0.24619,0.56784,0.94707");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("1.89012,2.18785,2.53219",\
 "1.93536,2.23309,2.57743",\
 "1.9612,2.25893,2.60327",\
 "2.00074,2.29847,2.64281",\
 "2.06023,2.35796,2.7023",\
 "2.14404,2.44177,2.78611",\
 "2.25563,2.55335,2.8977");
        }
        rise_transition(template_5) {
 values("0.32173,0.44458,0.73934,1.23119");
        }
        cell_fall(template_4) {
 values("1.71014,1.94838,2.2212",\
 "1.75538,1.99362,2.26644",\
 "1.78122,2.01946,2.29228",\
 "1.82076,2.059,2.33182",\
 "1.88025,2.11848,2.39131",\
 "1.96406,2.2023,2.47512",\
 "2.07564,2.31388,2.5867");
        }
        fall_transition(template_6) {
 values("0.24638,0.56804,0.9474");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0920;
      rise_capacitance : 0.091987;
      rise_capacitance_range (0.091987, 0.091987);
      fall_capacitance : 0.091928;
      fall_capacitance_range (0.091928, 0.091928);
      max_transition : 2.46891;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("0.44844,0.44065,0.43228,0.41367,0.39559,0.36736,0.32596,0.26671,0.18536",\
 "0.4575,0.44971,0.44134,0.42273,0.40465,0.37642,0.33502,0.27577,0.19442",\
 "0.46763,0.45984,0.45147,0.43286,0.41478,0.38655,0.34515,0.28589,0.20455",\
 "0.49595,0.48816,0.47979,0.46118,0.44309,0.41486,0.37346,0.31421,0.23287",\
 "0.52308,0.51529,0.50692,0.48831,0.47022,0.44199,0.40059,0.34134,0.26",\
 "0.5646,0.5568,0.54844,0.52983,0.51174,0.48351,0.44211,0.38286,0.30151",\
 "0.62706,0.61927,0.6109,0.59229,0.5742,0.54597,0.50457,0.44532,0.36397",\
 "0.71506,0.70727,0.6989,0.68029,0.6622,0.63397,0.59258,0.53332,0.45198",\
 "0.83222,0.82443,0.81606,0.79745,0.77937,0.75114,0.70974,0.65049,0.56914");
        }
        fall_constraint(template_7) {
 values("0.57726,0.56947,0.56111,0.5426,0.52483,0.49748,0.45854,0.40709,0.34276",\
 "0.58632,0.57853,0.57017,0.55167,0.53389,0.50654,0.4676,0.41615,0.35182",\
 "0.59645,0.58866,0.5803,0.56179,0.54402,0.51667,0.47773,0.42628,0.36194",\
 "0.62476,0.61698,0.60861,0.59011,0.57234,0.54499,0.50604,0.4546,0.39026",\
 "0.65189,0.64411,0.63574,0.61724,0.59947,0.57212,0.53317,0.48173,0.41739",\
 "0.69341,0.68563,0.67726,0.65876,0.64098,0.61364,0.57469,0.52325,0.45891",\
 "0.75587,0.74809,0.73972,0.72122,0.70345,0.6761,0.63715,0.58571,0.52137",\
 "0.84387,0.83609,0.82772,0.80922,0.79145,0.7641,0.72515,0.67371,0.60937",\
 "0.96104,0.95325,0.94489,0.92638,0.90861,0.88126,0.84232,0.79087,0.72654");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("0.70157,0.71023,0.71953,0.74026,0.76046,0.79207,0.83855,0.90529,0.99735",\
 "0.69338,0.70204,0.71134,0.73206,0.75227,0.78387,0.83036,0.8971,0.98915",\
 "0.68421,0.69287,0.70217,0.7229,0.7431,0.77471,0.82119,0.88793,0.97999",\
 "0.6586,0.66725,0.67655,0.69728,0.71749,0.74909,0.79558,0.86231,0.95437",\
 "0.63405,0.64271,0.65201,0.67274,0.69294,0.72455,0.77103,0.83777,0.92983",\
 "0.59649,0.60515,0.61445,0.63518,0.65538,0.68699,0.73347,0.80021,0.89227",\
 "0.53998,0.54864,0.55794,0.57867,0.59887,0.63048,0.67696,0.7437,0.83576",\
 "0.46037,0.46903,0.47833,0.49905,0.51926,0.55087,0.59735,0.66409,0.75614",\
 "0.35437,0.36303,0.37233,0.39306,0.41326,0.44487,0.49135,0.55809,0.65015");
        }
        fall_constraint(template_7) {
 values("0.72827,0.73684,0.74605,0.76638,0.78588,0.81585,0.85885,0.91582,0.98715",\
 "0.72007,0.72865,0.73786,0.75818,0.77768,0.80766,0.85065,0.90762,0.97896",\
 "0.71091,0.71949,0.72869,0.74902,0.76852,0.7985,0.84149,0.89846,0.96979",\
 "0.68529,0.69387,0.70308,0.7234,0.7429,0.77288,0.81587,0.87284,0.94417",\
 "0.66075,0.66932,0.67853,0.69885,0.71835,0.74833,0.79132,0.8483,0.91963",\
 "0.62319,0.63176,0.64097,0.66129,0.68079,0.71077,0.75376,0.81074,0.88207",\
 "0.56668,0.57525,0.58446,0.60479,0.62428,0.65426,0.69725,0.75423,0.82556",\
 "0.48707,0.49564,0.50485,0.52517,0.54467,0.57465,0.61764,0.67462,0.74595",\
 "0.38107,0.38964,0.39885,0.41918,0.43867,0.46865,0.51164,0.56862,0.63995");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.1135;
      rise_capacitance : 0.113525;
      rise_capacitance_range (0.113525, 0.113525);
      fall_capacitance : 0.113505;
      fall_capacitance_range (0.113505, 0.113505);
      max_transition : 2.45982;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0049;
      rise_capacitance : 0.004943;
      rise_capacitance_range (0.004943, 0.004943);
      fall_capacitance : 0.004885;
      fall_capacitance_range (0.004885, 0.004885);
      max_transition : 2.50729;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_13) {
 values("0.50168,0.49392,0.48534,0.46141,0.44057,0.40974,0.36496,0.30134,0.21313",\
 "0.51074,0.50298,0.4944,0.47047,0.44963,0.4188,0.37402,0.3104,0.22219",\
 "0.52087,0.51311,0.50453,0.4806,0.45976,0.42893,0.38415,0.32053,0.23232",\
 "0.54918,0.54143,0.53284,0.50891,0.48807,0.45725,0.41246,0.34884,0.26063",\
 "0.57631,0.56855,0.55997,0.53604,0.5152,0.48438,0.43959,0.37597,0.28776",\
 "0.61782,0.61007,0.60149,0.57756,0.55672,0.52589,0.4811,0.41749,0.32928",\
 "0.68028,0.67253,0.66394,0.64001,0.61917,0.58835,0.54356,0.47994,0.39173",\
 "0.76828,0.76052,0.75194,0.72801,0.70717,0.67634,0.63156,0.56794,0.47973",\
 "0.88543,0.87767,0.86909,0.84516,0.82432,0.7935,0.74871,0.68509,0.59688");
        }
        fall_constraint(template_13) {
 values("0.4953,0.48748,0.47883,0.45471,0.43393,0.40348,0.36118,0.30501,0.23462",\
 "0.50436,0.49654,0.48789,0.46377,0.44299,0.41254,0.37024,0.31407,0.24368",\
 "0.51448,0.50667,0.49802,0.4739,0.45311,0.42267,0.38036,0.3242,0.25381",\
 "0.5428,0.53498,0.52633,0.50222,0.48143,0.45099,0.40868,0.35251,0.28212",\
 "0.56993,0.56211,0.55346,0.52934,0.50856,0.47812,0.43581,0.37964,0.30925",\
 "0.61144,0.60363,0.59498,0.57086,0.55007,0.51963,0.47732,0.42116,0.35077",\
 "0.6739,0.66608,0.65744,0.63332,0.61253,0.58209,0.53978,0.48361,0.41322",\
 "0.7619,0.75408,0.74543,0.72131,0.70053,0.67008,0.62777,0.57161,0.50122",\
 "0.87905,0.87123,0.86258,0.83846,0.81768,0.78724,0.74493,0.68876,0.61837");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_13) {
 values("-0.32661,-0.31804,-0.30855,-0.2821,-0.25907,-0.225,-0.1755,-0.10518,-0.00769",\
 "-0.33481,-0.32623,-0.31675,-0.2903,-0.26726,-0.23319,-0.18369,-0.11338,-0.01588",\
 "-0.34397,-0.3354,-0.32591,-0.29946,-0.27643,-0.24236,-0.19286,-0.12254,-0.02505",\
 "-0.36959,-0.36101,-0.35153,-0.32508,-0.30205,-0.26798,-0.21848,-0.14816,-0.05067",\
 "-0.39413,-0.38556,-0.37608,-0.34963,-0.32659,-0.29252,-0.24302,-0.17271,-0.07521",\
 "-0.43169,-0.42312,-0.41364,-0.38719,-0.36415,-0.33008,-0.28058,-0.21027,-0.11277",\
 "-0.4882,-0.47963,-0.47015,-0.4437,-0.42066,-0.38659,-0.33709,-0.26677,-0.16928",\
 "-0.56782,-0.55924,-0.54976,-0.52331,-0.50027,-0.4662,-0.4167,-0.34639,-0.24889",\
 "-0.67381,-0.66524,-0.65576,-0.62931,-0.60627,-0.5722,-0.5227,-0.45239,-0.35489");
        }
        fall_constraint(template_13) {
 values("-0.30002,-0.29138,-0.28182,-0.25516,-0.23219,-0.19854,-0.15178,-0.0897,-0.0119",\
 "-0.30822,-0.29958,-0.29002,-0.26336,-0.24039,-0.20674,-0.15998,-0.0979,-0.0201",\
 "-0.31738,-0.30874,-0.29918,-0.27252,-0.24955,-0.2159,-0.16914,-0.10706,-0.02926",\
 "-0.343,-0.33436,-0.3248,-0.29814,-0.27517,-0.24152,-0.19476,-0.13268,-0.05488",\
 "-0.36754,-0.3589,-0.34934,-0.32269,-0.29971,-0.26606,-0.2193,-0.15722,-0.07942",\
 "-0.4051,-0.39646,-0.3869,-0.36025,-0.33727,-0.30363,-0.25686,-0.19478,-0.11698",\
 "-0.46161,-0.45297,-0.44341,-0.41675,-0.39378,-0.36013,-0.31337,-0.25129,-0.17349",\
 "-0.54123,-0.53259,-0.52303,-0.49637,-0.4734,-0.43975,-0.39299,-0.33091,-0.25311",\
 "-0.64722,-0.63858,-0.62902,-0.60237,-0.57939,-0.54574,-0.49898,-0.4369,-0.3591");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0030;
      rise_capacitance : 0.003001;
      rise_capacitance_range (0.003001, 0.003001);
      fall_capacitance : 0.003001;
      fall_capacitance_range (0.003001, 0.003001);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_16) {
 values("1.49767,1.56161,1.99993,2.33619",\
 "1.54292,1.60686,2.04517,2.38144",\
 "1.56875,1.6327,2.07101,2.40727",\
 "1.6083,1.67224,2.11055,2.44682",\
 "1.66778,1.73172,2.17004,2.5063",\
 "1.75159,1.81553,2.25385,2.59011",\
 "1.86318,1.92712,2.36543,2.7017");
        }
        rise_transition(template_17) {
 values("0.03454,0.10383,0.16533,0.26875,0.73172,1.21494");
        }
        cell_fall(template_16) {
 values("1.45256,1.50745,1.8581,2.12552",\
 "1.4978,1.5527,1.90334,2.17077",\
 "1.52364,1.57854,1.92918,2.19661",\
 "1.56318,1.61808,1.96872,2.23615",\
 "1.62267,1.67756,2.02821,2.29563",\
 "1.70648,1.76138,2.11202,2.37944",\
 "1.81806,1.87296,2.2236,2.49103");
        }
        fall_transition(template_18) {
 values("0.02847,0.08165,0.1278,0.20572,0.33744,0.55785,0.92352");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("1.49806,1.56201,2.00032,2.33659",\
 "1.54331,1.60725,2.04556,2.38183",\
 "1.56914,1.63309,2.0714,2.40767",\
 "1.60868,1.67263,2.11094,2.44721",\
 "1.66817,1.73212,2.17043,2.50669",\
 "1.75198,1.81593,2.25424,2.59051",\
 "1.86357,1.92751,2.36582,2.70209");
        }
        rise_transition(template_17) {
 values("0.03457,0.10384,0.16535,0.26876,0.73173,1.21496");
        }
        cell_fall(template_16) {
 values("1.45329,1.50818,1.85883,2.12625",\
 "1.49853,1.55343,1.90407,2.17149",\
 "1.52437,1.57926,1.92991,2.19733",\
 "1.56391,1.61881,1.96945,2.23687",\
 "1.6234,1.67829,2.02894,2.29636",\
 "1.70721,1.7621,2.11275,2.38017",\
 "1.81879,1.87369,2.22433,2.49176");
        }
        fall_transition(template_18) {
 values("0.02848,0.08165,0.1278,0.20572,0.33744,0.55785,0.92352");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
