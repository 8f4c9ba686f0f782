Worst paths of F4
=================

The worst setup path of each mode at the slow corner and the worst hold path at the fast corner,
the corners that bind them, from the complete sign-off run of F4 (the final stage of P10, flow of
commit c3788a6; signoff.rst), with the run's own extraction. Each excerpt was printed by
``scripts/path_excerpt.py`` from the run's report
``build/dint/signoff/full/timing/MODE/CORNER/CHECK.rpt``; nothing in them is changed.

The functional setup path runs between two combiner queue entries of neighbouring columns, as in
P9; the functional and shift hold paths end at bank 6's address and data pins, whose hold time at
the SRAM is 0.38 ns; the shift setup path starts at a lockup latch, which gives it half a shift
cycle.

func, slow_1p08V_125C, setup
----------------------------

::

   Startpoint: columns.column[5].combiner.entry[0][81]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: columns.column[6].combiner.entry[1][79]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.0670    0.0748    0.0483    0.0483 ^ clk_core (in)
        2  329.7173    0.1185    0.1524    0.2007 ^ clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   24.1052    0.0465    0.3918    0.5924 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2  103.4858    0.0598    0.1327    0.7251 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1   96.3308    0.0556    0.1480    0.8731 ^ clkbuf_1_0_0_clk_core_regs/X (sg13g2_buf_16)
        1   66.4431    0.0462    0.1575    1.0306 ^ clkbuf_1_0_1_clk_core_regs/X (sg13g2_buf_16)
        2   76.0073    0.0492    0.1381    1.1687 ^ clkbuf_1_0_2_clk_core_regs/X (sg13g2_buf_16)
        2   75.9340    0.0486    0.1365    1.3052 ^ clkbuf_2_1_0_clk_core_regs/X (sg13g2_buf_16)
        1  105.3377    0.0590    0.1466    1.4517 ^ clkbuf_3_3_0_clk_core_regs/X (sg13g2_buf_16)
        4  158.2057    0.0822    0.1871    1.6388 ^ clkbuf_3_3_1_clk_core_regs/X (sg13g2_buf_16)
        4  158.0924    0.0826    0.1805    1.8193 ^ clkbuf_5_13_0_clk_core_regs/X (sg13g2_buf_16)
        2   53.8355    0.0430    0.1624    1.9817 ^ clkbuf_7_52_0_clk_core_regs/X (sg13g2_buf_16)
        4   99.5132    0.0582    0.1379    2.1196 ^ clkbuf_8_104__f_clk_core_regs/X (sg13g2_buf_16)
        8   49.5556    0.0408    0.1346    2.2541 ^ clkbuf_leaf_320_clk_core_regs/X (sg13g2_buf_16)
                       0.0409    0.0027    2.2568 ^ columns.column[5].combiner.entry[0][81]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_2)
        6  107.9938    0.3014    0.5978    2.8546 v columns.column[5].combiner.entry[0][81]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
        2    7.5368    0.1079    0.1738    3.0285 ^ _066654_/Y (sg13g2_inv_1)
        3   97.9259    0.3177    0.3628    3.3913 ^ place41625/X (sg13g2_buf_2)
        2   12.1611    0.1787    0.2495    3.6408 v _067689_/Y (sg13g2_nand2_1)
        4   92.5712    0.6045    0.5636    4.2044 ^ _067754_/Y (sg13g2_nor2_2)
        1    4.3554    0.1510    0.2277    4.4321 v _093122_/Y (sg13g2_nand2_1)
        1    4.4481    0.0701    0.1105    4.5425 ^ _093123_/Y (sg13g2_nand2_1)
        2    8.5519    0.0651    0.0944    4.6369 v _093127_/Y (sg13g2_nor2_1)
        6   25.5393    0.1754    0.1802    4.8171 ^ _093128_/Y (sg13g2_nand2_1)
        6   30.3325    0.1124    0.2443    5.0614 ^ place37556/X (sg13g2_buf_2)
        1    3.9522    0.1380    0.1298    5.1912 v _093155_/Y (sg13g2_a21oi_1)
        6   53.9069    0.1513    0.2721    5.4633 v place37394/X (sg13g2_buf_2)
        7   31.4288    0.4307    0.4196    5.8828 ^ _093156_/Y (sg13g2_nor2_1)
        2   12.4108    0.1824    0.2875    6.1703 v _093157_/Y (sg13g2_nand2_1)
        5   27.9744    0.3785    0.3963    6.5667 ^ _093178_/Y (sg13g2_nor2_1)
        7   28.6031    0.2221    0.3350    6.9017 v _093196_/Y (sg13g2_inv_1)
        1    4.6371    0.1188    0.1578    7.0595 ^ _093383_/Y (sg13g2_nor2_1)
        2   15.5067    0.1077    0.1513    7.2108 v _093391_/Y (sg13g2_nor2_1)
        5   33.0776    0.2452    0.2419    7.4527 ^ _093395_/Y (sg13g2_nand4_1)
        5   56.9965    0.1898    0.3364    7.7891 ^ place36254/X (sg13g2_buf_2)
        1    3.9927    0.1254    0.2031    7.9923 ^ _093579_/Y (sg13g2_xnor2_1)
        1    4.1893    0.1099    0.1474    8.1397 v _093582_/Y (sg13g2_nand3_1)
        2   41.7617    0.5478    0.4881    8.6279 ^ _093583_/Y (sg13g2_nor2_1)
        1   86.9520    1.2049    1.2285    9.8563 v _111312_/Y (sg13g2_nand3_1)
        2    7.8179    0.0777    0.4228   10.2791 v place35472/X (sg13g2_buf_8)
        1    5.4538    0.0771    0.0880   10.3671 ^ _111313_/Y (sg13g2_nand2_1)
        4   18.7435    0.1184    0.1377   10.5048 v _111315_/Y (sg13g2_nor2b_1)
        4   19.1934    0.1556    0.1800   10.6848 ^ _111320_/Y (sg13g2_nand2_1)
        4   35.6586    0.3469    0.3702   11.0550 v _111323_/Y (sg13g2_nand2_1)
        3   37.2907    0.2902    0.3915   11.4464 ^ _111372_/Y (sg13g2_nand2_1)
        3   36.4935    0.2257    0.3056   11.7520 v _111778_/Y (sg13g2_nand2_2)
        2   24.1147    0.1862    0.2588   12.0108 ^ _111779_/Y (sg13g2_inv_1)
        1   77.3342    0.0838    0.2178   12.2287 ^ place32568/X (sg13g2_buf_8)
        8  116.3482    0.1113    0.1982   12.4269 ^ wire57747/X (sg13g2_buf_8)
        5   20.6278    0.0823    0.2280   12.6549 ^ place32567/X (sg13g2_buf_2)
        1    3.2365    0.1300    0.0739   12.7287 v _111805_/Y (sg13g2_nor3_1)
        1   30.2030    0.4039    0.3887   13.1175 ^ _111806_/Y (sg13g2_nor2_1)
        1    3.4965    0.0953    0.1430   13.2605 v _111807_/Y (sg13g2_nor2_1)
                       0.0953    0.0001   13.2606 v columns.column[6].combiner.entry[1][79]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          13.2606   data arrival time

                                11.7640   11.7640   clock clk_core (rise edge)
                                 0.0000   11.7640   clock source latency
        1   19.0670    0.0748    0.0437   11.8077 ^ clk_core (in)
        2  329.7173    0.1185    0.1379   11.9455 ^ clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   24.1052    0.0465    0.3545   12.3000 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2  103.4858    0.0598    0.1201   12.4201 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1   96.3308    0.0556    0.1339   12.5539 ^ clkbuf_1_0_0_clk_core_regs/X (sg13g2_buf_16)
        1   66.4431    0.0462    0.1425   12.6964 ^ clkbuf_1_0_1_clk_core_regs/X (sg13g2_buf_16)
        2   76.0073    0.0492    0.1250   12.8214 ^ clkbuf_1_0_2_clk_core_regs/X (sg13g2_buf_16)
        2   75.9340    0.0486    0.1235   12.9449 ^ clkbuf_2_1_0_clk_core_regs/X (sg13g2_buf_16)
        1  105.3377    0.0590    0.1326   13.0775 ^ clkbuf_3_3_0_clk_core_regs/X (sg13g2_buf_16)
        4  158.2057    0.0822    0.1693   13.2467 ^ clkbuf_3_3_1_clk_core_regs/X (sg13g2_buf_16)
        4  155.8662    0.0807    0.1626   13.4094 ^ clkbuf_5_15_0_clk_core_regs/X (sg13g2_buf_16)
        2   47.7702    0.0413    0.1538   13.5632 ^ clkbuf_7_61_0_clk_core_regs/X (sg13g2_buf_16)
        4   88.3746    0.0538    0.1196   13.6828 ^ clkbuf_8_122__f_clk_core_regs/X (sg13g2_buf_16)
        8   42.3929    0.0382    0.1125   13.7953 ^ clkbuf_leaf_325_clk_core_regs/X (sg13g2_buf_16)
                       0.0383    0.0019   13.7972 ^ columns.column[6].combiner.entry[1][79]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.3300   13.4672   clock uncertainty
                                 0.1561   13.6233   clock reconvergence pessimism
                                -0.3613   13.2620   library setup time
                                          13.2620   data required time
   -------------------------------------------------------------------------------------
                                          13.2620   data required time
                                         -13.2606   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0014   slack (MET)

