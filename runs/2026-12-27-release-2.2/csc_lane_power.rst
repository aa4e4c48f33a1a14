Power breakdown of csc_lane from the sign-off run csc_lane, by scripts/power/breakdown.py

power_mw 42.1736, window 9044 ns, rows add up to 42.1736 mW (-0.0000%)

By unit and kind (mW)

===========================  =====  ======  =====  =====  ======  ========  ======  =====  ======  =====
unit                         cells    tree  gates   regs  macros  scan dly  spares   data   total      %
===========================  =====  ======  =====  =====  ======  ========  ======  =====  ======  =====
clock tree                     850  12.295      -      -       -         -       -      -  12.295   29.2
u_bank2                        328       -  0.013  0.325   4.020     0.002       -  0.022   4.383   10.4
u_bank1                        318       -  0.013  0.321   4.019     0.002       -  0.007   4.362   10.3
u_bank3                        367       -  0.013  0.318   4.018     0.001       -  0.013   4.362   10.3
u_bank0                        307       -  0.013  0.322   4.018     0.000       -  0.004   4.358   10.3
u_interp                      6713   0.018  0.013  1.405       -     0.003       -  2.192   3.631    8.6
u_ink_limit                   2826   0.022  0.013  0.664       -     0.004       -  0.886   1.588    3.8
u_ink_limit/u_divider         2610   0.045  0.026  0.673       -     0.006       -  0.803   1.552    3.7
u_black                       2229       -  0.013  0.780       -     0.011       -  0.423   1.227    2.9
u_ink_limit/u_delay            407       -  0.025  1.031       -     0.011       -  0.002   1.070    2.5
u_rotate                      1086       -  0.006  0.651       -     0.007       -  0.156   0.821    1.9
u_delay_weights                209       -  0.019  0.644       -     0.012       -  0.000   0.675    1.6
u_delay_pixel                  233       -  0.045  0.548       -     0.017       -  0.001   0.612    1.5
u_lattice                      740       -  0.006  0.285       -     0.004       -  0.183   0.478    1.1
csc_lane own logic             186       -  0.010  0.425       -         -       -  0.000   0.436    1.0
u_black/u_curves              2834   0.019  0.108  0.008       -     0.001       -  0.028   0.163    0.4
repair buffers                 477       -      -      -       -         -       -  0.062   0.062    0.1
port buffers                   178       -      -      -       -         -       -  0.043   0.043    0.1
u_delay_rotate                  12       -  0.013  0.023       -     0.000       -  0.000   0.036    0.1
scan lockup latches              6       -      -  0.014       -         -       -  0.000   0.014    0.0
scan-link delay cells           20       -      -      -       -     0.005       -      -   0.005    0.0
spare cells                    240       -      -      -       -         -   0.000      -   0.000    0.0
fill, tie and antenna cells  26747       -      -      -       -         -       -  0.000   0.000    0.0
total                        49923  12.399  0.349  8.437  16.075     0.089   0.000  4.824  42.174  100.0
===========================  =====  ======  =====  =====  ======  ========  ======  =====  ======  =====

By kind (mW)

=============================  =====  ========  =========  =======  ======  ====
kind                           cells  internal  switching  leakage   total     %
=============================  =====  ========  =========  =======  ======  ====
clock tree buffers and wires     855     8.855      3.543    0.001  12.399  29.4
clock gates                      101     0.238      0.111    0.000   0.349   0.8
registers                       2062     7.785      0.651    0.001   8.437  20.0
macros                             4    16.066      0.008    0.001  16.075  38.1
scan-link and ECO delay cells    563     0.073      0.016    0.000   0.089   0.2
spare cells                      240     0.000      0.000    0.000   0.000   0.0
data logic                     46098     1.738      3.084    0.002   4.824  11.4
=============================  =====  ========  =========  =======  ======  ====

Sign-off groups against the kinds (mW)

