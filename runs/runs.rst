Runs
====

Runs named ``tile_*`` are of ``mvr_tile`` and runs named ``top_*`` of ``mvr_top``. Every run is at the
SS corner (0.63 V, 100 C) in functional mode, with placement parasitics unless the stage is global route.
Clocks are ideal before the clock tree, so hold figures are not yet meaningful. For a tile run, overflow
is the routability estimate of global placement. For a top run it is the global router's total overflow
(GRT), with the congestion iterations given in the record. A DRC figure of a route is the router's own
marker count, and that of a sign-off run the markers of the rules that sign-off judges. The slack figures
of top runs, of top sign-off runs and of flat timing are estimates that rest on the SRAMs' typical-only
Liberty view ``tt_1.0_25.0``, whose setup and hold checks keep their typical values at SS and FF.

==============  ==========  =======  ==========  =======  =================  ======  ========
run             stage       WNS ps   TNS ps      hold ps  overflow           DRC     area um2
==============  ==========  =======  ==========  =======  =================  ======  ========
tile_place_1    placement   -1.3     -4.8        not run  not recorded       --      2,982
tile_place_2    placement   -2.7     -40.5       -8.1     not recorded       --      2,981
tile_place_3    placement   +56.3    0.0         -8.1     2.24 (57 tiles)    --      3,165
tile_place_4    placement   +52.3    0.0         not run  not recorded       --      3,158
top_grid_1      pdn         --       --          --       --                 --      --
top_place_1     placement   -546.4   -29,902     not run  not recorded       --      111,131
top_groute_1    route (GR)  -592.8   -58,669     not run  42,006 (GRT)       --      111,131
tile_views_1    views       --       --          --       --                 --      --
top_place_2     global pl.  -3377.1  -2,660,711  not run  not recorded       --      116,912
top_groute_2    route (GR)  --       --          not run  failed (GRT-0228)  --      116,912
tile_place_5    placement   +55.0    0.0         not run  not recorded       --      3,202
top_synth_1     synthesis   --       --          --       --                 --      73,640
top_synth_2     synthesis   --       --          --       --                 --      72,911
tile_place_6    placement   +69.2    0.0         not run  not recorded       --      3,302
tile_place_7    placement   +62.2    0.0         not run  not recorded       --      3,312
tile_place_8    placement   +57.8    0.0         not run  not recorded       --      3,342
tile_place_9    placement   +62.7    0.0         not run  not recorded       --      3,331
tile_place_10   placement   +67.9    0.0         not run  not recorded       --      3,378
tile_place_11   placement   +59.2    0.0         not run  not recorded       --      3,360
tile_place_12   placement   +60.9    0.0         not run  not recorded       --      3,368
tile_place_13   placement   +54.4    0.0         not run  not recorded       --      3,396
tile_place_14   placement   +57.7    0.0         not run  not recorded       --      3,384
tile_place_15   placement   +49.0    0.0         not run  not recorded       --      3,407
tile_place_16   placement   +50.3    0.0         not run  not recorded       --      3,398
tile_place_17   placement   +45.2    0.0         not run  not recorded       --      3,413
tile_place_18   placement   +58.3    0.0         not run  not recorded       --      3,493
tile_place_19   placement   +54.1    0.0         not run  not recorded       --      3,471
tile_place_20   placement   +49.1    0.0         not run  not recorded       --      3,481
tile_place_21   placement   +70.6    0.0         not run  not recorded       --      3,468
tile_place_22   placement   +66.4    0.0         not run  not recorded       --      3,477
tile_place_23   placement   +71.4    0.0         not run  not recorded       --      3,482
tile_func_1     function    --       --          --       --                 --      --
top_func_1      function    --       --          --       --                 --      --
xcheck_1        four-state  --       --          --       --                 --      --
top_place_3     global pl.  -2043.3  -898,565    not run  not recorded       --      116,912
top_place_4     placement   +0.3     0.0         not run  not recorded       --      118,437
top_groute_4    route (GR)  -93.9    -4,526      not run  90,518 (GRT)       --      118,437
top_groute_5    route (GR)  -68.3    -4,627      not run  16,489 (GRT)       --      118,437
top_place_5     placement   -60.8    -99.2       not run  not recorded       --      118,568
top_groute_6    route (GR)  -140.7   -4,629      not run  10,304 (GRT)       --      118,568
top_place_6     placement   -201.2   -1,039      not run  not recorded       --      118,826
top_groute_7    route (GR)  -248.4   -5,754      not run  25,242 (GRT)       --      118,826
top_place_7     placement   -26.8    -42.1       not run  not recorded       --      118,495
top_groute_8    route (GR)  -81.5    -6,389      not run  3,788 (GRT)        --      118,495
top_place_8     placement   -121.1   -37,640     not run  not recorded       --      118,503
top_groute_9    route (GR)  -142.6   -41,397     not run  2,214 (GRT)        --      118,503
top_groute_10   route (GR)  -142.6   -41,168     not run  1,043 (GRT)        --      118,503
top_groute_11   route (GR)  -152.6   -5,837      not run  19,204 (GRT)       --      118,826
top_place_9     placement   -132.6   -4,051      not run  not recorded       --      125,594
top_groute_12   route (GR)  -167.3   -6,974      not run  782 (GRT)          --      125,594
top_place_10    placement   -5.7     -5.7        not run  not recorded       --      125,841
top_groute_13   route (GR)  -135.7   -6,701      not run  1,213 (GRT)        --      125,841
top_place_11    placement   +0.5     0.0         not run  not recorded       --      125,903
top_groute_14   route (GR)  -76.7    -3,677      not run  916 (GRT)          --      125,903
top_place_12    placement   +0.6     0.0         not run  not recorded       --      125,962
top_groute_15   route (GR)  -41.4    -778        not run  938 (GRT)          --      125,962
top_groute_16   route (GR)  -226.8   -25,623     not run  627 (GRT)          --      126,034
tile_cts_1      clock tree  -25.0    -87.8       -4.2     --                 --      3,442
tile_cts_2      clock tree  -55.9    -484.2      -11.7    --                 --      3,450
tile_route_1    route (DR)  -44.6    -352.8      -23.8    0 (GRT)            10,847  3,465
tile_route_3    route (DR)  -59.5    -1,066      -4.3     0 (GRT)            10,945  3,726
tile_route_4    route (DR)  -63.6    -1,230      -3.5     0 (GRT)            10,410  3,725
tile_route_5    route (GR)  -64.0    -1,093      -5.6     0 (GRT)            --      --
tile_route_6    route (GR)  +3.0     0.0         -8.2     0 (GRT)            --      --
tile_route_7    final       +4.2     0.0         -0.6     0 (GRT)            0       3,639
tile_signoff_1  sign-off    -1.6     -3.0        +6.4     --                 14,393  3,639
tile_signoff_2  sign-off    -1.6     -3.0        +6.4     --                 0       3,639
flat_timing_1   flat STA    --       --          --       --                 --      --
top_scan_1      scan        -464.7   -7,582      not run  --                 --      125,025
top_scan_2      scan        -106.9   -5,308      not run  --                 --      125,037
top_cts_1       clock tree  -3837.1  -6,510,955  -4052.4  --                 --      not recorded
top_cts_2       clock tree  -463.1   --          -224.5   --                 --      not recorded
top_cts_3       clock tree  -485.0   -320,525    -223.3   --                 --      not recorded
top_cts_4       clock tree  -282.9   -164,713    -148.2   --                 --      126,751
top_cts_5       clock tree  -585.9   -484,204    -492.0   --                 --      not recorded
top_cts_6       clock tree  -442.6   -259,134    -224.6   --                 --      125,669
top_groute_13   route (GR)  -326.6   -217,816    -172.6   753 (GRT)          --      126,751
tile_eco_1      ECO         -1.5     -2.8        +6.4     --                 0       3,667
tile_eco_2      ECO         +10.0    0.0         +6.4     --                 0       3,667
tile_eco_3      ECO         +10.0    0.0         +6.4     --                 0       3,667
tile_eco_4      ECO         +10.0    0.0         +6.4     --                 0       3,667
tile_eco_5      ECO         +10.0    0.0         +6.4     --                 0       3,667
tile_eco_6      ECO         +10.0    0.0         +6.4     --                 0       3,667
flat_timing_2   flat STA    --       --          --       --                 --      --
flat_timing_3   flat STA    --       --          --       --                 --      --
flat_timing_4   flat STA    --       --          --       --                 --      --
flat_timing_5   flat STA    --       --          --       --                 --      --
scan_shift_1    scan flush  --       --          --       --                 --      --
scan_shift_2    scan flush  --       --          --       --                 --      --
scan_shift_3    scan flush  --       --          --       --                 --      --
scan_shift_4    scan flush  --       --          --       --                 --      --
scan_shift_5    scan flush  --       --          --       --                 --      --
scan_shift_6    scan flush  --       --          --       --                 --      --
top_cts_7       clock tree  -594.7   -742,689    -498.9   --                 --      125,981
top_cts_8       clock tree  -529.9   -105,411    -228.2   --                 --      126,119
top_cts_9       clock tree  -529.9   -105,324    -226.1   --                 --      126,119
tile_route_8    final       +11.3    0.0         +5.1     0 (GRT)            0       3,647
tile_signoff_3  sign-off    +11.3    0.0         +5.1     --                 0       3,647
tile_signoff_4  sign-off    +11.3    0.0         +5.1     --                 0       3,647
tile_route_9    final       +11.3    0.0         +5.1     0 (GRT)            0       3,647
tile_signoff_5  sign-off    +11.3    0.0         +5.1     --                 0       3,647
top_cts_10      clock tree  -470.5   -50,091     -128.0   --                 --      not recorded
top_cts_11      clock tree  -464.1   -47,904     -56.8    --                 --      not recorded
top_cts_12      clock tree  -464.1   -72,630     +9.7     --                 --      not recorded
top_cts_13      clock tree  -448.5   -67,545     +9.7     --                 --      not recorded
top_cts_14      clock tree  -463.8   -84,204     +6.1     --                 --      not recorded
top_place_13    placement   -506.1   -4,947      not run  not recorded       --      125,446
top_groute_17   route (GR)  -454.1   -89,892     -57.6    not recorded       --      not recorded
top_cts_15      clock tree  -448.5   -45,126     +9.7     --                 --      not recorded
top_groute_18   route (GR)  -554.6   -78,291     not run  619 (GRT)          --      not recorded
top_cts_16      clock tree  -448.5   -37,394     +7.0     --                 --      not recorded
top_groute_19   route (GR)  -459.6   -39,456     -55.7    642 (GRT)          --      not recorded
tile_eco_7      ECO         +11.3    0.0         +5.1     --                 0       3,647
tile_eco_8      ECO         +11.3    0.0         +7.1     --                 0       3,647
tile_eco_9      ECO         +11.3    0.0         +9.6     --                 0       3,647
tile_eco_10     ECO         -1.4     not run     +9.6     --                 0       3,647
scan_shift_7    scan flush  --       --          --       --                 --      --
top_route_1     route (DR)  --       --          --       --                 285     not recorded
top_route_2     final       -298.3   -71,135     -58.3    642 (GRT)          226     127,194
tile_eco_11     ECO probe   --       --          --       --                 --      --
top_signoff_1   sign-off    -297.5   -71,090     -58.3    --                 --      --
flat_timing_6   flat STA    -283.7   -28,883     -22.1    --                 --      --
flat_timing_7   flat STA    -85.9    -85.9       -58.3    --                 --      --
flat_timing_8   flat STA    +3668.2  0.0         -18.6    --                 --      --
flat_timing_9   flat STA    +4187.6  0.0         -68.5    --                 --      --
top_signoff_2   sign-off    -297.5   -71,090     -58.3    --                 3       --
top_place_14    placement   -12.0    -30         not run  not recorded       --      not recorded
top_scan_3      scan        -20.8    -74         +15.8    --                 --      not recorded
top_cts_17      clock tree  -201.9   -14,192     -10.0    --                 --      not recorded
top_groute_20   route (GR)  -175.1   -22,035     -17.6    237 (GRT)          --      128,791
top_place_15    placement   -23.4    -192        not run  not recorded       --      not recorded
top_scan_4      scan        -35.8    -322        +15.8    --                 --      not recorded
top_cts_18      clock tree  -48.5    -3,802      +10.0    --                 --      not recorded
top_groute_21   route (GR)  -124.9   -18,916     -8.1     299 (GRT)          --      128,949
top_route_3     final       -157.1   -24,065     -11.3    237 (GRT)          12      128,791
tile_route_10   final       +10.5    0.0         +4.7     0 (GRT)            0       not recorded
tile_signoff_6  sign-off    +10.5    0.0         +4.7     --                 0       3,627
top_place_16    placement   +0.3     0           not run  not recorded       --      not recorded
top_scan_5      scan        -5.8     -21         +15.8    --                 --      126,035
top_cts_19      clock tree  -127.7   -3,272      +10.1    --                 --      not recorded
top_groute_22   route (GR)  -173.2   -7,151      -3.9     323 (GRT)          --      129,187
top_route_4     final       -127.2   -23,966     -14.2    299 (GRT)          9       not recorded
top_signoff_3   sign-off    -127.2   -23,990     -14.2    --                 --      --
top_place_17    placement   -5.6     -6          not run  not recorded       --      not recorded
top_scan_6      scan        -6.9     -17         +15.6    --                 --      not recorded
top_cts_20      clock tree  -36.9    -96         +11.0    --                 --      128,337
top_groute_23   route (GR)  -26.9    -166        -3.8     290 (GRT)          --      128,549
tile_route_11   final       +10.2    0.0         +3.5     0 (GRT)            0       not recorded
tile_signoff_7  sign-off    +12.0    0.0         +4.3     --                 0       3,618
top_place_18    placement   +0.8     0           not run  not recorded       --      not recorded
top_scan_7      scan        -2.5     -3          +15.8    --                 --      not recorded
top_cts_21      clock tree  -89.9    -2,695      +11.6    --                 --      not recorded
top_groute_24   route (GR)  -37.1    -331        -20.1    368 (GRT)          --      128,597
top_cts_22      clock tree  +3.0     0           +13.1    --                 --      128,328
top_groute_25   route (GR)  -30.2    -81         -21.1    224 (GRT)          --      128,538
top_route_5     final       -29.9    -93         -20.4    368 (GRT)          4       128,597
top_signoff_4   sign-off    --       --          --       --                 --      --
top_signoff_5   sign-off    -29.9    -93         -20.4    --                 21      --
flat_timing_10  flat STA    +32.9    0.0         -10.5    --                 --      --
flat_timing_11  flat STA    +185.8   0.0         -37.2    --                 --      --
flat_timing_12  flat STA    +3459.6  0.0         +20.4    --                 --      --
flat_timing_13  flat STA    +4125.6  0.0         -20.4    --                 --      --
scan_shift_9    scan flush  --       --          --       --                 --      --
tile_views_2    views       --       --          --       --                 --      --
top_cts_23      clock tree  -15.2    -28         not run  --                 --      not recorded
top_cts_24      clock tree  -8.4     -10         not run  --                 --      not recorded
top_grid_2      pdn         --       --          --       --                 --      --
top_place_19    placement   +3.5     0           not run  not recorded       --      not recorded
top_scan_8      scan        +0.6     0           +15.8    --                 --      not recorded
top_cts_25      clock tree  -0.5     -1          +12.9    --                 --      128,407
top_groute_26   route (GR)  -27.3    -51         -33.8    296 (GRT)          --      128,759
top_route_6     final       +10.5    0.0         -22.6    296 (GRT)          12      128,759
flat_timing_14  flat STA    +22.6    0.0         +6.3     --                 --      --
flat_timing_15  flat STA    +183.3   0.0         -43.2    --                 --      --
flat_timing_16  flat STA    +3601.7  0.0         +23.3    --                 --      --
flat_timing_17  flat STA    +4166.3  0.0         -37.6    --                 --      --
scan_shift_10   scan flush  --       --          --       --                 --      --
top_signoff_6   sign-off    +10.5    0.0         -22.2    --                 0       --
tile_views_3    views       --       --          --       --                 --      --
top_place_20    placement   +3.5     0           not run  not recorded       --      not recorded
top_scan_9      scan        +0.6     0           +15.8    --                 --      not recorded
top_cts_26      clock tree  -22.6    -248        +13.4    --                 --      128,467
top_groute_27   route (GR)  -40.1    -326        -23.0    0 (GRT)            --      128,820
top_route_7     final       +3.1     0.0         -9.6     0 (GRT)            15      128,820
flat_timing_18  flat STA    +32.7    0.0         +19.2    --                 --      --
flat_timing_19  flat STA    +188.2   0.0         -23.4    --                 --      --
flat_timing_20  flat STA    +3465.0  0.0         +33.5    --                 --      --
flat_timing_21  flat STA    +4129.7  0.0         -11.2    --                 --      --
scan_shift_11   scan flush  --       --          --       --                 --      --
top_signoff_7   sign-off    +3.1     0.0         -9.6     --                 0       --
flat_timing_22  flat STA    +200.4   0.0         -10.7    --                 --      --
top_place_21    placement   +3.5     0           not run  not recorded       --      not recorded
top_scan_10     scan        +0.6     0           +15.8    --                 --      not recorded
top_cts_27      clock tree  -22.6    -218        +13.4    --                 --      128,464
top_groute_28   route (GR)  -20.0    -515        +8.8     0 (GRT)            --      128,832
top_route_8     final       +8.0     0.0         +0.2     0 (GRT)            28      128,832
flat_timing_23  flat STA    +9.9     0.0         +29.7    --                 --      --
flat_timing_24  flat STA    +203.8   0.0         -6.8     --                 --      --
flat_timing_25  flat STA    +3368.4  0.0         +33.5    --                 --      --
flat_timing_26  flat STA    +4052.8  0.0         +1.3     --                 --      --
scan_shift_12   scan flush  --       --          --       --                 --      --
top_signoff_8   sign-off    +8.4     0.0         +0.2     --                 0       --
tile_cts_3      clock tree  +8.3     0.0         +10.0    --                 --      3,644
top_cts_28      clock tree  -22.6    -220        +13.4    --                 --      128,464
top_groute_29   route (GR)  -43.6    -604        +9.8     0 (GRT)            --      129,139
top_groute_30   route (GR)  -58.0    -1,180      +9.9     0 (GRT)            --      129,149
top_groute_31   route (GR)  -20.0    -436        +8.8     0 (GRT)            --      128,860
top_signoff_9   sign-off    +8.4     0.0         +0.2     --                 0       --
tile_signoff_8  sign-off    +12.0    0.0         +4.3     --                 0       3,618
top_signoff_10  sign-off    --       --          --       --                 --      --
top_route_9     final       +4.3     0.0         +4.0     0 (GRT)            0       128,860
top_signoff_11  sign-off    --       --          --       --                 --      --
scan_shift_13   scan flush  --       --          --       --                 --      --
flat_timing_27  flat STA    +14.1    0.0         +29.7    --                 --      --
flat_timing_28  flat STA    +216.3   0.0         -1.6     --                 --      --
flat_timing_29  flat STA    +3474.8  0.0         +33.5    --                 --      --
slots3_1        function    --       --          --       --                 --      --
slots3_2        function    --       --          --       --                 --      --
top_func_2      function    --       --          --       --                 --      --
tile_route_12   final       +10.7    0.0         +3.6     0 (GRT)            0       3,618
tile_signoff_9  sign-off    +10.5    0.0         +3.6     --                 0       3,618
ci_checks_1     self-test   --       --          --       --                 --      --
ci_checks_2     CI          --       --          --       --                 --      --
top_place_22    placement   -202.7   -907        not run  not recorded       --      126,023
top_cts_29      clock tree  -51.7    -1,248      +17.1    --                 --      128,431
top_groute_32   route (GR)  -49.0    -4,302      +11.5    0 (GRT)            --      128,824
top_route_10    final       -69.6    -501        +5.8     0 (GRT)            0       128,824
top_signoff_12  sign-off    --       --          --       --                 --      --
top_signoff_13  sign-off    -69.6    -498        +5.7     --                 --      --
scan_shift_14   scan flush  --       --          --       --                 --      --
flat_timing_30  flat STA    -59.6    -394        +29.2    --                 --      --
flat_timing_31  flat STA    +214.6   0.0         +1.1     --                 --      --
flat_timing_32  flat STA    +3507.8  0.0         +33.5    --                 --      --
flat_timing_33  flat STA    +4119.2  0.0         +5.9     --                 --      --
top_chains_1    chain check --       --          --       --                 --      --
top_place_23    placement   +2.4     0.0         not run  not recorded       --      126,011
top_place_24    placement   +2.4     0.0         not run  not recorded       --      126,012
top_scan_11     scan        +0.1     0.0         +15.5    --                 --      125,420
top_cts_30      clock tree  -15.7    -83         +12.5    --                 --      128,374
top_groute_33   route (GR)  -36.8    -230        +10.3    0 (GRT)            --      128,757
top_route_11    final       -2.4     -3.9        +3.4     0 (GRT)            1       128,757
top_route_12    final       +18.2    0.0         +3.4     0 (GRT)            1       128,757
scan_shift_15   scan flush  --       --          --       --                 --      --
flat_timing_34  flat STA    +28.2    0.0         +29.2    --                 --      --
flat_timing_35  flat STA    +225.0   0.0         +3.4     --                 --      --
flat_timing_36  flat STA    +3477.6  0.0         +33.5    --                 --      --
flat_timing_37  flat STA    +4086.4  0.0         +9.9     --                 --      --
top_signoff_14  sign-off    +18.2    0.0         +3.4     --                 0       --
tile_signoff_10 sign-off    --       --          --       --                 --      --
top_signoff_15  sign-off    --       --          --       --                 --      --
top_mutant_1    function    --       --          --       --                 --      --
top_mutant_2    function    --       --          --       --                 --      --
top_mutant_3    function    --       --          --       --                 --      --
top_mutant_4    function    --       --          --       --                 --      --
top_func_3      function    --       --          --       --                 --      --
top_gatesim_1   gate sim    --       --          --       --                 --      --
slots3_3        function    --       --          --       --                 --      --
==============  ==========  =======  ==========  =======  =================  ======  ========