func, fast_1p32V_m40C, hold
---------------------------

::

   Startpoint: banks[6].port.command_address[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: banks[6].port.sram.macro
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.8563    0.0339    0.0202    0.0202 ^ clk_core (in)
        2  270.8136    0.0205    0.0502    0.0705 ^ clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   24.8148    0.0235    0.2052    0.2757 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2   93.0603    0.0227    0.0497    0.3254 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1  132.3293    0.0211    0.0608    0.3862 ^ clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_16)
        1   70.0072    0.0205    0.0898    0.4760 ^ clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_16)
        2   82.5536    0.0228    0.0691    0.5450 ^ clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_16)
        2   75.1368    0.0197    0.0536    0.5987 ^ clkbuf_2_3_0_clk_core_regs/X (sg13g2_buf_16)
        1   92.5272    0.0201    0.0597    0.6583 ^ clkbuf_3_6_0_clk_core_regs/X (sg13g2_buf_16)
        4  123.0674    0.0299    0.0797    0.7380 ^ clkbuf_3_6_1_clk_core_regs/X (sg13g2_buf_16)
        5  159.3976    0.0313    0.0609    0.7989 ^ clkbuf_5_24_0_clk_core_regs/X (sg13g2_buf_16)
        2   41.1090    0.0179    0.0714    0.8703 ^ clkbuf_7_99_0_clk_core_regs/X (sg13g2_buf_16)
        4   91.4158    0.0234    0.0505    0.9208 ^ clkbuf_8_199__f_clk_core_regs/X (sg13g2_buf_16)
        8   40.9977    0.0168    0.0536    0.9744 ^ clkbuf_leaf_815_clk_core_regs/X (sg13g2_buf_16)
                       0.0168    0.0013    0.9757 ^ banks[6].port.command_address[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2   10.0196    0.0389    0.1306    1.1063 ^ banks[6].port.command_address[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        2   40.4015    0.0606    0.0810    1.1873 ^ place43478/X (sg13g2_buf_2)
        1    8.3818    0.0199    0.0747    1.2620 ^ macro_pin_buffer80757544/X (sg13g2_buf_4)
                       0.0265    0.0005    1.2625 ^ banks[6].port.sram.macro/A_ADDR[0] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                           1.2625   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.8563    0.0339    0.0224    0.0224 ^ clk_core (in)
        2  270.8136    0.0205    0.0555    0.0779 ^ clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   24.8148    0.0235    0.2268    0.3047 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2   93.0603    0.0227    0.0549    0.3597 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1  132.3293    0.0211    0.0672    0.4268 ^ clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_16)
        1   70.0072    0.0205    0.0993    0.5261 ^ clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_16)
        2   82.5536    0.0228    0.0763    0.6024 ^ clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_16)
        2   75.1368    0.0197    0.0593    0.6617 ^ clkbuf_2_3_0_clk_core_regs/X (sg13g2_buf_16)
        1   92.5272    0.0201    0.0660    0.7276 ^ clkbuf_3_6_0_clk_core_regs/X (sg13g2_buf_16)
        4  123.0674    0.0299    0.0880    0.8157 ^ clkbuf_3_6_1_clk_core_regs/X (sg13g2_buf_16)
        5  159.3976    0.0313    0.0673    0.8830 ^ clkbuf_5_24_0_clk_core_regs/X (sg13g2_buf_16)
                       0.0755    0.0241    0.9071 ^ banks[6].port.sram.macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                 0.0500    0.9571   clock uncertainty
                                -0.0841    0.8730   clock reconvergence pessimism
                                 0.3783    1.2513   library hold time
                                           1.2513   data required time
   -------------------------------------------------------------------------------------
                                           1.2513   data required time
                                          -1.2625   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0112   slack (MET)

