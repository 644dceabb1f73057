Runs
====

Each row is one run of a level at the stage it reached. Timing is at SS
from the layout tool, with ideal clocks before the clock tree, except the
sign-off rows, which give sign-off's slack (setup at SS, hold at FF). DRC
counts the router's markers, or sign-off's drc violations on its rows.

==========  =========  ===========  =======  =========  ======  ========  ======  ==========  =============  ========================
Commit      Level      Stage        WNS ps   TNS ps     Hold    Overflow  DRC     Cells       Utilization    Record
==========  =========  ===========  =======  =========  ======  ========  ======  ==========  =============  ========================
3990c1c     tile (16)  synthesis    +10      0          n/a     n/a       n/a     61,207                     01_first_synthesis
63ddee8     tile (10)  synthesis    +7       0          n/a     n/a       n/a     37,122                     01_first_synthesis
7154957     tile       placement    +20      0          -8      n/a       n/a     39,577      67.9%          (tile flow)
0901346     top        placement    -609     -458,892   n/a     n/a       n/a     16,950                     03_top_placement
d07bfba     top        placement    +48      0          +29.7   n/a       n/a     16,534                     03_top_placement
d07bfba     top        IR trial     n/a      n/a        n/a     n/a       n/a     n/a         n/a            04_ir_trial
6cb294e     tile       mutants      n/a      n/a        n/a     n/a       n/a     n/a                        06_mutants
3a2b408     tile       placement    +27.3    0          n/a     n/a       n/a     41,390      68.6%          05_sampler_swap
3a2b408     top        placement    +25.7    0          n/a     n/a       n/a     16,541                     05_sampler_swap
3914e78     tile       routed       +29.4    0          +6.5    0         0       43,566      70.3%          07_tile_routing
3914e78     tile       sign-off     +36.0    0          +3.8    0         0       43,566      70.3%          07_tile_routing
3914e78     top        routed       +40.9    0          +13.0   0         0       24,891                     08_top_routing
3914e78     top        sign-off     +50.6    0          +13.7   0         0       24,883                     08_top_routing
aaf31de     top        routed       +40.3    0          +16.0   0         0       25,237                     08_top_routing
54b5117     tile       sign-off     +36.0    0          +3.8    0         0       43,566      70.3%          08_top_routing
54b5117     top        sign-off     +54.3    0          +15.7   0         0       25,229                     08_top_routing
84091c3     tile       scan         n/a      n/a        n/a     n/a       n/a     n/a                        09_scan_capture
84091c3     top        scan         n/a      n/a        n/a     n/a       n/a     n/a                        09_scan_capture
fd17638     tile       ECO          +29.4    0          +14.1   0         0       44,383      70.9%          13_hold_eco
fd17638     tile       sign-off     +36.1    0          +13.8   0         0       44,383      70.9%          13_hold_eco
f29938f     top        routed       +14.4    0          +18.6   0         0       26,718                     12_joint_inputs
9f20340     top        routed       +23.3    0          +18.9   0         0       25,220                     12_joint_inputs
9f20340     top        sign-off     +35.5    0          +18.0   0         0       25,220                     14_power_point
a8e9db4     tile       release      +36.1    0          +13.8   0         0       44,383      70.9%          15_release
a8e9db4     top        release      +35.5    0          +18.0   0         0       25,220                     15_release
a8e9db4     tile       synthesis    +4       0          n/a     n/a       n/a     38,143                     16_cell_count
813eac9     tile       routed       +30.2    0          +14.1   0         0       45,291      71.4%          17_spare_cells
813eac9     top        routed       +15.5    0          +17.6   0         0       26,233                     17_spare_cells
d987838     top        power cycle  n/a      n/a        n/a     n/a       n/a     n/a                        22_power_cycle_layout
e52f01e     tile       synthesis    -9       0          n/a     n/a       n/a     36,139                     18_smaller_lane
a56752f     tile       synthesis    -3       0          n/a     n/a       n/a     35,444                     19_lane_count
e58511f     tile       sign-off     +33.3    0          +13.1   0         0       43,068      72.5%          21_first_signoff
e58511f     top        sign-off     +43.4    0          +17.1   0         0       25,890                     21_first_signoff
e0c2b01     tile       routed       +23.9    0          +14.0   0         0       41,167      71.4%          21_first_signoff
e0c2b01     top        routed       +35.0    0          +17.9   0         0       25,410                     21_first_signoff
e0c2b01     tile       sign-off     +32.5    0          +13.6   0         0       41,167      71.4%          21_first_signoff
e0c2b01     top        sign-off     +45.0    0          +17.4   0         0       25,402                     21_first_signoff
30e64c4     tile       release      +32.5    0          +13.6   0         0       41,167      71.4%          24_release
30e64c4     top        release      +45.0    0          +17.4   0         0       25,402                     24_release
5435c7c     tile       ECO          +23.9    0          +14.0   0         0       41,167      71.4%          26_eco_stage
5435c7c     top        ECO          +35.0    0          +17.9   0         0       25,410                     26_eco_stage
f611c40     tile       sign-off     +32.5    0          +13.6   0         0       41,167      71.4%          27_release_2_1
80bf0de     tile       release      +32.5    0          +13.6   0         0       41,167      71.4%          27_release_2_1
80bf0de     top        release      +45.0    0          +17.4   0         0       25,402                     27_release_2_1
feaa2ef     tile (16)  synthesis    -376     -468,497   n/a     n/a       n/a     56,629                     29_first_synthesis_3_0
3906019     tile       placement    +15.7    0          n/a     n/a       n/a     63,388      68.3%          30_tile_floorplan_3_0
3906019     tile       routed       +34.6    0          +14.3   0         0       65,613      70.4%          30_tile_floorplan_3_0
5351872     top        routed       +34.2    0          +22.5   0         0       41,972                     31_bump_map_floorplan_3_0
14c17d3     top        routed       +27.8    0          +22.0   0         0       42,819                     32_first_signoff_3_0
6305ecc     tile       sign-off     +42.1    0          +13.8   0         0       65,613      70.4%          32_first_signoff_3_0
dc0be45     top        sign-off     +32.7    0          +21.2   0         0       42,811                     32_first_signoff_3_0
d0f9543     tile       release      +42.1    0          +13.8   0         0       65,613      70.4%          35_release_3_0
d0f9543     top        release      +32.7    0          +21.2   0         0       42,811                     35_release_3_0
b4abcfa     top        sign-off     +65.6    0          +12.1   0         0       23,078                     37_release_3_1
e36b780     tile       release      +42.1    0          +13.8   0         0       65,613      70.4%          37_release_3_1
e36b780     top        release      +65.6    0          +12.1   0         0       23,903                     37_release_3_1
20cef7e     tile       routed       +16.7    0          +14.7   0         0       66,974      71.9%          38_release_3_2
20cef7e     top        routed       +41.7    0          +15.0   0         0       23,596                     38_release_3_2
36844b9     tile       sign-off     +22.3    0          +14.0   0         0       66,974      71.9%          38_release_3_2
49218d4     top        sign-off     +49.6    0          +13.9   0         0       23,588                     38_release_3_2
450c8d8     tile       release      +22.3    0          +14.0   0         0       66,974      71.9%          38_release_3_2
450c8d8     top        release      +49.6    0          +13.9   0         0       23,588                     38_release_3_2
552c336     top        routed       +51.7    0          +15.1   0         0       not kept                   39_release_3_3
6c94f91     top        routed       +23.9    0          +15.0   0         0       23,573                     39_release_3_3
790297d     top        sign-off     +29.8    0          +11.6   0         0       23,565                     39_release_3_3
083289a     tile       release      +22.3    0          +14.0   0         0       66,974      71.9%          39_release_3_3
083289a     top        release      +29.8    0          +11.6   0         0       23,565                     39_release_3_3
==========  =========  ===========  =======  =========  ======  ========  ======  ==========  =============  ========================