From tile_cts_1 on, clocks are propagated, hold is the worst of SS and FF, and the figures of tile_route_1,
3 and 4 are those of their global route, since their detailed routes did not finish (DRC is the router's
marker count after the first iteration). tile_route_7's figures are the flow's own on the final database
with extracted parasitics, and a sign-off run's are sign-off's (setup at SS, hold at FF).

Of the top's clock tree runs only top_cts_4 finished. The figures of top_cts_1, 2, 3, 5 and 6 are those
of the tree before repair; runs 1, 2, 3 and 5 were stopped there, and top_cts_6 failed in hold repair at
its buffer limit. top_groute_13 gives its first route, since it was stopped during repair. Runs
top_cts_7 to top_cts_9 are on a new placement with the routed tile's views (tile_route_7). The figures of
top_cts_7 and top_cts_8 are those of the tree before repair: top_cts_7 was stopped there, and top_cts_8
failed in hold repair at its buffer limit, as did top_cts_9, whose figures are those of its tree too.

Runs top_cts_10 to top_cts_14 give the figures after the stage's repair (hold at SS and FF with the test
inputs free); top_cts_10, 11, 12 and 14 read the tile's views from its global-routed database, top_cts_13
the routed tile's. Their area was not taken from the stage's report. top_place_13 is the placement of top_cts_13 to
top_cts_16 on the routed tile's views (ideal clocks, so paths from the tiles read late by the tile's own
tree). top_groute_17 and top_groute_18 were stopped in their repair against the routed estimate and give
their first route; top_groute_17's overflow was not recorded. top_groute_19's figures are against the
routed estimate after the route, with hold the worst of SS and FF in functional mode.
top_route_1's DRC figure is the router's marker count after its iteration 8; it was stopped in
iteration 9 and wrote no database. top_route_2's figures are the final stage's, with its overflow that of
top_groute_19, whose database it routed, and its DRC figure the router's markers after iteration 19.
flat_timing_6 to flat_timing_9 are the flat runs of top_route_2 with tile_route_9 (func at SS and FF,
shift at SS and FF), each with the hold at its own corner. top_signoff_1 was stopped before its DRC ended;
its figures are its slack check's, setup at SS and hold at FF in functional mode. tile_eco_11 was a probe of the router on a routed
database and has no figures.