shift, slow_1p08V_125C, setup
-----------------------------

::

   Startpoint: scan_lockup_7_0 (negative level-sensitive latch clocked by clk_scan)
   Endpoint: slave.access_write_data[12]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by clk_scan)
   Path Group: clk_scan
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                20.0000   20.0000   clock clk_scan (fall edge)
                                 0.0000   20.0000   clock source latency
        1   18.4404    0.0643    0.0427   20.0427 v clk_core (in)
        2  328.4640    0.1030    0.1495   20.1922 v clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   23.4786    0.0448    0.3957   20.5879 v clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2  102.2326    0.0551    0.1381   20.7259 v clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1  160.3152    0.0721    0.1609   20.8868 v clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_16)
        1   80.9962    0.0477    0.2034   21.0902 v clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_16)
        2   88.8604    0.0505    0.1654   21.2556 v clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_16)
        2   78.2794    0.0467    0.1395   21.3951 v clkbuf_2_2_0_clk_core_regs/X (sg13g2_buf_16)
        1   97.6090    0.0528    0.1519   21.5470 v clkbuf_3_5_0_clk_core_regs/X (sg13g2_buf_16)
        4  127.3412    0.0641    0.1712   21.7182 v clkbuf_3_5_1_clk_core_regs/X (sg13g2_buf_16)
        4  146.6887    0.0695    0.1708   21.8890 v clkbuf_5_20_0_clk_core_regs/X (sg13g2_buf_16)
        2   45.9699    0.0388    0.1472   22.0362 v clkbuf_7_81_0_clk_core_regs/X (sg13g2_buf_16)
        4   94.8063    0.0523    0.1359   22.1722 v clkbuf_8_163__f_clk_core_regs/X (sg13g2_buf_16)
        8   33.1903    0.0350    0.1428   22.3150 v clkbuf_leaf_681_clk_core_regs/X (sg13g2_buf_16)
                       0.0350    0.0017   22.3166 v scan_lockup_7_0/GATE_N (sg13g2_dllrq_1)
        1   83.2435    0.5304    0.7294   23.0460 ^ scan_lockup_7_0/Q (sg13g2_dllrq_1)
        1   58.2766    0.0829    0.3260   23.3720 ^ wire65449/X (sg13g2_buf_8)
        1   66.0051    0.0711    0.1720   23.5440 ^ wire65448/X (sg13g2_buf_8)
        1   64.4006    0.0698    0.1684   23.7125 ^ wire65447/X (sg13g2_buf_8)
        1   93.2126    0.0926    0.1823   23.8948 ^ wire65446/X (sg13g2_buf_8)
        1   81.7263    0.0840    0.1972   24.0920 ^ wire65445/X (sg13g2_buf_8)
        1   61.3347    0.0677    0.1827   24.2746 ^ wire65444/X (sg13g2_buf_8)
                       0.0713    0.0126   24.2872 ^ slave.access_write_data[12]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                          24.2872   data arrival time

                                40.0000   40.0000   clock clk_scan (rise edge)
                                 0.0000   40.0000   clock source latency
        1   18.7293    0.0738    0.0429   40.0429 ^ clk_cfg (in)
        2  232.4168    0.0717    0.1340   40.1769 ^ clk_cfg_pin_buffer67943/X (sg13g2_buf_16)
        1    3.3463    0.0588    0.7509   40.9277 ^ clk_cfg_delay066109/X (sg13g2_dlygate4sd3_1)
        1    3.5656    0.0440    0.2776   41.2053 ^ clk_cfg_delay166110/X (sg13g2_dlygate4sd2_1)
        1    5.6199    0.0552    0.2789   41.4842 ^ clk_cfg_delay266111/X (sg13g2_dlygate4sd2_1)
        2   37.5805    0.0820    0.1665   41.6508 ^ clk_cfg_delay366112/X (sg13g2_buf_4)
        8  205.6568    0.0962    0.1482   41.7990 ^ clkbuf_0_clk_cfg/X (sg13g2_buf_16)
        2   44.6049    0.0416    0.1741   41.9731 ^ clkbuf_4_7_0_clk_cfg/X (sg13g2_buf_16)
        5   24.6519    0.0317    0.1028   42.0759 ^ clkbuf_5_14__f_clk_cfg/X (sg13g2_buf_16)
                       0.0317    0.0012   42.0772 ^ slave.access_write_data[12]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.3300   41.7472   clock uncertainty
                                 0.0000   41.7472   clock reconvergence pessimism
                                -0.3335   41.4137   library setup time
                                          41.4137   data required time
   -------------------------------------------------------------------------------------
                                          41.4137   data required time
                                         -24.2872   data arrival time
   -------------------------------------------------------------------------------------
                                          17.1265   slack (MET)

