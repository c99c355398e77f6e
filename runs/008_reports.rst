Run 008 report excerpts
=======================

Worst ``func`` setup path at SS, from sign-off's timing report of run 008
(``timing/func/SS/setup.rpt``). Times in ns, capacitance in fF::

    Startpoint: u_model_regs.active_l2_shift_q[10]_reg
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_datapath.g_l2_pos[1].g_ch[3].act_q[2]_reg
              (rising edge-triggered flip-flop clocked by clk)
    Path Group: clk
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   16.5780    0.0758    0.0441    0.0441 ^ clk (in)
         2    4.6870    0.0181    0.0445    0.0887 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.8854    0.0112    0.0266    0.1153 ^ delaybuf_6_clk/Y (BUFx12_ASAP7_75t_L)
         2    5.1313    0.0145    0.0261    0.1414 ^ clkbuf_1_0__f_clk/Y (BUFx12_ASAP7_75t_L)
         2    5.2521    0.0168    0.0302    0.1715 ^ clkbuf_leaf_1_clk/Y (BUFx8_ASAP7_75t_L)
         3   10.5923    0.0211    0.0307    0.2022 ^ delaybuf_4_clk/Y (BUFx12_ASAP7_75t_L)
         1    1.3225    0.0201    0.0240    0.2263 ^ u_model_regs.u_gate_l2_shift.u_icg/GCLK (ICGx1_ASAP
         8   15.4484    0.0263    0.0340    0.2602 ^ clkbuf_0_u_model_regs.l2_shift_clk/Y (BUFx12_ASAP7_
        12   10.5666    0.0210    0.0368    0.2970 ^ clkbuf_3_3_0_u_model_regs.l2_shift_clk/Y (BUFx12_AS
                        0.0211    0.0006    0.2976 ^ u_model_regs.active_l2_shift_q[10]_reg/CLK (SDFHx1_
         3    6.4344    0.0901    0.0969    0.3945 ^ u_model_regs.active_l2_shift_q[10]_reg/QN (SDFHx1_A
         9   20.6056    0.1212    0.0618    0.4562 v _070416_/Y (INVx2_ASAP7_75t_L)
        14   16.1867    0.0619    0.0592    0.5154 v place6551/Y (BUFx3_ASAP7_75t_L)
         1    0.6598    0.0199    0.0868    0.6023 v _081937_/Y (OA211x2_ASAP7_75t_L)
         2    1.2991    0.0217    0.0305    0.6327 v _081938_/Y (AO21x1_ASAP7_75t_L)
         4    8.3766    0.0481    0.0472    0.6799 v _081943_/Y (OA21x2_ASAP7_75t_L)
         1    0.9372    0.0126    0.0418    0.7218 v _081977_/Y (AND2x2_ASAP7_75t_L)
        15   13.9682    0.0912    0.0748    0.7966 ^ _081978_/Y (XOR2x2_ASAP7_75t_L)
        25   20.2858    0.0492    0.0507    0.8473 ^ place6198/Y (BUFx6f_ASAP7_75t_L)
         1    0.5728    0.0355    0.0153    0.8626 v _082004_/Y (NAND2x1_ASAP7_75t_L)
         1    0.6059    0.0196    0.0488    0.9114 v _082005_/Y (OA211x2_ASAP7_75t_L)
         1    0.7223    0.0170    0.0351    0.9465 v _082006_/Y (OR3x1_ASAP7_75t_L)
         1    1.2499    0.0150    0.0234    0.9700 v _082012_/Y (AND3x1_ASAP7_75t_L)
         1    6.0118    0.0632    0.0593    1.0292 v _082013_/Y (OR3x1_ASAP7_75t_L)
         1    1.0698    0.0152    0.0362    1.0654 v _082014_/Y (AND3x1_ASAP7_75t_L)
         1    3.6378    0.0244    0.0354    1.1008 v _082015_/Y (OR2x2_ASAP7_75t_L)
                        0.0246    0.0014    1.1023 v u_datapath.g_l2_pos[1].g_ch[3].act_q[2]_reg/D (SDFH
                                            1.1023   data arrival time
                                  0.9035    0.9035   clock clk (rise edge)
                                  0.0000    0.9035   clock source latency
         2   15.9929    0.0733    0.0386    0.9421 ^ clk (in)
         1    0.8959    0.0146    0.0377    0.9798 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
         2   11.4390    0.0216    0.0272    1.0070 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         4   10.1912    0.0209    0.0320    1.0391 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         4   11.2622    0.0221    0.0313    1.0703 ^ clkbuf_3_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         2    4.3396    0.0138    0.0306    1.1009 ^ clkbuf_5_1_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
         7    8.3131    0.0179    0.0270    1.1279 ^ clkbuf_6_2__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
         8    5.1085    0.0164    0.0276    1.1555 ^ clkbuf_leaf_441_clk_regs/Y (BUFx8_ASAP7_75t_L)
                        0.0165    0.0006    1.1561 ^ u_datapath.g_l2_pos[1].g_ch[3].act_q[2]_reg/CLK (SD
                                 -0.0270    1.1291   clock uncertainty
                                  0.0000    1.1291   clock reconvergence pessimism
                                 -0.0203    1.1088   library setup time
                                            1.1088   data required time
    -------------------------------------------------------------------------------------
                                            1.1088   data required time
                                           -1.1023   data arrival time
    -------------------------------------------------------------------------------------
                                            0.0066   slack (MET)

Global route of run 007, which the ECO of run 008 kept (from
``build/logs/global_route.log``)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              517935        236337           45.63%             0 /  0 /  0
    M3              675025        237909           35.24%             0 /  0 /  0
    M4              518282        166455           32.12%             0 /  0 /  0
    M5              529587         46186            8.72%             0 /  0 /  0
    M6              373306         19366            5.19%             0 /  0 /  0
    M7              372744           573            0.15%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          2986879        706826           23.66%             0 /  0 /  0
    