top_signoff_2 is the whole run on top_route_2 that top_signoff_1 began; its DRC figure is the count of
judged markers, and its hold figure the functional one at FF. top_place_14, top_cts_17 and top_groute_20
are the next pass with the tile's new abstract, the scan ports beside their tiles and the wider repair
margins; top_groute_20's figures are against the global route, with hold in functional mode.
top_place_15, top_cts_18 and top_groute_21 are the second such pass, with hold repaired to 30 ps between
registers only and denser SRAM straps. top_route_3 is the detailed route of top_groute_20 to its final database, with the
final stage's figures and the overflow and area of top_groute_20.

tile_route_10 is the tile rebuilt with the lane's assertion arming, at 4 threads; tile_route_11 is the same
from the tree stage with flip-flops moved off the branch clock nets. Their figures are the final stage's,
and those of tile_signoff_6 and tile_signoff_7 sign-off's. top_place_16 to top_groute_22 are an early pass
with view 3's back end stage on tile_route_9's views, at 4 threads beside other runs. top_route_4 is the
detailed route of top_groute_21 to its final database, with the final stage's figures and the overflow of
top_groute_21. top_signoff_3 is a part of the sign-off run on top_route_4 (``--only
ir,clocks,electrical,slack``); its figures are its slack check's. top_place_17 to top_groute_23 are the
pass with view 3's back end stage on tile_route_10's views, and top_place_18 to top_groute_24 the same on
tile_route_11's. top_cts_22 and top_groute_25 are top_groute_24's pass from its scan stage with no
register left on a branch clock net, at 3 threads beside top_route_5. top_route_5 is the detailed route of
top_groute_24 to its final database, with the final stage's figures and the overflow and area of
top_groute_24. top_signoff_4 is a start of the whole sign-off run on top_route_5 that was stopped once its
LVS check had shown the stream's misplaced mirrored tiles; top_signoff_5 is the whole run on the GDS streamed
again, with sign-off's figures (DRC: judged markers), and flat_timing_10 to flat_timing_13 are the flat
runs on the same pass.

