Power breakdown of csc_lane from the sign-off run csc_lane_g125, by scripts/power/breakdown.py

power_mw 45.8379, window 8321 ns, rows add up to 45.8379 mW (-0.0000%)

By unit and kind (mW)

===========================  =====  ======  =====  =====  ======  ========  ======  =====  ======  =====
unit                         cells    tree  gates   regs  macros  scan dly  spares   data   total      %
===========================  =====  ======  =====  =====  ======  ========  ======  =====  ======  =====
clock tree                     850  13.363      -      -       -         -       -      -  13.363   29.2
u_bank2                        328       -  0.014  0.354   4.369     0.003       -  0.024   4.763   10.4
u_bank1                        318       -  0.014  0.349   4.369     0.002       -  0.008   4.741   10.3
u_bank3                        367       -  0.014  0.345   4.367     0.001       -  0.014   4.741   10.3
u_bank0                        307       -  0.014  0.350   4.367     0.000       -  0.005   4.737   10.3
u_interp                      6713   0.019  0.014  1.527       -     0.004       -  2.382   3.947    8.6
u_ink_limit                   2826   0.023  0.014  0.721       -     0.004       -  0.963   1.726    3.8
u_ink_limit/u_divider         2610   0.049  0.028  0.731       -     0.007       -  0.873   1.687    3.7
u_black                       2229       -  0.014  0.848       -     0.012       -  0.459   1.334    2.9
u_ink_limit/u_delay            407       -  0.028  1.121       -     0.012       -  0.002   1.163    2.5
u_rotate                      1086       -  0.007  0.708       -     0.008       -  0.169   0.892    1.9
u_delay_weights                209       -  0.021  0.700       -     0.013       -  0.000   0.734    1.6
u_delay_pixel                  233       -  0.049  0.596       -     0.019       -  0.001   0.665    1.5
u_lattice                      740       -  0.007  0.310       -     0.005       -  0.199   0.520    1.1
csc_lane own logic             186       -  0.011  0.462       -         -       -  0.000   0.473    1.0
u_black/u_curves              2834   0.021  0.117  0.008       -     0.001       -  0.030   0.177    0.4
repair buffers                 477       -      -      -       -         -       -  0.067   0.067    0.1
port buffers                   178       -      -      -       -         -       -  0.047   0.047    0.1
u_delay_rotate                  12       -  0.014  0.025       -     0.000       -  0.000   0.039    0.1
scan lockup latches              6       -      -  0.015       -         -       -  0.000   0.015    0.0
scan-link delay cells           20       -      -      -       -     0.006       -      -   0.006    0.0
spare cells                    240       -      -      -       -         -   0.000      -   0.000    0.0
fill, tie and antenna cells  26747       -      -      -       -         -       -  0.000   0.000    0.0
total                        49923  13.476  0.380  9.170  17.472     0.097   0.000  5.243  45.838  100.0
===========================  =====  ======  =====  =====  ======  ========  ======  =====  ======  =====

By kind (mW)

=============================  =====  ========  =========  =======  ======  ====
kind                           cells  internal  switching  leakage   total     %
=============================  =====  ========  =========  =======  ======  ====
clock tree buffers and wires     855     9.624      3.851    0.001  13.476  29.4
clock gates                      101     0.259      0.121    0.000   0.380   0.8
registers                       2062     8.461      0.708    0.001   9.170  20.0
macros                             4    17.463      0.009    0.001  17.472  38.1
scan-link and ECO delay cells    563     0.079      0.017    0.000   0.097   0.2
spare cells                      240     0.000      0.000    0.000   0.000   0.0
data logic                     46098     1.890      3.351    0.002   5.243  11.4
=============================  =====  ========  =========  =======  ======  ====

Sign-off groups against the kinds (mW)

=============  ===========  ===========  ========================  =========
group          report.json  GROUP lines                     kinds  kinds sum
=============  ===========  ===========  ========================  =========
clock              13.8556       13.856              tree + gates     13.856
sequential          9.1701        9.170                 registers      9.170
macro              17.4723       17.472                    macros     17.472
combinational       5.3398        5.340  scan dly + spares + data      5.340
=============  ===========  ===========  ========================  =========

835 clock nets from pix_clk; 0 cells of the sign-off's clock group are not tree or gate here, 0 tree or gate cells are not in its clock group

Registers by unit: flops, their power, active clock edges against their clock port's edges, and edges at which Q does not change (by count and by power)