=============  ===========  ===========  ========================  =========
group          report.json  GROUP lines                     kinds  kinds sum
=============  ===========  ===========  ========================  =========
clock              12.7481       12.748              tree + gates     12.748
sequential          8.4372        8.437                 registers      8.437
macro              16.0752       16.075                    macros     16.075
combinational       4.9131        4.913  scan dly + spares + data      4.913
=============  ===========  ===========  ========================  =========

835 clock nets from pix_clk; 0 cells of the sign-off's clock group are not tree or gate here, 0 tree or gate cells are not in its clock group

Registers by unit: flops, their power, active clock edges against their clock port's edges, and edges at which Q does not change (by count and by power)

=====================  =====  ====  =====  =======  ========  ========
unit                   flops  idle  power  edges %  same % n  same % P
=====================  =====  ====  =====  =======  ========  ========
u_interp                 210     0  1.405     98.4      70.2      68.3
u_ink_limit/u_delay      172     0  1.031     98.4      76.3      73.7
u_black                  130     0  0.780     98.4      79.5      76.2
u_ink_limit/u_divider     99     0  0.673     98.4      70.8      67.5
u_ink_limit              108     0  0.664     98.4      76.6      73.7
u_rotate                 120     0  0.651     98.4      86.1      85.5
u_delay_weights           87     0  0.644     98.4      63.1      61.7
u_delay_pixel             91     0  0.548     98.4      75.4      72.1
csc_lane own logic       122    59  0.425     51.2      84.7      78.4
u_bank2                   63     0  0.325     99.0      91.5      91.3
u_bank0                   63     0  0.322     99.0      95.6      95.4
u_bank1                   63     0  0.321     99.0      92.9      92.7
u_bank3                   63     0  0.318     99.0      95.6      95.4
u_lattice                 44     0  0.285     98.4      67.5      65.1
u_delay_rotate             4     0  0.023     98.4      80.8      80.2
u_black/u_curves         620   620  0.008      0.0         -         -
all flops               2059   679  8.424     66.1      78.6      75.4
=====================  =====  ====  =====  =======  ========  ========

Registers by bank

