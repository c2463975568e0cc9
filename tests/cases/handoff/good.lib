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
    index_1("0,0.0186,0.039072,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
    index_2("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.50706");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039072,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039072,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
    index_2("0.0633075,0.18,0.3");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0633075,0.108,0.18,0.3");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0633075,0.18,0.3");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039072,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
    index_2("0,0.0186,0.038876,0.0966,0.174,0.3294,0.6408,1.263,2.488093");
  }
  
  
  
  
  
  lu_table_template(template_13) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039072,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
    index_2("0,0.0186,0.039175,0.0966,0.174,0.3294,0.6408,1.263,2.507226");
  }
  
  
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.500579");
    index_2("0.0034449,0.0234,0.18,0.3");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0034449,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0034449,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
    area : 1782583.986;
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
      capacitance : 0.0045;
      rise_capacitance : 0.004470;
      rise_capacitance_range (0.004470, 0.004470);
      fall_capacitance : 0.004411;
      fall_capacitance_range (0.004411, 0.004411);
      max_transition : 2.50706;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.63711,0.6294,0.62088,0.59714,0.57664,0.54628,0.50223,0.43806,0.34328",\
 "0.64515,0.63744,0.62892,0.60518,0.58469,0.55433,0.51027,0.44611,0.35132",\
 "0.65401,0.64631,0.63778,0.61405,0.59355,0.56319,0.51913,0.45497,0.36018",\
 "0.67814,0.67043,0.66191,0.63817,0.61768,0.58732,0.54326,0.4791,0.38431",\
 "0.7018,0.69409,0.68557,0.66183,0.64133,0.61097,0.56692,0.50275,0.40797",\
 "0.73748,0.72977,0.72125,0.69751,0.67702,0.64666,0.6026,0.53844,0.44365",\
 "0.78842,0.78071,0.77219,0.74845,0.72796,0.6976,0.65354,0.58938,0.49459",\
 "0.86118,0.85348,0.84495,0.82121,0.80072,0.77036,0.7263,0.66214,0.56735",\
 "0.95669,0.94898,0.94046,0.91672,0.89623,0.86587,0.82181,0.75765,0.66286");
        }
        fall_constraint(template_1) {
 values("0.66176,0.65396,0.64533,0.6213,0.60074,0.57089,0.52947,0.47343,0.39814",\
 "0.6698,0.662,0.65337,0.62934,0.60878,0.57894,0.53752,0.48148,0.40618",\
 "0.67866,0.67086,0.66224,0.6382,0.61764,0.5878,0.54638,0.49034,0.41505",\
 "0.70279,0.69499,0.68636,0.66233,0.64177,0.61193,0.57051,0.51447,0.43918",\
 "0.72645,0.71865,0.71002,0.68599,0.66543,0.63558,0.59416,0.53812,0.46283",\
 "0.76213,0.75433,0.7457,0.72167,0.70111,0.67127,0.62985,0.57381,0.49852",\
 "0.81307,0.80527,0.79664,0.77261,0.75205,0.72221,0.68079,0.62475,0.54945",\
 "0.88583,0.87803,0.8694,0.84537,0.82481,0.79497,0.75355,0.69751,0.62222",\
 "0.98134,0.97354,0.96491,0.94088,0.92032,0.89048,0.84906,0.79302,0.71773");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.2103,-0.20179,-0.19237,-0.16614,-0.14352,-0.11,-0.06142,0.00913,0.11276",\
 "-0.21758,-0.20907,-0.19965,-0.17342,-0.15079,-0.11727,-0.06869,0.00186,0.10549",\
 "-0.2256,-0.21708,-0.20767,-0.18143,-0.15881,-0.12529,-0.07671,-0.00616,0.09747",\
 "-0.24743,-0.23891,-0.2295,-0.20327,-0.18064,-0.14712,-0.09854,-0.02799,0.07564",\
 "-0.26883,-0.26032,-0.2509,-0.22467,-0.20204,-0.16852,-0.11995,-0.0494,0.05423",\
 "-0.30112,-0.2926,-0.28319,-0.25695,-0.23433,-0.20081,-0.15223,-0.08168,0.02195",\
 "-0.3472,-0.33869,-0.32927,-0.30304,-0.28042,-0.2469,-0.19832,-0.12777,-0.02414",\
 "-0.41304,-0.40452,-0.3951,-0.36887,-0.34625,-0.31273,-0.26415,-0.1936,-0.08997",\
 "-0.49945,-0.49093,-0.48152,-0.45529,-0.43266,-0.39914,-0.35056,-0.28001,-0.17638");
        }
        fall_constraint(template_1) {
 values("-0.25718,-0.24856,-0.23902,-0.21246,-0.18974,-0.15675,-0.11096,-0.049,0.03427",\
 "-0.26446,-0.25584,-0.2463,-0.21974,-0.19701,-0.16402,-0.11824,-0.05628,0.02699",\
 "-0.27248,-0.26385,-0.25432,-0.22776,-0.20503,-0.17204,-0.12625,-0.06429,0.01897",\
 "-0.29431,-0.28569,-0.27615,-0.24959,-0.22686,-0.19387,-0.14809,-0.08612,-0.00286",\
 "-0.31571,-0.30709,-0.29755,-0.27099,-0.24827,-0.21527,-0.16949,-0.10753,-0.02426",\
 "-0.348,-0.33937,-0.32984,-0.30328,-0.28055,-0.24756,-0.20177,-0.13981,-0.05655",\
 "-0.39408,-0.38546,-0.37593,-0.34936,-0.32664,-0.29365,-0.24786,-0.1859,-0.10263",\
 "-0.45992,-0.45129,-0.44176,-0.41519,-0.39247,-0.35948,-0.31369,-0.25173,-0.16846",\
 "-0.54633,-0.53771,-0.52817,-0.50161,-0.47888,-0.44589,-0.40011,-0.33815,-0.25488");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0359;
      rise_capacitance : 0.035942;
      rise_capacitance_range (0.035942, 0.035942);
      fall_capacitance : 0.035140;
      fall_capacitance_range (0.035140, 0.035140);
      max_transition : 2.50058;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.40711,0.40809,0.40922,0.41235,0.41481,0.41839,0.425,0.44025,0.46521");
        }
        fall_constraint(template_2) {
 values("0.31942,0.31994,0.32048,0.32185,0.32388,0.32707,0.32998,0.32771,0.31928");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.66284");
        }
        fall_constraint(scalar) {
          values("3.66284");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.59455,0.60221,0.61065,0.63363,0.65616,0.69015,0.73866,0.80795,0.89892");
        }
        cell_fall(template_3) {
 values("0.6017,0.60913,0.61727,0.63937,0.66168,0.69548,0.74214,0.80268,0.87695");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.13745,1.14511,1.15355,1.17653,1.19907,1.23306,1.28159,1.35091,1.44192");
        }
        cell_fall(template_3) {
 values("1.13343,1.14086,1.149,1.17111,1.19342,1.22722,1.27389,1.33444,1.40874");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0633;
      rise_capacitance : 0.063308;
      rise_capacitance_range (0.063308, 0.063308);
      fall_capacitance : 0.063308;
      fall_capacitance_range (0.063308, 0.063308);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.78836,2.12543,2.46854",\
 "1.82744,2.16451,2.50762",\
 "1.84997,2.18704,2.53014",\
 "1.88396,2.22102,2.56413",\
 "1.93247,2.26954,2.61264",\
 "2.00177,2.33883,2.68194",\
 "2.09273,2.42979,2.7729");
        }
        rise_transition(template_5) {
 values("0.26373,0.44624,0.74119,1.23313");
        }
        cell_fall(template_4) {
 values("1.63491,1.90363,2.17517",\
 "1.67399,1.94271,2.21425",\
 "1.69651,1.96523,2.23678",\
 "1.7305,1.99922,2.27076",\
 "1.77901,2.04773,2.31928",\
 "1.84831,2.11703,2.38857",\
 "1.93927,2.20799,2.47954");
        }
        fall_transition(template_6) {
 values("0.20262,0.57077,0.95004");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("1.9308,2.26787,2.61097",\
 "1.96988,2.30695,2.65005",\
 "1.99241,2.32948,2.67258",\
 "2.02639,2.36346,2.70656",\
 "2.07491,2.41198,2.75508",\
 "2.1442,2.48127,2.82437",\
 "2.23516,2.57224,2.91534");
        }
        rise_transition(template_5) {
 values("0.26374,0.44625,0.74119,1.23314");
        }
        cell_fall(template_4) {
 values("1.75786,2.02673,2.29819",\
 "1.79694,2.06581,2.33727",\
 "1.81947,2.08834,2.3598",\
 "1.85345,2.12233,2.39378",\
 "1.90197,2.17084,2.4423",\
 "1.97126,2.24014,2.51159",\
 "2.06222,2.3311,2.60255");
        }
        fall_transition(template_6) {
 values("0.20273,0.57089,0.95032");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0634;
      rise_capacitance : 0.063349;
      rise_capacitance_range (0.063349, 0.063349);
      fall_capacitance : 0.063358;
      fall_capacitance_range (0.063358, 0.063358);
      max_transition : 2.48809;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("0.52451,0.51671,0.50822,0.48689,0.46735,0.43796,0.39565,0.33556,0.25242",\
 "0.53255,0.52476,0.51626,0.49493,0.4754,0.44601,0.40369,0.34361,0.26046",\
 "0.54141,0.53362,0.52512,0.50379,0.48426,0.45487,0.41255,0.35247,0.26932",\
 "0.56554,0.55775,0.54925,0.52792,0.50839,0.479,0.43668,0.3766,0.29345",\
 "0.5892,0.5814,0.57291,0.55158,0.53204,0.50265,0.46034,0.40025,0.31711",\
 "0.62488,0.61709,0.60859,0.58726,0.56773,0.53834,0.49602,0.43594,0.35279",\
 "0.67582,0.66803,0.65953,0.6382,0.61867,0.58928,0.54696,0.48688,0.40373",\
 "0.74858,0.74079,0.73229,0.71096,0.69143,0.66204,0.61972,0.55964,0.47649",\
 "0.84409,0.8363,0.8278,0.80647,0.78694,0.75755,0.71523,0.65515,0.572");
        }
        fall_constraint(template_7) {
 values("0.66041,0.65262,0.64413,0.62285,0.60357,0.57494,0.53489,0.48243,0.41636",\
 "0.66846,0.66067,0.65217,0.6309,0.61161,0.58298,0.54293,0.49047,0.4244",\
 "0.67732,0.66953,0.66103,0.63976,0.62047,0.59184,0.55179,0.49933,0.43326",\
 "0.70145,0.69366,0.68516,0.66389,0.6446,0.61597,0.57592,0.52346,0.45739",\
 "0.7251,0.71731,0.70882,0.68754,0.66826,0.63963,0.59957,0.54712,0.48104",\
 "0.76079,0.753,0.7445,0.72323,0.70394,0.67531,0.63526,0.5828,0.51673",\
 "0.81173,0.80394,0.79544,0.77417,0.75488,0.72625,0.6862,0.63374,0.56767",\
 "0.88449,0.8767,0.8682,0.84693,0.82764,0.79901,0.75896,0.7065,0.64043",\
 "0.98,0.97221,0.96371,0.94244,0.92315,0.89452,0.85447,0.80201,0.73594");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("0.5989,0.60756,0.617,0.64073,0.66255,0.69545,0.74297,0.81068,0.90472",\
 "0.59162,0.60028,0.60973,0.63346,0.65527,0.68817,0.73569,0.8034,0.89745",\
 "0.58361,0.59227,0.60171,0.62544,0.64725,0.68016,0.72768,0.79538,0.88943",\
 "0.56178,0.57044,0.57988,0.60361,0.62542,0.65833,0.70584,0.77355,0.8676",\
 "0.54037,0.54903,0.55848,0.58221,0.60402,0.63692,0.68444,0.75215,0.8462",\
 "0.50809,0.51675,0.52619,0.54992,0.57173,0.60464,0.65216,0.71986,0.81391",\
 "0.462,0.47066,0.4801,0.50383,0.52565,0.55855,0.60607,0.67378,0.76782",\
 "0.39617,0.40483,0.41427,0.438,0.45982,0.49272,0.54024,0.60794,0.70199",\
 "0.30976,0.31842,0.32786,0.35159,0.3734,0.40631,0.45383,0.52153,0.61558");
        }
        fall_constraint(template_7) {
 values("0.60543,0.61402,0.62339,0.64683,0.66803,0.69946,0.74358,0.80157,0.87466",\
 "0.59816,0.60675,0.61611,0.63955,0.66076,0.69219,0.7363,0.7943,0.86739",\
 "0.59014,0.59873,0.60809,0.63154,0.65274,0.68417,0.72828,0.78628,0.85937",\
 "0.56831,0.5769,0.58626,0.60971,0.63091,0.66234,0.70645,0.76445,0.83754",\
 "0.54691,0.5555,0.56486,0.5883,0.60951,0.64093,0.68505,0.74305,0.81613",\
 "0.51462,0.52321,0.53258,0.55602,0.57722,0.60865,0.65276,0.71076,0.78385",\
 "0.46853,0.47712,0.48649,0.50993,0.53113,0.56256,0.60667,0.66467,0.73776",\
 "0.4027,0.41129,0.42066,0.4441,0.4653,0.49673,0.54084,0.59884,0.67193",\
 "0.31629,0.32488,0.33425,0.35769,0.37889,0.41032,0.45443,0.51243,0.58552");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.0582;
      rise_capacitance : 0.058202;
      rise_capacitance_range (0.058202, 0.058202);
      fall_capacitance : 0.057916;
      fall_capacitance_range (0.057916, 0.057916);
      max_transition : 2.49190;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0054;
      rise_capacitance : 0.005415;
      rise_capacitance_range (0.005415, 0.005415);
      fall_capacitance : 0.005356;
      fall_capacitance_range (0.005356, 0.005356);
      max_transition : 2.50723;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_13) {
 values("0.68797,0.68014,0.67149,0.64735,0.62624,0.59579,0.55341,0.49472,0.41388",\
 "0.69601,0.68819,0.67953,0.65539,0.63429,0.60383,0.56146,0.50276,0.42192",\
 "0.70487,0.69705,0.68839,0.66425,0.64315,0.61269,0.57032,0.51162,0.43078",\
 "0.729,0.72118,0.71252,0.68838,0.66728,0.63682,0.59445,0.53575,0.45491",\
 "0.75265,0.74483,0.73618,0.71203,0.69093,0.66048,0.6181,0.55941,0.47857",\
 "0.78834,0.78052,0.77186,0.74772,0.72662,0.69616,0.65379,0.59509,0.51425",\
 "0.83928,0.83146,0.8228,0.79866,0.77756,0.7471,0.70473,0.64603,0.56519",\
 "0.91204,0.90422,0.89556,0.87142,0.85032,0.81986,0.77749,0.71879,0.63795",\
 "1.00755,0.99973,0.99107,0.96693,0.94583,0.91537,0.873,0.8143,0.73346");
        }
        fall_constraint(template_13) {
 values("0.67348,0.66572,0.65714,0.63322,0.61261,0.58337,0.54351,0.49277,0.43005",\
 "0.68152,0.67377,0.66519,0.64127,0.62066,0.59142,0.55156,0.50081,0.43809",\
 "0.69038,0.68263,0.67405,0.65013,0.62952,0.60028,0.56042,0.50967,0.44696",\
 "0.71451,0.70676,0.69818,0.67426,0.65365,0.62441,0.58455,0.5338,0.47109",\
 "0.73817,0.73041,0.72183,0.69791,0.6773,0.64806,0.6082,0.55745,0.49474",\
 "0.77385,0.7661,0.75752,0.7336,0.71299,0.68375,0.64389,0.59314,0.53043",\
 "0.82479,0.81704,0.80846,0.78454,0.76393,0.73469,0.69483,0.64408,0.58136",\
 "0.89755,0.8898,0.88122,0.8573,0.83669,0.80745,0.76759,0.71684,0.65413",\
 "0.99306,0.98531,0.97673,0.95281,0.9322,0.90296,0.8631,0.81235,0.74963");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_13) {
 values("-0.51894,-0.5103,-0.50073,-0.47405,-0.45072,-0.41706,-0.37022,-0.30535,-0.216",\
 "-0.52622,-0.51757,-0.50801,-0.48132,-0.458,-0.42434,-0.3775,-0.31263,-0.22328",\
 "-0.53424,-0.52559,-0.51602,-0.48934,-0.46602,-0.43236,-0.38552,-0.32065,-0.2313",\
 "-0.55607,-0.54742,-0.53785,-0.51117,-0.48785,-0.45419,-0.40735,-0.34248,-0.25313",\
 "-0.57747,-0.56882,-0.55926,-0.53257,-0.50925,-0.47559,-0.42875,-0.36388,-0.27453",\
 "-0.60976,-0.60111,-0.59154,-0.56486,-0.54153,-0.50788,-0.46104,-0.39617,-0.30682",\
 "-0.65584,-0.6472,-0.63763,-0.61095,-0.58762,-0.55397,-0.50713,-0.44225,-0.3529",\
 "-0.72168,-0.71303,-0.70346,-0.67678,-0.65345,-0.6198,-0.57296,-0.50808,-0.41874",\
 "-0.80809,-0.79944,-0.78988,-0.76319,-0.73987,-0.70621,-0.65937,-0.5945,-0.50515");
        }
        fall_constraint(template_13) {
 values("-0.48332,-0.47475,-0.46527,-0.43883,-0.41605,-0.38373,-0.33967,-0.28358,-0.21427",\
 "-0.49059,-0.48202,-0.47254,-0.44611,-0.42332,-0.39101,-0.34695,-0.29086,-0.22155",\
 "-0.49861,-0.49004,-0.48056,-0.45412,-0.43134,-0.39902,-0.35497,-0.29888,-0.22956",\
 "-0.52044,-0.51187,-0.50239,-0.47595,-0.45317,-0.42086,-0.3768,-0.32071,-0.25139",\
 "-0.54185,-0.53328,-0.52379,-0.49736,-0.47458,-0.44226,-0.3982,-0.34211,-0.2728",\
 "-0.57413,-0.56556,-0.55608,-0.52964,-0.50686,-0.47454,-0.43049,-0.3744,-0.30508",\
 "-0.62022,-0.61165,-0.60217,-0.57573,-0.55295,-0.52063,-0.47658,-0.42049,-0.35117",\
 "-0.68605,-0.67748,-0.668,-0.64156,-0.61878,-0.58646,-0.54241,-0.48632,-0.417",\
 "-0.77246,-0.76389,-0.75441,-0.72797,-0.70519,-0.67288,-0.62882,-0.57273,-0.50342");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0034;
      rise_capacitance : 0.003445;
      rise_capacitance_range (0.003445, 0.003445);
      fall_capacitance : 0.003445;
      fall_capacitance_range (0.003445, 0.003445);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_16) {
 values("1.55188,1.61402,2.05252,2.38885",\
 "1.59096,1.6531,2.0916,2.42793",\
 "1.61349,1.67563,2.11413,2.45046",\
 "1.64747,1.70962,2.14812,2.48444",\
 "1.69599,1.75813,2.19663,2.53296",\
 "1.76528,1.82743,2.26593,2.60225",\
 "1.85624,1.91839,2.35689,2.69321");
        }
        rise_transition(template_17) {
 values("0.03505,0.10368,0.16529,0.26871,0.73178,1.21509");
        }
        cell_fall(template_16) {
 values("1.51126,1.56455,1.9152,2.1827",\
 "1.55034,1.60363,1.95428,2.22178",\
 "1.57287,1.62616,1.97681,2.24431",\
 "1.60686,1.66014,2.01079,2.27829",\
 "1.65537,1.70866,2.05931,2.3268",\
 "1.72467,1.77795,2.1286,2.3961",\
 "1.81563,1.86891,2.21957,2.48706");
        }
        fall_transition(template_18) {
 values("0.02887,0.08143,0.12768,0.20566,0.33744,0.558,0.92377");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("1.55246,1.61461,2.05311,2.38943",\
 "1.59154,1.65369,2.09219,2.42851",\
 "1.61407,1.67622,2.11472,2.45104",\
 "1.64805,1.7102,2.1487,2.48503",\
 "1.69657,1.75872,2.19722,2.53354",\
 "1.76586,1.82801,2.26651,2.60284",\
 "1.85682,1.91897,2.35747,2.6938");
        }
        rise_transition(template_17) {
 values("0.03508,0.1037,0.16531,0.26873,0.73181,1.21511");
        }
        cell_fall(template_16) {
 values("1.51221,1.5655,1.91615,2.18364",\
 "1.55129,1.60458,1.95523,2.22272",\
 "1.57382,1.6271,1.97776,2.24525",\
 "1.6078,1.66109,2.01174,2.27924",\
 "1.65632,1.7096,2.06026,2.32775",\
 "1.72561,1.7789,2.12955,2.39705",\
 "1.81657,1.86986,2.22051,2.48801");
        }
        fall_transition(template_18) {
 values("0.02888,0.08143,0.12768,0.20567,0.33744,0.558,0.92377");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
