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
    index_1("0,0.0186,0.039167,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
    index_2("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50709");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039167,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039167,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
    index_2("0.0549406,0.1872,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0549406,0.1872,0.312,0.5184,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
    index_2("0.0549406,0.1872,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0549406,0.1872,0.312,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039167,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
    index_2("0,0.0186,0.038703,0.0966,0.174,0.3294,0.6408,1.263,2.476967");
  }
  
  
  
  
  
  lu_table_template(template_14) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039167,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507301");
  }
  
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.506679");
    index_2("0.004573,0.0234,0.18,0.3");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.004573,0.0234,0.039,0.108,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.004573,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
    area : 1759895.330;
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
      capacitance : 0.0042;
      rise_capacitance : 0.004178;
      rise_capacitance_range (0.004178, 0.004178);
      fall_capacitance : 0.004208;
      fall_capacitance_range (0.004208, 0.004208);
      max_transition : 2.50709;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.5558,0.54755,0.53843,0.513,0.48984,0.4561,0.40884,0.34665,0.27567",\
 "0.56411,0.55586,0.54674,0.52131,0.49814,0.46441,0.41714,0.35495,0.28398",\
 "0.57338,0.56513,0.55601,0.53058,0.50741,0.47368,0.42641,0.36422,0.29325",\
 "0.59944,0.59119,0.58207,0.55664,0.53347,0.49974,0.45247,0.39028,0.31931",\
 "0.62519,0.61694,0.60782,0.58239,0.55923,0.52549,0.47823,0.41604,0.34506",\
 "0.66147,0.65322,0.6441,0.61867,0.59551,0.56177,0.51451,0.45232,0.38134",\
 "0.71683,0.70858,0.69945,0.67403,0.65086,0.61713,0.56986,0.50767,0.43669",\
 "0.79376,0.78551,0.77639,0.75096,0.7278,0.69406,0.6468,0.58461,0.51363",\
 "0.89661,0.88836,0.87924,0.85381,0.83065,0.79691,0.74965,0.68746,0.61648");
        }
        fall_constraint(template_1) {
 values("0.5586,0.54924,0.53888,0.50999,0.48024,0.43341,0.36371,0.26849,0.13911",\
 "0.56691,0.55754,0.54718,0.5183,0.48855,0.44171,0.37201,0.27679,0.14742",\
 "0.57618,0.56681,0.55645,0.52757,0.49782,0.45098,0.38128,0.28606,0.15669",\
 "0.60224,0.59287,0.58251,0.55363,0.52388,0.47704,0.40734,0.31212,0.18275",\
 "0.62799,0.61863,0.60827,0.57938,0.54963,0.5028,0.4331,0.33788,0.2085",\
 "0.66427,0.65491,0.64454,0.61566,0.58591,0.53907,0.46938,0.37416,0.24478",\
 "0.71963,0.71026,0.6999,0.67102,0.64126,0.59443,0.52473,0.42951,0.30014",\
 "0.79656,0.7872,0.77683,0.74795,0.7182,0.67137,0.60167,0.50645,0.37707",\
 "0.89941,0.89005,0.87969,0.8508,0.82105,0.77422,0.70452,0.6093,0.47992");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.07835,-0.06923,-0.05915,-0.03105,-0.00544,0.03184,0.08409,0.15282,0.23127",\
 "-0.08587,-0.07675,-0.06666,-0.03856,-0.01296,0.02433,0.07657,0.14531,0.22376",\
 "-0.09425,-0.08514,-0.07505,-0.04695,-0.02134,0.01594,0.06818,0.13692,0.21537",\
 "-0.11783,-0.10871,-0.09863,-0.07053,-0.04492,-0.00764,0.04461,0.11334,0.19179",\
 "-0.14113,-0.13202,-0.12193,-0.09383,-0.06822,-0.03094,0.0213,0.09004,0.16849",\
 "-0.17396,-0.16484,-0.15475,-0.12665,-0.10105,-0.06376,-0.01152,0.05722,0.13567",\
 "-0.22404,-0.21492,-0.20484,-0.17673,-0.15113,-0.11384,-0.0616,0.00714,0.08559",\
 "-0.29365,-0.28453,-0.27444,-0.24634,-0.22074,-0.18345,-0.13121,-0.06247,0.01598",\
 "-0.3867,-0.37759,-0.3675,-0.3394,-0.31379,-0.27651,-0.22427,-0.15553,-0.07708");
        }
        fall_constraint(template_1) {
 values("-0.07718,-0.06683,-0.05538,-0.02346,0.00943,0.06119,0.13823,0.24347,0.38647",\
 "-0.0847,-0.07435,-0.0629,-0.03097,0.00191,0.05368,0.13071,0.23596,0.37895",\
 "-0.09309,-0.08273,-0.07128,-0.03936,-0.00647,0.04529,0.12233,0.22757,0.37056",\
 "-0.11666,-0.10631,-0.09486,-0.06294,-0.03005,0.02171,0.09875,0.20399,0.34699",\
 "-0.13997,-0.12961,-0.11816,-0.08624,-0.05335,-0.00159,0.07545,0.18069,0.32368",\
 "-0.17279,-0.16244,-0.15098,-0.11906,-0.08618,-0.03441,0.04262,0.14787,0.29086",\
 "-0.22287,-0.21252,-0.20107,-0.16914,-0.13626,-0.0845,-0.00746,0.09778,0.24078",\
 "-0.29248,-0.28213,-0.27068,-0.23875,-0.20587,-0.1541,-0.07707,0.02818,0.17117",\
 "-0.38554,-0.37518,-0.36373,-0.33181,-0.29892,-0.24716,-0.17012,-0.06488,0.07812");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0234;
      rise_capacitance : 0.023378;
      rise_capacitance_range (0.023378, 0.023378);
      fall_capacitance : 0.022575;
      fall_capacitance_range (0.022575, 0.022575);
      max_transition : 2.50668;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.37574,0.37671,0.37788,0.38138,0.38476,0.38732,0.39307,0.40788,0.43345");
        }
        fall_constraint(template_2) {
 values("0.36179,0.36239,0.36295,0.3643,0.36573,0.37017,0.3749,0.37395,0.3663");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.63362");
        }
        fall_constraint(scalar) {
          values("3.63362");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.52794,0.53585,0.54467,0.56949,0.59402,0.62857,0.68128,0.75455,0.8525");
        }
        cell_fall(template_3) {
 values("0.54126,0.54899,0.55752,0.58126,0.60481,0.64031,0.69251,0.75791,0.83925");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.10123,1.10914,1.11796,1.14277,1.16729,1.20182,1.25451,1.32774,1.42563");
        }
        cell_fall(template_3) {
 values("1.10002,1.10775,1.11627,1.14,1.16354,1.19902,1.2512,1.31655,1.39782");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0549;
      rise_capacitance : 0.054941;
      rise_capacitance_range (0.054941, 0.054941);
      fall_capacitance : 0.054941;
      fall_capacitance_range (0.054941, 0.054941);
      max_transition : 2.50740;
      max_capacitance : 2.40000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.69362,1.75846,1.90213,2.28477,2.67934",\
 "1.73518,1.80002,1.94369,2.32633,2.7209",\
 "1.75971,1.82455,1.96822,2.35086,2.74542",\
 "1.79426,1.8591,2.00277,2.38541,2.77997",\
 "1.84698,1.91182,2.05549,2.43813,2.83269",\
 "1.92025,1.98509,2.12876,2.5114,2.90596",\
 "2.0182,2.08304,2.22671,2.60935,3.00392");
        }
        rise_transition(template_5) {
 values("0.05203,0.14279,0.23823,0.40152,0.67994,1.14471,1.91921");
        }
        cell_fall(template_6) {
 values("1.48771,1.54372,1.8012,2.0165,2.37389",\
 "1.52927,1.58528,1.84275,2.05806,2.41545",\
 "1.5538,1.6098,1.86728,2.08258,2.43998",\
 "1.58835,1.64435,1.90183,2.11713,2.47453",\
 "1.64107,1.69707,1.95455,2.16985,2.52725",\
 "1.71434,1.77034,2.02782,2.24312,2.60052",\
 "1.81229,1.8683,2.12578,2.34108,2.69847");
        }
        fall_transition(template_5) {
 values("0.04152,0.12712,0.21635,0.36868,0.62469,1.05166,1.76366");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("1.8404,1.90526,2.04896,2.43165,2.82617",\
 "1.88196,1.94682,2.09052,2.47321,2.86773",\
 "1.90649,1.97135,2.11505,2.49774,2.89226",\
 "1.94104,2.0059,2.1496,2.53229,2.92681",\
 "1.99376,2.05862,2.20232,2.58501,2.97953",\
 "2.06703,2.13189,2.27559,2.65828,3.0528",\
 "2.16498,2.22984,2.37354,2.75623,3.15075");
        }
        rise_transition(template_5) {
 values("0.05207,0.1428,0.23823,0.40153,0.67994,1.14479,1.91921");
        }
        cell_fall(template_6) {
 values("1.60519,1.66131,1.91897,2.13429,2.49172",\
 "1.64675,1.70286,1.96052,2.17585,2.53328",\
 "1.67128,1.72739,1.98505,2.20038,2.55781",\
 "1.70583,1.76194,2.0196,2.23493,2.59236",\
 "1.75855,1.81466,2.07232,2.28765,2.64508",\
 "1.83182,1.88793,2.14559,2.36092,2.71835",\
 "1.92977,1.98589,2.24355,2.45887,2.81631");
        }
        fall_transition(template_7) {
 values("0.04166,0.12717,0.21636,0.36869,1.05166,1.76368");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0677;
      rise_capacitance : 0.067700;
      rise_capacitance_range (0.067700, 0.067700);
      fall_capacitance : 0.067612;
      fall_capacitance_range (0.067612, 0.067612);
      max_transition : 2.47697;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("0.39252,0.38372,0.37421,0.35146,0.32901,0.29326,0.23939,0.16317,0.05738",\
 "0.40083,0.39203,0.38252,0.35976,0.33731,0.30157,0.2477,0.17147,0.06568",\
 "0.4101,0.4013,0.39179,0.36903,0.34658,0.31084,0.25697,0.18074,0.07495",\
 "0.43616,0.42736,0.41785,0.39509,0.37264,0.3369,0.28303,0.2068,0.10101",\
 "0.46191,0.45311,0.4436,0.42085,0.3984,0.36265,0.30878,0.23256,0.12677",\
 "0.49819,0.48939,0.47988,0.45712,0.43468,0.39893,0.34506,0.26883,0.16305",\
 "0.55355,0.54475,0.53524,0.51248,0.49003,0.45429,0.40041,0.32419,0.2184",\
 "0.63048,0.62168,0.61217,0.58941,0.56697,0.53122,0.47735,0.40112,0.29534",\
 "0.73333,0.72453,0.71502,0.69226,0.66982,0.63407,0.5802,0.50398,0.39819");
        }
        fall_constraint(template_8) {
 values("0.51342,0.50482,0.49552,0.47292,0.45028,0.41482,0.36311,0.29446,0.20843",\
 "0.52173,0.51313,0.50383,0.48123,0.45859,0.42313,0.37142,0.30277,0.21674",\
 "0.531,0.5224,0.5131,0.4905,0.46785,0.4324,0.38069,0.31204,0.22601",\
 "0.55706,0.54846,0.53916,0.51656,0.49391,0.45846,0.40675,0.3381,0.25207",\
 "0.58282,0.57421,0.56492,0.54231,0.51967,0.48421,0.4325,0.36385,0.27782",\
 "0.61909,0.61049,0.60119,0.57859,0.55595,0.52049,0.46878,0.40013,0.3141",\
 "0.67445,0.66585,0.65655,0.63394,0.6113,0.57585,0.52413,0.45549,0.36946",\
 "0.75138,0.74278,0.73348,0.71088,0.68824,0.65278,0.60107,0.53242,0.44639",\
 "0.85423,0.84563,0.83633,0.81373,0.79109,0.75563,0.70392,0.63527,0.54924");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("0.77345,0.7832,0.79374,0.81899,0.84394,0.88373,0.94396,1.02938,1.15053",\
 "0.76594,0.77569,0.78623,0.81147,0.83642,0.87622,0.93645,1.02187,1.14302",\
 "0.75755,0.7673,0.77784,0.80309,0.82804,0.86783,0.92806,1.01348,1.13463",\
 "0.73398,0.74373,0.75427,0.77951,0.80446,0.84425,0.90448,0.9899,1.11105",\
 "0.71067,0.72043,0.73096,0.75621,0.78116,0.82095,0.88118,0.9666,1.08775",\
 "0.67785,0.6876,0.69814,0.72339,0.74834,0.78813,0.84836,0.93378,1.05493",\
 "0.62777,0.63752,0.64806,0.67331,0.69826,0.73805,0.79828,0.8837,1.00485",\
 "0.55817,0.56792,0.57846,0.6037,0.62865,0.66845,0.72868,0.8141,0.93525",\
 "0.46512,0.47487,0.48541,0.51065,0.53561,0.5754,0.63563,0.72105,0.8422");
        }
        fall_constraint(template_8) {
 values("0.85739,0.86685,0.87708,0.90188,0.92661,0.96528,1.02149,1.09571,1.1907",\
 "0.84987,0.85934,0.86956,0.89437,0.9191,0.95777,1.01397,1.08819,1.18318",\
 "0.84148,0.85095,0.86118,0.88598,0.91071,0.94938,1.00559,1.07981,1.1748",\
 "0.81791,0.82737,0.8376,0.86241,0.88714,0.9258,0.98201,1.05623,1.15122",\
 "0.79461,0.80407,0.8143,0.83911,0.86384,0.9025,0.95871,1.03293,1.12792",\
 "0.76179,0.77125,0.78148,0.80628,0.83101,0.86968,0.92589,1.00011,1.0951",\
 "0.7117,0.72117,0.7314,0.7562,0.78093,0.8196,0.87581,0.95003,1.04502",\
 "0.6421,0.65157,0.66179,0.6866,0.71133,0.75,0.8062,0.88042,0.97542",\
 "0.54905,0.55852,0.56875,0.59355,0.61828,0.65695,0.71315,0.78737,0.88237");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.1867;
      rise_capacitance : 0.186743;
      rise_capacitance_range (0.186743, 0.186743);
      fall_capacitance : 0.186309;
      fall_capacitance_range (0.186309, 0.186309);
      max_transition : 2.38342;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0035;
      rise_capacitance : 0.003464;
      rise_capacitance_range (0.003464, 0.003464);
      fall_capacitance : 0.003405;
      fall_capacitance_range (0.003405, 0.003405);
      max_transition : 2.50730;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_14) {
 values("0.57308,0.56523,0.55654,0.5323,0.51107,0.48047,0.43798,0.37928,0.29856",\
 "0.58139,0.57354,0.56485,0.54061,0.51938,0.48878,0.44629,0.38758,0.30687",\
 "0.59066,0.58281,0.57412,0.54988,0.52865,0.49805,0.45556,0.39685,0.31614",\
 "0.61672,0.60887,0.60018,0.57594,0.55471,0.52411,0.48162,0.42291,0.3422",\
 "0.64247,0.63462,0.62593,0.60169,0.58046,0.54986,0.50737,0.44867,0.36795",\
 "0.67875,0.6709,0.66221,0.63797,0.61674,0.58614,0.54365,0.48494,0.40423",\
 "0.7341,0.72625,0.71757,0.69333,0.6721,0.64149,0.599,0.5403,0.45958",\
 "0.81104,0.80319,0.7945,0.77026,0.74903,0.71843,0.67594,0.61724,0.53652",\
 "0.91389,0.90604,0.89735,0.87311,0.85188,0.82128,0.77879,0.72009,0.63937");
        }
        fall_constraint(template_14) {
 values("0.55475,0.54698,0.53839,0.5144,0.49369,0.46434,0.42437,0.37357,0.31092",\
 "0.56306,0.55529,0.54669,0.52271,0.50199,0.47264,0.43268,0.38188,0.31923",\
 "0.57233,0.56456,0.55596,0.53198,0.51126,0.48191,0.44194,0.39115,0.3285",\
 "0.59839,0.59062,0.58202,0.55804,0.53732,0.50797,0.468,0.41721,0.35456",\
 "0.62414,0.61637,0.60778,0.58379,0.56308,0.53373,0.49376,0.44296,0.38031",\
 "0.66042,0.65265,0.64405,0.62007,0.59935,0.57001,0.53004,0.47924,0.41659",\
 "0.71578,0.70801,0.69941,0.67543,0.65471,0.62536,0.58539,0.5346,0.47195",\
 "0.79271,0.78494,0.77634,0.75236,0.73164,0.7023,0.66233,0.61153,0.54888",\
 "0.89556,0.88779,0.8792,0.85521,0.8345,0.80515,0.76518,0.71438,0.65173");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_14) {
 values("-0.41635,-0.40767,-0.39807,-0.37128,-0.34782,-0.31399,-0.26703,-0.20215,-0.11293",\
 "-0.42387,-0.41519,-0.40559,-0.3788,-0.35533,-0.32151,-0.27455,-0.20966,-0.12045",\
 "-0.43225,-0.42358,-0.41397,-0.38718,-0.36372,-0.32989,-0.28293,-0.21805,-0.12884",\
 "-0.45583,-0.44715,-0.43755,-0.41076,-0.3873,-0.35347,-0.30651,-0.24163,-0.15241",\
 "-0.47913,-0.47045,-0.46085,-0.43406,-0.4106,-0.37677,-0.32981,-0.26493,-0.17571",\
 "-0.51195,-0.50328,-0.49368,-0.46689,-0.44342,-0.4096,-0.36263,-0.29775,-0.20854",\
 "-0.56204,-0.55336,-0.54376,-0.51697,-0.4935,-0.45968,-0.41272,-0.34783,-0.25862",\
 "-0.63165,-0.62297,-0.61337,-0.58658,-0.56311,-0.52929,-0.48233,-0.41744,-0.32823",\
 "-0.7247,-0.71602,-0.70642,-0.67963,-0.65617,-0.62234,-0.57538,-0.5105,-0.42128");
        }
        fall_constraint(template_14) {
 values("-0.37656,-0.36797,-0.35847,-0.33196,-0.30906,-0.27663,-0.23245,-0.17631,-0.10706",\
 "-0.38408,-0.37549,-0.36599,-0.33948,-0.31658,-0.28414,-0.23997,-0.18382,-0.11458",\
 "-0.39246,-0.38387,-0.37437,-0.34786,-0.32497,-0.29253,-0.24835,-0.19221,-0.12296",\
 "-0.41604,-0.40745,-0.39795,-0.37144,-0.34854,-0.31611,-0.27193,-0.21579,-0.14654",\
 "-0.43934,-0.43075,-0.42125,-0.39474,-0.37185,-0.33941,-0.29523,-0.23909,-0.16984",\
 "-0.47216,-0.46358,-0.45407,-0.42757,-0.40467,-0.37223,-0.32805,-0.27191,-0.20267",\
 "-0.52225,-0.51366,-0.50416,-0.47765,-0.45475,-0.42231,-0.37814,-0.322,-0.25275",\
 "-0.59186,-0.58327,-0.57377,-0.54726,-0.52436,-0.49192,-0.44775,-0.3916,-0.32236",\
 "-0.68491,-0.67632,-0.66682,-0.64031,-0.61742,-0.58498,-0.5408,-0.48466,-0.41541");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0046;
      rise_capacitance : 0.004573;
      rise_capacitance_range (0.004573, 0.004573);
      fall_capacitance : 0.004573;
      fall_capacitance_range (0.004573, 0.004573);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_16) {
 values("1.39532,1.45339,1.8921,2.2284",\
 "1.43688,1.49494,1.93366,2.26996",\
 "1.4614,1.51947,1.95818,2.29449",\
 "1.49595,1.55402,1.99274,2.32904",\
 "1.54867,1.60674,2.04545,2.38176",\
 "1.62195,1.68001,2.11873,2.45503",\
 "1.7199,1.77797,2.21668,2.55298");
        }
        rise_transition(template_17) {
 values("0.03737,0.10332,0.1651,0.44213,0.7317,1.21502");
        }
        cell_fall(template_16) {
 values("1.36085,1.41052,1.76119,2.02874",\
 "1.40241,1.45208,1.80275,2.0703",\
 "1.42694,1.47661,1.82727,2.09482",\
 "1.46149,1.51116,1.86182,2.12937",\
 "1.51421,1.56388,1.91454,2.18209",\
 "1.58748,1.63715,1.98782,2.25536",\
 "1.68543,1.7351,2.08577,2.35332");
        }
        fall_transition(template_18) {
 values("0.03068,0.08105,0.12748,0.20553,0.33735,0.55807,0.92389");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("1.39576,1.45383,1.89255,2.22885",\
 "1.43732,1.49539,1.9341,2.27041",\
 "1.46185,1.51992,1.95863,2.29494",\
 "1.4964,1.55447,1.99318,2.32949",\
 "1.54912,1.60719,2.0459,2.38221",\
 "1.62239,1.68046,2.11917,2.45548",\
 "1.72034,1.77842,2.21713,2.55343");
        }
        rise_transition(template_17) {
 values("0.03746,0.10339,0.16518,0.44221,0.73177,1.2151");
        }
        cell_fall(template_16) {
 values("1.36164,1.41131,1.76197,2.02952",\
 "1.4032,1.45287,1.80353,2.07108",\
 "1.42772,1.4774,1.82806,2.09561",\
 "1.46227,1.51195,1.86261,2.13016",\
 "1.51499,1.56467,1.91533,2.18288",\
 "1.58827,1.63794,1.9886,2.25615",\
 "1.68622,1.73589,2.08655,2.3541");
        }
        fall_transition(template_18) {
 values("0.03068,0.08105,0.12748,0.20553,0.33735,0.55807,0.92389");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