=====================  ========================  =====  ====  =====  =======  ========  ========
unit                   bank                      flops  idle  power  edges %  same % n  same % P
=====================  ========================  =====  ====  =====  =======  ========  ========
u_interp               pair_rows_q[]               180     0  1.206     98.4      70.2      68.6
u_ink_limit/u_delay    g_stage[].value_q[]         129     0  0.760     98.4      76.3      73.9
u_rotate               vertex_q[]                  120     0  0.651     98.4      86.1      85.5
u_delay_pixel          g_stage[].value_q[]          78     0  0.470     98.4      75.4      72.0
u_delay_weights        g_stage[].value_q[]          58     0  0.398     98.4      63.1      61.9
u_ink_limit/u_delay    data_q[]                     43     0  0.272     98.4      76.3      73.0
u_ink_limit            cmyk_q[]                     42     0  0.250     98.4      75.6      72.7
csc_lane own logic     rgb2_q[]                     30     0  0.246     98.4      68.8      63.4
u_delay_weights        data_q[]                     29     0  0.246     98.4      63.1      61.4
u_interp               color_q[]                    30     0  0.199     98.4      70.0      66.6
u_black                color_q[]                    30     0  0.196     98.4      70.0      66.4
u_ink_limit            color11_q[]                  30     0  0.190     98.4      70.4      67.7
u_black                color_select_q[]             30     0  0.187     98.4      70.0      67.1
u_bank0                data_q[]                     32     0  0.170     98.4      93.0      92.8
u_bank2                data_q[]                     32     0  0.168     98.4      86.7      86.3
u_bank1                data_q[]                     32     0  0.166     98.4      89.0      88.8
u_bank3                data_q[]                     32     0  0.165     98.4      93.0      92.7
u_ink_limit/u_divider  remainder13_q[]              12     0  0.092     98.4      55.4      55.3
u_ink_limit/u_divider  remainder14_q[]              12     0  0.091     98.4      57.5      57.1
u_ink_limit/u_divider  remainder12_q[]              12     0  0.089     98.4      61.0      58.9
u_ink_limit            total11_q[]                  12     0  0.086     98.4      70.9      66.0
csc_lane own logic     valid[]                      15     0  0.084    100.0      99.8      99.8
u_ink_limit/u_divider  divisor14_q[]                12     0  0.083     98.4      70.9      67.1
u_ink_limit/u_divider  divisor12_q[]                12     0  0.083     98.4      70.9      67.2
u_black                odd_row_q[]                  10     0  0.079     98.4      56.8      56.1
u_ink_limit/u_divider  divisor13_q[]                12     0  0.078     98.4      70.9      67.7
u_delay_pixel          data_q[]                     13     0  0.078     98.4      75.4      72.7
u_ink_limit            allowed11_q[]                12     0  0.073     98.4      89.0      88.7
u_ink_limit/u_divider  quotient_q[]                 10     0  0.063     98.4      81.0      78.2
u_lattice              red_q[]                      10     0  0.061     98.4      69.9      66.6
csc_lane own logic     ink_limit_q[]                12     0  0.060    100.0     100.0     100.0
u_black                black_q[]                    10     0  0.059     98.4      88.1      87.9
u_black                undercolor_q[]               10     0  0.059     98.4      90.7      90.4
u_ink_limit            key11_q[]                    10     0  0.055     98.4      88.0      87.9
u_black                undercolor_odd_q[]           10     0  0.053     98.4      94.8      94.9
u_lattice              weight0_q[]                   8     0  0.053     98.4      67.4      65.0
u_black                black_odd_q[]                10     0  0.050     98.4      94.2      94.2
u_lattice              weight2_q[]                   7     0  0.050     98.4      61.9      61.1
u_black                undercolor_even_q[]          10     0  0.049     98.4      95.1      95.1
u_black                black_even_q[]               10     0  0.048     98.4      94.0      94.0
u_lattice              weight3_q[]                   7     0  0.048     98.4      61.1      60.0
u_lattice              weight1_q[]                   7     0  0.047     98.4      61.4      60.2
u_bank2                bist_addr_q[]                 9     0  0.046    100.0     100.0     100.0
u_bank3                bist_addr_q[]                 9     0  0.045    100.0     100.0     100.0
u_bank2                address_q[]                   9     0  0.045     98.4      88.1      87.8
u_bank1                bist_addr_q[]                 9     0  0.045    100.0     100.0     100.0
u_ink_limit/u_divider  quotient14_q[]                8     0  0.045     98.4      86.6      85.8
u_bank0                bist_addr_q[]                 9     0  0.045    100.0     100.0     100.0
u_bank1                address_q[]                   9     0  0.044     98.4      89.4      89.1
u_bank0                address_q[]                   9     0  0.042     98.4      94.4      94.3
u_bank3                address_q[]                   9     0  0.041     98.4      94.0      93.9
u_ink_limit/u_divider  quotient13_q[]                6     0  0.033     98.4      94.1      93.7
u_ink_limit/u_divider  quotient12_q[]                3     0  0.017     98.4      99.9      99.9
u_lattice              rotate_q[]                    2     0  0.012     98.4      80.8      80.5
u_delay_rotate         data_q[]                      2     0  0.012     98.4      80.8      80.0
csc_lane own logic     tag2_q[]                      2     0  0.011     98.4      93.7      93.8
u_delay_rotate         g_stage[].value_q[]           2     0  0.011     98.4      80.8      80.4
u_ink_limit            tag11_q[]                     2     0  0.010     98.4      93.7      93.6
u_lattice              tag_q[]                       2     0  0.009     98.4      93.7      93.7
csc_lane own logic     black_only2_q                 1     0  0.006     98.4      93.7      93.7
csc_lane own logic     table2_q                      1     0  0.006     98.4      93.0      93.0
u_bank2                expect_pending                1     0  0.005    100.0     100.0     100.0
u_bank2                compare_expect                1     0  0.005    100.0     100.0     100.0
u_bank1                expect_pending                1     0  0.005    100.0     100.0     100.0
u_bank2                bist_expect_q                 1     0  0.005    100.0     100.0     100.0
u_bank2                bist_write_q                  1     0  0.005    100.0     100.0     100.0
u_bank3                bist_write_q                  1     0  0.005    100.0     100.0     100.0
u_lattice              neutral_q                     1     0  0.005     98.4      93.7      93.7
u_bank1                bist_access_q                 1     0  0.005    100.0     100.0     100.0
u_bank3                compare_expect                1     0  0.005    100.0     100.0     100.0
u_bank1                bist_expect_q                 1     0  0.005    100.0     100.0     100.0
u_bank1                bist_data_q                   1     0  0.005    100.0     100.0     100.0
u_bank3                compare                       1     0  0.005    100.0     100.0     100.0
u_bank2                bist_check_q                  1     0  0.005    100.0     100.0     100.0
csc_lane own logic     node_write_q                  1     0  0.005    100.0     100.0     100.0
u_bank2                bist_capture                  1     0  0.005    100.0     100.0     100.0
u_bank3                bist_check_q                  1     0  0.005    100.0     100.0     100.0
u_bank0                expect_pending                1     0  0.005    100.0     100.0     100.0
u_bank3                bist_enable_q                 1     0  0.005    100.0     100.0     100.0
u_bank3                compare_pending               1     0  0.005    100.0     100.0     100.0
u_bank0                compare                       1     0  0.005    100.0     100.0     100.0
u_black/u_curves       g_entry[].undercolor_q[]    310   310  0.005      0.0         -         -
u_bank1                bist_check_q                  1     0  0.005    100.0     100.0     100.0
u_bank3                expect_pending                1     0  0.005    100.0     100.0     100.0
u_bank2                bist_fail                     1     0  0.005    100.0     100.0     100.0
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
u_black/u_curves       g_entry[].black_q[]         310   310  0.002      0.0         -         -
csc_lane own logic     node_data_q[]                30    30  0.001      0.0         -         -
csc_lane own logic     node_word_q[]                 9     9  0.000      0.0         -         -
csc_lane own logic     curve_data_q[]               10    10  0.000      0.0         -         -
csc_lane own logic     curve_index_q[]               7     7  0.000      0.0         -         -
csc_lane own logic     node_bank_q[]                 2     2  0.000      0.0         -         -
csc_lane own logic     curve_select_q                1     1  0.000      0.0         -         -
=====================  ========================  =====  ====  =====  =======  ========  ========

