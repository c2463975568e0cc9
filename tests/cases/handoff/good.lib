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
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0,0.0186,0.039171,0.0966,0.174,0.3294,0.6408,1.263,2.506959");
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
    index_2("0.0785936,0.312,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_5) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0785936,0.1872,0.312,0.5184,1.4400001,2.4000001");
  }
  lu_table_template(template_6) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0.0785936,0.312,1.4400001,2.4000001");
  }
  lu_table_template(template_7) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0785936,0.1872,0.312,0.5184,0.864,1.4400001,2.4000001");
  }
  lu_table_template(template_8) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0,0.0186,0.038911,0.0966,0.174,0.3294,0.6408,1.263,2.490324");
  }
  
  
  
  
  
  
  
  lu_table_template(template_16) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,0.0186,0.039142,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0,0.0186,0.039173,0.0966,0.174,0.3294,0.6408,1.263,2.507104");
  }
  
  
  lu_table_template(template_19) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,0.0966,0.174,0.3294,0.6408,1.263,2.505108");
    index_2("0.0027555,0.0234,0.18,0.3");
  }
  lu_table_template(template_20) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0027555,0.0234,0.039,0.0648,0.18,0.3");
  }
  lu_table_template(template_21) {
    variable_1 : total_output_net_capacitance;
    index_1("0.0027555,0.0234,0.039,0.0648,0.108,0.18,0.3");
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
    area : 1749107.287;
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
      capacitance : 0.0058;
      rise_capacitance : 0.005816;
      rise_capacitance_range (0.005816, 0.005816);
      fall_capacitance : 0.005502;
      fall_capacitance_range (0.005502, 0.005502);
      max_transition : 2.50696;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_1) {
 values("0.57092,0.56117,0.55038,0.52031,0.48988,0.44308,0.3734,0.26881,0.11775",\
 "0.57921,0.56945,0.55866,0.5286,0.49817,0.45136,0.38169,0.27709,0.12604",\
 "0.58847,0.57871,0.56792,0.53786,0.50743,0.46062,0.39095,0.28635,0.1353",\
 "0.61442,0.60466,0.59387,0.56381,0.53338,0.48657,0.4169,0.3123,0.16125",\
 "0.63975,0.63,0.61921,0.58914,0.55871,0.51191,0.44223,0.33763,0.18658",\
 "0.67643,0.66668,0.65589,0.62583,0.5954,0.54859,0.47892,0.37432,0.22326",\
 "0.73293,0.72317,0.71239,0.68232,0.65189,0.60509,0.53541,0.43081,0.27976",\
 "0.81172,0.80196,0.79117,0.76111,0.73068,0.68387,0.6142,0.5096,0.35855",\
 "0.91557,0.90581,0.89502,0.86496,0.83453,0.78772,0.71805,0.61345,0.4624");
        }
        fall_constraint(template_1) {
 values("0.56987,0.56111,0.55141,0.52439,0.49874,0.46046,0.40709,0.34054,0.26432",\
 "0.57816,0.56939,0.5597,0.53268,0.50703,0.46875,0.41538,0.34883,0.2726",\
 "0.58742,0.57865,0.56896,0.54194,0.51629,0.47801,0.42463,0.35809,0.28186",\
 "0.61337,0.6046,0.59491,0.56789,0.54224,0.50396,0.45059,0.38404,0.30781",\
 "0.6387,0.62994,0.62024,0.59322,0.56757,0.52929,0.47592,0.40937,0.33315",\
 "0.67538,0.66662,0.65692,0.6299,0.60426,0.56598,0.5126,0.44605,0.36983",\
 "0.73188,0.72312,0.71342,0.6864,0.66075,0.62247,0.5691,0.50255,0.42633",\
 "0.81067,0.8019,0.79221,0.76519,0.73954,0.70126,0.64789,0.58134,0.50511",\
 "0.91452,0.90575,0.89606,0.86904,0.84339,0.80511,0.75174,0.68519,0.60896");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_1) {
 values("-0.24594,-0.23509,-0.2231,-0.18967,-0.15557,-0.1029,-0.02567,0.09,0.25706",\
 "-0.25344,-0.24259,-0.23059,-0.19717,-0.16307,-0.1104,-0.03316,0.08251,0.24956",\
 "-0.26182,-0.25097,-0.23897,-0.20554,-0.17144,-0.11878,-0.04154,0.07413,0.24118",\
 "-0.2853,-0.27445,-0.26245,-0.22902,-0.19492,-0.14226,-0.06502,0.05065,0.2177",\
 "-0.30822,-0.29737,-0.28537,-0.25195,-0.21784,-0.16518,-0.08794,0.02773,0.19478",\
 "-0.34141,-0.33056,-0.31856,-0.28513,-0.25103,-0.19837,-0.12113,-0.00546,0.16159",\
 "-0.39252,-0.38167,-0.36968,-0.33625,-0.30215,-0.24948,-0.17225,-0.05658,0.11048",\
 "-0.46381,-0.45296,-0.44096,-0.40753,-0.37343,-0.32077,-0.24353,-0.12786,0.03919",\
 "-0.55777,-0.54692,-0.53492,-0.5015,-0.46739,-0.41473,-0.33749,-0.22182,-0.05477");
        }
        fall_constraint(template_1) {
 values("-0.25677,-0.24703,-0.23625,-0.20623,-0.17751,-0.13438,-0.07385,0.00068,0.08424",\
 "-0.26426,-0.25452,-0.24375,-0.21373,-0.185,-0.14188,-0.08135,-0.00682,0.07674",\
 "-0.27264,-0.2629,-0.25213,-0.2221,-0.19338,-0.15025,-0.08973,-0.0152,0.06836",\
 "-0.29612,-0.28638,-0.27561,-0.24558,-0.21686,-0.17373,-0.11321,-0.03868,0.04488",\
 "-0.31904,-0.3093,-0.29853,-0.2685,-0.23978,-0.19665,-0.13613,-0.0616,0.02196",\
 "-0.35223,-0.34249,-0.33172,-0.30169,-0.27297,-0.22984,-0.16932,-0.09479,-0.01123",\
 "-0.40335,-0.39361,-0.38284,-0.35281,-0.32409,-0.28096,-0.22043,-0.1459,-0.06234",\
 "-0.47463,-0.46489,-0.45412,-0.42409,-0.39537,-0.35224,-0.29172,-0.21719,-0.13363",\
 "-0.56859,-0.55885,-0.54808,-0.51805,-0.48933,-0.4462,-0.38568,-0.31115,-0.22759");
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
 values("0.41853,0.41946,0.42059,0.424,0.42754,0.43027,0.43641,0.451,0.47602");
        }
        fall_constraint(template_2) {
 values("0.32107,0.32171,0.32231,0.32375,0.32491,0.32925,0.33379,0.33346,0.32663");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : minimum_period;
        rise_constraint(scalar) {
          values("3.68946");
        }
        fall_constraint(scalar) {
          values("3.68946");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : min_clock_tree_path;
        cell_rise(template_3) {
 values("0.53445,0.54234,0.55116,0.57588,0.6,0.63494,0.68874,0.76378,0.86269");
        }
        cell_fall(template_3) {
 values("0.54514,0.55288,0.56144,0.58517,0.60811,0.64384,0.69686,0.76443,0.84742");
        }
      }
      timing() {
        timing_sense : positive_unate;
        timing_type : max_clock_tree_path;
        cell_rise(template_3) {
 values("1.01821,1.0261,1.03492,1.05964,1.08376,1.1187,1.17251,1.24755,1.34646");
        }
        cell_fall(template_3) {
 values("1.01228,1.02003,1.02858,1.05231,1.07525,1.11099,1.16401,1.23158,1.31457");
        }
      }
    }
    pin("pk_last") {
      direction : output;
      capacitance : 0.0786;
      rise_capacitance : 0.078594;
      rise_capacitance_range (0.078594, 0.078594);
      fall_capacitance : 0.078594;
      fall_capacitance_range (0.078594, 0.078594);
      max_transition : 2.50740;
      max_capacitance : 2.40000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_4) {
 values("1.68764,1.79802,2.04499,2.29877,2.71892",\
 "1.72907,1.83944,2.08641,2.3402,2.76035",\
 "1.75319,1.86357,2.11054,2.36432,2.78448",\
 "1.78813,1.89851,2.14547,2.39926,2.81941",\
 "1.84194,1.95231,2.19928,2.45307,2.87322",\
 "1.91697,2.02735,2.27432,2.5281,2.94826",\
 "2.01588,2.12626,2.37322,2.62701,3.04716");
        }
        rise_transition(template_5) {
 values("0.07017,0.15172,0.25579,0.43395,1.23563,2.07143");
        }
        cell_fall(template_6) {
 values("1.48756,1.5862,2.04316,2.43015",\
 "1.52898,1.62762,2.08459,2.47157",\
 "1.55311,1.65175,2.10872,2.4957",\
 "1.58804,1.68669,2.14365,2.53064",\
 "1.64185,1.74049,2.19746,2.58444",\
 "1.71689,1.81553,2.27249,2.65948",\
 "1.81579,1.91444,2.3714,2.75839");
        }
        fall_transition(template_7) {
 values("0.05994,0.1372,0.2355,0.40124,0.67924,1.14286,1.91599");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_4) {
 values("1.84305,1.95348,2.20048,2.45427,2.87444",\
 "1.88448,1.99491,2.2419,2.4957,2.91587",\
 "1.90861,2.01903,2.26603,2.51983,2.93999",\
 "1.94354,2.05397,2.30097,2.55476,2.97493",\
 "1.99735,2.10778,2.35477,2.60857,3.02874",\
 "2.07238,2.18281,2.42981,2.6836,3.10377",\
 "2.17129,2.28172,2.52871,2.78251,3.20268");
        }
        rise_transition(template_5) {
 values("0.07027,0.1518,0.25585,0.43401,1.2357,2.0715");
        }
        cell_fall(template_6) {
 values("1.61175,1.71053,2.16757,2.55462",\
 "1.65318,1.75196,2.20899,2.59605",\
 "1.67731,1.77608,2.23312,2.62017",\
 "1.71224,1.81102,2.26806,2.65511",\
 "1.76605,1.86483,2.32186,2.70892",\
 "1.84108,1.93986,2.3969,2.78395",\
 "1.93999,2.03877,2.4958,2.88286");
        }
        fall_transition(template_7) {
 values("0.06005,0.13724,0.2355,0.40125,0.67925,1.14318,1.916");
        }
      }
    }
    pin("pk_ready") {
      direction : input;
      capacitance : 0.0615;
      rise_capacitance : 0.061485;
      rise_capacitance_range (0.061485, 0.061485);
      fall_capacitance : 0.061493;
      fall_capacitance_range (0.061493, 0.061493);
      max_transition : 2.49032;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_8) {
 values("0.42933,0.42153,0.41302,0.39138,0.37169,0.34226,0.30016,0.24068,0.15848",\
 "0.43761,0.42982,0.42131,0.39966,0.37997,0.35055,0.30844,0.24896,0.16677",\
 "0.44687,0.43908,0.43057,0.40892,0.38923,0.35981,0.3177,0.25822,0.17603",\
 "0.47282,0.46503,0.45652,0.43488,0.41519,0.38576,0.34365,0.28417,0.20198",\
 "0.49815,0.49036,0.48185,0.46021,0.44052,0.41109,0.36899,0.30951,0.22731",\
 "0.53484,0.52705,0.51854,0.49689,0.4772,0.44777,0.40567,0.34619,0.26399",\
 "0.59133,0.58354,0.57503,0.55339,0.5337,0.50427,0.46217,0.40269,0.32049",\
 "0.67012,0.66233,0.65382,0.63218,0.61249,0.58306,0.54095,0.48147,0.39928",\
 "0.77397,0.76618,0.75767,0.73603,0.71634,0.68691,0.6448,0.58532,0.50313");
        }
        fall_constraint(template_8) {
 values("0.55057,0.54279,0.53429,0.51273,0.49332,0.46471,0.42484,0.37292,0.30799",\
 "0.55885,0.55107,0.54258,0.52101,0.5016,0.473,0.43313,0.38121,0.31628",\
 "0.56811,0.56033,0.55184,0.53027,0.51086,0.48225,0.44239,0.39047,0.32554",\
 "0.59406,0.58628,0.57779,0.55622,0.53681,0.50821,0.46834,0.41642,0.35149",\
 "0.6194,0.61162,0.60312,0.58156,0.56215,0.53354,0.49367,0.44175,0.37682",\
 "0.65608,0.6483,0.6398,0.61824,0.59883,0.57022,0.53036,0.47843,0.4135",\
 "0.71258,0.7048,0.6963,0.67474,0.65533,0.62672,0.58685,0.53493,0.47",\
 "0.79136,0.78358,0.77509,0.75352,0.73411,0.70551,0.66564,0.61372,0.54879",\
 "0.89522,0.88744,0.87894,0.85738,0.83797,0.80936,0.76949,0.71757,0.65264");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_8) {
 values("0.75718,0.76583,0.77528,0.79932,0.82125,0.8541,0.9012,0.96788,1.06031",\
 "0.74968,0.75833,0.76778,0.79182,0.81376,0.8466,0.8937,0.96038,1.05282",\
 "0.74131,0.74996,0.7594,0.78344,0.80538,0.83822,0.88532,0.95201,1.04444",\
 "0.71783,0.72648,0.73592,0.75996,0.7819,0.81474,0.86184,0.92853,1.02096",\
 "0.69491,0.70356,0.713,0.73704,0.75898,0.79182,0.83892,0.90561,0.99804",\
 "0.66172,0.67037,0.67981,0.70385,0.72579,0.75863,0.80573,0.87242,0.96485",\
 "0.6106,0.61925,0.6287,0.65274,0.67467,0.70752,0.75462,0.8213,0.91373",\
 "0.53932,0.54797,0.55741,0.58146,0.60339,0.63624,0.68333,0.75002,0.84245",\
 "0.44536,0.45401,0.46345,0.4875,0.50943,0.54228,0.58937,0.65606,0.74849");
        }
        fall_constraint(template_8) {
 values("0.77502,0.7836,0.79297,0.81673,0.83808,0.8695,0.91321,0.97001,1.04098",\
 "0.76752,0.7761,0.78547,0.80924,0.83058,0.862,0.90571,0.96251,1.03348",\
 "0.75914,0.76772,0.77709,0.80086,0.8222,0.85362,0.89733,0.95414,1.0251",\
 "0.73566,0.74424,0.75361,0.77738,0.79872,0.83014,0.87385,0.93066,1.00162",\
 "0.71274,0.72132,0.73069,0.75446,0.7758,0.80722,0.85093,0.90774,0.9787",\
 "0.67956,0.68813,0.6975,0.72127,0.74261,0.77403,0.81774,0.87455,0.94551",\
 "0.62844,0.63702,0.64639,0.67015,0.6915,0.72292,0.76663,0.82343,0.8944",\
 "0.55716,0.56574,0.5751,0.59887,0.62022,0.65163,0.69534,0.75215,0.82311",\
 "0.4632,0.47178,0.48114,0.50491,0.52626,0.55768,0.60138,0.65819,0.72915");
        }
      }
    }
    
    
    
    pin("scan_mode") {
      direction : input;
      capacitance : 0.0996;
      rise_capacitance : 0.099565;
      rise_capacitance_range (0.099565, 0.099565);
      fall_capacitance : 0.099279;
      fall_capacitance_range (0.099279, 0.099279);
      max_transition : 2.46455;
    }
    
    pin("seq_first") {
      direction : input;
      capacitance : 0.0042;
      rise_capacitance : 0.004249;
      rise_capacitance_range (0.004249, 0.004249);
      fall_capacitance : 0.004190;
      fall_capacitance_range (0.004190, 0.004190);
      max_transition : 2.50710;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_16) {
 values("0.54937,0.54155,0.5329,0.50878,0.4877,0.45726,0.41481,0.35595,0.27479",\
 "0.55766,0.54984,0.54118,0.51707,0.49599,0.46554,0.4231,0.36423,0.28308",\
 "0.56692,0.5591,0.55044,0.52633,0.50525,0.4748,0.43236,0.37349,0.29234",\
 "0.59287,0.58505,0.57639,0.55228,0.5312,0.50075,0.45831,0.39944,0.31829",\
 "0.6182,0.61038,0.60173,0.57761,0.55653,0.52609,0.48364,0.42478,0.34362",\
 "0.65488,0.64706,0.63841,0.6143,0.59321,0.56277,0.52032,0.46146,0.38031",\
 "0.71138,0.70356,0.69491,0.67079,0.64971,0.61927,0.57682,0.51796,0.4368",\
 "0.79017,0.78235,0.7737,0.74958,0.7285,0.69805,0.65561,0.59674,0.51559",\
 "0.89402,0.8862,0.87755,0.85343,0.83235,0.8019,0.75946,0.7006,0.61944");
        }
        fall_constraint(template_16) {
 values("0.53452,0.52676,0.51818,0.49428,0.47368,0.44443,0.4045,0.3536,0.29059",\
 "0.5428,0.53505,0.52647,0.50256,0.48196,0.45271,0.41279,0.36188,0.29887",\
 "0.55206,0.54431,0.53573,0.51182,0.49122,0.46197,0.42205,0.37114,0.30813",\
 "0.57801,0.57026,0.56168,0.53777,0.51717,0.48792,0.448,0.39709,0.33408",\
 "0.60335,0.59559,0.58701,0.56311,0.54251,0.51325,0.47333,0.42243,0.35942",\
 "0.64003,0.63227,0.6237,0.59979,0.57919,0.54994,0.51001,0.45911,0.3961",\
 "0.69653,0.68877,0.68019,0.65629,0.63569,0.60643,0.56651,0.51561,0.4526",\
 "0.77531,0.76756,0.75898,0.73507,0.71447,0.68522,0.6453,0.59439,0.53138",\
 "0.87916,0.87141,0.86283,0.83893,0.81833,0.78907,0.74915,0.69825,0.63524");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(template_16) {
 values("-0.3927,-0.38406,-0.3745,-0.34784,-0.32454,-0.29089,-0.24398,-0.17892,-0.08923",\
 "-0.4002,-0.39156,-0.38199,-0.35534,-0.33204,-0.29839,-0.25148,-0.18642,-0.09672",\
 "-0.40858,-0.39993,-0.39037,-0.36372,-0.34042,-0.30677,-0.25985,-0.1948,-0.1051",\
 "-0.43206,-0.42342,-0.41385,-0.3872,-0.3639,-0.33025,-0.28333,-0.21828,-0.12858",\
 "-0.45498,-0.44634,-0.43677,-0.41012,-0.38682,-0.35317,-0.30626,-0.2412,-0.1515",\
 "-0.48817,-0.47952,-0.46996,-0.44331,-0.42001,-0.38636,-0.33944,-0.27439,-0.18469",\
 "-0.53928,-0.53064,-0.52108,-0.49442,-0.47112,-0.43747,-0.39056,-0.3255,-0.23581",\
 "-0.61057,-0.60193,-0.59236,-0.56571,-0.54241,-0.50876,-0.46184,-0.39679,-0.30709",\
 "-0.70453,-0.69589,-0.68632,-0.65967,-0.63637,-0.60272,-0.55581,-0.49075,-0.40105");
        }
        fall_constraint(template_16) {
 values("-0.35673,-0.34816,-0.33868,-0.31226,-0.28949,-0.25716,-0.21303,-0.15677,-0.08713",\
 "-0.36423,-0.35566,-0.34618,-0.31976,-0.29699,-0.26466,-0.22053,-0.16427,-0.09462",\
 "-0.37261,-0.36404,-0.35456,-0.32813,-0.30536,-0.27303,-0.22891,-0.17264,-0.103",\
 "-0.39609,-0.38752,-0.37804,-0.35161,-0.32884,-0.29651,-0.25239,-0.19612,-0.12648",\
 "-0.41901,-0.41044,-0.40096,-0.37453,-0.35177,-0.31943,-0.27531,-0.21905,-0.1494",\
 "-0.4522,-0.44363,-0.43415,-0.40772,-0.38495,-0.35262,-0.3085,-0.25223,-0.18259",\
 "-0.50331,-0.49474,-0.48526,-0.45884,-0.43607,-0.40374,-0.35961,-0.30335,-0.23371",\
 "-0.5746,-0.56603,-0.55655,-0.53012,-0.50735,-0.47502,-0.4309,-0.37463,-0.30499",\
 "-0.66856,-0.65999,-0.65051,-0.62408,-0.60132,-0.56898,-0.52486,-0.4686,-0.39895");
        }
      }
    }
    
    
    pin("sts_busy") {
      direction : output;
      capacitance : 0.0028;
      rise_capacitance : 0.002755;
      rise_capacitance_range (0.002755, 0.002755);
      fall_capacitance : 0.002755;
      fall_capacitance_range (0.002755, 0.002755);
      max_transition : 2.50740;
      max_capacitance : 0.30000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_19) {
 values("1.49705,1.56313,2.00121,2.33738",\
 "1.53848,1.60456,2.04264,2.37881",\
 "1.5626,1.62868,2.06676,2.40293",\
 "1.59754,1.66362,2.1017,2.43787",\
 "1.65135,1.71743,2.15551,2.49168",\
 "1.72638,1.79246,2.23054,2.56671",\
 "1.82529,1.89137,2.32945,2.66562");
        }
        rise_transition(template_20) {
 values("0.03578,0.10446,0.1656,0.2688,0.7317,1.21479");
        }
        cell_fall(template_19) {
 values("1.44314,1.49983,1.85054,2.11788",\
 "1.48457,1.54126,1.89196,2.15931",\
 "1.50869,1.56539,1.91609,2.18344",\
 "1.54363,1.60032,1.95103,2.21837",\
 "1.59744,1.65413,2.00483,2.27218",\
 "1.67247,1.72916,2.07987,2.34721",\
 "1.77138,1.82807,2.17877,2.44612");
        }
        fall_transition(template_21) {
 values("0.02981,0.08242,0.12825,0.20602,0.33769,0.55782,0.92343");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_19) {
 values("1.49743,1.56351,2.00159,2.33776",\
 "1.53885,1.60493,2.04301,2.37918",\
 "1.56298,1.62906,2.06714,2.40331",\
 "1.59792,1.664,2.10208,2.43825",\
 "1.65172,1.7178,2.15588,2.49205",\
 "1.72676,1.79284,2.23092,2.56709",\
 "1.82566,1.89175,2.32983,2.66599");
        }
        rise_transition(template_20) {
 values("0.03587,0.10456,0.1657,0.2689,0.73179,1.21488");
        }
        cell_fall(template_19) {
 values("1.44388,1.50057,1.85127,2.11862",\
 "1.4853,1.54199,1.8927,2.16005",\
 "1.50943,1.56612,1.91683,2.18417",\
 "1.54436,1.60106,1.95176,2.21911",\
 "1.59817,1.65486,2.00557,2.27291",\
 "1.67321,1.7299,2.08061,2.34795",\
 "1.77211,1.82881,2.17951,2.44686");
        }
        fall_transition(template_21) {
 values("0.02981,0.08242,0.12825,0.20602,0.33769,0.55782,0.92343");
        }
      }
    }
    
    
    
    
    
    
    
    
    
    
    
    
  }

}
