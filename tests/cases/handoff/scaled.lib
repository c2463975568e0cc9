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
    index_1("0,0.0186,0.039021,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
    index_2("0,0.0186,0.039174,0.0966,0.174,0.3294,0.6408,1.263,2.507124");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039021,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039021,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
    index_2("0.0472713,0.18,0.3");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0472713,0.108,0.18,0.3");
  }
  lu_table_template(template_6) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0472713,0.0648,0.108,0.18,0.3");
  }
  lu_table_template(template_7) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039021,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
    index_2("0,0.0186,0.038876,0.0966,0.174,0.3294,0.6408,1.263,2.488073");
  }
  
  
  
  
  
  lu_table_template(template_13) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039021,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507306");
  }
  
  
  lu_table_template(template_16) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.497335");
    index_2("0.0029541,0.0234,0.18,0.3");
  }
  lu_table_template(template_17) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0029541,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_18) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0029541,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
    area : 1783038.191;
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
      capacitance : 0.0041;
      rise_capacitance : 0.004106;
      rise_capacitance_range (0.004106, 0.004106);
      fall_capacitance : 0.004047;
      fall_capacitance_range (0.004047, 0.004047);
      max_transition : 2.50712;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.64432,0.63661,0.62809,0.60436,0.58385,0.55351,0.50947,0.44538,0.35062",\
 "0.65038,0.64268,0.63416,0.61042,0.58991,0.55957,0.51553,0.45144,0.35668",\
 "0.65725,0.64955,0.64103,0.61729,0.59678,0.56644,0.5224,0.45831,0.36355",\
 "0.67609,0.66839,0.65987,0.63613,0.61563,0.58528,0.54125,0.47716,0.3824",\
 "0.69371,0.68601,0.67749,0.65375,0.63324,0.6029,0.55887,0.49478,0.40002",\
 "0.72004,0.71234,0.70382,0.68008,0.65957,0.62923,0.5852,0.52111,0.42635",\
 "0.75813,0.75043,0.74191,0.71817,0.69766,0.66732,0.62329,0.5592,0.46444",\
 "0.81129,0.80358,0.79506,0.77132,0.75082,0.72048,0.67644,0.61235,0.51759",\
 "0.88251,0.8748,0.86628,0.84254,0.82204,0.79169,0.74766,0.68357,0.58881");
        }
        fall_constraint(template_1) {
 values("0.65234,0.64454,0.63591,0.61186,0.59127,0.5614,0.51995,0.46375,0.3879",\
 "0.6584,0.6506,0.64197,0.61792,0.59733,0.56746,0.52601,0.46981,0.39396",\
 "0.66527,0.65747,0.64884,0.62479,0.6042,0.57433,0.53288,0.47668,0.40083",\
 "0.68412,0.67631,0.66768,0.64364,0.62305,0.59318,0.55172,0.49552,0.41968",\
 "0.70173,0.69393,0.6853,0.66125,0.64067,0.6108,0.56934,0.51314,0.43729",\
 "0.72806,0.72026,0.71163,0.68758,0.667,0.63713,0.59567,0.53947,0.46362",\
 "0.76615,0.75835,0.74972,0.72567,0.70509,0.67522,0.63376,0.57756,0.50171",\
 "0.81931,0.81151,0.80287,0.77883,0.75824,0.72837,0.68692,0.63072,0.55487",\
 "0.89053,0.88272,0.87409,0.85005,0.82946,0.79959,0.75813,0.70193,0.62609");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.28247,-0.26970,-0.25557,-0.21623,-0.18227,-0.13201,-0.05917,0.04654,0.20199",\
 "-0.29068,-0.27792,-0.26381,-0.22445,-0.19050,-0.14025,-0.06739,0.03831,0.19376",\
 "-0.30001,-0.28725,-0.27312,-0.23377,-0.19981,-0.14957,-0.07673,0.02899,0.18444",\
 "-0.32559,-0.31283,-0.29869,-0.25935,-0.22539,-0.17514,-0.10230,0.00342,0.15885",\
 "-0.34950,-0.33674,-0.32261,-0.28326,-0.24932,-0.19905,-0.12621,-0.02049,0.13494",\
 "-0.38523,-0.37246,-0.35835,-0.31899,-0.28504,-0.23480,-0.16194,-0.05624,0.09921",\
 "-0.43693,-0.42416,-0.41004,-0.37069,-0.33674,-0.28648,-0.21365,-0.10792,0.04752",\
 "-0.50907,-0.49629,-0.48218,-0.44283,-0.40887,-0.35862,-0.28578,-0.18006,-0.02462",\
 "-0.60572,-0.59295,-0.57883,-0.53948,-0.50553,-0.45528,-0.38243,-0.27670,-0.12128");
        }
        fall_constraint(template_1) {
 values("-0.24152,-0.2329,-0.22336,-0.19679,-0.17405,-0.14107,-0.09531,-0.03333,0.0501",\
 "-0.24701,-0.23838,-0.22885,-0.20227,-0.17954,-0.14655,-0.10079,-0.03882,0.04462",\
 "-0.25322,-0.2446,-0.23506,-0.20849,-0.18575,-0.15277,-0.10701,-0.04503,0.0384",\
 "-0.27027,-0.26165,-0.25211,-0.22554,-0.20281,-0.16982,-0.12406,-0.06209,0.02135",\
 "-0.28621,-0.27759,-0.26806,-0.24148,-0.21875,-0.18576,-0.14,-0.07803,0.00541",\
 "-0.31004,-0.30141,-0.29188,-0.2653,-0.24257,-0.20958,-0.16382,-0.10185,-0.01841",\
 "-0.3445,-0.33588,-0.32634,-0.29977,-0.27703,-0.24404,-0.19828,-0.13631,-0.05288",\
 "-0.39259,-0.38397,-0.37443,-0.34786,-0.32512,-0.29213,-0.24637,-0.1844,-0.10097",\
 "-0.45703,-0.4484,-0.43887,-0.41229,-0.38956,-0.35657,-0.31081,-0.24884,-0.1654");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0477;
      rise_capacitance : 0.047678;
      rise_capacitance_range (0.047678, 0.047678);
      fall_capacitance : 0.046130;
      fall_capacitance_range (0.046130, 0.046130);
      max_transition : 2.49733;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.40362,0.40423,0.40495,0.40698,0.40899,0.4117,0.41774,0.43045,0.45403");
        }
        fall_constraint(template_2) {
 values("0.36203,0.36257,0.36315,0.36468,0.366,0.36828,0.36924,0.36585,0.35408");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.58681");
        }
        fall_constraint(scalar) {
          values("3.58681");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.49217,0.49794,0.50449,0.52243,0.53921,0.56429,0.60057,0.65119,0.71901");
        }
        cell_fall(template_3) {
 values("0.49538,0.50112,0.5076,0.52529,0.54172,0.56658,0.60029,0.64286,0.693");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.15797,1.16374,1.17027,1.18821,1.20498,1.23003,1.26625,1.31679,1.38449");
        }
        cell_fall(template_3) {
 values("1.14692,1.15266,1.15913,1.17682,1.19326,1.21811,1.25183,1.29439,1.34454");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0473;
      rise_capacitance : 0.047271;
      rise_capacitance_range (0.047271, 0.047271);
      fall_capacitance : 0.047271;
      fall_capacitance_range (0.047271, 0.047271);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.74314,2.12582,2.46846",\
 "1.77341,2.15609,2.49873",\
 "1.79019,2.17287,2.51551",\
 "1.81526,2.19794,2.54059",\
 "1.85154,2.23422,2.57686",\
 "1.90216,2.28484,2.62748",\
 "1.96999,2.35267,2.69531");
        }
        rise_transition(template_5) {
 values("0.19844,0.44625,0.74107,1.23264");
        }
        cell_fall(template_4) {
 values("1.61403,1.91904,2.19018",\
 "1.6443,1.9493,2.22045",\
 "1.66108,1.96608,2.23723",\
 "1.68615,1.99116,2.26231",\
 "1.72243,2.02743,2.29858",\
 "1.77305,2.07806,2.3492",\
 "1.84088,2.14588,2.41703");
        }
        fall_transition(template_6) {
 values("0.15269,0.2075,0.34392,0.57086,0.94972");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("1.92124,2.30395,2.64656",\
 "1.95151,2.33421,2.67682",\
 "1.96829,2.35099,2.6936",\
 "1.99337,2.37607,2.71868",\
 "2.02964,2.41234,2.75496",\
 "2.08026,2.46297,2.80558",\
 "2.14809,2.53079,2.8734");
        }
        rise_transition(template_5) {
 values("0.19864,0.44644,0.74125,1.23284");
        }
        cell_fall(template_4) {
 values("1.75001,2.05505,2.32618",\
 "1.78027,2.08531,2.35644",\
 "1.79705,2.10209,2.37322",\
 "1.82213,2.12717,2.3983",\
 "1.85841,2.16345,2.43457",\
 "1.90903,2.21407,2.4852",\
 "1.97685,2.2819,2.55302");
        }
        fall_transition(template_6) {
 values("0.15269,0.2075,0.34395,0.57086,0.94976");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0601;
      rise_capacitance : 0.060100;
      rise_capacitance_range (0.060100, 0.060100);
      fall_capacitance : 0.060109;
      fall_capacitance_range (0.060109, 0.060109);
      max_transition : 2.48807;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_7) {
 values("0.50641,0.49861,0.4901,0.46873,0.44912,0.41944,0.37633,0.31453,0.22914",\
 "0.51247,0.50467,0.49616,0.4748,0.45518,0.42551,0.38239,0.32059,0.2352",\
 "0.51934,0.51154,0.50303,0.48167,0.46205,0.43237,0.38926,0.32746,0.24207",\
 "0.53819,0.53038,0.52188,0.50051,0.4809,0.45122,0.40811,0.34631,0.26092",\
 "0.55581,0.548,0.5395,0.51813,0.49852,0.46884,0.42573,0.36392,0.27853",\
 "0.58214,0.57433,0.56583,0.54446,0.52485,0.49517,0.45206,0.39025,0.30486",\
 "0.62023,0.61242,0.60392,0.58255,0.56294,0.53326,0.49015,0.42834,0.34295",\
 "0.67338,0.66558,0.65707,0.6357,0.61609,0.58641,0.5433,0.4815,0.39611",\
 "0.7446,0.73679,0.72829,0.70692,0.68731,0.65763,0.61452,0.55272,0.46733");
        }
        fall_constraint(template_7) {
 values("0.62477,0.61701,0.60856,0.58743,0.56836,0.54001,0.5004,0.4485,0.38328",\
 "0.63083,0.62308,0.61462,0.59349,0.57442,0.54607,0.50647,0.45456,0.38935",\
 "0.6377,0.62995,0.62149,0.60036,0.58129,0.55294,0.51334,0.46143,0.39622",\
 "0.65655,0.64879,0.64034,0.6192,0.60013,0.57179,0.53218,0.48028,0.41506",\
 "0.67417,0.66641,0.65796,0.63682,0.61775,0.58941,0.5498,0.4979,0.43268",\
 "0.7005,0.69274,0.68429,0.66315,0.64408,0.61574,0.57613,0.52423,0.45901",\
 "0.73859,0.73083,0.72238,0.70124,0.68217,0.65383,0.61422,0.56232,0.4971",\
 "0.79174,0.78398,0.77553,0.7544,0.73533,0.70698,0.66737,0.61547,0.55025",\
 "0.86296,0.8552,0.84675,0.82562,0.80654,0.7782,0.73859,0.68669,0.62147");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_7) {
 values("0.68863,0.69721,0.70657,0.73006,0.75156,0.78402,0.83102,0.89817,0.99052",\
 "0.68314,0.69173,0.70109,0.72458,0.74608,0.77853,0.82554,0.89269,0.98504",\
 "0.67693,0.68551,0.69487,0.71836,0.73986,0.77232,0.81932,0.88647,0.97882",\
 "0.65988,0.66846,0.67782,0.70131,0.72281,0.75526,0.80227,0.86942,0.96177",\
 "0.64393,0.65252,0.66188,0.68537,0.70687,0.73932,0.78633,0.85348,0.94583",\
 "0.62011,0.6287,0.63806,0.66155,0.68305,0.7155,0.76251,0.82966,0.92201",\
 "0.58565,0.59424,0.6036,0.62709,0.64859,0.68104,0.72804,0.79519,0.88755",\
 "0.53756,0.54615,0.55551,0.579,0.6005,0.63295,0.67995,0.7471,0.83946",\
 "0.47312,0.48171,0.49107,0.51456,0.53606,0.56851,0.61552,0.68267,0.77502");
        }
        fall_constraint(template_7) {
 values("0.61779,0.62634,0.63567,0.65897,0.67996,0.71113,0.7546,0.81146,0.88267",\
 "0.6123,0.62086,0.63018,0.65349,0.67448,0.70564,0.74912,0.80598,0.87718",\
 "0.60609,0.61464,0.62397,0.64727,0.66826,0.69943,0.7429,0.79976,0.87097",\
 "0.58903,0.59759,0.60692,0.63022,0.65121,0.68238,0.72585,0.78271,0.85392",\
 "0.57309,0.58165,0.59097,0.61428,0.63527,0.66644,0.70991,0.76677,0.83798",\
 "0.54927,0.55783,0.56715,0.59046,0.61145,0.64261,0.68609,0.74295,0.81415",\
 "0.51481,0.52336,0.53269,0.55599,0.57699,0.60815,0.65163,0.70848,0.77969",\
 "0.46672,0.47527,0.4846,0.5079,0.52889,0.56006,0.60354,0.66039,0.7316",\
 "0.40228,0.41084,0.42016,0.44347,0.46446,0.49562,0.5391,0.59596,0.66716");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.1027;
      rise_capacitance : 0.102739;
      rise_capacitance_range (0.102739, 0.102739);
      fall_capacitance : 0.102453;
      fall_capacitance_range (0.102453, 0.102453);
      max_transition : 2.46971;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0033;
      rise_capacitance : 0.003313;
      rise_capacitance_range (0.003313, 0.003313);
      fall_capacitance : 0.003254;
      fall_capacitance_range (0.003254, 0.003254);
      max_transition : 2.50731;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_13) {
 values("0.62144,0.61365,0.60504,0.58101,0.56007,0.52954,0.48621,0.42497,0.34049",\
 "0.6275,0.61971,0.6111,0.58708,0.56614,0.5356,0.49227,0.43103,0.34656",\
 "0.63437,0.62658,0.61797,0.59395,0.573,0.54247,0.49914,0.4379,0.35343",\
 "0.65321,0.64543,0.63682,0.61279,0.59185,0.56132,0.51799,0.45675,0.37227",\
 "0.67083,0.66305,0.65444,0.63041,0.60947,0.57894,0.53561,0.47436,0.38989",\
 "0.69716,0.68938,0.68076,0.65674,0.6358,0.60527,0.56194,0.50069,0.41622",\
 "0.73525,0.72747,0.71885,0.69483,0.67389,0.64336,0.60003,0.53878,0.45431",\
 "0.7884,0.78062,0.77201,0.74798,0.72704,0.69651,0.65318,0.59194,0.50746",\
 "0.85962,0.85184,0.84323,0.8192,0.79826,0.76773,0.7244,0.66316,0.57868");
        }
        fall_constraint(template_13) {
 values("0.60954,0.60176,0.59316,0.56918,0.54854,0.51887,0.47808,0.4251,0.35806",\
 "0.6156,0.60782,0.59923,0.57524,0.55461,0.52493,0.48414,0.43116,0.36412",\
 "0.62247,0.61469,0.60609,0.58211,0.56147,0.5318,0.49101,0.43803,0.37099",\
 "0.64131,0.63354,0.62494,0.60095,0.58032,0.55064,0.50985,0.45688,0.38983",\
 "0.65893,0.65116,0.64256,0.61857,0.59794,0.56826,0.52747,0.4745,0.40745",\
 "0.68526,0.67749,0.66889,0.6449,0.62427,0.59459,0.5538,0.50083,0.43378",\
 "0.72335,0.71558,0.70698,0.68299,0.66236,0.63268,0.59189,0.53892,0.47187",\
 "0.77651,0.76873,0.76013,0.73615,0.71551,0.68584,0.64505,0.59207,0.52503",\
 "0.84772,0.83995,0.83135,0.80737,0.78673,0.75705,0.71626,0.66329,0.59624");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_13) {
 values("-0.44204,-0.43343,-0.42391,-0.39736,-0.37421,-0.34047,-0.29258,-0.22489,-0.13152",\
 "-0.44752,-0.43892,-0.4294,-0.40285,-0.3797,-0.34595,-0.29806,-0.23037,-0.13701",\
 "-0.45374,-0.44513,-0.43561,-0.40906,-0.38591,-0.35217,-0.30428,-0.23659,-0.14322",\
 "-0.47079,-0.46218,-0.45266,-0.42611,-0.40297,-0.36922,-0.32133,-0.25364,-0.16027",\
 "-0.48673,-0.47812,-0.46861,-0.44205,-0.41891,-0.38516,-0.33727,-0.26958,-0.17621",\
 "-0.51055,-0.50195,-0.49243,-0.46587,-0.44273,-0.40898,-0.36109,-0.2934,-0.20004",\
 "-0.54501,-0.53641,-0.52689,-0.50034,-0.47719,-0.44344,-0.39555,-0.32786,-0.2345",\
 "-0.5931,-0.5845,-0.57498,-0.54843,-0.52528,-0.49154,-0.44365,-0.37596,-0.28259",\
 "-0.65754,-0.64894,-0.63942,-0.61286,-0.58972,-0.55597,-0.50808,-0.44039,-0.34703");
        }
        fall_constraint(template_13) {
 values("-0.40934,-0.40075,-0.39124,-0.36473,-0.34192,-0.30912,-0.26404,-0.20549,-0.13139",\
 "-0.41482,-0.40623,-0.39673,-0.37022,-0.34741,-0.31461,-0.26953,-0.21098,-0.13687",\
 "-0.42104,-0.41245,-0.40294,-0.37643,-0.35362,-0.32082,-0.27574,-0.21719,-0.14309",\
 "-0.43809,-0.4295,-0.41999,-0.39348,-0.37068,-0.33787,-0.29279,-0.23424,-0.16014",\
 "-0.45403,-0.44544,-0.43593,-0.40942,-0.38662,-0.35382,-0.30873,-0.25018,-0.17608",\
 "-0.47785,-0.46926,-0.45976,-0.43325,-0.41044,-0.37764,-0.33256,-0.274,-0.1999",\
 "-0.51232,-0.50372,-0.49422,-0.46771,-0.4449,-0.4121,-0.36702,-0.30847,-0.23436",\
 "-0.56041,-0.55181,-0.54231,-0.5158,-0.49299,-0.46019,-0.41511,-0.35656,-0.28245",\
 "-0.62484,-0.61625,-0.60674,-0.58023,-0.55743,-0.52463,-0.47954,-0.42099,-0.34689");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0030;
      rise_capacitance : 0.002954;
      rise_capacitance_range (0.002954, 0.002954);
      fall_capacitance : 0.002954;
      fall_capacitance_range (0.002954, 0.002954);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_16) {
 values("1.57505,1.63883,2.07715,2.41334",\
 "1.60532,1.66909,2.10742,2.4436",\
 "1.6221,1.68587,2.1242,2.46038",\
 "1.64717,1.71095,2.14927,2.48546",\
 "1.68345,1.74723,2.18555,2.52174",\
 "1.73407,1.79785,2.23617,2.57236",\
 "1.8019,1.86567,2.304,2.64019");
        }
        rise_transition(template_17) {
 values("0.03375,0.10372,0.16529,0.2687,0.73168,1.21486");
        }
        cell_fall(template_16) {
 values("1.53316,1.58786,1.93842,2.20584",\
 "1.56343,1.61812,1.96868,2.23611",\
 "1.58021,1.6349,1.98546,2.25289",\
 "1.60529,1.65998,2.01054,2.27796",\
 "1.64156,1.69626,2.04682,2.31424",\
 "1.69218,1.74688,2.09744,2.36486",\
 "1.76001,1.8147,2.16527,2.43269");
        }
        fall_transition(template_18) {
 values("0.02787,0.08149,0.12769,0.20564,0.33736,0.55782,0.92345");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_16) {
 values("1.57546,1.63924,2.07756,2.41375",\
 "1.60572,1.66951,2.10783,2.44401",\
 "1.6225,1.68629,2.12461,2.4608",\
 "1.64758,1.71136,2.14968,2.48587",\
 "1.68386,1.74764,2.18596,2.52215",\
 "1.73448,1.79826,2.23658,2.57277",\
 "1.80231,1.86609,2.30441,2.6406");
        }
        rise_transition(template_17) {
 values("0.03376,0.10373,0.16529,0.2687,0.73168,1.21487");
        }
        cell_fall(template_16) {
 values("1.53395,1.58864,1.9392,2.20663",\
 "1.56421,1.61891,1.96947,2.23689",\
 "1.58099,1.63569,1.98625,2.25367",\
 "1.60607,1.66076,2.01132,2.27875",\
 "1.64234,1.69704,2.0476,2.31502",\
 "1.69297,1.74766,2.09822,2.36564",\
 "1.76079,1.81549,2.16605,2.43347");
        }
        fall_transition(template_18) {
 values("0.02788,0.08149,0.12769,0.20564,0.33736,0.55782,0.92345");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