shift, fast_1p32V_m40C, hold
----------------------------

::

   Startpoint: banks[6].port.command_address[0]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by clk_scan)
   Endpoint: banks[6].port.sram.macro
             (rising edge-triggered flip-flop clocked by clk_scan)
   Path Group: clk_scan
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_scan (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.8563    0.0339    0.0202    0.0202 ^ clk_core (in)
        2  270.8136    0.0205    0.0502    0.0705 ^ clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   24.8148    0.0235    0.2052    0.2757 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2   93.0603    0.0227    0.0497    0.3254 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1  132.3293    0.0211    0.0608    0.3862 ^ clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_16)
        1   70.0072    0.0205    0.0898    0.4760 ^ clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_16)
        2   82.5536    0.0228    0.0691    0.5450 ^ clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_16)
        2   75.1368    0.0197    0.0536    0.5987 ^ clkbuf_2_3_0_clk_core_regs/X (sg13g2_buf_16)
        1   92.5272    0.0201    0.0597    0.6583 ^ clkbuf_3_6_0_clk_core_regs/X (sg13g2_buf_16)
        4  123.0674    0.0299    0.0797    0.7380 ^ clkbuf_3_6_1_clk_core_regs/X (sg13g2_buf_16)
        5  159.3976    0.0313    0.0609    0.7989 ^ clkbuf_5_24_0_clk_core_regs/X (sg13g2_buf_16)
        2   41.1090    0.0179    0.0714    0.8703 ^ clkbuf_7_99_0_clk_core_regs/X (sg13g2_buf_16)
        4   91.4158    0.0234    0.0505    0.9208 ^ clkbuf_8_199__f_clk_core_regs/X (sg13g2_buf_16)
        8   40.9977    0.0168    0.0536    0.9744 ^ clkbuf_leaf_815_clk_core_regs/X (sg13g2_buf_16)
                       0.0168    0.0013    0.9757 ^ banks[6].port.command_address[0]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2   10.0196    0.0389    0.1307    1.1063 ^ banks[6].port.command_address[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        2   40.4015    0.0606    0.0810    1.1873 ^ place43478/X (sg13g2_buf_2)
        1    8.3818    0.0199    0.0747    1.2620 ^ macro_pin_buffer80757544/X (sg13g2_buf_4)
                       0.0265    0.0005    1.2625 ^ banks[6].port.sram.macro/A_ADDR[0] (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                           1.2625   data arrival time

                                 0.0000    0.0000   clock clk_scan (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.8563    0.0339    0.0224    0.0224 ^ clk_core (in)
        2  270.8136    0.0205    0.0555    0.0779 ^ clk_core_pin_buffer67942/X (sg13g2_buf_16)
        1   24.8148    0.0235    0.2268    0.3047 ^ clkbuf_regs_0_clk_core/X (sg13g2_buf_16)
        2   93.0603    0.0227    0.0549    0.3597 ^ clkbuf_0_clk_core_regs/X (sg13g2_buf_16)
        1  132.3293    0.0211    0.0672    0.4268 ^ clkbuf_1_1_0_clk_core_regs/X (sg13g2_buf_16)
        1   70.0072    0.0205    0.0993    0.5261 ^ clkbuf_1_1_1_clk_core_regs/X (sg13g2_buf_16)
        2   82.5536    0.0228    0.0763    0.6024 ^ clkbuf_1_1_2_clk_core_regs/X (sg13g2_buf_16)
        2   75.1368    0.0197    0.0593    0.6617 ^ clkbuf_2_3_0_clk_core_regs/X (sg13g2_buf_16)
        1   92.5272    0.0201    0.0660    0.7276 ^ clkbuf_3_6_0_clk_core_regs/X (sg13g2_buf_16)
        4  123.0674    0.0299    0.0880    0.8157 ^ clkbuf_3_6_1_clk_core_regs/X (sg13g2_buf_16)
        5  159.3976    0.0313    0.0673    0.8830 ^ clkbuf_5_24_0_clk_core_regs/X (sg13g2_buf_16)
                       0.0755    0.0241    0.9071 ^ banks[6].port.sram.macro/A_CLK (RM_IHPSG13_1P_2048x64_c2_bm_bist)
                                 0.0500    0.9571   clock uncertainty
                                -0.0841    0.8730   clock reconvergence pessimism
                                 0.3783    1.2513   library hold time
                                           1.2513   data required time
   -------------------------------------------------------------------------------------
                                           1.2513   data required time
                                          -1.2625   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0112   slack (MET)