tile_views_2 wrote tile_route_11's views again with clock-to-output arcs from the tile's own paths.
top_cts_23 and top_cts_24 are the tree stage's setup repair alone on top_cts_22's tree database, without and
with register cloning, at 4 threads; their figures are after that repair, and hold was not repaired.
top_grid_2 is a run of the top's grid stage alone on top_groute_25's floorplan with the M7 to M8 vias
outside their metal removed. top_place_19 to top_groute_26 are the pass on tile_views_2's views with
register cloning, the removed vias and the tile sliver blockages, at 8 threads. top_route_6 is the
detailed route of top_groute_26 to its final database at 12 threads, with the final stage's figures and the
overflow of top_groute_26; flat_timing_14 to flat_timing_17 and scan_shift_10 are the flat runs and the
chains' flush on it. top_signoff_6 is a part of the sign-off run on top_route_6 (``--only
drc,lvs,slack,clocks,electrical``, at 8 threads), with sign-off's figures (DRC: judged markers).
tile_views_3 wrote tile_route_11's views again with M6 open in the abstract's edge band.
top_place_20 to top_groute_27 are the pass on tile_views_3's views, with the copies' own leaf buffers and
the port hold pass, from the floorplan at 12 threads (synthesis unchanged; placement as top_place_19's).
top_route_7 is the detailed route of top_groute_27 to its final database at 12 threads, with the final
stage's figures and the overflow of top_groute_27; flat_timing_18 to flat_timing_21 (func SS, func FF,
shift SS, shift FF) and scan_shift_11 are the flat runs and the chains' flush on it.
top_signoff_7 is a part of the sign-off run on top_route_7 (``--only lvs,slack,clocks,electrical,drc``, at
11 jobs), with sign-off's figures (DRC: judged markers).
flat_timing_22 is the mended flat timing script on top_route_7's products, functional mode at FF alone,
with the nets across the tiles' edges joined. top_place_21 to top_groute_28 are the pass with repair
on the global route's estimate, thirty congestion iterations and the tiles' V6 blocked inside their edge
bands, from synthesis at 12 threads; top_groute_28's figures are after its repair on the route's estimate.
top_route_8 is the detailed route of top_groute_28 to its final database at 12 threads, with the final
stage's figures and the overflow of top_groute_28; flat_timing_23 to flat_timing_26 (func SS, func FF,
shift SS, shift FF), with the mended script, and scan_shift_12 are the flat runs and the chains' flush on
it.
top_signoff_8 is a part of the sign-off run on top_route_8 (``--only lvs,slack,clocks,electrical,drc``, at
9 jobs), with sign-off's figures (DRC: judged markers).
tile_cts_3 is the tile's tree stage alone with register cloning, on a copy of tile_route_11's databases at
4 threads. It copied no register, and its figures are those after the stage's repair.
top_cts_28 to top_groute_31 are the pass from top_groute_28's scan database with the copies' own leaf
buffers held to the cluster size and the route view's blockages at the tiles' strap ends, at 12 threads.
top_groute_29 and top_groute_30 repeated wires every 120 um and were not routed further; the global route
figures are after the repair on the route's estimate.
top_signoff_9 is the whole sign-off run on top_route_8, at 10 jobs, with sign-off's figures.
tile_signoff_8 is the tile's whole sign-off run on tile_route_11's GDS again, in the next pass's build
folder, and top_signoff_10 the top's levels check alone in that folder.
top_route_9 is the detailed route of top_groute_31 to its final database at 12 threads, with the final
stage's figures and the overflow of top_groute_31.
slots3_1 and slots3_2 are the three-slot simulation before and after the vertex store's done check was
narrowed, and top_func_2 the netlist comparison and sign-off's bench and gate-level runs on the
synthesized top. tile_route_12 is the tile built again on an empty build folder (detailed route at 12
threads), with the final stage's figures, and tile_signoff_9 its whole sign-off run at 2 jobs.
ci_checks_1 is the self-test's new floorplan cases alone, and ci_checks_2 CI on a clean clone.
top_place_22 to top_route_10 are the top built again from synthesis on an empty build folder at 12
threads, on tile_route_12's views, with each stage's own figures and the final stage's for top_route_10.
top_signoff_12 is sign-off's gate-level check on it and top_signoff_13 its slack, clock and electrical
checks, at 6 jobs, with sign-off's figures (setup at SS, hold at FF). scan_shift_14 is the flush of its
chains, and flat_timing_30 to flat_timing_33 (func SS, func FF, shift SS, shift FF) its flat timing with
tile_route_12.
top_chains_1 is the series chain check and rebuild on a copy of top_route_10's place database, with the
rebuild's placement estimate. top_place_23 is the first start of the next pass, stopped at the tree
stage, and top_place_24 to top_route_11 that pass at 12 threads (scan stage top_scan_11), with each
stage's own figures and the final stage's for top_route_11. top_route_12 is the ECO and final stage of
the next flow on top_route_11's routed database, at 2 threads, with the final stage's figures; its DRC
figure is the router's count on the same wires. scan_shift_15 is the flush of its chains, and
flat_timing_34 to flat_timing_37 (func SS, func FF, shift SS, shift FF) its flat timing with
tile_route_12. top_signoff_14 is its whole sign-off run at 11 jobs, with sign-off's figures (setup at SS,
hold at FF, DRC: judged markers). tile_signoff_10 is the tile's whole run again on the tile's GDS as
that pass wrote it, and top_signoff_15 the top's levels check alone after it.
top_mutant_1 to top_mutant_4 are the top's bench on copies of the RTL with one fault each in the
header test's NaN checks, and top_func_3, top_gatesim_1 and slots3_3 the bench, coverage, mutants,
gate-level runs on the synthesized netlist and three-slot simulation with the culling case that ends in
infinite rectangle bounds. These runs have no layout, so their rows carry no timing or area.