Clock-pin estimate: sg13g2_sdfrbpq_1 43.3 fJ an edge (median of 119 flops that never changed Q)
  6.713 mW of the clocked flops' 8.396 mW (80.0%) is clock-pin power; no estimate for sg13g2_sdfrbpq_2
3 latches (0.014 mW) are registers but have no edges, so they are not in the shares

Delay cells by name, by where their output goes, and by kind

=============  ====================  =========  =============================  =====  =====
name           cell                  drives     kind                           cells     mW
=============  ====================  =========  =============================  =====  =====
hold           sg13g2_dlygate4sd3_1  other      data logic                       218  0.073
hold           sg13g2_dlygate4sd3_1  scan link  scan-link and ECO delay cells    192  0.034
scan_hold      sg13g2_dlygate4sd1_1  scan link  scan-link and ECO delay cells    358  0.052
scan_hold_eco  sg13g2_dlygate4sd1_1  scan link  scan-link and ECO delay cells     13  0.002
=============  ====================  =========  =============================  =====  =====

Activity: pix_clk 2.30097e+08 per s against 2 / 8.695 ns = 2.30017e+08; 
Flop CLK and Q entries agree with every other pin of their nets (4118 nets); 0 flops change Q more often than they are clocked; idle flops see no clock edge in the window and are left out of the shares