=====================  =====  ====  =====  =======  ========  ========
unit                   flops  idle  power  edges %  same % n  same % P
=====================  =====  ====  =====  =======  ========  ========
u_interp                 210     0  1.527     98.4      70.2      68.3
u_ink_limit/u_delay      172     0  1.121     98.4      76.3      73.7
u_black                  130     0  0.848     98.4      79.5      76.2
u_ink_limit/u_divider     99     0  0.731     98.4      70.8      67.5
u_ink_limit              108     0  0.721     98.4      76.6      73.7
u_rotate                 120     0  0.708     98.4      86.1      85.5
u_delay_weights           87     0  0.700     98.4      63.1      61.7
u_delay_pixel             91     0  0.596     98.4      75.4      72.1
csc_lane own logic       122    59  0.462     51.2      84.7      78.4
u_bank2                   63     0  0.354     99.0      91.5      91.3
u_bank0                   63     0  0.350     99.0      95.6      95.4
u_bank1                   63     0  0.349     99.0      92.9      92.7
u_bank3                   63     0  0.345     99.0      95.6      95.4
u_lattice                 44     0  0.310     98.4      67.5      65.1
u_delay_rotate             4     0  0.025     98.4      80.8      80.2
u_black/u_curves         620   620  0.008      0.0         -         -
all flops               2059   679  9.155     66.1      78.6      75.4
=====================  =====  ====  =====  =======  ========  ========

Registers by bank