The tile_eco runs are of the ECO stage alone, on a copy of tile_route_7's routed database extracted again
with via resistance. Their figures are the flow's own with those parasitics, and tile_eco_1 gives the
stage's starting figures, since it crashed at its first swap. tile_eco_7 to tile_eco_10 are on
tile_route_9's routed database and its own parasitics. No ECO run routed again, so the DRC figure is the
router's count from the routed database.

Records:

* :doc:`top_func_3` (top_mutant_1 to top_mutant_4, top_func_3, top_gatesim_1, slots3_3): header rectangles
  with infinite bounds against committed windows and against the full NDC window after a core reset, the
  fault in the full window's NaN check that they catch, and the top's function checks with them.
* :doc:`top_route_12` (top_chains_1, top_place_23, top_place_24 to top_route_11, top_route_12, scan_shift_15,
  flat_timing_34 to flat_timing_37, top_signoff_14, tile_signoff_10, top_signoff_15): series chains of repair
  buffers rebuilt as trees after every repair, the top built again with them, the routed ECO's delay cell and
  slew swaps, the project's checks, the chains' flush, flat timing and sign-off's whole run on it.
* :doc:`top_route_10` (top_place_22 to top_route_10, top_signoff_12, top_signoff_13, scan_shift_14,
  flat_timing_30 to flat_timing_33): the top built again from the committed files on tile_route_12's
  views, its setup miss behind a series chain of repair buffers, sign-off's gate-level, slack, clock and
  electrical checks on it, its chains' flush and its flat timing.
