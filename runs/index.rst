========
Run list
========

Every run that decided something is listed below, with its record. Figures are at the SS
corner with 5% OCV derates and 30 ps setup uncertainty, with ideal clocks up to run 08 and
propagated clocks from run 09. Run 11's figures are sign-off's, after its own extraction;
its DRC column counts the router's markers, and run 12's the deck's markers in the rules
that stock blocks keep.

=====  ===========  ===========  ========  =========  ========  ========  =======  ===========  ============================
Run    Level        Stage        WNS ps    TNS ns     Hold ps   Overflow  DRC      Area um2     Record
=====  ===========  ===========  ========  =========  ========  ========  =======  ===========  ============================
01     lcu_channel  synthesis    -         -          -         -         -        13,736       01_first_synthesis.rst
01     lcu_top      synthesis    -         -          -         -         -        6,380        01_first_synthesis.rst
02     lcu_channel  placement    -1,525    -10,992    -         -         -        14,388       02_first_placement.rst
03     both         bench        -         -          -         -         -        -            03_yosys_read_mismatch.rst
04     lcu_channel  mutants      -         -          -         -         -        -            04_mutants.rst
05     both         bench, scan  -         -          -         -         -        -            05_resets_and_scan.rst
06     lcu_channel  scan         -233      -176       -         -         -        15,985       06_partition_placement.rst
07     lcu_top      placement    -2,100    -2,183     -7.6      -         -        223,574 die  07_top_placement.rst
08     lcu_top      placement    -476      -2.0       -7.9      -         -        230,353 die  08_top_placement_make.rst
09     lcu_channel  repair       +9.9      0          +4.7      -         -        16,707       09_partition_timing_and_tree.rst
09     lcu_channel  global rte   -1.9      -0.002     +4.1      0         -        16,707       09_partition_timing_and_tree.rst
10     lcu_top      global rte   -943      -704       -26       527,136   -        256,878 die  10_top_first_route.rst
11     lcu_channel  sign-off     -9.8      -0.034     -28.8 FF  0         5,353    28,420 die   11_partition_route_signoff.rst
12     lcu_channel  sign-off     -9.8      -0.034     -28.8 FF  0         78       28,420 die   12_partition_signoff_full.rst
13     lcu_top      repair       -521      -39.0      +5.1      -         -        256,878 die  13_top_second_pass.rst
13     lcu_top      global rte   -527      -71.8      -79.8     637,566   -        256,878 die  13_top_second_pass.rst
14     lcu_top      sign-off     -521      -29.8      -99 FF    637,566   -        256,878 die  14_top_route_signoff.rst
14     both         flat         -521      -59.1      -92 FF    -         -        -            14_top_route_signoff.rst
15     lcu_channel  global rte   +6.0      0          -1.6      0         -        -            15_rebuild_taps_and_repair.rst
15     lcu_channel  sign-off     -19.2     -0.060     +1.1      0         0        28,420 die   15_rebuild_taps_and_repair.rst
15     lcu_top      repair       -502      -252.8     +7.0      -         -        256,878 die  15_rebuild_taps_and_repair.rst
15     lcu_top      global rte   -570      -283.9     -13.8 FF  612,052   -        256,878 die  15_rebuild_taps_and_repair.rst
16     lcu_channel  eco edits    +10.5 e   0          -         -         -        -            16_partition_eco_top_route.rst
16     lcu_top      route        -         -          -         -         213,324  256,878 die  16_partition_eco_top_route.rst
16     lcu_top      sign-off     -681      -360.1     -40 FF    -         21       256,878 die  16_partition_eco_top_route.rst
16     both         flat         -681      -385.3     -15.8 FF  -         -        -            16_partition_eco_top_route.rst
17     both         bench        -         -          -         -         -        -            17_parallel_heads.rst
17     lcu_channel  synthesis    -         -          -         -         -        16,197       17_parallel_heads.rst
18     both         bench        -         -          -         -         -        -            18_tail_ahead.rst
18     lcu_channel  synthesis    -         -          -         -         -        16,184       18_tail_ahead.rst
19     lcu_top      read-back    -681      -          -40 FF    -         -        -            19_handoff_views.rst
20     lcu_top      place A      -         -          -         -         -        -            20_top_link_regions.rst
20     lcu_top      place D      -         -          -         94,112    -        -            20_top_link_regions.rst
21     lcu_channel  groute       -1.3      -0.001     +3.2      0         -        18,046       21_rebuild_split_channels.rst
21     lcu_channel  route        -15.4     -0.027     +2.6      -         0        -            21_rebuild_split_channels.rst
21     lcu_channel  sign-off     -15.4     -0.027     +2.1      -         0        15,014       21_rebuild_split_channels.rst
21     lcu_top      repair       -246.5    -56.2      +5.5      -         -        256,878 die  21_rebuild_split_channels.rst
21     lcu_top      groute       -         -          -         462,153   -        256,878 die  21_rebuild_split_channels.rst
22     lcu_channel  repair       +8.3      0          +8.2      -         -        17,447       22_clock_gates_and_partition_pins.rst
22     lcu_top      tree         -1,277    -5,003     -98.1     -         -        256,878 die  22_clock_gates_and_partition_pins.rst
23     both         mutants      -         -          -         -         -        -            23_mutant_survivors.rst
24     lcu_top      repair       -124.9    -2.49      +7.8      -         -        256,878 die  24_top_global_route_layers.rst
24     lcu_top      groute it25  -         -          -         914       -        256,878 die  24_top_global_route_layers.rst
25     lcu_channel  groute       +1.8      0          +4.5      0         -        -            24_top_global_route_layers.rst
25     lcu_channel  route        -9.3      -0.014     +3.7      -         0        -            24_top_global_route_layers.rst
26     lcu_channel  repair       +7.0      0          +7.4      -         -        17,966       26_partition_eco_top_south_strip.rst
26     lcu_channel  groute       +4.0      0          +1.4      0         -        -            26_partition_eco_top_south_strip.rst
26     lcu_channel  eco route    +5.9      0          +1.5      -         0        17,996       26_partition_eco_top_south_strip.rst
26     lcu_channel  sign-off     +5.6      0          +1.8      0         0        28,420 die   26_partition_eco_top_south_strip.rst
26     lcu_top      repair       -35.7     -2.89      +7.9      -         -        256,878 die  26_partition_eco_top_south_strip.rst
26     lcu_top      groute it45  -         -          -         313 g     -        256,878 die  26_partition_eco_top_south_strip.rst
27     lcu_top      repair       -78.2     -4.60      +7.1      -         -        256,878 die  26_partition_eco_top_south_strip.rst
27     lcu_top      groute it15  -         -          -         10,041 g  -        256,878 die  26_partition_eco_top_south_strip.rst
28     lcu_top      repair       -26.1     -0.26      +7.8      -         -        256,583 die  26_partition_eco_top_south_strip.rst
28     lcu_top      groute       -1,142    -8.50      -12.5     3 g       -        256,583 die  26_partition_eco_top_south_strip.rst
29     lcu_top      repair       -32.6     -0.18      +7.8      -         -        256,878 die  26_partition_eco_top_south_strip.rst
29     lcu_top      groute       -1,459    -10.53     -11.9     3 g       -        256,878 die  26_partition_eco_top_south_strip.rst
30     lcu_channel  sign-off     +5.6      0          +1.8      0         0        28,420 die   30_partition_signoff_top_scan_pins.rst
31     lcu_top      groute       -1,047    -7.59      +18.5     5         -        256,878 die  30_partition_signoff_top_scan_pins.rst
31     lcu_top      groute rep   -199.0    -3.48      +2.9      -         -        256,878 die  30_partition_signoff_top_scan_pins.rst
32     lcu_top      groute       -129.8    -12.45     -34.9     0         -        256,878 die  30_partition_signoff_top_scan_pins.rst
33     lcu_top      repair       -41.8     -0.31      +7.7      -         -        256,878 die  30_partition_signoff_top_scan_pins.rst
33     lcu_top      groute       -118.7    -15.90     -4.1      0         -        256,878 die  30_partition_signoff_top_scan_pins.rst
33     lcu_top      groute rep   -69.6     -4.12      -0.2      0         -        256,878 die  30_partition_signoff_top_scan_pins.rst
34     lcu_top      groute rep   -69.6     -4.12      -0.2      0         -        256,878 die  30_partition_signoff_top_scan_pins.rst
36     lcu_top      place        -         -          -         -         -        256,878 die  30_partition_signoff_top_scan_pins.rst
38     lcu_top      repair       -7.8      -0.01      +8.2      -         -        256,878 die  37_top_link_registers.rst
38     lcu_top      groute       -1,304    -6.15      -11.7     4         -        256,878 die  37_top_link_registers.rst
38     lcu_top      groute rep   -229.2    -0.60      +0.5      0         -        256,878 die  37_top_link_registers.rst
39     lcu_top      repair       -368.1    -0.79      +7.7      -         -        256,878 die  37_top_link_registers.rst
40     lcu_top      repair       -54.3     -1.15      +8.1      -         -        256,878 die  37_top_link_registers.rst
40     lcu_top      groute       -2,404    -79.91     -26.5     0         -        256,878 die  37_top_link_registers.rst
40     lcu_top      groute rep   -376.5    -8.50      -16.5     0         -        256,878 die  37_top_link_registers.rst
41     lcu_top      repair       -54.4     -1.20      +8.0      -         -        256,878 die  37_top_link_registers.rst
41     lcu_top      groute       -2,160    -39.12     -14.8     18        -        256,878 die  37_top_link_registers.rst
41     lcu_top      groute rep   -323.7    -3.58      -8.4      0         -        256,878 die  37_top_link_registers.rst
42     lcu_top      repair       -378.1    -1.08      +7.7      -         -        256,878 die  37_top_link_registers.rst
43     lcu_top      repair       -174.2    -19.03     +7.8      -         -        256,878 die  37_top_link_registers.rst
44     lcu_top      repair       -28.4     -          -         785 i15   -        256,878 die  44_top_fabric_pins_port_regions.rst
46     lcu_top      repair       -51.2     -          +5.9      -         -        256,878 die  44_top_fabric_pins_port_regions.rst
47     lcu_top      repair       +4.6      0.00       +7.0      4 i40     -        256,878 die  44_top_fabric_pins_port_regions.rst
48     lcu_top      repair       -11.9     -0.12      +6.5      5 i35     -        256,878 die  44_top_fabric_pins_port_regions.rst
49     lcu_channel  groute rep   +4.0      -          +1.4      -         -        28,420 die   44_top_fabric_pins_port_regions.rst
50     lcu_top      repair       -17.8     -0.48      +7.7      -         -        256,878 die  44_top_fabric_pins_port_regions.rst
50     lcu_top      groute       -128.8    -6.67      -33.1     2         -        256,878 die  44_top_fabric_pins_port_regions.rst
50     lcu_top      groute rep   -88.8     -11.10     -4.7      0         -        256,878 die  44_top_fabric_pins_port_regions.rst
51     lcu_top      repair       -25.7     -0.10      +6.5      9585 i10  -        256,878 die  44_top_fabric_pins_port_regions.rst
53     lcu_top      repair       -21.6     -0.09      +8.1      -         -        256,878 die  44_top_fabric_pins_port_regions.rst
53     lcu_top      groute       -126.5    -8.36      -15.0     0         -        256,878 die  44_top_fabric_pins_port_regions.rst
53     lcu_top      groute rep   -27.3     -0.09      +3.8      0         -        256,878 die  44_top_fabric_pins_port_regions.rst
53     lcu_top      route p9     -         -          -         -         2,790    256,878 die  44_top_fabric_pins_port_regions.rst
55     lcu_top      repair       -21.6     -0.09      +8.1      -         -        256,878 die  44_top_fabric_pins_port_regions.rst
55     lcu_top      groute       -128.4    -6.58      -17.8     0         -        256,878 die  44_top_fabric_pins_port_regions.rst
55     lcu_top      groute rep   -32.5     -0.09      +3.8      0         -        256,878 die  44_top_fabric_pins_port_regions.rst
56     lcu_top      route p1     -         -          -         -         20,537   256,878 die  56_top_supply_straps_fabric_pins.rst
57     lcu_top      groute       -134.6    -7.66      -34.4     0         -        256,878 die  56_top_supply_straps_fabric_pins.rst
57     lcu_top      groute rep   -22.8     -0.06      +3.7      0         -        256,878 die  56_top_supply_straps_fabric_pins.rst
58     lcu_top      repair       +0.1      0.00       +8.0      -         -        256,878 die  56_top_supply_straps_fabric_pins.rst
58     lcu_top      groute       -197.7    -17.92     -19.6     0         -        256,878 die  56_top_supply_straps_fabric_pins.rst
58     lcu_top      groute rep   -36.5     -2.67      +1.7      0         -        256,878 die  56_top_supply_straps_fabric_pins.rst
59     lcu_channel  groute rep   +4.0      -          +1.4      0         -        28,420 die   56_top_supply_straps_fabric_pins.rst
59     lcu_channel  route        -         -          -         -         0        28,420 die   56_top_supply_straps_fabric_pins.rst
59     lcu_channel  eco          -0.4      -          +3.4      -         -        28,420 die   56_top_supply_straps_fabric_pins.rst
59     lcu_channel  eco route    +5.9      -          +1.5      -         0        28,420 die   56_top_supply_straps_fabric_pins.rst
59     lcu_channel  final        +5.6      -          +1.8      -         0        28,420 die   56_top_supply_straps_fabric_pins.rst
60     lcu_top      repair       -6.2      -0.03      +5.2      -         -        256,878 die  56_top_supply_straps_fabric_pins.rst
60     lcu_top      groute rep   -27.8     -1.73      -3.0      0         -        256,878 die  56_top_supply_straps_fabric_pins.rst
61     lcu_top      repair       +4.9      0.00       +7.3      -         -        256,878 die  56_top_supply_straps_fabric_pins.rst
62     lcu_channel  route        -         -          -         -         0        28,420 die   62_partition_again_port_clocks.rst
62     lcu_channel  eco          -0.4      -          +3.4      -         -        28,420 die   62_partition_again_port_clocks.rst
62     lcu_channel  eco route    +5.9      -          +1.5      -         0        28,420 die   62_partition_again_port_clocks.rst
62     lcu_channel  final        +5.6      0          +1.8      -         0        28,420 die   62_partition_again_port_clocks.rst
63     lcu_channel  sign-off     +5.6      0          +1.8      0         0        28,420 die   62_partition_again_port_clocks.rst
64     lcu_top      repair       -17.5     -0.19      +7.0      -         -        256,878 die  62_partition_again_port_clocks.rst
64     lcu_top      groute       -173.1    -8.39      -33.6     0         -        256,878 die  62_partition_again_port_clocks.rst
64     lcu_top      groute rep   -27.3     -0.10      +0.2      0         -        256,878 die  62_partition_again_port_clocks.rst
65     lcu_top      groute       -114.7    -1.72      -         0         -        256,878 die  62_partition_again_port_clocks.rst
65     lcu_top      groute rep   -8.8      -0.02      +5.1      0         -        256,878 die  62_partition_again_port_clocks.rst
66     lcu_top      route p0     -         -          -         -         73,291   256,878 die  62_partition_again_port_clocks.rst
67     lcu_top      repair       +4.9      0.00       +7.3      -         -        256,878 die  62_partition_again_port_clocks.rst
67     lcu_top      groute       -187.1    -4.19      -34.6     0         -        256,878 die  62_partition_again_port_clocks.rst
67     lcu_top      groute rep   -3.3      -0.005     -2.2      0         -        256,878 die  62_partition_again_port_clocks.rst
68     lcu_top      route p2     -         -          -         -         17,808   256,878 die  68_top_route_fabric_columns.rst
69     lcu_top      repair       +4.9      0.00       +7.3      -         -        256,878 die  68_top_route_fabric_columns.rst
69     lcu_top      groute       -122.9    -3.75      -14.1     0         -        256,878 die  68_top_route_fabric_columns.rst
69     lcu_top      groute rep   -12.3     -0.023     -3.3      0         -        256,878 die  68_top_route_fabric_columns.rst
69     lcu_top      route p9     -         -          -         -         523      256,878 die  68_top_route_fabric_columns.rst
70     lcu_top      repair       +5.7      0.00       +7.6      -         -        256,878 die  68_top_route_fabric_columns.rst
70     lcu_top      groute       -180.9    -3.18      -10.8     0         -        256,878 die  68_top_route_fabric_columns.rst
70     lcu_top      groute rep   -9.9      -0.066     +1.2      0         -        256,878 die  68_top_route_fabric_columns.rst
72     lcu_top      repair       +4.1      0.00       +7.6      -         -        256,878 die  68_top_route_fabric_columns.rst
72     lcu_top      groute       -110.9    -23.20     -30.3     0         -        256,878 die  68_top_route_fabric_columns.rst
72     lcu_top      groute rep   -0.1      -0.0001    +5.0      0         -        256,878 die  68_top_route_fabric_columns.rst
73     both         mutants      -         -          -         -         -        -            73_staging_issue_mends.rst
73     lcu_channel  repair       +7.0      0          +7.4      -         -        28,420 die   73_staging_issue_mends.rst
73     lcu_channel  groute rep   +4.0      0          +1.4      0         -        28,420 die   73_staging_issue_mends.rst
73     lcu_channel  route p0     -         -          -         -         23,972   28,420 die   73_staging_issue_mends.rst
74     lcu_channel  repair       -34.7     -0.052     +5.3      -         -        28,420 die   73_staging_issue_mends.rst
74     lcu_channel  groute rep   -9.7      -0.011     -9.1      0         -        28,420 die   73_staging_issue_mends.rst
74     lcu_channel  route p1     -         -          -         -         5,867    28,420 die   73_staging_issue_mends.rst
75     lcu_channel  route p2     -         -          -         -         4,595    28,420 die   73_staging_issue_mends.rst
76     lcu_channel  mutants      -         -          -         -         -        -            76_partition_mutant_survivors.rst
77     lcu_channel  route        -         -          -         -         0        28,420 die   77_partition_mended_signoff.rst
77     lcu_channel  eco          -18.5     -0.094     -8.8      -         -        28,420 die   77_partition_mended_signoff.rst
77     lcu_channel  eco route    -6.0      -0.015     +2.8      -         0        28,420 die   77_partition_mended_signoff.rst
77     lcu_channel  final        -6.0      -0.015     +3.0      -         0        28,420 die   77_partition_mended_signoff.rst
77     lcu_channel  sign-off     -6.0      -0.015     +3.0      0         0        28,420 die   77_partition_mended_signoff.rst
78     lcu_top      repair       +4.0      0.00       +6.7      -         -        256,878 die  77_partition_mended_signoff.rst
78     lcu_top      groute       -102.8    -10.61     -5.4      0         -        256,878 die  77_partition_mended_signoff.rst
78     lcu_top      groute rep   -21.1     -0.058     +4.9      0         -        256,878 die  77_partition_mended_signoff.rst
78     lcu_top      route p0     -         -          -         -         33,830   256,878 die  77_partition_mended_signoff.rst
79     lcu_channel  eco          -18.5     -0.094     -21.0     -         -        28,420 die   79_partition_eco_round_two.rst
79     lcu_channel  final        -15.1     -0.037     +1.7      -         0        28,420 die   79_partition_eco_round_two.rst
80     lcu_channel  eco          -18.5     -0.094     -21.0     -         -        28,420 die   79_partition_eco_round_two.rst
80     lcu_channel  final        +1.0      0          +0.9      -         0        28,420 die   79_partition_eco_round_two.rst
80     lcu_channel  sign-off     +1.0      0          +0.9      0         0        28,420 die   79_partition_eco_round_two.rst
81     lcu_channel  eco          -18.5     -0.094     -21.0     -         -        28,420 die   81_partition_split_driver_top_route.rst
81     lcu_channel  final        +2.1      0          +2.3      -         0        28,420 die   81_partition_split_driver_top_route.rst
81     lcu_channel  sign-off     +2.1      0          +2.3      0         0        28,420 die   81_partition_split_driver_top_route.rst
82     lcu_top      repair       +5.9      0.00       +6.6      -         -        256,878 die  81_partition_split_driver_top_route.rst
82     lcu_top      groute       -102.6    -17.98     +1.7      0         -        256,878 die  81_partition_split_driver_top_route.rst
82     lcu_top      groute rep   +7.0      0.00       +5.0      0         -        256,878 die  81_partition_split_driver_top_route.rst
82     lcu_top      route p3     -         -          -         -         1,059    256,878 die  81_partition_split_driver_top_route.rst
83     lcu_channel  eco          -18.5     -0.094     -21.0     -         -        28,420 die   83_repeaters_flavour_top_corner.rst
83     lcu_channel  final        -3.9      -0.007     +0.4      -         0        28,420 die   83_repeaters_flavour_top_corner.rst
84     lcu_channel  final        +5.4      0          +0.4      -         0        28,420 die   83_repeaters_flavour_top_corner.rst
84     lcu_channel  sign-off     +5.4      0          +0.4      0         0        28,420 die   83_repeaters_flavour_top_corner.rst
85     lcu_top      repair       +4.7      0.00       +7.0      -         -        256,878 die  83_repeaters_flavour_top_corner.rst
85     lcu_top      groute       -393.1    -5.49      +1.5      0         -        256,878 die  83_repeaters_flavour_top_corner.rst
85     lcu_top      groute rep   -13.1     -0.074     +5.0      0         -        256,878 die  83_repeaters_flavour_top_corner.rst
85     lcu_top      route p0     -         -          -         -         37,997   256,878 die  83_repeaters_flavour_top_corner.rst
86     lcu_channel  route        -8.5      -0.025     +3.8      -         0        28,420 die   86_partition_slew_mend_signoff.rst
86     lcu_channel  eco          -8.5      -0.025     -20.4     -         -        28,420 die   86_partition_slew_mend_signoff.rst
86     lcu_channel  final        +11.6     0          +1.9      -         0        28,420 die   86_partition_slew_mend_signoff.rst
86     lcu_channel  sign-off     +9.7      0          +1.9      0         0        28,420 die   86_partition_slew_mend_signoff.rst
=====  ===========  ===========  ========  =========  ========  ========  =======  ===========  ============================

