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
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0,0.0186,0.039177,0.0966,0.174,0.3294,0.6408,1.263,2.507339");
  }
  lu_table_template(template_2) {
    variable_1 : related_pin_transition;
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
  }
  lu_table_template(template_3) {
    variable_1 : input_net_transition;
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
  }
  lu_table_template(template_4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0.0698016,0.1872,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0698016,0.1872,0.312,0.5184,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0.0698016,0.312,1.4400001,2.4000001");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0698016,0.1872,0.312,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0,0.0186,0.038881,0.0966,0.174,0.3294,0.6408,1.263,2.488381");
  }
  
  
  
  
  
  
  lu_table_template(template_15) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0,0.0186,0.039174,0.0966,0.174,0.3294,0.6408,1.263,2.507162");
  }
  
  
  lu_table_template(template_18) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0.0013844,0.0234,0.18,0.3");
  }
  lu_table_template(template_19) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0013844,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
    area : 1750173.813;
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
      capacitance : 0.0022;
      rise_capacitance : 0.002193;
      rise_capacitance_range (0.002193, 0.002193);
      fall_capacitance : 0.002221;
      fall_capacitance_range (0.002221, 0.002221);
      max_transition : 2.50734;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.53982,0.53208,0.5235,0.49959,0.47914,0.45013,0.41185,0.36362,0.31243",\
 "0.54808,0.54033,0.53176,0.50785,0.48739,0.45839,0.42011,0.37188,0.32068",\
 "0.55728,0.54953,0.54096,0.51705,0.49659,0.46759,0.42931,0.38108,0.32988",\
 "0.58299,0.57524,0.56667,0.54275,0.5223,0.49329,0.45501,0.40678,0.35559",\
 "0.6085,0.60075,0.59218,0.56827,0.54781,0.51881,0.48052,0.4323,0.3811",\
 "0.64477,0.63702,0.62845,0.60453,0.58408,0.55508,0.51679,0.46856,0.41737",\
 "0.70006,0.69231,0.68374,0.65982,0.63937,0.61036,0.57208,0.52385,0.47266",\
 "0.77702,0.76927,0.7607,0.73678,0.71633,0.68733,0.64904,0.60081,0.54962",\
 "0.87885,0.8711,0.86252,0.83861,0.81816,0.78915,0.75087,0.70264,0.65145");
        }
        fall_constraint(template_1) {
 values("0.5576,0.54873,0.53891,0.51153,0.48511,0.44519,0.38633,0.30589,0.19214",\
 "0.56586,0.55698,0.54717,0.51979,0.49336,0.45345,0.39459,0.31414,0.2004",\
 "0.57506,0.56618,0.55637,0.52899,0.50256,0.46265,0.40379,0.32334,0.2096",\
 "0.60076,0.59189,0.58207,0.55469,0.52827,0.48835,0.4295,0.34905,0.2353",\
 "0.62627,0.6174,0.60759,0.5802,0.55378,0.51387,0.45501,0.37456,0.26081",\
 "0.66254,0.65367,0.64385,0.61647,0.59005,0.55013,0.49128,0.41083,0.29708",\
 "0.71783,0.70896,0.69914,0.67176,0.64534,0.60542,0.54657,0.46612,0.35237",\
 "0.79479,0.78592,0.77611,0.74872,0.7223,0.68238,0.62353,0.54308,0.42933",\
 "0.89662,0.88775,0.87793,0.85055,0.82413,0.78421,0.72535,0.64491,0.53116");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.23451,-0.22166,-0.20745,-0.16780,-0.13389,-0.08580,-0.02234,0.05761,0.14250",\
 "-0.24572,-0.23286,-0.21866,-0.17901,-0.14510,-0.09701,-0.03354,0.04641,0.13129",\
 "-0.25820,-0.24535,-0.23114,-0.19149,-0.15758,-0.10950,-0.04602,0.03393,0.11882",\
 "-0.29309,-0.28023,-0.26603,-0.22638,-0.19246,-0.14438,-0.08091,-0.00096,0.08392",\
 "-0.32771,-0.31485,-0.30064,-0.26100,-0.22708,-0.17901,-0.11553,-0.03558,0.04931",\
 "-0.37692,-0.36408,-0.34986,-0.31023,-0.27632,-0.22823,-0.16476,-0.08479,0.00008",\
 "-0.45197,-0.43911,-0.42491,-0.38526,-0.35135,-0.30325,-0.23979,-0.15984,-0.07495",\
 "-0.55641,-0.54356,-0.52935,-0.48970,-0.45579,-0.40771,-0.34424,-0.26428,-0.17940",\
 "-0.69460,-0.68175,-0.66754,-0.62790,-0.59398,-0.54591,-0.48243,-0.40248,-0.31760");
        }
        fall_constraint(template_1) {
 values("-0.16,-0.15019,-0.13934,-0.10908,-0.07988,-0.03576,0.02929,0.11821,0.24393",\
 "-0.16747,-0.15766,-0.14682,-0.11655,-0.08735,-0.04323,0.02182,0.11074,0.23646",\
 "-0.17579,-0.16599,-0.15514,-0.12487,-0.09567,-0.05155,0.0135,0.10241,0.22813",\
 "-0.19905,-0.18924,-0.1784,-0.14813,-0.11893,-0.07481,-0.00976,0.07916,0.20488",\
 "-0.22213,-0.21233,-0.20148,-0.17121,-0.14201,-0.09789,-0.03284,0.05608,0.1818",\
 "-0.25495,-0.24514,-0.23429,-0.20403,-0.17482,-0.13071,-0.06565,0.02326,0.14898",\
 "-0.30497,-0.29516,-0.28432,-0.25405,-0.22485,-0.18073,-0.11568,-0.02676,0.09896",\
 "-0.3746,-0.3648,-0.35395,-0.32368,-0.29448,-0.25036,-0.18531,-0.09639,0.02933",\
 "-0.46673,-0.45693,-0.44608,-0.41581,-0.38661,-0.34249,-0.27744,-0.18852,-0.0628");
        }
      }
    }
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 0.0252;
      rise_capacitance : 0.025219;
      rise_capacitance_range (0.025219, 0.025219);
      fall_capacitance : 0.024416;
      fall_capacitance_range (0.024416, 0.024416);
      max_transition : 2.50511;
      timing() {
        related_pin : "clk";
        timing_type : min_pulse_width;
        rise_constraint(template_2) {
 values("0.56827,0.56924,0.57039,0.57384,0.57721,0.5802,0.58595,0.60093,0.62565");
        }
        fall_constraint(template_2) {
 values("0.51853,0.51912,0.51969,0.52103,0.52242,0.52638,0.53112,0.52999,0.52309");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.62931");
        }
        fall_constraint(scalar) {
          values("3.62931");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.43049,0.43835,0.44711,0.47159,0.49589,0.53044,0.5831,0.6564,0.75339");
        }
        cell_fall(template_3) {
 values("0.43656,0.44424,0.45271,0.47613,0.49944,0.53447,0.58663,0.65187,0.73306");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.16266,1.17052,1.17929,1.20377,1.22807,1.26261,1.31528,1.38859,1.48558");
        }
        cell_fall(template_3) {
 values("1.16765,1.17532,1.18379,1.20722,1.23053,1.26556,1.31772,1.38297,1.46416");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0698;
      rise_capacitance : 0.069802;
      rise_capacitance_range (0.069802, 0.069802);
      fall_capacitance : 0.069802;
      fall_capacitance_range (0.069802, 0.069802);
      max_transition : 2.50740;
      max_capacitance : 2.40000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.82675,1.88277,2.0262,2.40784,2.80117",\
 "1.86785,1.92387,2.06731,2.44895,2.84228",\
 "1.89215,1.94817,2.0916,2.47325,2.86658",\
 "1.92669,1.98271,2.12615,2.50779,2.90112",\
 "1.97935,2.03537,2.1788,2.56044,2.95378",\
 "2.05264,2.10867,2.2521,2.63374,3.02707",\
 "2.14962,2.20564,2.34908,2.73072,3.12405");
        }
        rise_transition(template_5) {
 values("0.06345,0.14406,0.23914,0.40203,0.67952,1.14308,1.9152");
        }
        cell_fall(template_6) {
 values("1.60479,1.70164,2.1244,2.48055",\
 "1.64589,1.74275,2.16551,2.52166",\
 "1.67019,1.76705,2.18981,2.54595",\
 "1.70473,1.80159,2.22435,2.58049",\
 "1.75739,1.85424,2.277,2.63315",\
 "1.83068,1.92754,2.3503,2.70645",\
 "1.92766,2.02452,2.44728,2.80343");
        }
        fall_transition(template_7) {
 values("0.05212,0.12822,0.21729,0.36914,1.04982,1.75937");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("1.97834,2.03438,2.17783,2.55949,2.95281",\
 "2.01945,2.07549,2.21893,2.60059,2.99392",\
 "2.04375,2.09978,2.24323,2.62489,3.01821",\
 "2.07829,2.13432,2.27777,2.65943,3.05276",\
 "2.13095,2.18698,2.33043,2.71209,3.10541",\
 "2.20424,2.26028,2.40373,2.78538,3.17871",\
 "2.30122,2.35726,2.50071,2.88236,3.27569");
        }
        rise_transition(template_5) {
 values("0.06347,0.14406,0.23914,0.40203,0.67953,1.14317,1.9152");
        }
        cell_fall(template_6) {
 values("1.72742,1.82443,2.24733,2.60352",\
 "1.76853,1.86554,2.28844,2.64462",\
 "1.79283,1.88983,2.31274,2.66892",\
 "1.82737,1.92437,2.34728,2.70346",\
 "1.88003,1.97703,2.39993,2.75612",\
 "1.95332,2.05033,2.47323,2.82942",\
 "2.0503,2.14731,2.57021,2.92639");
        }
        fall_transition(template_7) {
 values("0.0523,0.12832,0.21736,0.3692,1.04988,1.75944");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0684;
      rise_capacitance : 0.068362;
      rise_capacitance_range (0.068362, 0.068362);
      fall_capacitance : 0.068371;
      fall_capacitance_range (0.068371, 0.068371);
      max_transition : 2.48838;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("0.45939,0.45159,0.44308,0.42169,0.40211,0.3727,0.33049,0.2707,0.18819",\
 "0.46764,0.45984,0.45134,0.42994,0.41036,0.38096,0.33874,0.27896,0.19645",\
 "0.47684,0.46904,0.46054,0.43914,0.41956,0.39016,0.34794,0.28816,0.20565",\
 "0.50255,0.49475,0.48624,0.46485,0.44527,0.41587,0.37365,0.31386,0.23135",\
 "0.52806,0.52026,0.51175,0.49036,0.47078,0.44138,0.39916,0.33937,0.25686",\
 "0.56433,0.55653,0.54802,0.52663,0.50705,0.47765,0.43543,0.37564,0.29313",\
 "0.61962,0.61182,0.60331,0.58192,0.56234,0.53294,0.49072,0.43093,0.34842",\
 "0.69658,0.68878,0.68027,0.65888,0.6393,0.6099,0.56768,0.50789,0.42538",\
 "0.79841,0.79061,0.7821,0.76071,0.74113,0.71172,0.66951,0.60972,0.52721");
        }
        fall_constraint(template_8) {
 values("0.58878,0.58104,0.5726,0.55147,0.53245,0.50437,0.46533,0.41465,0.35162",\
 "0.59703,0.58929,0.58086,0.55973,0.54071,0.51263,0.47359,0.42291,0.35988",\
 "0.60623,0.59849,0.59006,0.56893,0.54991,0.52183,0.48279,0.43211,0.36908",\
 "0.63194,0.6242,0.61576,0.59463,0.57561,0.54754,0.50849,0.45781,0.39478",\
 "0.65745,0.64971,0.64127,0.62014,0.60112,0.57305,0.53401,0.48332,0.42029",\
 "0.69372,0.68598,0.67754,0.65641,0.63739,0.60932,0.57028,0.51959,0.45656",\
 "0.74901,0.74127,0.73283,0.7117,0.69268,0.66461,0.62556,0.57488,0.51185",\
 "0.82597,0.81823,0.80979,0.78866,0.76964,0.74157,0.70253,0.65184,0.58881",\
 "0.9278,0.92006,0.91162,0.89049,0.87147,0.84339,0.80435,0.75367,0.69064");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("0.66161,0.67028,0.67973,0.70352,0.72537,0.75825,0.80559,0.87283,0.96608",\
 "0.65414,0.66281,0.67226,0.69605,0.7179,0.75078,0.79812,0.86535,0.95861",\
 "0.64582,0.65448,0.66393,0.68772,0.70957,0.74246,0.7898,0.85703,0.95029",\
 "0.62256,0.63123,0.64068,0.66447,0.68632,0.7192,0.76654,0.83377,0.92703",\
 "0.59948,0.60815,0.6176,0.64139,0.66323,0.69612,0.74346,0.81069,0.90395",\
 "0.56667,0.57533,0.58478,0.60857,0.63042,0.6633,0.71064,0.77788,0.87114",\
 "0.51664,0.52531,0.53476,0.55855,0.5804,0.61328,0.66062,0.72785,0.82111",\
 "0.44701,0.45568,0.46513,0.48892,0.51076,0.54365,0.59099,0.65822,0.75148",\
 "0.35488,0.36355,0.373,0.39679,0.41863,0.45152,0.49886,0.56609,0.65935");
        }
        fall_constraint(template_8) {
 values("0.64148,0.65008,0.65946,0.68299,0.70429,0.73582,0.77987,0.83738,0.90956",\
 "0.63401,0.64261,0.65199,0.67552,0.69681,0.72835,0.7724,0.82991,0.90209",\
 "0.62568,0.63428,0.64366,0.66719,0.68849,0.72003,0.76408,0.82159,0.89376",\
 "0.60243,0.61103,0.62041,0.64394,0.66523,0.69677,0.74082,0.79833,0.87051",\
 "0.57934,0.58795,0.59733,0.62085,0.64215,0.67369,0.71774,0.77525,0.84742",\
 "0.54653,0.55513,0.56451,0.58804,0.60934,0.64087,0.68493,0.74244,0.81461",\
 "0.49651,0.50511,0.51449,0.53802,0.55931,0.59085,0.6349,0.69241,0.76459",\
 "0.42687,0.43548,0.44486,0.46839,0.48968,0.52122,0.56527,0.62278,0.69495",\
 "0.33474,0.34335,0.35273,0.37626,0.39755,0.42909,0.47314,0.53065,0.60283");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.0955;
      rise_capacitance : 0.095455;
      rise_capacitance_range (0.095455, 0.095455);
      fall_capacitance : 0.095236;
      fall_capacitance_range (0.095236, 0.095236);
      max_transition : 2.47234;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0034;
      rise_capacitance : 0.003370;
      rise_capacitance_range (0.003370, 0.003370);
      fall_capacitance : 0.003311;
      fall_capacitance_range (0.003311, 0.003311);
      max_transition : 2.50716;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_15) {
 values("0.54521,0.53737,0.52869,0.5045,0.48333,0.45273,0.41013,0.35109,0.26971",\
 "0.55346,0.54562,0.53695,0.51276,0.49158,0.46099,0.41838,0.35934,0.27796",\
 "0.56266,0.55482,0.54615,0.52196,0.50078,0.47019,0.42758,0.36854,0.28716",\
 "0.58837,0.58053,0.57185,0.54767,0.52649,0.4959,0.45329,0.39425,0.31287",\
 "0.61388,0.60604,0.59736,0.57318,0.552,0.52141,0.4788,0.41976,0.33838",\
 "0.65015,0.64231,0.63363,0.60945,0.58827,0.55768,0.51507,0.45603,0.37465",\
 "0.70544,0.6976,0.68892,0.66474,0.64356,0.61297,0.57036,0.51132,0.42994",\
 "0.7824,0.77456,0.76588,0.7417,0.72052,0.68993,0.64732,0.58828,0.5069",\
 "0.88423,0.87639,0.86771,0.84352,0.82235,0.79175,0.74915,0.69011,0.60873");
        }
        fall_constraint(template_15) {
 values("0.52594,0.51817,0.50958,0.48562,0.46494,0.43557,0.39547,0.34437,0.28109",\
 "0.5342,0.52643,0.51784,0.49388,0.47319,0.44382,0.40373,0.35262,0.28935",\
 "0.5434,0.53563,0.52704,0.50308,0.48239,0.45302,0.41293,0.36182,0.29855",\
 "0.5691,0.56133,0.55274,0.52878,0.5081,0.47873,0.43863,0.38753,0.32425",\
 "0.59462,0.58685,0.57825,0.5543,0.53361,0.50424,0.46414,0.41304,0.34976",\
 "0.63088,0.62312,0.61452,0.59056,0.56988,0.54051,0.50041,0.44931,0.38603",\
 "0.68617,0.67841,0.66981,0.64585,0.62517,0.5958,0.5557,0.5046,0.44132",\
 "0.76313,0.75537,0.74677,0.72282,0.70213,0.67276,0.63266,0.58156,0.51828",\
 "0.86496,0.85719,0.8486,0.82464,0.80396,0.77459,0.73449,0.68339,0.62011");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_15) {
 values("-0.36822,-0.35955,-0.34996,-0.32323,-0.29982,-0.26601,-0.21892,-0.15366,-0.06372",\
 "-0.37569,-0.36702,-0.35743,-0.3307,-0.30729,-0.27348,-0.22639,-0.16113,-0.07119",\
 "-0.38401,-0.37534,-0.36576,-0.33902,-0.31562,-0.2818,-0.23471,-0.16946,-0.07951",\
 "-0.40727,-0.3986,-0.38901,-0.36228,-0.33887,-0.30506,-0.25797,-0.19271,-0.10277",\
 "-0.43035,-0.42168,-0.4121,-0.38536,-0.36196,-0.32814,-0.28105,-0.2158,-0.12585",\
 "-0.46316,-0.4545,-0.44491,-0.41818,-0.39477,-0.36096,-0.31387,-0.24861,-0.15866",\
 "-0.51319,-0.50452,-0.49493,-0.4682,-0.44479,-0.41098,-0.36389,-0.29863,-0.20869",\
 "-0.58282,-0.57415,-0.56457,-0.53783,-0.51443,-0.48061,-0.43352,-0.36827,-0.27832",\
 "-0.67495,-0.66628,-0.65669,-0.62996,-0.60655,-0.57274,-0.52565,-0.4604,-0.37045");
        }
        fall_constraint(template_15) {
 values("-0.32733,-0.31874,-0.30924,-0.28276,-0.2599,-0.22744,-0.18312,-0.12664,-0.0567",\
 "-0.3348,-0.32621,-0.31671,-0.29023,-0.26737,-0.23491,-0.19059,-0.13411,-0.06417",\
 "-0.34312,-0.33453,-0.32504,-0.29856,-0.27569,-0.24323,-0.19891,-0.14243,-0.07249",\
 "-0.36638,-0.35779,-0.34829,-0.32181,-0.29895,-0.26649,-0.22217,-0.16569,-0.09575",\
 "-0.38946,-0.38087,-0.37137,-0.3449,-0.32203,-0.28957,-0.24525,-0.18877,-0.11883",\
 "-0.42227,-0.41369,-0.40419,-0.37771,-0.35485,-0.32238,-0.27807,-0.22158,-0.15165",\
 "-0.4723,-0.46371,-0.45421,-0.42773,-0.40487,-0.37241,-0.32809,-0.27161,-0.20167",\
 "-0.54193,-0.53334,-0.52384,-0.49737,-0.4745,-0.44204,-0.39772,-0.34124,-0.2713",\
 "-0.63406,-0.62547,-0.61597,-0.58949,-0.56663,-0.53417,-0.48985,-0.43337,-0.36343");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0014;
      rise_capacitance : 0.001384;
      rise_capacitance_range (0.001384, 0.001384);
      fall_capacitance : 0.001384;
      fall_capacitance_range (0.001384, 0.001384);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_18) {
 values("1.51135,1.58024,2.0185,2.35425",\
 "1.55245,1.62134,2.05961,2.39535",\
 "1.57675,1.64564,2.0839,2.41965",\
 "1.61129,1.68018,2.11845,2.45419",\
 "1.66395,1.73284,2.1711,2.50685",\
 "1.73725,1.80613,2.2444,2.58014",\
 "1.83422,1.90311,2.34138,2.67712");
        }
        rise_transition(template_19) {
 values("0.02904,0.10377,0.16529,0.26868,0.44209,0.73168,1.21449");
        }
        cell_fall(template_18) {
 values("1.46807,1.5272,1.87796,2.14549",\
 "1.50917,1.56831,1.91906,2.1866",\
 "1.53347,1.5926,1.94336,2.21089",\
 "1.56801,1.62714,1.9779,2.24544",\
 "1.62067,1.6798,2.03056,2.29809",\
 "1.69396,1.7531,2.10386,2.37139",\
 "1.79094,1.85008,2.20083,2.46837");
        }
        fall_transition(template_19) {
 values("0.02433,0.08155,0.1277,0.20558,0.33722,0.55776,0.92333");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_18) {
 values("1.51178,1.58067,2.01893,2.35468",\
 "1.55288,1.62177,2.06004,2.39578",\
 "1.57718,1.64607,2.08434,2.42008",\
 "1.61172,1.68061,2.11888,2.45462",\
 "1.66438,1.73327,2.17153,2.50728",\
 "1.73767,1.80657,2.24483,2.58057",\
 "1.83465,1.90354,2.34181,2.67755");
        }
        rise_transition(template_19) {
 values("0.02904,0.10377,0.16529,0.26868,0.44209,0.73168,1.21449");
        }
        cell_fall(template_18) {
 values("1.46867,1.52781,1.87856,2.1461",\
 "1.50977,1.56891,1.91967,2.1872",\
 "1.53407,1.59321,1.94397,2.2115",\
 "1.56861,1.62775,1.97851,2.24604",\
 "1.62127,1.68041,2.03116,2.2987",\
 "1.69457,1.7537,2.10446,2.37199",\
 "1.79155,1.85068,2.20144,2.46897");
        }
        fall_transition(template_19) {
 values("0.02433,0.08155,0.1277,0.20558,0.33722,0.55776,0.92333");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