* :doc:`ci_checks_1` (ci_checks_1, ci_checks_2): the floorplan and scan targets held in CI, each new item
  seen to fail on a bad input, and CI's time.
* :doc:`tile_route_12` (tile_route_12, tile_signoff_9): the tile built again from the committed files on a
  new machine, and its whole sign-off run.
* :doc:`top_func_2` (slots3_1, slots3_2, top_func_2): the three-slot vertex store's done check on a legal
  stream, before and after it was narrowed to the spare row's slot, and the unchanged synthesized netlists.
* :doc:`top_signoff_9` (top_signoff_9, tile_signoff_8, top_signoff_10): the whole sign-off run on
  top_route_8, and the levels check with the tile's run beside it.
* :doc:`top_route_9` (top_route_9, top_signoff_11, scan_shift_13, flat_timing_27 to flat_timing_29):
  that pass routed to GDS with no router marker, LVS clean, its chains and flat timing.
* :doc:`top_groute_31` (top_cts_28 to top_groute_31): M6 and M7 blocked in the global route's view near
  the tiles' strap ends, the copies' leaf buffers held to the cluster size, and the repeat distance.
* :doc:`tile_cts_3` (tile_cts_3): register cloning in the tile's tree stage, which found no register to
  copy on tile_route_11's tree.