=====================  ========================  =====  ====  =====  =======  ========  ========
unit                   bank                      flops  idle  power  edges %  same % n  same % P
=====================  ========================  =====  ====  =====  =======  ========  ========
u_interp               pair_rows_q[]               180     0  1.311     98.4      70.2      68.6
u_ink_limit/u_delay    g_stage[].value_q[]         129     0  0.826     98.4      76.3      73.9
u_rotate               vertex_q[]                  120     0  0.708     98.4      86.1      85.5
u_delay_pixel          g_stage[].value_q[]          78     0  0.511     98.4      75.4      72.0
u_delay_weights        g_stage[].value_q[]          58     0  0.433     98.4      63.1      61.9
u_ink_limit/u_delay    data_q[]                     43     0  0.295     98.4      76.3      73.0
u_ink_limit            cmyk_q[]                     42     0  0.272     98.4      75.6      72.7
csc_lane own logic     rgb2_q[]                     30     0  0.268     98.4      68.8      63.4
u_delay_weights        data_q[]                     29     0  0.267     98.4      63.1      61.4
u_interp               color_q[]                    30     0  0.216     98.4      70.0      66.6
u_black                color_q[]                    30     0  0.213     98.4      70.0      66.4
u_ink_limit            color11_q[]                  30     0  0.207     98.4      70.4      67.7
u_black                color_select_q[]             30     0  0.204     98.4      70.0      67.1
u_bank0                data_q[]                     32     0  0.185     98.4      93.0      92.8
u_bank2                data_q[]                     32     0  0.182     98.4      86.7      86.3
u_bank1                data_q[]                     32     0  0.180     98.4      89.0      88.8
u_bank3                data_q[]                     32     0  0.180     98.4      93.0      92.7
u_ink_limit/u_divider  remainder13_q[]              12     0  0.100     98.4      55.4      55.3
u_ink_limit/u_divider  remainder14_q[]              12     0  0.099     98.4      57.5      57.1
u_ink_limit/u_divider  remainder12_q[]              12     0  0.097     98.4      61.0      58.9
u_ink_limit            total11_q[]                  12     0  0.093     98.4      70.9      66.0
csc_lane own logic     valid[]                      15     0  0.091    100.0      99.8      99.8
u_ink_limit/u_divider  divisor14_q[]                12     0  0.090     98.4      70.9      67.1
u_ink_limit/u_divider  divisor12_q[]                12     0  0.090     98.4      70.9      67.2
u_black                odd_row_q[]                  10     0  0.085     98.4      56.8      56.1
u_ink_limit/u_divider  divisor13_q[]                12     0  0.085     98.4      70.9      67.7
u_delay_pixel          data_q[]                     13     0  0.085     98.4      75.4      72.7
u_ink_limit            allowed11_q[]                12     0  0.079     98.4      89.0      88.7
u_ink_limit/u_divider  quotient_q[]                 10     0  0.068     98.4      81.0      78.2
u_lattice              red_q[]                      10     0  0.066     98.4      69.9      66.6
csc_lane own logic     ink_limit_q[]                12     0  0.066    100.0     100.0     100.0
u_black                black_q[]                    10     0  0.064     98.4      88.1      87.9
u_black                undercolor_q[]               10     0  0.064     98.4      90.7      90.4
u_ink_limit            key11_q[]                    10     0  0.059     98.4      88.0      87.9
u_black                undercolor_odd_q[]           10     0  0.057     98.4      94.8      94.9
u_lattice              weight0_q[]                   8     0  0.057     98.4      67.4      65.0
u_black                black_odd_q[]                10     0  0.055     98.4      94.2      94.2
u_lattice              weight2_q[]                   7     0  0.054     98.4      61.9      61.1
u_black                undercolor_even_q[]          10     0  0.054     98.4      95.1      95.1
u_black                black_even_q[]               10     0  0.053     98.4      94.0      94.0
u_lattice              weight3_q[]                   7     0  0.052     98.4      61.1      60.0
u_lattice              weight1_q[]                   7     0  0.051     98.4      61.4      60.2
u_bank2                bist_addr_q[]                 9     0  0.050    100.0     100.0     100.0
u_bank3                bist_addr_q[]                 9     0  0.049    100.0     100.0     100.0
u_bank2                address_q[]                   9     0  0.049     98.4      88.1      87.8
u_bank1                bist_addr_q[]                 9     0  0.049    100.0     100.0     100.0
u_ink_limit/u_divider  quotient14_q[]                8     0  0.049     98.4      86.6      85.8
u_bank0                bist_addr_q[]                 9     0  0.049    100.0     100.0     100.0
u_bank1                address_q[]                   9     0  0.048     98.4      89.4      89.1
u_bank0                address_q[]                   9     0  0.046     98.4      94.4      94.3
u_bank3                address_q[]                   9     0  0.044     98.4      94.0      93.9
u_ink_limit/u_divider  quotient13_q[]                6     0  0.035     98.4      94.1      93.7
u_ink_limit/u_divider  quotient12_q[]                3     0  0.018     98.4      99.9      99.9
u_lattice              rotate_q[]                    2     0  0.013     98.4      80.8      80.5
u_delay_rotate         data_q[]                      2     0  0.013     98.4      80.8      80.0
csc_lane own logic     tag2_q[]                      2     0  0.012     98.4      93.7      93.8
u_delay_rotate         g_stage[].value_q[]           2     0  0.012     98.4      80.8      80.4
u_ink_limit            tag11_q[]                     2     0  0.011     98.4      93.7      93.6
u_lattice              tag_q[]                       2     0  0.010     98.4      93.7      93.7
csc_lane own logic     black_only2_q                 1     0  0.006     98.4      93.7      93.7
csc_lane own logic     table2_q                      1     0  0.006     98.4      93.0      93.0
u_bank2                expect_pending                1     0  0.006    100.0     100.0     100.0
u_bank2                compare_expect                1     0  0.006    100.0     100.0     100.0
u_bank1                expect_pending                1     0  0.006    100.0     100.0     100.0
u_bank2                bist_expect_q                 1     0  0.006    100.0     100.0     100.0
u_bank2                bist_write_q                  1     0  0.006    100.0     100.0     100.0
u_bank3                bist_write_q                  1     0  0.006    100.0     100.0     100.0
u_lattice              neutral_q                     1     0  0.006     98.4      93.7      93.7
u_bank1                bist_access_q                 1     0  0.006    100.0     100.0     100.0
u_bank3                compare_expect                1     0  0.006    100.0     100.0     100.0
u_bank1                bist_expect_q                 1     0  0.006    100.0     100.0     100.0
u_bank1                bist_data_q                   1     0  0.006    100.0     100.0     100.0
u_bank3                compare                       1     0  0.006    100.0     100.0     100.0
u_bank2                bist_check_q                  1     0  0.006    100.0     100.0     100.0
csc_lane own logic     node_write_q                  1     0  0.006    100.0     100.0     100.0
u_bank2                bist_capture                  1     0  0.006    100.0     100.0     100.0
u_bank3                bist_check_q                  1     0  0.006    100.0     100.0     100.0
u_bank0                expect_pending                1     0  0.006    100.0     100.0     100.0
u_bank3                bist_enable_q                 1     0  0.006    100.0     100.0     100.0
u_bank3                compare_pending               1     0  0.006    100.0     100.0     100.0
u_bank0                compare                       1     0  0.006    100.0     100.0     100.0
u_bank1                bist_check_q                  1     0  0.006    100.0     100.0     100.0
u_bank3                expect_pending                1     0  0.006    100.0     100.0     100.0
u_bank2                bist_fail                     1     0  0.006    100.0     100.0     100.0
u_black/u_curves       g_entry[].undercolor_q[]    310   310  0.006      0.0         -         -
u_bank1                compare_expect                1     0  0.005    100.0     100.0     100.0
u_bank0                bist_data_q                   1     0  0.005    100.0     100.0     100.0
u_bank3                bist_expect_q                 1     0  0.005    100.0     100.0     100.0
u_bank0                compare_expect                1     0  0.005    100.0     100.0     100.0
u_bank0                bist_expect_q                 1     0  0.005    100.0     100.0     100.0
u_bank0                bist_fail                     1     0  0.005    100.0     100.0     100.0
u_bank0                bist_access_q                 1     0  0.005    100.0     100.0     100.0
u_bank0                bist_check_q                  1     0  0.005    100.0     100.0     100.0
u_bank0                bist_enable_q                 1     0  0.005    100.0     100.0     100.0
u_bank2                bist_read_q                   1     0  0.005    100.0     100.0     100.0
u_bank2                bist_access_q                 1     0  0.005    100.0     100.0     100.0
u_bank0                bist_read_q                   1     0  0.005    100.0     100.0     100.0
u_bank1                compare_pending               1     0  0.005    100.0     100.0     100.0
u_bank1                compare                       1     0  0.005    100.0     100.0     100.0
u_bank1                bist_capture                  1     0  0.005    100.0     100.0     100.0
u_bank1                bist_write_q                  1     0  0.005    100.0     100.0     100.0
u_bank1                bist_read_q                   1     0  0.005    100.0     100.0     100.0
u_bank3                bist_fail                     1     0  0.005    100.0     100.0     100.0
u_bank3                bist_capture                  1     0  0.005    100.0     100.0     100.0
u_bank1                bist_fail                     1     0  0.005    100.0     100.0     100.0
u_bank0                bist_write_q                  1     0  0.005    100.0     100.0     100.0
csc_lane own logic     curve_write_q                 1     0  0.005    100.0     100.0     100.0
u_bank2                bist_enable_q                 1     0  0.005    100.0     100.0     100.0
u_bank3                bist_access_q                 1     0  0.005    100.0     100.0     100.0
u_bank3                bist_data_q                   1     0  0.005    100.0     100.0     100.0
u_bank0                bist_capture                  1     0  0.005    100.0     100.0     100.0
u_bank2                compare                       1     0  0.005    100.0     100.0     100.0
u_bank0                compare_pending               1     0  0.005    100.0     100.0     100.0
u_bank2                compare_pending               1     0  0.005    100.0     100.0     100.0
u_bank3                bist_read_q                   1     0  0.005    100.0     100.0     100.0
u_bank2                bist_data_q                   1     0  0.005    100.0     100.0     100.0
u_bank1                bist_enable_q                 1     0  0.005    100.0     100.0     100.0
u_black/u_curves       g_entry[].black_q[]         310   310  0.003      0.0         -         -
csc_lane own logic     node_data_q[]                30    30  0.001      0.0         -         -
csc_lane own logic     node_word_q[]                 9     9  0.000      0.0         -         -
csc_lane own logic     curve_data_q[]               10    10  0.000      0.0         -         -
csc_lane own logic     curve_index_q[]               7     7  0.000      0.0         -         -
csc_lane own logic     node_bank_q[]                 2     2  0.000      0.0         -         -
csc_lane own logic     curve_select_q                1     1  0.000      0.0         -         -
=====================  ========================  =====  ====  =====  =======  ========  ========

