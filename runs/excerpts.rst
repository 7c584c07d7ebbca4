=============================================================================
Report excerpts
=============================================================================

Short excerpts of the reports behind the run records, as the tools printed
them. Units are ps and fF.

1 Slice run 22, worst setup path after detailed route (6_finish.rpt)
====================================================================

::

    ==========================================================================
    finish report_checks -path_delay max
    --------------------------------------------------------------------------
    Startpoint: u_root_stage/select[6]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_root_stage/u_root_gate/u_icg
              (rising clock gating-check end-point clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow
    Fanout     Cap    Slew   Delay    Time   Description
    -----------------------------------------------------------------------------
                              0.00    0.00   clock clk (rise edge)
                              0.00    0.00   clock source latency
         2    9.70   79.43   37.82   37.82 ^ clk (in)
                                             clk (net)
                     80.47    0.00   37.82 ^ clkbuf_0_clk/A (BUFx12_ASAP7_75t_SL)
         2    5.53   18.97   34.81   72.63 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
                                             clknet_0_clk (net)
                     19.14    1.37   74.00 ^ clkbuf_1_1__f_clk/A (BUFx12_ASAP7_75t_SL)
         2    7.41   15.83   25.19   99.18 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_SL)
                                             clknet_1_1__leaf_clk (net)
                     16.65    1.91  101.09 ^ u_slice_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
         1    1.42   25.72   28.51  129.60 ^ u_slice_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
                                             slice_clk (net)
                     25.72    0.15  129.75 ^ clkbuf_0_slice_clk/A (BUFx12_ASAP7_75t_L)
         2    7.93   17.96   31.73  161.48 ^ clkbuf_0_slice_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_0_slice_clk (net)
                     18.03    0.70  162.18 ^ delaybuf_26_clk/A (BUFx12_ASAP7_75t_L)
         1    1.79   11.14   25.96  188.13 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_26_clk (net)
                     11.15    0.32  188.45 ^ delaybuf_27_clk/A (BUFx12_ASAP7_75t_L)
         1    2.03   11.34   23.92  212.37 ^ delaybuf_27_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_27_clk (net)
                     11.35    0.38  212.75 ^ delaybuf_28_clk/A (BUFx12_ASAP7_75t_L)
         2    7.10   16.61   26.94  239.69 ^ delaybuf_28_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_28_clk (net)
                     16.77    0.90  240.59 ^ delaybuf_25_clk/A (BUFx12_ASAP7_75t_L)
         2    9.11   19.08   29.68  270.28 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_25_clk (net)
                     19.35    1.29  271.56 ^ delaybuf_24_clk/A (BUFx12_ASAP7_75t_L)
         1    3.67   12.92   27.45  299.01 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_24_clk (net)
                     13.25    1.07  300.08 ^ clkbuf_2_2_0_slice_clk/A (BUFx12_ASAP7_75t_L)
         4   13.46   24.83   29.77  329.84 ^ clkbuf_2_2_0_slice_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_2_2_0_slice_clk (net)
                     28.23    5.02  334.87 ^ clkbuf_4_8_0_slice_clk/A (BUFx12_ASAP7_75t_L)
         7   23.18   34.93   39.53  374.40 ^ clkbuf_4_8_0_slice_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_4_8_0_slice_clk (net)
                     36.91    4.65  379.05 ^ u_root_stage/u_root_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
         1    1.36   25.54   32.74  411.79 ^ u_root_stage/u_root_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
                                             u_root_stage/root_clk (net)
                     25.54    0.17  411.96 ^ clkbuf_0_u_root_stage/root_clk/A (BUFx12_ASAP7_75t_L)
         4   10.00   20.24   32.96  444.93 ^ clkbuf_0_u_root_stage/root_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_0_u_root_stage/root_clk (net)
                     20.59    1.51  446.43 ^ clkbuf_2_2__f_u_root_stage/root_clk/A (BUFx12_ASAP7_75t_L)
        12    8.75   18.35   30.90  477.33 ^ clkbuf_2_2__f_u_root_stage/root_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_2_2__leaf_u_root_stage/root_clk (net)
                     18.62    1.22  478.56 ^ u_root_stage/select[6]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         3    3.00   45.47   76.03  554.59 v u_root_stage/select[6]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
                                             u_root_stage/_008_ (net)
                     45.50    0.59  555.18 v u_root_stage/_176_/A (INVx1_ASAP7_75t_R)
         2    9.29  144.91   82.17  637.34 ^ u_root_stage/_176_/Y (INVx1_ASAP7_75t_R)
                                             root_select[6] (net)
                    145.15    3.58  640.92 ^ u_context_table/_16324_/B (NOR2x1_ASAP7_75t_R)
         1    1.32   45.26   46.57  687.49 v u_context_table/_16324_/Y (NOR2x1_ASAP7_75t_R)
                                             request[6] (net)
                     45.26    0.07  687.56 v u_scheduler/place2519/A (BUFx10_ASAP7_75t_L)
        25   44.56   50.13   43.14  730.71 v u_scheduler/place2519/Y (BUFx10_ASAP7_75t_L)
                                             u_scheduler/net2518 (net)
                    150.30   47.89  778.59 v u_scheduler/_5851_/B1 (AO22x1_ASAP7_75t_R)
         1    0.70   21.13   74.83  853.43 v u_scheduler/_5851_/Y (AO22x1_ASAP7_75t_R)
                                             u_scheduler/_2312_ (net)
                     21.13    0.03  853.46 v u_scheduler/_5854_/C (OR4x1_ASAP7_75t_SL)
         1    2.06   26.81   41.86  895.33 v u_scheduler/_5854_/Y (OR4x1_ASAP7_75t_SL)
                                             u_scheduler/_2315_ (net)
                     26.83    0.39  895.71 v u_scheduler/_5862_/B (NOR3x1_ASAP7_75t_SL)
         1    3.67   48.16   25.70  921.41 ^ u_scheduler/_5862_/Y (NOR3x1_ASAP7_75t_SL)
                                             grant[13] (net)
                     48.31    1.58  922.99 ^ place1633/A (BUFx6f_ASAP7_75t_L)
         2   13.23   35.22   33.53  956.51 ^ place1633/Y (BUFx6f_ASAP7_75t_L)
                                             net1632 (net)
                     42.88    8.89  965.40 ^ place1632/A (BUFx5_ASAP7_75t_L)
         9   15.58   48.73   44.11 1009.52 ^ place1632/Y (BUFx5_ASAP7_75t_L)
                                             net1631 (net)
                     52.89    7.87 1017.38 ^ place1631/A (BUFx2_ASAP7_75t_L)
        13   21.41  141.10   77.07 1094.46 ^ place1631/Y (BUFx2_ASAP7_75t_L)
                                             net1630 (net)
                    142.94    9.78 1104.23 ^ u_root_stage/_317_/C (OR5x1_ASAP7_75t_SL)
         1    4.29   52.50   44.93 1149.17 ^ u_root_stage/_317_/Y (OR5x1_ASAP7_75t_SL)
                                             u_root_stage/_161_ (net)
                     52.65    1.74 1150.91 ^ u_root_stage/_318_/D (OR4x1_ASAP7_75t_SL)
         1    1.89   24.84   24.97 1175.88 ^ u_root_stage/_318_/Y (OR4x1_ASAP7_75t_SL)
                                             u_root_stage/_162_ (net)
                     24.86    0.52 1176.40 ^ u_root_stage/_326_/C (OR5x1_ASAP7_75t_SL)
         1    4.07   49.32   37.26 1213.66 ^ u_root_stage/_326_/Y (OR5x1_ASAP7_75t_SL)
                                             u_root_stage/_000_ (net)
                     49.55    2.04 1215.70 ^ u_root_stage/u_root_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
                                   1215.70   data arrival time
                            889.00  889.00   clock clk (rise edge)
                              0.00  889.00   clock source latency
         2    9.13   75.06   32.27  921.27 ^ clk (in)
                                             clk (net)
                     76.04    0.00  921.27 ^ clkbuf_0_clk/A (BUFx12_ASAP7_75t_SL)
         2    4.95   18.25   30.71  951.99 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_SL)
                                             clknet_0_clk (net)
                     18.37    1.13  953.11 ^ clkbuf_1_1__f_clk/A (BUFx12_ASAP7_75t_SL)
         2    6.25   14.76   22.16  975.28 ^ clkbuf_1_1__f_clk/Y (BUFx12_ASAP7_75t_SL)
                                             clknet_1_1__leaf_clk (net)
                     15.42    1.45  976.73 ^ u_slice_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
         1    1.13   21.49   23.54 1000.27 ^ u_slice_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
                                             slice_clk (net)
                     21.49    0.11 1000.37 ^ clkbuf_0_slice_clk/A (BUFx12_ASAP7_75t_L)
         2    7.34   17.11   27.25 1027.62 ^ clkbuf_0_slice_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_0_slice_clk (net)
                     17.17    0.56 1028.18 ^ delaybuf_26_clk/A (BUFx12_ASAP7_75t_L)
         1    1.49   10.86   23.08 1051.26 ^ delaybuf_26_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_26_clk (net)
                     10.86    0.23 1051.49 ^ delaybuf_27_clk/A (BUFx12_ASAP7_75t_L)
         1    1.74   11.06   21.40 1072.89 ^ delaybuf_27_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_27_clk (net)
                     11.07    0.28 1073.17 ^ delaybuf_28_clk/A (BUFx12_ASAP7_75t_L)
         2    6.52   15.92   24.00 1097.18 ^ delaybuf_28_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_28_clk (net)
                     16.06    0.72 1097.89 ^ delaybuf_25_clk/A (BUFx12_ASAP7_75t_L)
         2    8.52   18.35   26.38 1124.27 ^ delaybuf_25_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_25_clk (net)
                     18.57    1.03 1125.30 ^ delaybuf_24_clk/A (BUFx12_ASAP7_75t_L)
         1    3.38   12.65   24.47 1149.77 ^ delaybuf_24_clk/Y (BUFx12_ASAP7_75t_L)
                                             delaynet_24_clk (net)
                     12.87    0.86 1150.63 ^ clkbuf_2_2_0_slice_clk/A (BUFx12_ASAP7_75t_L)
         4   12.29   23.31   26.46 1177.09 ^ clkbuf_2_2_0_slice_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_2_2_0_slice_clk (net)
                     26.29    4.12 1181.21 ^ clkbuf_4_8_0_slice_clk/A (BUFx12_ASAP7_75t_L)
         7   18.08   29.73   33.27 1214.47 ^ clkbuf_4_8_0_slice_clk/Y (BUFx12_ASAP7_75t_L)
                                             clknet_4_8_0_slice_clk (net)
                     31.22    3.38 1217.86 ^ u_root_stage/u_root_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
                            -27.00 1190.86   clock uncertainty
                             50.19 1241.05   clock reconvergence pessimism
                            -71.22 1169.83   library setup time
                                   1169.83   data required time
    -----------------------------------------------------------------------------
                                   1169.83   data required time
                                   -1215.70   data arrival time
    -----------------------------------------------------------------------------
                                    -45.87   slack (VIOLATED)