* :doc:`top_signoff_8` (top_signoff_8): DRC, LVS, slack, clocks and electrical on top_route_8.
* :doc:`top_route_8` (top_route_8, flat_timing_23 to flat_timing_26, scan_shift_12): that pass routed to
  GDS, its flat timing with the edge nets joined, and the chains' flush.
* :doc:`top_groute_28` (top_place_21 to top_groute_28): repair once more on the global route's estimate,
  thirty congestion iterations and V6 blocked over the tiles inside their edge bands.
* :doc:`flat_timing_22` (flat_timing_22): flat timing with the nets across the tiles' edges joined.
* :doc:`top_signoff_6` (top_signoff_6): DRC, LVS, slack, clocks and electrical on top_route_6.
* :doc:`top_route_6` (top_route_6, flat_timing_14 to flat_timing_17, scan_shift_10): that pass routed
  to GDS, with its router markers at the tiles' edges, flat timing and the chains.
* :doc:`top_groute_26` (top_grid_2, top_place_19 to top_groute_26): the pass on the measured tile views,
  with register cloning, the grid's misplaced vias removed and the tile slivers blocked.
* :doc:`top_cts_23` (top_cts_23, top_cts_24): register cloning against setup repair alone on one tree.
* :doc:`tile_views_2` (tile_views_2): the tile's clock-to-output arcs from its own earliest and latest paths.
* :doc:`top_signoff_5` (top_signoff_4, top_signoff_5, flat_timing_10 to flat_timing_13, scan_shift_9):
  the pass on the signed-off tile through the whole sign-off run, flat timing and the chains, and the
  stream's fault with mirrored tiles.
* :doc:`top_route_5` (top_route_5): the pass on the signed-off tile routed to GDS, 4 markers on one net
  at a tile's edge, setup -29.9 ps after the ECO stage's swaps, and a probe of an incremental route.
* :doc:`top_groute_25` (top_cts_22, top_groute_25): the top's tree with no register on a branch clock
  net, no late branch and no clock slew over 40 ps at a flip-flop, and 4 failing endpoints at global route.
* :doc:`tile_route_10` (tile_route_10, tile_signoff_6, tile_route_11, tile_signoff_7): the tile rebuilt with
  the lane's assertion arming, its port skew miss of 0.6 ps, and the rebuild from the tree stage that
  passes sign-off again.
* :doc:`top_groute_23` (top_place_17 to top_groute_24): view 3's back end stage on the rebuilt tile, 15
  failing endpoints at global route, and the same on the signed-off tile.
* :doc:`top_groute_22` (top_place_16 to top_groute_22): the same stage on the earlier tile, and a hold
  repair guard that was taken out again.
* :doc:`top_route_4` (top_route_4, top_signoff_3): the second pass's detailed route with 30 iterations, to
  9 markers on two nets, and part of its sign-off run.
* :doc:`top_signoff_2` (top_signoff_2): the top's first whole sign-off run to a verdict, on top_route_2,
  and the cause of the gate-level failure in seed 2.
* :doc:`top_route_3` (top_route_3): the detailed route of the first pass, to 12 markers against 226
  with the tile's new abstract.
* :doc:`top_groute_20` (top_place_14 to top_groute_21): the tile's abstract open along its edges, the
  scan ports beside their tiles, input port buffers, wider repair margins, and hold margins between
  registers only.
* :doc:`tile_route_9` (tile_route_9, tile_signoff_5): the tile rebuilt from a clean checkout on a new
  machine, with every figure of tile_route_8, and signed off again.
* :doc:`top_groute_17` (top_cts_15, top_cts_16, top_groute_17 to top_groute_19, top_route_1): the top's
  hold repair guarding setup, its repairs moved ahead of the global route, and the first detailed route
  of the top.
* :doc:`top_cts_10` (top_cts_10 to top_cts_14): the top's clock tree with the tiles on a tree of their
  own, far-apart clock gates split, hold repaired with the kit's delay cells, and the SRAM lead of design
  review R9 with and without it.

* :doc:`top_route_2` (top_route_2, tile_eco_11): the top's detailed route to 226 markers at the tiles'
  outcode pins, ECO, final database and GDS, the cells named like their nets, and the router's re-route on
  a routed database.
* :doc:`top_signoff_1` (top_signoff_1, flat_timing_6 to flat_timing_9, scan_shift_8): the top's first
  whole sign-off run, flat timing across the hierarchy, the top's chains on its final netlist, and the
  stream's misplaced mirrored tiles.
* :doc:`tile_eco_7` (tile_eco_7 to tile_eco_10): hold repair by swaps to a slower threshold voltage in
  the ECO stage, its setup margin, the tile's database left byte for byte as it was, and the stage's guard
  seen to fail.