Areas are cell area, except where the die is named. Run 16's partition row is the ECO
stage's own estimate after its repair, with the changed nets not yet routed again, and its
top route row counts the router's violations in the DRC column. Run 19's row is the top's
read-back of its written constraints in plain OpenSTA, and run 22's top row the tree stage
before repair, with placement parasitics. Run 08's WNS is the crossing bound with
``scan_en`` held at 0; its ``clk`` paths meet (+22.8 ps). Run 09's figures are those of the
RTL of commit ff4a4b3. The picture ``lcu_channel_placed.png`` is made by ``make picture``
from run 06, and ``lcu_top_placed.png`` from run 53's repair stage database by the same
commands. ``lcu_top_congestion.png`` is the overflow of run 31's global route of the top at its
5th congestion iteration (359 in 260 gcells, in the west arm beside the spine's mouth and at
the partitions' west edges), drawn by ``flow/congestion_map.py``. ``lcu_channel_routed.png``
is run 77's GDS, drawn by ``make layout-picture``.
Run 24's top groute row is the router's congestion report at its 25th iteration, since the
run was lost with its machine before it ended; run 25's route row is the ECO stage's
extraction of the routed partition before its edits.
In runs 26 to 29 the top's overflow is the number of gcells in the router's congestion report
(marked g). Run 26's top global route was stopped at its 45th congestion iteration and run
27's at its 15th. Run 26's partition eco route row is the extraction of the ECO stage's
detailed route. The groute rows of runs 28 and 29 are timed on the global routes before the
stage's repair.
Run 30's sign-off row is the partition of run 26 with its final stage made again. Runs 31 to
36 are the top at SS and FF (run 31 at SS alone); their groute rows are timed on the global
routes before repair and their groute rep rows after the repair on those routes, which runs
in a session of its own. Run 31 is run 29's repair database routed again. Run 36's
placement was stopped in its legalisation.
Runs 37 to 43 are the top on the RTL with the link registers, at SS and FF from the repair
stage on, with the partition's timing views from its signed-off final database; their
overflow column is the total of the global router's final report. Run 37 (a resistance-aware
global route on run 33's database) was stopped and has no row, and run 39's global route was
stopped; run 42's and run 43's are described in their record.
Runs 44 to 48 ran on an earlier machine, whose build folders were lost with it; their figures
are those read off their logs while they ran, and runs 47 and 48 did not reach the end of
their global route (the overflow column gives the last iteration read, marked i). Run 49's
row is the partition built again on the new machine, whose detailed route was then stopped by
the host's memory. Runs 50 to 53 read the partition's timing views of its global route stage
(run 49), not of a final database. Run 54 repeated run 53's repair on the global routes alone
and gave its figures again, and run 55 is run 53 from its tree database on the committed
scripts. Run 53's route row is the router's count after its tenth pass (p9), when it was
stopped. Run 51's and run 52's global routes were stopped or not valid and are described in
their record.
Run 56 is run 55's global route routed again in detail and stopped after its second pass
(p1, the router counting from 0). Run 57 is run 55's repair database with the supply straps
on M7, and run 58 the top from its floorplan with the straps and the fabric pins on M4 and
M6; both read the partition's timing views of its global route stage. Run 59 is the partition made
again from its repair stage (flow figures, no sign-off verdict), run 60 run 58 with the
ready pins in the middle of their band (not kept), and run 61 the top on run 59's final views,
cut off with the host during its global route.
Run 62 is the partition made again from synthesis on the current host, equal in every flow
figure to run 59, and run 63 its sign-off. Runs 64 and 65 are the top in a separate work tree
with the partition's placement and global route views, run 65 with the fabric input registers
clocked after the mean. Run 66's count is the router's after its first pass (p0) when it was started again alone,
after the host's memory had stopped it once beside the sign-off; it was stopped in its
second pass. Run 67 is the committed flow of the top on run 62's final views.
Run 68 is run 67's global route routed in detail alone on the host and stopped in its fourth
pass; its count is the router's after its third (p2). Run 69 is the committed flow of the top
at commit 8df661a, with the fabric port buffers in columns, from its placement stage; its
route row is the router's count after its tenth pass (p9), when it was stopped. Run 70 is the top made again from synthesis at commit 499c92a, with the configuration
copies kept apart, to its global route in a separate work tree; run 71 repeated its global
route stage with a changed port clock step, which gave the same figures, and has no row.
Run 72 is run 70's netlist placed at a target density of 0.35 (commit 9eec3e1) to its global
route in a separate build folder.
Run 73 is the partition made again at commit 44d3096 on a replaced host and stopped in its
second router pass; its mutants row is the bench's mutant check on commit c229d75, with the
staging and issue mends. Run 74 is the partition on the mended RTL (commit b39dadd), stopped
by the host's memory in its third router pass, and run 75 the same route started again on
ten threads and stopped after its third pass (p2).
Run 77 is the mended partition from run 74's global route to its sign-off on the committed
flow; its eco row is the ECO stage's extraction of the routed partition before its edits.
Run 78 is the top on the views of run 77's routes before the ECO, in a separate build folder;
its groute row is timed at the end of the global route stage, before the repair on the
global routes, and its route row is the router's count after its last pass before it was
stopped.
Runs 79 and 80 are the ECO stage of commits 8b237ef and 761814d on run 77's routes, each with
its whole new detailed route; their eco rows are timed after the stage's edits on the
extraction and placement estimates, before its repairs.
Run 81 is the ECO stage of commit 2523362 on run 77's routes, with its whole new detailed
route; its eco row is timed after the stage's edits, before its repairs. Run 82 is the top
from its floorplan on run 80's final partition views, in a separate build folder; its groute
row is timed before the repair on the global routes, and its route row is the router's count
after its fourth pass (p3), when it was stopped.
Run 83 is the ECO stage of commit 2bcf07c on run 77's routes, with its whole new detailed
route and the final stage of that commit; its eco row is timed after the stage's edits,
before its repairs. Run 84 is the final stage of commit 0f7971b on run 83's routes. Run 85 is
the top from its floorplan on run 81's final views, with M2 to M4 at half capacity around
the northwest corner of ``u_chan3`` in the global router, in a separate build folder; its
groute row is timed before the repair on the global routes, and its route row is the router's count after its first pass (p0); it was stopped in its second.
Run 86 is the partition built from synthesis in an empty build folder with the ECO and final
stages of commit afb8a75; its route row is timed on the first route's extraction in the ECO
stage, and its eco row after the stage's edits, before its repairs.