2 Top run 16, worst register path at placement (scan_en held)
=============================================================

::

    Startpoint: g_result[7].u_queue.head_stamp[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_result_path.credits[2]$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Corner: slow
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                     0.0    0.0    0.0   clock clk (rise edge)
                            0.0    0.0   clock network delay (ideal)
                     0.0    0.0    0.0 ^ g_result[7].u_queue.head_stamp[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         7   10.9  142.6  114.7  114.7 ^ g_result[7].u_queue.head_stamp[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   142.9    4.1  118.8 ^ _21027_/A (INVx1_ASAP7_75t_R)
         3    2.8   61.9   58.2  177.0 v _21027_/Y (INVx1_ASAP7_75t_R)
                    61.9    0.3  177.3 v _21101_/A1 (OA21x2_ASAP7_75t_R)
         2    2.2   23.0   54.3  231.6 v _21101_/Y (OA21x2_ASAP7_75t_R)
                    23.0    0.3  231.8 v _21124_/A1 (OA21x2_ASAP7_75t_L)
         2    2.0   16.9   33.0  264.8 v _21124_/Y (OA21x2_ASAP7_75t_L)
                    16.9    0.2  265.0 v _21127_/B (OR4x1_ASAP7_75t_L)
         2    1.1   22.6   45.1  310.2 v _21127_/Y (OR4x1_ASAP7_75t_L)
                    22.6    0.1  310.2 v _21134_/A (AND2x2_ASAP7_75t_L)
         1    0.6   10.0   27.1  337.4 v _21134_/Y (AND2x2_ASAP7_75t_L)
                    10.0    0.0  337.4 v _21135_/E (OR5x1_ASAP7_75t_L)
         1    0.6   20.3   53.8  391.2 v _21135_/Y (OR5x1_ASAP7_75t_L)
                    20.3    0.0  391.3 v _21138_/B (AND4x1_ASAP7_75t_L)
         3    2.4   25.0   29.8  421.1 v _21138_/Y (AND4x1_ASAP7_75t_L)
                    25.0    0.1  421.2 v place5041/A (BUFx3_ASAP7_75t_R)
         1    1.9   14.2   34.4  455.6 v place5041/Y (BUFx3_ASAP7_75t_R)
                    14.2    0.3  455.9 v _21249_/B (AND5x2_ASAP7_75t_L)
        16   14.2   71.9   55.4  511.3 v _21249_/Y (AND5x2_ASAP7_75t_L)
                    72.3    3.5  514.8 v place5034/A (BUFx2_ASAP7_75t_R)
         7    7.1   45.9   67.9  582.7 v place5034/Y (BUFx2_ASAP7_75t_R)
                    46.3    2.3  585.0 v _35347_/B (OR2x2_ASAP7_75t_L)
         2    1.9   17.6   38.4  623.4 v _35347_/Y (OR2x2_ASAP7_75t_L)
                    17.6    0.3  623.7 v _35348_/E (OR5x1_ASAP7_75t_L)
         1    1.6   30.4   61.8  685.6 v _35348_/Y (OR5x1_ASAP7_75t_L)
                    30.4    0.2  685.7 v place4840/A (BUFx6f_ASAP7_75t_R)
        10   10.3   27.3   41.1  726.8 v place4840/Y (BUFx6f_ASAP7_75t_R)
                    28.0    2.5  729.3 v _35359_/A (AND2x4_ASAP7_75t_L)
         2    1.6   10.6   28.6  757.9 v _35359_/Y (AND2x4_ASAP7_75t_L)
                    10.6    0.1  758.0 v _35363_/C (OR4x1_ASAP7_75t_L)
         1    2.1   32.2   52.0  809.9 v _35363_/Y (OR4x1_ASAP7_75t_L)
                    32.2    0.1  810.0 v _35364_/B (NAND2x2_ASAP7_75t_L)
         1    0.7   18.8   15.1  825.2 ^ _35364_/Y (NAND2x2_ASAP7_75t_L)
                    18.8    0.0  825.2 ^ u_result_path.credits[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                 825.2   data arrival time
    
                     0.0  889.0  889.0   clock clk (rise edge)
                            0.0  889.0   clock network delay (ideal)
                          -27.0  862.0   clock uncertainty
                            0.0  862.0   clock reconvergence pessimism
                                 862.0 ^ u_result_path.credits[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                          -29.0  833.0   library setup time
                                 833.0   data required time
    -------------------------------------------------------------------------
                                 833.0   data required time
                                -825.2   data arrival time
    -------------------------------------------------------------------------
                                   7.8   slack (MET)
    
    

3 Slice run 26, whole sign-off run (build/signoff/lpm_slice, printed verdicts)
==============================================================================

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 11 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  design       14 of 14 items passed, 46 s
    PASS  lvs          7 of 7 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 96 s
    PASS  crossings    2 of 2 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 164 s
    PASS  electrical   13 of 13 items passed, 164 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  corners      11 of 11 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 210 s
    FAIL  routing      5 of 6 items passed, 462 s
            fail rules/Metal_Spacing/M3: 1 in build/signoff/lpm_slice/routing/violations.txt: VSS and net2781 at 88.209 84.756 um
    PASS  exceptions   3 of 3 items passed, 465 s
    PASS  constrained  19 of 19 items passed, 465 s
    FAIL  clocks       7 of 10 items passed, 465 s
            fail port_skew/func/SS/clk: 0.069962 ns (at most 0.04445), u_table_port/command_data[16]$_DFF_P_/CLK at 0.5138, mean 0.4439; 84 of 170 port re
            fail port_skew/func/TT/clk: 0.053327 ns (at most 0.04445), u_table_port/command_data[16]$_DFF_P_/CLK at 0.3772, mean 0.3239; 32 of 170 port re
            fail port_skew/func/FF/clk: 0.044562 ns (at most 0.04445), u_table_port/command_data[16]$_DFF_P_/CLK at 0.3011, mean 0.2565; 2 of 170 port reg
    PASS  sdc          20 of 20 items passed, 465 s
    PASS  power        3 of 3 items passed, 579 s
    PASS  ir           2 of 2 items passed, 721 s
    PASS  bench        15 of 15 items passed, 721 s
    PASS  macros       15 of 15 items passed, 734 s
    PASS  coverage     3 of 3 items passed, 737 s
    PASS  drc          3 of 3 items passed, 781 s
    FAIL  gatesim      12 of 24 items passed, 788 s
            fail final/test=workload: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 400 keys ov
            fail final/test=idle: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 400 keys over 5
            fail final/test=quarter: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 400 keys ove
            fail final/test=one_slice: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 528 keys o
            fail final/test=two_slices: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 104 keys 
            fail final/test=writes: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 72 keys over 
            fail final/test=bist: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 400 keys over 5
            fail final/test=core_reset: fails from seed1, seed2: BENCH FAIL after core reset: unexpected ring frame f7dd5a30, after: MODEL self-check: 400
            fail final/test=ring_reset: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 208 keys 
            fail final/test=errors: fails from seed1, seed2: BENCH FAIL unknown opcode 7: answered with f7dd5a30, after: tb_pangolin_lpm: test=errors seed
            fail final/test=tables: fails from seed1, seed2: BENCH FAIL end of run: unexpected ring frame f7dd5a30, after: MODEL self-check: 280 keys over
            fail final/test=ring: fails from seed1, seed2: BENCH FAIL forwarded frame 0 arrives as f7dd5a30, after: MODEL self-check: 152 keys over 19 rou
    PASS  mutants      2 of 2 items passed, 912 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lpm_slice (not signed off): 24 passed; failed: gatesim, routing, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults,

4 Top run 19, global route (5_1_grt log)
========================================

::

    
    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              692759        176581           25.49%             3 /  0 / 8752
    M3              828176        155064           18.72%             0 /  3 / 5664
    M4              696277        209938           30.15%             2 /  0 / 2438
    M5              619990         43738            7.05%             0 /  2 / 2489
    M6              787223         71879            9.13%             3 /  0 / 781
    M7              968594          8263            0.85%             0 /  2 / 4272
    ---------------------------------------------------------------------------------------
    Total          4593019        665463           14.49%             8 /  7 / 24396


5 Top run 23, worst setup and hold paths of the sign-off run
============================================================

Sign-off's ``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``,
with the clock paths shortened to their first and last lines. The worst
setup path, at SS::

    Startpoint: lk_valid (input port clocked by clk)
    Endpoint: u_intake.u_input_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
         2   18.0654    0.1478    0.0742    0.0742 ^ clk (in)
         1    1.2884    0.0110    0.0292    0.2635 ^ delaybuf_279_clk/Y (BUFx12_ASAP7_75t_L)
         2    9.1390    0.0192    0.0279    0.6677 ^ delaybuf_296_clk/Y (BUFx12_ASAP7_75t_L)
                        0.0212    0.0012    0.9067 ^ u_response_crossing.g_entry[9].word[5]$_DFF_P_/CLK
                                  0.4000    1.3067 ^ input external delay
         1    7.4251    0.0632    0.0319    1.3386 ^ lk_valid (in)
         2   23.5719    0.0229    0.0299    1.3684 ^ wire4293/Y (BUFx12f_ASAP7_75t_L)
         1   15.3242    0.1057    0.1064    1.4748 ^ _38623_/Y (AO21x2_ASAP7_75t_L)
                        0.1163    0.0185    1.4933 ^ u_intake.u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                            1.4933   data arrival time
                        0.0107    0.0001    1.5809 ^ u_intake.u_input_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                 -0.0270    1.5539   clock uncertainty
                                 -0.0812    1.4726   library setup time
                                           -0.0206   slack (VIOLATED)

The eighteen ``delaybuf_2xx_clk`` cells in one branch of the tree hold
the top's registers back to the slices' latency. The worst hold path, at
FF::

    Startpoint: tc_result[2] (input port clocked by clk)
    Endpoint: u_tcam_pair.result[2]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
                        0.0110    0.0017    0.4678 ^ u_response_crossing.g_entry[5].word[23]$_DFF_P_/CLK
                                  0.0000    0.4678 v input external delay
         1   12.4338    0.0370    0.0206    0.4883 v tc_result[2] (in)
                        0.0670    0.0164    0.5340 v u_tcam_pair.result[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.5340   data arrival time
         1    1.5227    0.0121    0.0176    0.5203 ^ u_tcam_pair.u_result_data_gate.u_icg/GCLK
        14    9.1913    0.0104    0.0165    0.5529 ^ clkbuf_1_0__f_u_tcam_pair.result_data_clk/Y
                        0.0112    0.0016    0.5545 ^ u_tcam_pair.result[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.5625   clock uncertainty
                                  0.0006    0.5631   library hold time
                                           -0.0291   slack (VIOLATED)

The sections below give the start, end and slack lines of the worst paths
of the whole sign-off runs of record 14, in ns, as the sign-off's timing
reports printed them (the full paths stay in the build folder).

6 Slice run 30, worst setup path at SS in its whole sign-off run (timing/func/SS/setup.rpt)
===========================================================================================

::

    Startpoint: u_lane_3/select[11]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_node[3].u_node_sram/u_macro
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            1.2243   data arrival time
                                            1.2296   data required time
                                           -1.2243   data arrival time
                                            0.0053   slack (MET)

7 Slice run 30, worst hold path at FF in its whole sign-off run (timing/func/FF/hold.rpt)
=========================================================================================

::

    Startpoint: u_context_table/g_entry[8].residue_held[6]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_context_table/g_entry[14].pointer_held[4]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            0.2876   data arrival time
                                            0.2817   data required time
                                           -0.2876   data arrival time
                                            0.0058   slack (MET)

8 Top run 27, worst setup path of clk at SS in its whole sign-off run (timing/func/SS/setup.rpt)
================================================================================================

::

    Startpoint: g_result[3].u_queue.entry_ready[0]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_result_path.g_row[0].g_column[6].g_compare.older$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            1.5940   data arrival time
                                            1.5903   data required time
                                           -1.5940   data arrival time
                                           -0.0037   slack (VIOLATED)

9 Top run 27, worst hold path at FF in its whole sign-off run (timing/func/FF/hold.rpt)
=======================================================================================

::

    Startpoint: g_port[3].u_port.disp_data[19]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_port[7].u_port.disp_data[42]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            0.5065   data arrival time
                                            0.5116   data required time
                                           -0.5065   data arrival time
                                           -0.0052   slack (VIOLATED)

10 Top run 27, worst hold path in shift mode at TT (timing/shift/TT/hold.rpt)
=============================================================================

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_reset.u_core_sync.stage1$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            0.6109   data arrival time
                                            0.6362   data required time
                                           -0.6109   data arrival time
                                           -0.0254   slack (VIOLATED)

11 Top run 30, worst setup path of clk at SS in its sign-off run (timing/func/SS/setup.rpt)
===========================================================================================

Commit ffed53e for the ECO and final stages, slice run 32's views.

::

    Startpoint: u_slot_pool.freed_slot[0]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_slot_pool.fence_pending$_SDFF_PP0_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            1.5656   data arrival time
                                            1.5646   data required time
                                           -1.5656   data arrival time
                                           -0.0010   slack (VIOLATED)

12 Top run 30, worst hold path at FF in its sign-off run (timing/func/FF/hold.rpt)
==================================================================================

::

    Startpoint: u_intake.input_data[9]$_DFF_P_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: g_request[0].u_queue.tail[9]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
                                            0.4745   data arrival time
                                            0.4790   data required time
                                           -0.4745   data arrival time
                                           -0.0045   slack (VIOLATED)

13 Top run 30, sign-off lines of the open and changed checks
============================================================

The run was stopped during ``drc``, so it printed no summary line. The
fail lines are shortened at their end, where the tool repeats the pending
row.

::

    OPEN  electrical   11 of 13 items passed, 206 s
            fail slew/func/SS: 2 pins over; worst place5225/Y 0.3307 ns (at most 0.32), place5251/Y 0.3226 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed, 210 s
            fail setup/func/SS: -0.001016 ns (at least 0), u_slot_pool.freed_slot[0]$_DFF_P_/QN to u_slot_pool.fence_pending$_SDFF_PP0_/D; 1 of 12932 endpoints miss
            fail hold/func/FF: -0.004519 ns (at least 0), u_intake.input_data[9]$_DFF_P_/QN to g_request[0].u_queue.tail[9]$_DFF_P_/D; 2 of 12905 endpoints miss
    FAIL  routing      6 of 7 items passed, 888 s
            fail pending/*: nothing fails under the pending row pangolin_lpm:routing: remove the row
    OPEN  clocks       13 of 16 items passed, 911 s
            fail port_skew/func/SS/clk: 0.058171 ns (at most 0.04445), g_port[5].u_port.disp_data[26]$_DFF_P_/CLK at 0.7312, mean 0.7893; 9 of 212 port registers over
            fail slew/func/TT: 64.188 ps (at most 60), u_reset.u_core_sync.stage1$_DFF_P_/CLK; 1 of 5927 pins over
    FAIL  lvs          7 of 8 items passed, 938 s
            fail pending/*: nothing fails under the pending row pangolin_lpm:lvs: remove the row

14 Top run 33, worst paths and sign-off lines
=============================================

The start, end and slack lines of the worst setup path at SS and the
worst hold path at FF in the functional mode, from the ``--record`` run's
timing reports (run record 18)::

    Startpoint: g_port[7].u_port.result_data[30]$_DFF_P_
    Endpoint: g_result[7].u_queue.entry_ready[0]$_SDFF_PP0_
                                            1.6364   data required time
                                           -1.6332   data arrival time
                                            0.0032   slack (MET)

    Startpoint: u_tcam_pair.g_stage[7].tag[12]$_DFF_P_
    Endpoint: u_tcam_pair.g_stage[8].tag[12]$_DFF_P_
                                            0.5406   data required time
                                           -0.5443   data arrival time
                                            0.0037   slack (MET)

The lines of the open and failed checks, and the summary line, shortened
at their end where the tool repeats the pending row::

    OPEN  clocks       14 of 16 items passed, 460 s
            fail slew/func/TT: 64.188 ps (at most 60), u_reset.u_core_sync.stage1$_DFF_P_/CLK; 1 of 5927 pins over
            fail slew/shift/TT: 64.188 ps (at most 60), u_reset.u_core_sync.stage1$_DFF_P_/CLK; 1 of 5927 pins over
    PASS  drc          3 of 3 items passed, 3743 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail lpm_slice: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL pangolin_lpm (not signed off): 26 passed; failed: levels; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

With slice run 32's sign-off folder beside it::

    PASS  levels       1 of 1 items passed, 8 s

15 Top run 34
=============

The summary line of top run 34's ``--record`` sign-off run (run record
19), with slice run 32's sign-off folder beside it::

    PASS  clocks       16 of 16 items passed, 773 s
    PASS  routing      6 of 6 items passed, 795 s
    PASS  drc          3 of 3 items passed, 3529 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pangolin_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The ``routing`` lines of the two earlier sign-off runs of top run 34,
stopped after that check (record 19, section 3)::

    FAIL  routing      5 of 6 items passed, 1544 s
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_4_2_0_clk_regs and net5691 at 246.267 119.419 um
    FAIL  routing      5 of 8 items passed, 1030 s
            fail rules/Corner_Spacing/M2: 2 in .../routing/violations.txt: _20083_ and net6237 at 229.410 129.231 um, net5853 and net5945 at 220.594 130.041 um
            fail rules/Corner_Spacing/M3: 27 in .../routing/violations.txt: _01557_ and core_reset_request at 298.143 118.393 um, _02740_ and net5815 at 180.639 109.919 um, _05219_ and net5906 at 214.335 111.071 um and 24 more
            fail rules/Corner_Spacing/M4: 2 in .../routing/violations.txt: _05078_ and net5904 at 220.440 116.676 um, clknet_0_u_ring_node.g_fifo[1].entry_clk and net5875 at 171.974 113.460 um

16 Slice run 33 and top run 35
==============================

The sign-off lines of ``make signoff`` from a clean clone of commit
e97ac9b (run record 20), copied from the two sign-off logs of that run::

    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       16 of 16 items passed, 270 s
    PASS  routing      6 of 6 items passed, 417 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  drc          3 of 3 items passed, 1390 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pangolin_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO stage's lines of top run 35 (the swaps, and the clock slew after
the clock net step)::

    [INFO FLW-0981] eco: routed setup -23.9 ps, tns -383.5 ps, hold -4.5 ps
    [INFO FLW-0981] eco: after eco setup -1.0 ps, tns -1.0 ps, hold -4.5 ps
    [INFO FLW-1020] last swaps: after setup 3.2 ps, hold 3.7 ps
    [INFO FLW-1046] eco clock nets: 1 nets routed again, 0 router markers on them (696 in all), 0 without wires
    report_clock_slew: 6150 clock pins, worst 59.3 ps at u_tcam_pair.g_stage[8].tag[10]$_DFF_P_/CLK

17 Slice run 34 and top run 36
==============================

The sign-off lines of slice run 34 (run record 21), from the run repeated
with the renewed ``runs/signoff.csv``::

    PASS  lvs          7 of 7 items passed, 108 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  clocks       10 of 10 items passed, 894 s
    PASS  routing      6 of 6 items passed, 999 s
    PASS  drc          3 of 3 items passed, 1778 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO stage's lines of top run 36, where it stopped::

    [INFO FLW-0981] eco: after eco setup 6.8 ps, tns 0.0 ps, hold -2.2 ps
    [INFO FLW-1020] last swaps: after setup 6.8 ps, hold 2.4 ps
    [INFO FLW-1025] last swaps: port register u_result_path.rs_data\[39\]$_SDFF_PP0_ at 50.2 ps from the mean
    report_clock_slew: 6151 clock pins, worst 89.4 ps at u_result_path.rs_data[39]$_SDFF_PP0_/CLK
    [ERROR DRT-1231] Pin u_result_path.stage2_data\[32\]$_DFF_P_/SE does not have access point


18 Slice run 35 and top run 37
==============================

The sign-off lines of slice run 35 and top run 37 (run record 22)::

    PASS  slack        36 of 36 items passed, 386 s
    PASS  routing      6 of 6 items passed, 714 s
    PASS  clocks       10 of 10 items passed, 1115 s
    PASS  drc          3 of 3 items passed, 1445 s
    PASS  mutants      2 of 2 items passed, 1672 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  equiv        6 of 6 items passed, 76 s
    FAIL  electrical   11 of 13 items passed, 79 s
      fail slew/func/SS: 2 pins over; worst place6262/A 0.3311 ns (at most 0.32), place6145/A 0.3208 ns (at most 0.32)
      fail slew/shift/SS: 2 pins over; worst place6262/A 0.3311 ns (at most 0.32), place6145/A 0.3208 ns (at most 0.32)
    FAIL  slack        32 of 36 items passed, 80 s
      fail hold/func/TT: -0.004767 ns (at least 0), u_config.g_word[2].value[10]$_DFF_P_/QN to u_config.g_word[3].value[10]$_DFF_P_/SI; 5 of 13027 endpoints miss, by 0.01522 ns in all
      fail hold/func/FF: -0.012281 ns (at least 0), g_port[7].u_port.result_data[28]$_DFF_P_/QN to g_result[7].u_queue.g_entry[2].data[22]$_DFF_P_/SI; 44 of 13027 endpoints miss, by 0.248 ns in all
      fail hold/shift/TT: -0.004767 ns (at least 0), u_config.g_word[2].value[10]$_DFF_P_/QN to u_config.g_word[3].value[10]$_DFF_P_/SI; 5 of 18258 endpoints miss, by 0.01522 ns in all
      fail hold/shift/FF: -0.012281 ns (at least 0), g_port[7].u_port.result_data[28]$_DFF_P_/QN to g_result[7].u_queue.g_entry[2].data[22]$_DFF_P_/SI; 44 of 18258 endpoints miss, by 0.248 ns in all
    PASS  crossings    10 of 10 items passed, 114 s
    FAIL  clocks       15 of 16 items passed, 474 s
      fail port_skew/func/SS/clk: 0.047014 ns (at most 0.04445), g_port[7].u_port.disp_data[36]$_DFF_P_/CLK at 0.6453, mean 0.6924; 2 of 212 port registers over
    PASS  gatesim      24 of 24 items passed, 681 s
    FAIL  routing      5 of 6 items passed, 836 s
      fail rules/Metal_Spacing/M3: 1 in build/signoff/pangolin_lpm/routing/violations.txt: VSS and net6777 at 412.497 120.936 um
    PASS  drc          3 of 3 items passed, 2262 s
    FAIL  record       21 of 23 items passed, 0 s
      fail excepted_endpoints: 3916, recorded as 3751 (within 0.02)
      fail power_mw: 107.91, recorded as 111.76 (within 2.24)
    SIGNOFF FAIL pangolin_lpm (not signed off): 25 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The tree stage's hold repair and the ECO stage of top run 37::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO FLW-0981] eco: after eco setup 8.2 ps, tns 0.0 ps, hold -20.4 ps
    [INFO FLW-1020] last swaps: after setup 8.2 ps, hold -14.8 ps
    [INFO FLW-1024] last swaps: 4 clock swaps, 14 port registers outside the window, worst 47.0 ps
    report_clock_slew: 6212 clock pins, worst 59.2 ps at u_tcam_pair.g_stage[9].tag[5]$_DFF_P_/CLK


19 Top run 40 with slice run 35
===============================

Top run 40 (RTL of commit 1bbe381, flow of commit 8dcead6, record 24). The
tree stage's late port register step (``make top-final`` log)::

    [INFO FLW-1065] clocks: 1 port registers on leaf_clk_17070 from 854.0 to 803.2 ps, mean 788.3 ps, 1 buffers skipped (clkbuf_2_0_0_u_result_path.output_data_clk)
    [INFO FLW-1065] clocks: 1 port registers on u_result_path.output_valid_clk from 848.3 to 798.2 ps, mean 788.3 ps, 2 buffers skipped (delaybuf_114_clk, delaybuf_113_clk)
    [INFO FLW-1066] clocks: clk, 3 clock inputs moved up the tree for late port registers, 0 port registers still late by more than 15.0 ps

The sign-off run (``signoff run signoff/pangolin_lpm.toml -j 12``, run
before this record removed the port window and DRC rows from
``signoff/pending``; paths shortened)::

    PASS  slack        36 of 36 items passed, 82 s
    FAIL  clocks       16 of 17 items passed, 284 s
      fail pending/port_skew/*: nothing fails under the pending row pangolin_lpm:clocks:port_skew/*: remove the row
    OPEN  routing      5 of 6 items passed, 497 s
      fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VSS and net6714 at 192.357 118.824 um, VSS and net6714 at 192.465 118.776 um, VSS and net6719 at 192.645 120.936 um and 1 more
    FAIL  drc          3 of 4 items passed, 1500 s
      fail pending/rule/*: nothing fails under the pending row pangolin_lpm:drc:rule/*: remove the row
    OPEN  record       20 of 23 items passed, 0 s
      fail excepted_endpoints: 3922, recorded as 3751 (within 0.02)
      fail power_mw: 107.98, recorded as 111.76 (within 2.24)
      fail synth_cells: 25361, recorded as 24854 (within 497)
    figures: ... synth_cells=25361 ... power_mw=107.98 period_ns=0.889 setup_slack_ns=0.002769 hold_slack_ns=0.003319 ...
    SIGNOFF FAIL pangolin_lpm (not signed off): 26 passed; failed: drc, clocks; open: routing, record; not applicable: frozen, antenna, rebuilt, faults


20 Slice run 36 and top runs 42 and 43
======================================

Slice run 36 and top runs 42 and 43 (slice RTL of b3ff1a7, top RTL of
1bbe381, flows of commits a1f5335 and 8708f64, record 25). The slice's ECO stage, pad access
step (``make slice-final`` log)::

    [INFO FLW-1088] eco pad access: 4 of 979 checker markers between signal and supply nets; setup 6.0 ps, hold 6.3 ps before
    [INFO FLW-1093] eco pad access: 2 cells moved, 8 nets to route again
    [INFO FLW-1094] eco pad access: after the route, 0 router markers, 974 checker markers (979 before), 0 against a supply net, 0 nets without wires

The slice's sign-off run (``signoff run signoff/lpm_slice.toml -j 3``)::

    PASS  lvs          7 of 7 items passed, 81 s
    PASS  slack        36 of 36 items passed, 511 s
    PASS  routing      6 of 6 items passed, 587 s
    PASS  drc          3 of 3 items passed, 1159 s
    SIGNOFF PASS lpm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's floorplan stage and the M3 spacing check on its GDS (``make
m3-spacing``)::

    [INFO FLW-1086] strap keep-out: 101 M7 straps, 15429 placement blockages in 1100 rows, up to 0.756 um wide, 276 cut short at fixed cells
    check_m3_spacing: top: M3 area 13136.5 um2
    check_m3_spacing: top: M3.S.min: 0 markers
    check_m3_spacing: top: M3.S.2: 0 markers
    check_m3_spacing: PASS top

The top's sign-off run (``signoff run signoff/pangolin_lpm.toml -j 8``,
run before this record removed the routing row from ``signoff/pending``;
the record lines' pending note shortened)::

    FAIL  slack        32 of 36 items passed, 211 s
      fail hold/func/SS: -0.005123 ns (at least 0), u_slice_3/res_data[32] to g_port[3].u_port.result_data[32]$_DFF_P_/D; 2 of 13054 endpoints miss, by 0.005812 ns in all
      fail hold/func/FF: -0.003026 ns (at least 0), u_tcam_pair.result[8]$_DFF_P_/QN to u_tag_sram.u_macro/wdata_in[24]; 2 of 13054 endpoints miss, by 0.005296 ns in all
    PASS  lvs          7 of 7 items passed, 432 s
    FAIL  routing      6 of 7 items passed, 434 s
      fail pending/rules/*: nothing fails under the pending row pangolin_lpm:routing:rules/*: remove the row
    PASS  clocks       16 of 16 items passed, 461 s
    PASS  drc          3 of 3 items passed, 2188 s
    OPEN  record       20 of 23 items passed, 0 s
      fail excepted_endpoints: 3922, recorded as 3751 (within 0.02) [open: ...]
      fail power_mw: 108.16, recorded as 111.76 (within 2.24) [open: ...]
      fail synth_cells: 25361, recorded as 24854 (within 497) [open: ...]
    SIGNOFF FAIL pangolin_lpm (not signed off): 27 passed; failed: routing, slack; open: record; not applicable: frozen, antenna, rebuilt, faults

Top run 43: the ECO stage's hold buffer step and the top's sign-off run
(``signoff run signoff/pangolin_lpm.toml -j 12``, before the record's
figures were renewed)::

    [INFO FLW-0975] eco hold: 19 buffers on 17 endpoints, 0 router markers (0 before), 0 nets without wires
    [INFO FLW-0969] eco hold: after the buffers setup 6.8 ps, hold 5.9 ps
    PASS  slack        36 of 36 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 336 s
    PASS  routing      6 of 6 items passed, 427 s
    PASS  lvs          7 of 7 items passed, 486 s
    PASS  drc          3 of 3 items passed, 1640 s
    OPEN  record       20 of 23 items passed, 0 s
    SIGNOFF OPEN pangolin_lpm (not signed off): 29 passed; open: record; not applicable: frozen, antenna, rebuilt, faults

The whole sign-off run on top run 43 after the record's figures were
renewed (``signoff run signoff/pangolin_lpm.toml --only
power,exceptions,size --record``)::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS pangolin_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