* :doc:`tile_eco_1` (tile_eco_1 to tile_eco_6): setup and stage balance met on the routed tile by
  threshold-voltage swaps in the ECO stage, and the cause of s3's loss after placement (a scan hop
  lengthened by the leaf order).
* :doc:`tile_signoff_1` (tile_route_7, tile_signoff_1, tile_signoff_2): the tile's detailed route to
  zero markers, fill, GDS and views, and its first whole sign-off runs.
* :doc:`tile_route_5` (tile_route_5, tile_route_6, tile_route_7): scan chains ordered by clock leaf, the
  global router's layer use, and the input registers held beside their pins; setup and hold met at global
  route.
* :doc:`flat_timing_dev` (flat_timing_1 to flat_timing_5): the flat timing script developed on the
  global-routed tile under a placed top without a clock tree, then given netlists and parasitics of bus
  ports. Its slack describes that data, not the design, so the table gives none.
* :doc:`scan_shift_1` (scan_shift_1 to scan_shift_6): the scan flush moved from Icarus to Verilator, with
  the tile verilated as a hierarchical block under the top, and netlists of bus ports. The top's 17 chains
  flush in about 5 minutes on top_cts_4's netlist.
* :doc:`tile_route_8` (tile_route_8, tile_signoff_3, tile_signoff_4): the tile with bus ports, port
  budgets from sign-off's reference register and extracted vias, routed to no marker and signed off.
* :doc:`top_cts_7` (top_cts_7 to top_cts_9): the top's clock gates balanced by the tree builder with the
  tiles' own insertion, the leaves padded to a common arrival, and the top's part of each scan chain in
  leaf order.
* :doc:`top_cts_1` (top_scan_1, top_scan_2, top_cts_1 to top_cts_6, top_groute_13): the top's 17 scan
  chains, its clock trees with the tiles and SRAMs hung on the register tree, the SRAM clock lead of design
  review R9 with and without it, and the global route from the clock tree database.

* :doc:`tile_route_3` (tile_route_3, tile_route_4): the rebalanced tile to detailed routing, with the M5
  straps at 2.7 and 5.4 um; the strap pitch does not cause the router markers.
* :doc:`tile_route_1` (tile_cts_1, tile_cts_2, tile_route_1, tile_route_2): the tile's scan chains, clock
  tree and routing. Detailed routing did not converge, so there is no final database, GDS or sign-off run.
* :doc:`tile_place_5` (tile_place_5): stage balance after two rounds of RTL rebalancing.
* :doc:`tile_place_stages` (tile_place_6 to tile_place_22): the stage rebalancing of the tile RTL, run by run.
* :doc:`tile_place_23` (tile_place_23): the rebalanced tile, with every stage within 30 ps of the slowest.
* :doc:`function_1` (tile_func_1, top_func_1, xcheck_1): benches, coverage and mutants after tests for the
  mutant survivors, and the first four-state reset simulation of both levels. These runs have no layout,
  so their rows carry no timing or area.
* :doc:`tile_place_grid` (runs 1 and 2): the power grid's M1 rails.
* :doc:`tile_place_rtl` (run 3): placement of the tile with its reset registered at the pin.
* :doc:`top_floorplan_grid` (top_grid_1): the top's outline, notch keep-out and power grid.
* :doc:`top_place` (top_place_1, top_groute_1): the top placed and routed globally with provisional tile views.
* :doc:`tile_views` (tile_views_1): the tile's abstract and timing model from the flow.
* :doc:`top_place_2` (top_place_2, top_groute_2): the top with the tile's own views and placement regions
  applied after global placement. Repair did not finish and global route failed, so the regions are off
  by default.
* :doc:`top_size` (top_synth_1, top_synth_2): the top's logic brought under the size bar, from 47,841 to
  39,713 logic cells. The area of a synthesis run is Yosys's chip area, which counts the tiles and SRAMs.
* :doc:`top_place_4` (top_place_3, top_place_4, top_groute_4, top_groute_5): channel keep-outs, view 2's
  added stage held in the south band, a placed ``scan_en`` tree, and the tile's routing view for the
  global router. Setup closes at placement.
* :doc:`top_place_5` (top_place_5, top_groute_6, top_place_6, top_groute_7): waypoints in the channels for
  view 2's inputs and outputs, and repair buffers over the tiles moved north or south into the channels.
* :doc:`top_place_12` (top_place_12, top_groute_15): the distribution's operand select registered a cycle
  ahead in eight copies, operand registers set onto their logic behind synthesis buffers, and the test nets
  left free for electrical repair. Setup at global route goes from -76.7 to -41.4 ps, with the descriptor
  RAM's inputs now the worst.
* :doc:`top_groute_16` (top_groute_16): the descriptor port's requests and grant registered, and the
  landing stage retimed in the sequencer, placed and routed against the routed tile's views. No descriptor
  RAM input fails at global route, and the paths from the tiles now lead.
* :doc:`top_place_10` (top_place_10, top_groute_13, top_place_11, top_groute_14): view 3's write masks
  from a registered start lane, the room bit selected by the port's ready, view 3's own copy of eye 1's
  operand register, and placement of the result and operand registers. Setup closes at placement.
* :doc:`top_place_9` (top_place_9, top_groute_12): the top on the integrated RTL, with the larger
  rebalanced tile.
* :doc:`top_groute_11` (top_groute_11): top_place_6 routed with the tiles' M6 open to the top, which
  moved the overflow from M6 to M7 over the tiles.
* :doc:`top_place_7` (top_place_7, top_groute_8, top_place_8, top_groute_9, top_groute_10): view 2's pass
  bits registered in the added stage, the waypoints of its inputs only, and the moves of repair buffers
  after both repairs.

Run tile_place_4 repeated run 3 on a later revision of the tile RTL and decided nothing new. Its stage
balance still fails, with s7 (106 ps) and s1 (109 ps) the slowest stages and s4 at 361 ps.
