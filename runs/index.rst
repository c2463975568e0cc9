.. ============================================================================
.. index.rst
.. Run table of both levels
.. ============================================================================

==========
Run record
==========

Every run that decided something is listed below, with its record. Figures
are from the run named; slack is at the slow corner in mode ``func`` with
5% derates and 0.2 ns setup uncertainty, area is standard-cell area.

====  ========  ========  ============  ========  ========  =========  ========  =======  ==========  ============================
Run   Level     Commit    Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC      Area (um2)  Record
====  ========  ========  ============  ========  ========  =========  ========  =======  ==========  ============================
S1    rim_beam  4c8ed8f   synthesis     n/a       n/a       n/a        n/a       n/a      824,250     rim_beam_first_synthesis.rst
S2    rim_beam  c8d4942   synthesis     n/a       n/a       n/a        n/a       n/a      766,883     rim_beam_first_synthesis.rst
P1    rim_beam  b4de4aa   placement     -2.938    -138.0    -0.643     n/a       n/a      960,233     rim_beam_first_placement.rst
T1    rim_top   4eed739   placement     -0.268    -1.741    -0.501     n/a       n/a      768,446     rim_top_first_placement.rst
P2    rim_beam  e9a99de   placement     -2.040    -38.2     -0.659     n/a       n/a      941,485     rim_beam_baseline.rst
P3    rim_beam  e9a99de*  placement     -11.965   -1789.6   -0.693     n/a       n/a      860,822     rim_beam_channels.rst
P4    rim_beam  e9a99de*  placement     -24.379   -2264.7   -0.693     n/a       n/a      867,247     rim_beam_channels.rst
P5    rim_beam  e9a99de*  placement     -2.996    -169.3    -0.693     n/a       n/a      865,144     rim_beam_channels.rst
P6    rim_beam  e9a99de*  placement     -3.481    -136.3    -0.695     n/a       n/a      867,904     rim_beam_channels.rst
P7    rim_beam  7edadcb   placement     -0.786    -3.9      -0.695     n/a       n/a      869,794     rim_beam_registered.rst
P8    rim_beam  7edadcb*  placement     -0.599    -4.5      -0.695     n/a       n/a      871,388     rim_beam_registered.rst
P9    rim_beam  7edadcb*  placement     -1.027    -6.0      -0.695     n/a       n/a      870,983     rim_beam_registered.rst
P10   rim_beam  0b3692e   placement     +0.002    0.0       -0.695     n/a       n/a      870,983     rim_beam_registered.rst
P11   rim_beam  0b3692e*  placement     -2.132    -19.5     -0.693     n/a       n/a      864,932     rim_beam_place_repair.rst
P12   rim_beam  0b3692e*  placement     +0.537    0.0       -0.693     n/a       n/a      862,629     rim_beam_place_repair.rst
P13   rim_beam  3601b2a   placement     +0.560    0.0       -0.695     n/a       n/a      866,211     rim_beam_place_repair.rst
P14   rim_beam  49eb667   placement     +0.253    0.0       -0.695     n/a       n/a      848,693     rim_beam_area.rst
C1    rim_beam  d0cbd36   clock tree    +0.23     0.0       n/a        n/a       n/a      n/a         rim_beam_cts_trial.rst
T2    rim_top   4b509f1   placement     -0.336    -1.260    -0.490     n/a       n/a      n/a         rim_top_first_placement.rst
T3    rim_top   d0795bf   placement     -0.336    -1.286    -0.490     n/a       n/a      989,093     rim_top_placed_setup.rst
T4    rim_top   d0795bf*  placement     -0.583    -2.391    -0.450     n/a       n/a      n/a         rim_top_placed_setup.rst
T5    rim_top   d0795bf*  placement     +0.160    0.0       -0.386     n/a       n/a      n/a         rim_top_placed_setup.rst
T6    rim_top   d0795bf*  placement     -0.148    -0.148    -0.539     n/a       n/a      n/a         rim_top_placed_setup.rst
T7    rim_top   d0795bf*  placement     -0.327    -2.504    -0.492     n/a       n/a      n/a         rim_top_placed_setup.rst
T8    rim_top   d0795bf*  placement     -0.284    -0.700    -0.430     n/a       n/a      n/a         rim_top_placed_setup.rst
T9    rim_top   c100c34*  placement     -0.331    -0.376    -0.358     n/a       n/a      n/a         rim_top_placed_setup.rst
T10   rim_top   c100c34*  placement     +0.353    0.0       -0.386     n/a       n/a      738,566     rim_top_area.rst
E3    rim_top   d0795bf*  placement     +0.305    0.0       -0.467     n/a       n/a      987,636     rim_top_placed_setup.rst
T11   rim_top   1e5fa93   placement     +0.327    0.0       -0.459     n/a       n/a      737,661     rim_top_area.rst
T12   rim_top   91851b6   placement     +0.322    0.0       -0.455     n/a       n/a      740,644     rim_top_area.rst
C2    rim_beam  f7f0786   clock tree    0         0         met        n/a       n/a      901,826     rim_beam_clock_tree.rst
R1    rim_beam  f7f0786   detail route  0         0         met        0         4        n/a         rim_beam_first_route.rst
R2    rim_beam  f7f0786*  detail route  0         0         met        0         584      n/a         rim_beam_first_route.rst
R3    rim_beam  0f35652*  final         -0.126    -0.126    +0.079     0         0        887,998     rim_beam_first_route.rst
R4    rim_beam  0f35652   final         -0.126    -0.126    +0.115     0         0        n/a         rim_beam_first_route.rst
R5    rim_beam  a6f999e   final         +0.282    0         +0.117     0         1        890,241     rim_beam_first_route.rst
F1    rim_beam  dfcf82e   sign-off      +0.282    0         +0.117     0         4        890,241     rim_beam_first_signoff.rst
L2    rim_beam  6ea9aee   sign-off      +0.241    0         +0.116     0         0        889,678     rim_beam_first_signoff.rst
L3    rim_beam  5351b95   sign-off      +0.195    0         +0.120     0         0        892,665     rim_beam_first_signoff.rst
F2    rim_beam  10416a3   sign-off      +0.195    0         +0.120     0         0        892,665     rim_beam_signoff_pass.rst
RC1   rim_beam  10416a3   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
SM1   rim_beam  10416a3   margins       +0.195    0         n/a        n/a       n/a      n/a         stage_margins.rst
RC2   rim_beam  d0d1c5c*  RC table      +0.432    0         met        0         0        901,187     rc_correlation.rst
TK2   rim_top   2c0aa18*  clock tree    +0.182    0.0       +0.100     n/a       n/a      768,484     rim_top_first_route.rst
TG1   rim_top   2c0aa18*  global route  n/a       n/a       n/a        4,795     n/a      n/a         rim_top_first_route.rst
TG3   rim_top   2c0aa18*  global route  -1.770    -2.867    +0.000     5,087     n/a      787,595     rim_top_first_route.rst
TR2   rim_top   2c0aa18*  detail route  n/a       n/a       n/a        5,087     120,466  n/a         rim_top_first_route.rst
TG5   rim_top   dcf0b9e   global route  +0.046    0.0       +0.008     5,130     n/a      792,644     rim_top_first_route.rst
TR4   rim_top   dcf0b9e   detail route  n/a       n/a       n/a        5,130     289,732  n/a         rim_top_first_route.rst
TS1   rim_top   dcf0b9e   sign-off      -1.456    -48.96    +0.036     5,130     20,647   n/a         rim_top_first_signoff.rst
TG6   rim_top   a430641*  global route  -0.070    -0.070    0.000      636       n/a      n/a         rim_top_routed.rst
TG7   rim_top   a430641*  global route  +0.104    0.0       0.000      59        n/a      n/a         rim_top_routed.rst
TG8   rim_top   a430641*  global route  +0.286    0.0       0.000      1         n/a      n/a         rim_top_routed.rst
TG9   rim_top   a430641*  global route  +0.087    0.0       0.000      3         n/a      n/a         rim_top_routed.rst
TG10  rim_top   226e5df   global route  +0.087    0.0       0.000      0         n/a      n/a         rim_top_routed.rst
TR5   rim_top   226e5df   final         +0.283    0.0       met        0         0        793,825     rim_top_routed.rst
F3    rim_beam  1eb70ed   sign-off      +0.195    0         +0.120     0         0        892,665     rim_beam_signoff_fill.rst
TS2   rim_top   1351c2a   sign-off      -0.241    -0.241    -0.030     0         0        793,825     rim_top_signoff_routed.rst
FT1   rim_top   1351c2a   flat timing   +0.283    0         -0.0002    0         0        n/a         rim_top_flat_timing.rst
R6    rim_beam  e550228   final         +0.268    0         met        0         0        895,782     rim_top_signoff_routed.rst
TR6   rim_top   e550228   final         +0.323    0         met        0         0        799,893     rim_top_signoff_routed.rst
FT2   rim_top   e550228   flat timing   +0.268    0         +0.131     0         0        n/a         rim_top_flat_timing.rst
U1    both      e550228   areas         n/a       n/a       n/a        n/a       n/a      895,782     areas.rst
F4    rim_beam  e550228   sign-off      +0.174    0         +0.132     0         0        895,782     rim_top_signoff_routed.rst
TS3   rim_top   3242cf0   sign-off      +0.074    0         +0.130     0         0        799,893     rim_top_signoff_routed.rst
RC3   rim_beam  aa38227   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
SM2   rim_beam  aa38227   margins       +0.174    0         n/a        n/a       n/a      n/a         stage_margins.rst
RC4   both      aa38227*  global route  +0.184    0         0.000      5         n/a      n/a         rc_correlation.rst
MS1   both      aa38227   sign-off      +0.074    0         +0.130     0         0        799,893     make_signoff.rst
BG1   rim_beam  256dcb5*  global route  n/a       n/a       n/a        1         n/a      n/a         closure_layouts.rst
BG2   rim_beam  256dcb5*  global route  +0.488    0         0.000      4         n/a      n/a         closure_layouts.rst
BG3   rim_beam  256dcb5*  global route  +0.438    0         0.000      2         n/a      n/a         closure_layouts.rst
BG4   rim_beam  256dcb5*  global route  +0.469    0         0.000      13        n/a      n/a         closure_layouts.rst
BG5   rim_beam  256dcb5*  global route  +0.524    0         0.000      0         n/a      n/a         closure_layouts.rst
BG7   rim_beam  2d3eacb   global route  +0.506    0         0.000      0         n/a      908,500     closure_layouts.rst
F5    rim_beam  2d3eacb   sign-off      +0.746    0         +0.113     0         780      908,500     closure_layouts.rst
BG8   rim_beam  96a4c41   final         +0.913    0         met        0         0        903,237     closure_layouts.rst
F6    rim_beam  96a4c41   sign-off      +0.859    0         +0.090     0         0        903,237     closure_layouts.rst
RC5   rim_beam  96a4c41   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
TG11  rim_top   2d3eacb*  global route  +0.152    0         0.000      17        n/a      n/a         closure_layouts.rst
TG14  rim_top   de8e515   final         +0.327    0         met        0         0        n/a         closure_layouts.rst
TG20  rim_top   96a4c41*  global route  +0.264    0         0.000      1         n/a      n/a         closure_layouts.rst
TO4   rim_top   de8e515*  global route  +0.303    0         0.000      0         n/a      n/a         rim_top_outline.rst
TO5   rim_top   de8e515*  global route  -0.665    n/a       0.000      263       n/a      n/a         rim_top_outline.rst
TA5   rim_top   cc9d7a7*  global route  +0.522    0         0.000      0         n/a      n/a         rim_top_outline.rst
TA8   rim_top   32b7098   global route  +0.478    0         0.000      0         n/a      n/a         rim_top_outline.rst
RC6   rim_top   32b7098   RC table      +0.318    0         +0.097     n/a       n/a      n/a         rc_correlation.rst
TA10  rim_top   dd6caad   global route  +0.415    0         0.000      65        n/a      n/a         rim_top_outline.rst
TA11  rim_top   dd6caad*  global route  +0.465    0         0.000      15        n/a      n/a         rim_top_outline.rst
BG9   rim_beam  dd6caad   final         +0.800    0         met        0         0        897,324     closure_layouts.rst
F7    rim_beam  dd6caad   sign-off      +0.777    0         +0.109     0         0        897,324     closure_layouts.rst
RC7   rim_beam  dd6caad   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
SM3   rim_beam  dd6caad   margins       +0.777    0         +0.109     n/a       n/a      n/a         stage_margins.rst
AC2   rim_beam  dd6caad   area classes  n/a       n/a       n/a        n/a       n/a      897,324     areas.rst
U2    rim_beam  dd6caad   areas         n/a       n/a       n/a        n/a       n/a      897,324     areas.rst
TA12  rim_top   bcc8116   final         +0.861    0         met        0         0        798,396     rim_top_outline.rst
U3    rim_top   bcc8116   areas         n/a       n/a       n/a        n/a       n/a      798,396     areas.rst
SM4   rim_top   bcc8116   margins       n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
TS4   rim_top   bcc8116   sign-off      +0.745    0         +0.089     0         0        798,396     rim_top_outline.rst
RC8   rim_top   bcc8116   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
FT4   rim_top   bcc8116   flat timing   +0.748    0         +0.089     0         0        n/a         rim_top_flat_timing.rst
HV4   both      bcc8116   hand-off      n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
OC1   both      bcc8116   own checks    n/a       n/a       n/a        n/a       n/a      n/a         README.rst
MS2   both      67aa447   sign-off      +0.745    0         +0.089     0         0        798,396     release.rst
RL1   both      67aa447   release bars  +0.745    0         +0.089     0         0        798,396     release.rst
BG10  rim_beam  5a86f82*  final         n/a       n/a       n/a        0         n/a      905,110     closure_margins.rst
BG11  rim_beam  5a86f82*  final         n/a       n/a       n/a        0         n/a      908,374     closure_margins.rst
BG12  rim_beam  5a86f82*  timing step   +0.666    0         +0.071     0         n/a      n/a         closure_margins.rst
TA13  rim_top   5a86f82*  timing step   +0.620    0         +0.115     0         n/a      n/a         closure_margins.rst
SM5   rim_top   5a86f82*  margins       n/a       n/a       n/a        n/a       n/a      n/a         closure_margins.rst
SM6   rim_beam  5a86f82*  margins       n/a       n/a       n/a        n/a       n/a      n/a         closure_margins.rst
TA14  rim_top   5a86f82*  timing step   +0.822    0         +0.108     0         n/a      n/a         closure_margins.rst
BG13  rim_beam  6bc6c5a   timing step   +0.843    0         +0.108     0         n/a      904,836     closure_margins.rst
SM7   rim_beam  6bc6c5a   margins       n/a       n/a       n/a        n/a       n/a      n/a         closure_margins.rst
TA15  rim_top   5a86f82*  timing step   +0.555    0         +0.127     0         n/a      n/a         closure_margins.rst
SM8   rim_top   5a86f82*  margins       n/a       n/a       n/a        n/a       n/a      n/a         closure_margins.rst
TA16  rim_top   5a86f82*  clock tree    +0.430    0         n/a        n/a       n/a      n/a         closure_margins.rst
TA17  rim_top   6bc6c5a   timing step   +0.756    0         +0.112     0         n/a      806,666     closure_margins.rst
SM9   rim_top   6bc6c5a   margins       n/a       n/a       n/a        n/a       n/a      n/a         closure_margins.rst
F8    rim_beam  6bc6c5a   sign-off      +0.843    0         +0.108     0         0        904,836     closure_margins.rst
TS5   rim_top   6bc6c5a   sign-off      +0.756    0         +0.112     0         0        806,666     closure_margins.rst
U4    rim_beam  6bc6c5a   areas         n/a       n/a       n/a        n/a       n/a      904,836     closure_margins.rst
U5    rim_top   6bc6c5a   areas         n/a       n/a       n/a        n/a       n/a      806,666     closure_margins.rst
RC9   rim_beam  6bc6c5a   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
RC10  rim_top   6bc6c5a   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
SM10  rim_beam  6bc6c5a   margins       +0.843    0         +0.108     n/a       n/a      n/a         stage_margins.rst
SM11  rim_top   6bc6c5a   margins       +0.756    0         +0.112     n/a       n/a      n/a         stage_margins.rst
FT5   rim_top   6bc6c5a   flat timing   +0.486    0         +0.108     0         0        n/a         rim_top_flat_timing.rst
HV5   both      6bc6c5a   hand-off      n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
IS2   rim_top   6bc6c5a   clock window  +1.690    n/a       +0.223     n/a       n/a      n/a         closure_margins.rst
OC2   both      6bc6c5a   own checks    n/a       n/a       n/a        n/a       n/a      n/a         README.rst
TA18  rim_top   13fd3fa*  clock tree    +0.344    0         n/a        n/a       n/a      n/a         closure_margins.rst
RL2   both      13fd3fa   release bars  +0.756    0         +0.112     0         0        806,666     release.rst
MS3   both      bc8da44   sign-off      +0.756    0         +0.112     0         0        806,666     release.rst
RL3   both      bc8da44   release bars  +0.756    0         +0.112     0         0        806,666     release.rst
AR1   rim_beam  da7f4ff*  timing step   +0.709    0         +0.107     0         n/a      896,691     die_goals.rst
AR4   rim_beam  da7f4ff*  timing step   +0.675    0         +0.112     0         n/a      896,288     die_goals.rst
AR10  rim_beam  da7f4ff*  timing step   +0.498    0         +0.085     0         n/a      888,260     die_goals.rst
AR16  rim_beam  da7f4ff*  timing step   +0.631    0         +0.119     0         n/a      884,498     die_goals.rst
AR19  rim_beam  da7f4ff*  sign-off      +0.628    0         +0.068     0         0        879,220     die_goals.rst
TB2   rim_top   da7f4ff*  global route  +0.511    n/a       n/a        88        n/a      n/a         die_goals.rst
TB5   rim_top   da7f4ff*  global route  +0.554    n/a       n/a        0         n/a      n/a         die_goals.rst
TB8   rim_top   da7f4ff*  global route  +0.621    n/a       n/a        0         n/a      n/a         die_goals.rst
TB12  rim_top   da7f4ff*  global route  +0.614    n/a       n/a        0         n/a      n/a         die_goals.rst
TB13  rim_top   2c69f3c*  global route  +0.625    n/a       n/a        48        n/a      n/a         die_goals.rst
TB18  rim_top   86d88dd   timing step   n/a       n/a       n/a        0         n/a      n/a         die_goals.rst
TB19  rim_top   86d88dd*  global route  +0.697    n/a       n/a        1         n/a      n/a         die_goals.rst
BG14  rim_beam  a17a486   timing step   +0.669    0         +0.104     0         n/a      883,954     die_goals.rst
TB20  rim_top   a17a486   timing step   +0.897    0         +0.119     0         n/a      801,390     die_goals.rst
MS4   rim_beam  a17a486   sign-off      +0.669    0         +0.104     0         0        883,950     release.rst
F9    rim_beam  a17a486   sign-off      +0.669    0         +0.104     0         0        883,954     die_goals.rst
TS6   rim_top   a17a486   sign-off      +0.897    0         +0.119     0         0        801,390     die_goals.rst
TS7   rim_top   a17a486   sign-off      +0.897    0         +0.119     0         0        801,390     die_goals.rst
RC11  rim_beam  a17a486   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
RC12  rim_top   a17a486   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rc_correlation.rst
SM12  rim_beam  a17a486   margins       +0.669    0         +0.104     n/a       n/a      n/a         stage_margins.rst
SM13  rim_top   a17a486   margins       +0.897    0         +0.119     n/a       n/a      n/a         stage_margins.rst
FT6   rim_top   a17a486   flat timing   +0.669    0         +0.104     n/a       n/a      n/a         rim_top_flat_timing.rst
HV6   both      a17a486   views         n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
IS3   rim_top   a17a486   clock window  +2.815    n/a       +0.183     n/a       n/a      n/a         die_goals.rst
U6    rim_beam  a17a486   utilization   n/a       n/a       n/a        n/a       n/a      883,954     die_goals.rst
U7    rim_top   a17a486   utilization   n/a       n/a       n/a        n/a       n/a      801,390     die_goals.rst
OC3   both      a17a486   own checks    n/a       n/a       n/a        n/a       n/a      n/a         README.rst
BH1   rim_beam  98a5869*  timing step   n/a       n/a       n/a        0         n/a      n/a         stage_margins.rst
BH2   rim_beam  98a5869*  timing step   +0.752    0         +0.109     0         n/a      890,127     stage_margins.rst
BH3   rim_beam  98a5869*  timing step   +0.461    0         +0.092     0         n/a      887,908     stage_margins.rst
BH4   rim_beam  98a5869*  timing step   +0.628    0         +0.088     0         n/a      888,229     stage_margins.rst
BH5   rim_beam  98a5869*  timing step   +0.743    0         +0.103     0         n/a      894,087     stage_margins.rst
TH1   rim_top   98a5869*  timing step   +0.666    0         +0.194     0         n/a      862,167     stage_margins.rst
TH2   rim_top   98a5869*  timing step   +0.795    0         +0.119     0         n/a      800,042     stage_margins.rst
TH3   rim_top   98a5869*  timing step   +0.790    0         +0.158     0         n/a      812,002     stage_margins.rst
TH4   rim_top   98a5869*  timing step   +0.737    0         +0.126     0         n/a      n/a         stage_margins.rst
TH5   rim_top   98a5869*  timing step   +0.711    0         +0.212     0         n/a      909,165     stage_margins.rst
TH6   rim_top   98a5869*  timing step   +0.725    0         +0.122     0         n/a      806,820     stage_margins.rst
TH7   rim_top   98a5869*  global route  n/a       n/a       n/a        52        n/a      n/a         stage_margins.rst
TH8   rim_top   7a43013*  timing step   +0.727    0         +0.102     0         n/a      n/a         stage_margins.rst
TH9   rim_top   7a43013*  timing step   +0.761    0         +0.108     0         n/a      n/a         stage_margins.rst
TH10  rim_top   7a43013*  timing step   +0.779    0         +0.098     0         n/a      892,260     stage_margins.rst
TH11  rim_top   7a43013*  timing step   +0.831    0         +0.109     0         n/a      868,258     stage_margins.rst
MS5   both      98a5869   sign-off      +0.897    0         +0.119     0         0        801,390     release.rst
RL4   both      98a5869   release bars  +0.897    0         +0.119     0         0        801,390     release.rst
TB21  rim_top   518cae0   timing step   +0.831    0         +0.109     0         n/a      868,258     stage_margins.rst
TS8   rim_top   518cae0   sign-off      n/a       n/a       n/a        0         n/a      868,258     stage_margins.rst
F10   rim_beam  518cae0   sign-off      +0.669    0         +0.104     0         0        883,954     stage_margins.rst
TS9   rim_top   518cae0   sign-off      +0.831    0         +0.109     0         0        868,258     stage_margins.rst
SM14  rim_top   518cae0   margins       +0.831    0         +0.109     n/a       n/a      n/a         stage_margins.rst
RC13  rim_top   518cae0   RC table      n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
FT7   rim_top   518cae0   flat timing   +0.669    0         +0.104     n/a       n/a      n/a         stage_margins.rst
HV7   both      518cae0   views         n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
IS4   rim_top   518cae0   clock window  +2.634    n/a       +0.247     n/a       n/a      n/a         stage_margins.rst
U8    rim_top   518cae0   utilization   n/a       n/a       n/a        n/a       n/a      868,258     stage_margins.rst
OC4   rim_top   518cae0   own checks    n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
MS6   both      bb497c0   sign-off      +0.831    0         +0.109     0         0        868,258     release.rst
RL5   both      bb497c0   release bars  +0.831    0         +0.109     0         0        868,258     release.rst
BH6   rim_beam  04a660b*  timing step   +0.677    0         +0.112     0         n/a      884,030     stage_margins.rst
BH7   rim_beam  04a660b*  timing step   +0.603    0         +0.103     0         n/a      884,316     stage_margins.rst
BH8   rim_beam  04a660b*  timing step   +0.633    0         +0.097     0         n/a      890,145     stage_margins.rst
BH9   rim_beam  04a660b*  timing step   +0.670    0         +0.101     0         n/a      887,861     stage_margins.rst
BH10  rim_beam  04a660b*  timing step   +0.650    0         +0.101     0         n/a      892,430     stage_margins.rst
BH11  rim_beam  04a660b*  timing step   +0.615    0         +0.123     0         n/a      894,858     stage_margins.rst
BH12  rim_beam  04a660b*  timing step   +0.691    0         +0.097     0         n/a      887,575     stage_margins.rst
BH13  rim_beam  04a660b*  timing step   +0.806    0         +0.084     0         n/a      890,943     stage_margins.rst
BH14  rim_beam  04a660b*  timing step   +0.808    0         +0.084     0         n/a      890,943     stage_margins.rst
BH15  rim_beam  04a660b*  timing step   +0.742    0         +0.114     0         n/a      889,054     stage_margins.rst
BH16  rim_beam  04a660b*  timing step   +0.724    0         +0.121     0         n/a      892,855     stage_margins.rst
BH17  rim_beam  04a660b*  timing step   +0.581    0         +0.137     0         n/a      891,856     stage_margins.rst
BH18  rim_beam  04a660b*  timing step   +0.742    0         +0.127     0         n/a      893,140     stage_margins.rst
BH19  rim_beam  04a660b*  timing step   +0.369    0         +0.116     0         n/a      896,412     stage_margins.rst
BG15  rim_beam  7034baa   timing step   +0.806    0         +0.084     0         n/a      890,943     stage_margins.rst
F11   rim_beam  e25a087   sign-off      +0.806    0         +0.084     0         0        890,943     stage_margins.rst
TB22  rim_top   e25a087   timing step   +0.819    0         +0.161     0         n/a      855,930     stage_margins.rst
TH12  rim_top   e25a087*  timing step   +0.818    0         +0.131     0         n/a      862,990     stage_margins.rst
TH13  rim_top   e25a087*  timing step   +0.819    0         +0.182     0         n/a      897,820     stage_margins.rst
TH14  rim_top   e25a087*  timing step   +0.814    0         +0.175     0         n/a      887,120     stage_margins.rst
F12   rim_beam  ee3d02b   sign-off      +0.806    0         +0.084     0         0        890,943     stage_margins.rst
TB23  rim_top   ee3d02b   timing step   +0.814    0         +0.175     0         n/a      887,120     stage_margins.rst
SM15  rim_beam  ee3d02b   margins       +0.806    0         +0.084     n/a       n/a      n/a         stage_margins.rst
RC14  rim_beam  ee3d02b   RC table      n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
U9    rim_beam  ee3d02b   utilization   n/a       n/a       n/a        n/a       n/a      890,943     stage_margins.rst
IS5   rim_top   ee3d02b   clock window  +3.273    n/a       +0.176     n/a       n/a      n/a         stage_margins.rst
TS10  rim_top   ee3d02b   sign-off      +0.814    0         +0.175     0         0        887,120     stage_margins.rst
SM16  rim_top   ee3d02b   margins       +0.814    0         +0.175     n/a       n/a      n/a         stage_margins.rst
RC15  rim_top   ee3d02b   RC table      n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
FT8   rim_top   1c2016a   flat timing   +0.807    0         +0.084     n/a       n/a      n/a         stage_margins.rst
HV8   both      1c2016a   views         n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
U10   rim_top   ee3d02b   utilization   n/a       n/a       n/a        n/a       n/a      887,120     stage_margins.rst
AN1   rim_top   ee3d02b   antenna       n/a       n/a       n/a        n/a       0        n/a         stage_margins.rst
AN2   rim_beam  ee3d02b   antenna       n/a       n/a       n/a        n/a       0        n/a         stage_margins.rst
OC5   both      ee3d02b   own checks    n/a       n/a       n/a        n/a       n/a      n/a         stage_margins.rst
TH15  rim_top   e25a087*  timing step   +0.853    0         +0.174     0         n/a      882,733     stage_margins.rst
MS7   both      1c2016a   sign-off      +0.806    0         +0.084     0         0        890,943     release.rst
RL6   both      1c2016a   release bars  +0.806    0         +0.084     0         0        890,943     release.rst
CI9   both      915358f   CI            n/a       n/a       n/a        n/a       n/a      n/a         release.rst
TH16  rim_top   5db8b46*  timing step   +0.942    0         +0.154     0         n/a      883,344     top_rc_refit.rst
BH20  rim_beam  3b5832d*  timing step   +0.806    0         +0.085     0         n/a      888,307     rim_beam_routed_hold.rst
TH17  rim_top   3b5832d*  global route  +0.490    0         n/a        0         n/a      879,868     rim_beam_routed_hold.rst
F13   rim_beam  20e2149   sign-off      +0.806    0         +0.084     0         0        890,943     top_rc_refit.rst
TB24  rim_top   20e2149   timing step   +0.942    0         +0.154     0         n/a      883,344     top_rc_refit.rst
TS11  rim_top   20e2149   sign-off      +0.942    0         +0.154     0         0        883,344     top_rc_refit.rst
SM17  rim_beam  20e2149   margins       +0.806    0         +0.084     n/a       n/a      n/a         top_rc_refit.rst
SM18  rim_top   20e2149   margins       +0.942    0         +0.154     n/a       n/a      n/a         top_rc_refit.rst
RC16  rim_beam  20e2149   RC table      n/a       n/a       n/a        n/a       n/a      n/a         top_rc_refit.rst
RC17  rim_top   20e2149   RC table      n/a       n/a       n/a        n/a       n/a      n/a         top_rc_refit.rst
FT9   rim_top   20e2149   flat timing   +0.807    0         +0.084     n/a       n/a      n/a         top_rc_refit.rst
HV9   both      20e2149   views         n/a       n/a       n/a        n/a       n/a      n/a         top_rc_refit.rst
IS6   rim_top   20e2149   clock window  +3.287    n/a       +0.241     n/a       n/a      n/a         top_rc_refit.rst
U11   rim_beam  20e2149   utilization   n/a       n/a       n/a        n/a       n/a      890,943     top_rc_refit.rst
U12   rim_top   20e2149   utilization   n/a       n/a       n/a        n/a       n/a      883,344     top_rc_refit.rst
AN3   rim_top   20e2149   antenna       n/a       n/a       n/a        n/a       0        n/a         top_rc_refit.rst
AN4   rim_beam  20e2149   antenna       n/a       n/a       n/a        n/a       0        n/a         top_rc_refit.rst
OC6   both      20e2149   own checks    n/a       n/a       n/a        n/a       n/a      n/a         top_rc_refit.rst
CI10  both      5db8b46   CI            n/a       n/a       n/a        n/a       n/a      n/a         release.rst
CI11  both      db120cb   CI            n/a       n/a       n/a        n/a       n/a      n/a         release.rst
MS8   both      eccd9a5   sign-off      +0.806    0         +0.084     0         0        890,943     release.rst
RL7   both      eccd9a5   release bars  +0.806    0         +0.084     0         0        890,943     release.rst
CI12  both      b1c9d49   CI            n/a       n/a       n/a        n/a       n/a      n/a         release.rst
HV10  both      20e2149*  views         n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
BH21  rim_beam  ec8a2d8*  timing step   +0.701    0         +0.111     0         n/a      892,336     rim_beam_utilization.rst
BH22  rim_beam  ec8a2d8*  timing step   +0.729    0         +0.117     0         n/a      893,454     rim_beam_utilization.rst
BH23  rim_beam  ec8a2d8*  timing step   +0.361    0         +0.114     0         n/a      888,731     rim_beam_utilization.rst
BH24  rim_beam  ec8a2d8*  timing step   +0.628    0         +0.099     0         n/a      n/a         rim_beam_utilization.rst
BH25  rim_beam  ec8a2d8*  timing step   +0.677    0         +0.110     0         n/a      n/a         rim_beam_utilization.rst
BH26  rim_beam  ec8a2d8*  clock tree    +0.229    n/a       n/a        0         n/a      n/a         rim_beam_utilization.rst
BH27  rim_beam  ec8a2d8*  timing step   +0.476    0         +0.135     0         n/a      n/a         rim_beam_utilization.rst
BH28  rim_beam  ec8a2d8*  timing step   +0.678    0         +0.121     0         n/a      n/a         rim_beam_utilization.rst
BH29  rim_beam  ec8a2d8*  timing step   +0.668    0         +0.110     0         n/a      n/a         rim_beam_utilization.rst
BH30  rim_beam  ec8a2d8*  timing step   +0.652    0         +0.117     0         n/a      890,217     rim_beam_utilization.rst
BH31  rim_beam  ec8a2d8*  timing step   +0.622    0         +0.108     0         n/a      891,128     rim_beam_utilization.rst
BH32  rim_beam  ec8a2d8*  timing step   +0.627    0         +0.168     0         n/a      935,265     rim_beam_utilization.rst
BH33  rim_beam  ec8a2d8*  timing step   +0.757    0         +0.173     0         n/a      935,835     rim_beam_utilization.rst
BH34  rim_beam  ec8a2d8*  timing step   +0.709    0         +0.118     0         n/a      889,548     rim_beam_utilization.rst
BH35  rim_beam  ec8a2d8*  timing step   +0.614    0         +0.115     0         n/a      n/a         rim_beam_utilization.rst
TH18  rim_top   ec8a2d8*  clock tree    +0.536    0         n/a        0         n/a      n/a         rim_beam_utilization.rst
TH19  rim_top   ec8a2d8*  global route  +0.547    0         n/a        1         n/a      n/a         rim_beam_utilization.rst
TH20  rim_top   ec8a2d8*  clock tree    +0.567    0         n/a        0         n/a      n/a         rim_beam_utilization.rst
TH21  rim_top   ec8a2d8*  global route  +0.667    0         n/a        25        n/a      n/a         rim_beam_utilization.rst
TH22  rim_top   ec8a2d8*  timing step   +0.753    0         +0.183     0         n/a      n/a         rim_beam_utilization.rst
TH23  rim_top   ec8a2d8*  timing step   +0.904    0         +0.156     0         n/a      n/a         rim_beam_utilization.rst
TH24  rim_top   ec8a2d8*  timing step   +0.907    0         +0.188     0         n/a      n/a         rim_beam_utilization.rst
TH25  rim_top   ec8a2d8*  clock tree    +0.588    0         n/a        0         n/a      n/a         rim_beam_utilization.rst
TH26  rim_top   ec8a2d8*  timing step   +0.906    0         +0.192     0         n/a      n/a         rim_beam_utilization.rst
TH27  rim_top   ec8a2d8*  timing step   +0.872    0         +0.178     0         n/a      n/a         rim_beam_utilization.rst
BG16  rim_beam  7acb3bb   timing step   +0.709    0         +0.118     0         n/a      889,548     rim_beam_utilization.rst
TB25  rim_top   7acb3bb   timing step   +0.872    0         +0.178     0         n/a      884,799     rim_beam_utilization.rst
F14   rim_beam  7acb3bb   sign-off      +0.709    0         +0.118     0         0        889,548     rim_beam_utilization.rst
TS12  rim_top   7acb3bb   sign-off      +0.872    0         +0.178     0         0        884,799     rim_beam_utilization.rst
SM19  rim_beam  7acb3bb   margins       +0.709    0         +0.118     n/a       n/a      n/a         rim_beam_utilization.rst
SM20  rim_top   7acb3bb   margins       +0.872    0         +0.178     n/a       n/a      n/a         rim_beam_utilization.rst
RC18  rim_beam  7acb3bb   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rim_beam_utilization.rst
RC19  rim_top   7acb3bb   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rim_beam_utilization.rst
FT10  rim_top   7acb3bb   flat timing   +0.773    0         +0.119     n/a       n/a      n/a         rim_beam_utilization.rst
HV11  both      7acb3bb   views         n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
IS7   rim_top   7acb3bb   clock window  n/a       n/a       n/a        n/a       n/a      n/a         rim_beam_utilization.rst
U13   rim_beam  7acb3bb   utilization   n/a       n/a       n/a        n/a       n/a      889,548     rim_beam_utilization.rst
U14   rim_top   7acb3bb   utilization   n/a       n/a       n/a        n/a       n/a      884,799     rim_beam_utilization.rst
AN5   rim_top   7acb3bb   antenna       n/a       n/a       n/a        n/a       0        n/a         rim_beam_utilization.rst
AN6   rim_beam  7acb3bb   antenna       n/a       n/a       n/a        n/a       0        n/a         rim_beam_utilization.rst
OC7   both      7acb3bb   own checks    n/a       n/a       n/a        n/a       n/a      n/a         rim_beam_utilization.rst
CI13  both      0e6efe2   CI            n/a       n/a       n/a        n/a       n/a      n/a         release.rst
CI14  both      89495f6   CI            n/a       n/a       n/a        n/a       n/a      n/a         release.rst
MS9   both      0e6efe2   sign-off      +0.709    0         +0.118     0         0        889,548     release.rst
RL8   both      0e6efe2   release bars  +0.709    0         +0.118     0         0        889,548     release.rst
B7    rim_beam  c1ee58e*  bench         n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
B8    rim_top   c1ee58e*  bench         n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
B9    rim_beam  9c76755   bench         n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
B10   rim_top   9c76755   bench         n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
KM1   rim_top   c1ee58e*  kept SRAM     n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
KM2   rim_top   9c76755   kept SRAM     n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
BG17  rim_beam  9c76755   final         +0.716    0         met        0         0        893,400     rtl_mends.rst
TB26  rim_top   c1ee58e*  clock tree    +0.345    0         met        n/a       n/a      n/a         rtl_mends.rst
TH28  rim_top   c1ee58e*  clock tree    +0.292    0         met        n/a       n/a      n/a         rtl_mends.rst
TH29  rim_top   c1ee58e*  global route  +0.532    0         met        14        n/a      n/a         rtl_mends.rst
TH30  rim_top   c1ee58e*  global route  +0.447    0         met        10        n/a      n/a         rtl_mends.rst
TB27  rim_top   9c76755   final         +0.818    0         met        0         0        884,531     rtl_mends.rst
F15   rim_beam  c1ee58e*  sign-off      +0.687    0         +0.104     0         0        893,400     rtl_mends.rst
F16   rim_beam  9c76755   sign-off      +0.687    0         +0.104     0         0        893,400     rtl_mends.rst
TS13  rim_top   9c76755   sign-off      +0.743    0         +0.155     0         0        884,531     rtl_mends.rst
M11   rim_beam  9c76755   mutants       n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
U15   rim_beam  9c76755   utilization   n/a       n/a       n/a        n/a       n/a      893,400     rtl_mends.rst
U16   rim_top   9c76755   utilization   n/a       n/a       n/a        n/a       n/a      884,531     rtl_mends.rst
RC20  rim_beam  9c76755   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
RC21  rim_top   9c76755   RC table      n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
FT11  rim_top   9c76755   flat timing   +0.744    0         +0.104     n/a       n/a      n/a         rtl_mends.rst
IS8   rim_top   9c76755   clock window  n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
HV12  both      9c76755   views         n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
AN7   rim_top   9c76755   antenna       n/a       n/a       n/a        n/a       0        n/a         rtl_mends.rst
AN8   rim_beam  9c76755   antenna       n/a       n/a       n/a        n/a       0        n/a         rtl_mends.rst
OC8   both      9c76755   own checks    n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
SM21  rim_beam  9c76755   margins       +0.687    0         +0.104     n/a       n/a      n/a         rtl_mends.rst
SM22  rim_top   9c76755   margins       +0.743    0         +0.155     n/a       n/a      n/a         rtl_mends.rst
CI15  both      4e011c9   CI            n/a       n/a       n/a        n/a       n/a      n/a         rtl_mends.rst
B11   rim_top   b849c57   bench         n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
KM3   rim_top   1ac43a4   kept SRAM     n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
KM4   rim_top   b849c57   kept SRAM     n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
BG18  rim_beam  b849c57*  final         +0.712    0         met        0         0        895,619     reset_write_margins.rst
TB28  rim_top   b849c57*  final         +0.914    0         met        0         0        872,647     reset_write_margins.rst
SM23  rim_beam  b849c57*  margins       +0.683    0         +0.100     n/a       n/a      n/a         reset_write_margins.rst
SM24  rim_top   b849c57*  margins       +0.876    0         +0.156     n/a       n/a      n/a         reset_write_margins.rst
U17   rim_beam  b849c57*  utilization   n/a       n/a       n/a        n/a       n/a      895,619     reset_write_margins.rst
CI16  both      c3384a1   CI            n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
F17   rim_beam  c3384a1   sign-off      +0.683    0         +0.100     0         0        895,619     reset_write_margins.rst
TS14  rim_top   c3384a1   sign-off      +0.876    0         +0.156     0         0        872,647     reset_write_margins.rst
M12   rim_beam  c3384a1   mutants       n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
M13   rim_top   c3384a1   mutants       n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
U18   rim_top   c3384a1   utilization   n/a       n/a       n/a        n/a       n/a      872,647     reset_write_margins.rst
RC22  rim_beam  c3384a1   RC table      n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
RC23  rim_top   c3384a1   RC table      n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
FT12  rim_top   c3384a1   flat timing   +0.772    0         +0.101     n/a       n/a      n/a         reset_write_margins.rst
IS9   rim_top   c3384a1   clock window  n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
HV13  both      c3384a1   views         n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
AN9   rim_top   c3384a1   antenna       n/a       n/a       n/a        n/a       0        n/a         reset_write_margins.rst
OC9   both      c3384a1   own checks    n/a       n/a       n/a        n/a       n/a      n/a         reset_write_margins.rst
MS10  both      c3384a1   sign-off      +0.683    0         +0.100     0         0        895,619     release.rst
RL9   both      c3384a1   release bars  +0.683    0         +0.100     0         0        895,619     release.rst
TB29  rim_top   cd55b64*  final         +0.989    0         met        0         0        n/a         top_metal4_refit.rst
TH31  rim_top   cd55b64*  clock gates   n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
RC24  rim_top   cd55b64*  RC table      n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
SM25  rim_top   cd55b64*  margins       +0.901    0         +0.089     n/a       n/a      n/a         top_metal4_refit.rst
TB30  rim_top   40d6535   final         +1.022    0         met        0         0        873,171     top_metal4_refit.rst
RC25  rim_top   40d6535   RC table      n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
SM26  rim_top   40d6535   margins       +1.009    0         +0.136     n/a       n/a      n/a         top_metal4_refit.rst
F18   rim_beam  40d6535   sign-off      +0.683    0         +0.100     0         0        895,619     top_metal4_refit.rst
TS15  rim_top   40d6535   sign-off      +1.009    0         +0.136     0         0        873,171     top_metal4_refit.rst
M14   rim_beam  40d6535   mutants       n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
M15   rim_top   40d6535   mutants       n/a       n/a       n/a        n/a       n/a      n/a         function_checks.rst
U19   rim_beam  40d6535   utilization   n/a       n/a       n/a        n/a       n/a      895,619     top_metal4_refit.rst
U20   rim_top   40d6535   utilization   n/a       n/a       n/a        n/a       n/a      873,171     top_metal4_refit.rst
RC26  rim_beam  40d6535   RC table      n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
RC27  rim_top   40d6535   RC table      n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
SM27  rim_beam  40d6535   margins       +0.683    0         +0.100     n/a       n/a      n/a         top_metal4_refit.rst
SM28  rim_top   40d6535   margins       +1.009    0         +0.136     n/a       n/a      n/a         top_metal4_refit.rst
FT13  rim_top   40d6535   flat timing   +0.772    0         +0.101     n/a       n/a      n/a         top_metal4_refit.rst
IS10  rim_top   40d6535   clock window  n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
HV14  both      40d6535   views         n/a       n/a       n/a        n/a       n/a      n/a         handoff_views.rst
AN10  rim_top   40d6535   antenna       n/a       n/a       n/a        n/a       0        n/a         top_metal4_refit.rst
OC10  both      40d6535   own checks    n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
CI17  both      40d6535   CI            n/a       n/a       n/a        n/a       n/a      n/a         top_metal4_refit.rst
MS11  both      40d6535   sign-off      +0.683    0         +0.100     0         0        895,619     release.rst
RL10  both      40d6535   release bars  +0.683    0         +0.100     0         0        895,619     release.rst
====  ========  ========  ============  ========  ========  =========  ========  =======  ==========  ============================

A commit marked with * is the one under a working tree that held the change
named in the record. From C2 on, slack is sign-off's own at the slow corner
with extracted wires where the stage reached a final layout, and the
router's count in the DRC column is replaced by sign-off's rule check for
F1, L2 and L3. Positive WNS figures of placement runs are the worst
slack where no endpoint fails. Run C1 was timed by the flow's own report,
with both corners in one session.