Clock-pin estimate: sg13g2_sdfrbpq_1 43.3 fJ an edge (median of 119 flops that never changed Q)
  7.297 mW of the clocked flops' 9.125 mW (80.0%) is clock-pin power; no estimate for sg13g2_sdfrbpq_2
3 latches (0.015 mW) are registers but have no edges, so they are not in the shares

Delay cells by name, by where their output goes, and by kind

=============  ====================  =========  =============================  =====  =====
name           cell                  drives     kind                           cells     mW
=============  ====================  =========  =============================  =====  =====
hold           sg13g2_dlygate4sd3_1  other      data logic                       218  0.080
hold           sg13g2_dlygate4sd3_1  scan link  scan-link and ECO delay cells    192  0.037
scan_hold      sg13g2_dlygate4sd1_1  scan link  scan-link and ECO delay cells    358  0.057
scan_hold_eco  sg13g2_dlygate4sd1_1  scan link  scan-link and ECO delay cells     13  0.003
=============  ====================  =========  =============================  =====  =====

Activity: pix_clk 2.50090e+08 per s against 2 / 8.000 ns = 2.50000e+08; 
Flop CLK and Q entries agree with every other pin of their nets (4118 nets); 0 flops change Q more often than they are clocked; idle flops see no clock edge in the window and are left out of the shares
