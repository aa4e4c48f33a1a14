Power breakdown of csc_top from the sign-off run csc_top_g125, by scripts/power/breakdown.py

power_mw 203.1530, window 8321 ns, rows add up to 203.1530 mW (+0.0000%)
4 instances of csc_lane count with power_mw 45.8379 of the sign-off run csc_lane_g125

By unit and kind (mW)

===========================  ======  ======  =====  =====  =======  ========  ======  =====  =======  =====
unit                          cells    tree  gates   regs   macros  scan dly  spares   data    total      %
===========================  ======  ======  =====  =====  =======  ========  ======  =====  =======  =====
u_lane0                           1       -      -      -   45.838         -       -      -   45.838   22.6
u_lane1                           1       -      -      -   45.838         -       -      -   45.838   22.6
u_lane2                           1       -      -      -   45.838         -       -      -   45.838   22.6
u_lane3                           1       -      -      -   45.838         -       -      -   45.838   22.6
clock tree                      799  10.573      -      -        -         -       -      -   10.573    5.2
u_ink_counters                 3246   0.507  0.026  1.736        -     0.013       -  0.570    2.851    1.4
u_output_stage                 1875       -  0.011  1.797        -     0.087       -  0.223    2.118    1.0
u_input_stage                   653   0.230  0.009  1.214        -     0.011       -  0.070    1.533    0.8
u_control/u_pix_control         681       -      -  0.763        -     0.000       -  0.000    0.763    0.4
u_control/u_regfile            1151       -      -  0.760        -     0.000       -  0.001    0.761    0.4
u_control/u_mbist               546       -      -  0.443        -     0.000       -  0.000    0.443    0.2
repair buffers                  715       -      -      -        -         -       -  0.431    0.431    0.2
port buffers                    410       -      -      -        -         -       -  0.186    0.186    0.1
u_control/u_tap                 403       -      -  0.059        -         -       -  0.000    0.059    0.0
scan lockup latches              40       -      -  0.057        -         -       -  0.000    0.057    0.0
u_pix_reset_sync                  6       -      -  0.011        -         -       -  0.000    0.011    0.0
u_fab_reset_sync                  9       -      -  0.009        -         -       -  0.000    0.009    0.0
u_tag_decode                     88       -      -      -        -         -       -  0.006    0.006    0.0
csc_top own logic                 1       -  0.002      -        -         -       -      -    0.002    0.0
spare cells                     440       -      -      -        -         -   0.000      -    0.000    0.0
scan-link delay cells            16       -      -      -        -     0.000       -      -    0.000    0.0
u_control                        33       -      -      -        -         -       -  0.000    0.000    0.0
fill, tie and antenna cells  162997       -      -      -        -         -       -  0.000    0.000    0.0
total                        174113  11.310  0.047  6.848  183.352     0.110   0.000  1.485  203.153  100.0
===========================  ======  ======  =====  =====  =======  ========  ======  =====  =======  =====

By kind (mW)

=============================  ======  ========  =========  =======  =======  ====
kind                            cells  internal  switching  leakage    total     %
=============================  ======  ========  =========  =======  =======  ====
clock tree buffers and wires      832     7.653      3.656    0.001   11.310   5.6
clock gates                        14     0.035      0.013    0.000    0.047   0.0
registers                        1841     6.352      0.496    0.001    6.848   3.4
macros                              4   151.103     32.225    0.023  183.352  90.3
scan-link and ECO delay cells     545     0.085      0.025    0.000    0.110   0.1
spare cells                       440     0.000      0.000    0.000    0.000   0.0
data logic                     170437     0.701      0.783    0.001    1.485   0.7
=============================  ======  ========  =========  =======  =======  ====

Sign-off groups against the kinds (mW)

=============  ===========  ===========  ========================  =========
group          report.json  GROUP lines                     kinds  kinds sum
=============  ===========  ===========  ========================  =========
clock              11.3571       11.357              tree + gates     11.357
sequential          6.8485        6.849                 registers      6.848
macro             183.3516      183.352                    macros    183.352
combinational       1.5959        1.596  scan dly + spares + data      1.596
=============  ===========  ===========  ========================  =========

675 clock nets from pix_clk, fab_clk, tck; 0 cells of the sign-off's clock group are not tree or gate here, 0 tree or gate cells are not in its clock group

Registers by unit: flops, their power, active clock edges against their clock port's edges, and edges at which Q does not change (by count and by power)

=======================  =====  ====  =====  =======  ========  ========
unit                     flops  idle  power  edges %  same % n  same % P
=======================  =====  ====  =====  =======  ========  ========
u_output_stage             510   336  1.797     33.6      76.2      71.5
u_ink_counters             547   292  1.736     45.1      80.1      75.0
u_input_stage              275   128  1.214     52.7      73.9      69.8
u_control/u_pix_control    141     0  0.763    100.0     100.0     100.0
u_control/u_regfile        175     0  0.760    100.0     100.0     100.0
u_control/u_mbist           82     0  0.443    100.0     100.0     100.0
u_control/u_tap             87     0  0.059    100.0     100.0     100.0
u_pix_reset_sync             2     0  0.011    100.0     100.0     100.0
u_fab_reset_sync             2     0  0.009    100.0     100.0     100.0
all flops                 1821   756  6.792     57.8      87.7      81.8
=======================  =====  ====  =====  =======  ========  ========

Registers by bank

=======================  ==============================  =====  ====  =====  =======  ========  ========
unit                     bank                            flops  idle  power  edges %  same % n  same % P
=======================  ==============================  =====  ====  =====  =======  ========  ========
u_output_stage           cmyk_data[]                       168     0  1.343     98.4      75.3      70.8
u_input_stage            head_data[]                       128     0  0.915     98.4      70.0      66.3
u_ink_counters           count[]                           192    96  0.611     45.7      75.7      67.5
u_output_stage           g_skid[].entry[]                  336   336  0.422      0.0         -         -
u_ink_counters           beat_sum_q[]                       48     0  0.325    100.0      73.6      71.1
u_ink_counters           sum_a[]                            48     0  0.324    100.0      73.6      70.8
u_input_stage            skid_data[]                       128   128  0.194      0.0         -         -
u_ink_counters           ink_word[]                         32     0  0.173    100.0     100.0     100.0
u_control/u_pix_control  answer_data[]                      32     0  0.173    100.0     100.0     100.0
u_control/u_pix_control  node_data[]                        30     0  0.162    100.0     100.0     100.0
u_control/u_regfile      ahb_rdata[]                        32     0  0.139    100.0     100.0     100.0
u_control/u_regfile      command_data[]                     30     0  0.130    100.0     100.0     100.0
u_ink_counters           g_snap[].snap_q[]                 192   192  0.122      0.0         -         -
u_control/u_mbist        status_word[]                      19     0  0.102    100.0     100.0     100.0
u_control/u_mbist        fail[]                             16     0  0.086    100.0     100.0     100.0
u_input_stage            rank_valid[]                       15     0  0.082    100.0      99.8      99.8
u_ink_counters           carry[]                            12     0  0.074    100.0      83.1      78.0
u_control/u_pix_control  held_ink_limit[]                   12     0  0.065    100.0     100.0     100.0
u_control/u_pix_control  ink_limit[]                        12     0  0.065    100.0     100.0     100.0
u_control/u_pix_control  loader_index[]                     11     0  0.060    100.0     100.0     100.0
u_control/u_regfile      config_ink_limit[]                 12     0  0.052    100.0     100.0     100.0
u_control/u_regfile      ink_limit[]                        12     0  0.052    100.0     100.0     100.0
u_control/u_mbist        count[]                             9     0  0.049    100.0     100.0     100.0
u_control/u_mbist        bist_addr[]                         9     0  0.049    100.0     100.0     100.0
u_control/u_regfile      command_index[]                    11     0  0.048    100.0     100.0     100.0
u_control/u_regfile      node_number[]                      10     0  0.044    100.0     100.0     100.0
u_control/u_pix_control  held_tag_map[]                      8     0  0.043    100.0     100.0     100.0
u_control/u_pix_control  tag_map[]                           8     0  0.043    100.0     100.0     100.0
u_control/u_regfile      tag_map[]                           8     0  0.035    100.0     100.0     100.0
u_control/u_regfile      config_tag_map[]                    8     0  0.035    100.0     100.0     100.0
u_control/u_regfile      curve_entry[]                       7     0  0.031    100.0     100.0     100.0
u_control/u_mbist        state[]                             5     0  0.027    100.0     100.0     100.0
u_control/u_regfile      bus_state[]                         6     0  0.026    100.0     100.0     100.0
u_ink_counters           snapshot_stage[]                    4     0  0.024    100.0     100.0     100.0
u_ink_counters           clear_stage[]                       4     0  0.023    100.0     100.0     100.0
u_ink_counters           saturated[]                         4     0  0.022    100.0     100.0     100.0
u_control/u_tap          data_shift[]                       32     0  0.021    100.0     100.0     100.0
u_control/u_regfile      phase_word[]                        4     0  0.017    100.0     100.0     100.0
u_control/u_regfile      command_address[]                   4     0  0.017    100.0     100.0     100.0
u_control/u_mbist        u_sync_status_answer/stage[]        3     0  0.016    100.0     100.0     100.0
u_control/u_pix_control  u_sync_config_request/stage[]       3     0  0.016    100.0     100.0     100.0
u_control/u_pix_control  ink_select[]                        3     0  0.016    100.0     100.0     100.0
u_ink_counters           select_q[]                          3     0  0.016    100.0     100.0     100.0
u_control/u_mbist        u_sync_start/stage[]                3     0  0.016    100.0     100.0     100.0
u_control/u_pix_control  fetch_step[]                        3     0  0.016    100.0     100.0     100.0
u_control/u_mbist        element[]                           3     0  0.016    100.0     100.0     100.0
u_control/u_pix_control  u_sync_command_request/stage[]      3     0  0.016    100.0     100.0     100.0
u_control/u_pix_control  loader_settle[]                     3     0  0.016    100.0     100.0     100.0
u_control/u_regfile      u_sync_config_answer/stage[]        3     0  0.013    100.0     100.0     100.0
u_control/u_regfile      u_sync_command_answer/stage[]       3     0  0.013    100.0     100.0     100.0
u_control/u_regfile      ink_select[]                        3     0  0.013    100.0     100.0     100.0
u_control/u_tap          status_copy[]                      19     0  0.013    100.0     100.0     100.0
u_output_stage           skid_count[]                        2     0  0.011    100.0     100.0     100.0
u_pix_reset_sync         stage[]                             2     0  0.011    100.0     100.0     100.0
u_control/u_mbist        u_sync_tap_alive/stage[]            2     0  0.011    100.0     100.0     100.0
u_control/u_tap          state[]                            16     0  0.011    100.0     100.0     100.0
u_control/u_pix_control  u_sync_fab_alive/stage[]            2     0  0.011    100.0     100.0     100.0
u_control/u_regfile      u_sync_tables_valid/stage[]         2     0  0.009    100.0     100.0     100.0
u_control/u_regfile      u_sync_pix_alive/stage[]            2     0  0.009    100.0     100.0     100.0
u_control/u_regfile      u_sync_running/stage[]              2     0  0.009    100.0     100.0     100.0
u_fab_reset_sync         stage[]                             2     0  0.009    100.0     100.0     100.0
u_control/u_regfile      u_sync_config_held/stage[]          2     0  0.009    100.0     100.0     100.0
u_control/u_regfile      u_sync_pipe_empty/stage[]           2     0  0.009    100.0      99.9      99.9
u_control/u_regfile      u_sync_mbist_active/stage[]         2     0  0.009    100.0     100.0     100.0
u_input_stage            pipe_empty                          1     0  0.007    100.0     100.0     100.0
u_ink_counters           fire_a                              1     0  0.006    100.0      99.9      99.9
u_ink_counters           fire_q                              1     0  0.006    100.0      99.9      99.9
u_input_stage            head_valid                          1     0  0.006    100.0      99.8      99.8
u_output_stage           adv                                 1     0  0.006    100.0     100.0     100.0
u_input_stage            rgb_ready                           1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  config_answer                       1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  status_tables_valid                 1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  run                                 1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        status_request                      1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        status_force                        1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  pix_alive                           1     0  0.005    100.0     100.0     100.0
u_output_stage           cmyk_valid                          1     0  0.005    100.0      99.8      99.8
u_ink_counters           clear_a                             1     0  0.005    100.0     100.0     100.0
u_output_stage           write_pointer                       1     0  0.005    100.0     100.0     100.0
u_output_stage           read_pointer                        1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        bist_check                          1     0  0.005    100.0     100.0     100.0
u_input_stage            skid_valid                          1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  config_held                         1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  ink_snapshot                        1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  ink_clear                           1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  curve_write                         1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  node_write                          1     0  0.005    100.0     100.0     100.0
u_ink_counters           snapshot_a                          1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        done                                1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  answer_error                        1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        bist_write                          1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        bist_enable                         1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        bist_data                           1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        phase                               1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        busy                                1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        request_in_reset                    1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        start_last                          1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        refused                             1     0  0.005    100.0     100.0     100.0
u_control/u_mbist        bist_access                         1     0  0.005    100.0     100.0     100.0
u_control/u_pix_control  command_answer                      1     0  0.005    100.0     100.0     100.0
u_control/u_regfile      config_dirty                        1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      config_request                      1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      command_config                      1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      curve_select                        1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      node_table                          1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      fab_alive                           1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      command_request                     1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      ahb_resp                            1     0  0.004    100.0     100.0     100.0
u_control/u_regfile      readyout                            1     0  0.004    100.0      99.9      99.9
u_control/u_regfile      early_transfer                      1     0  0.004    100.0     100.0     100.0
u_control/u_tap          instruction_shift[]                 4     0  0.003    100.0     100.0     100.0
u_control/u_tap          instruction[]                       4     0  0.003    100.0     100.0     100.0
u_control/u_tap          u_sync_status_request/stage[]       3     0  0.002    100.0     100.0     100.0
u_control/u_tap          u_reset_sync/stage[]                2     0  0.002    100.0     100.0     100.0
u_control/u_tap          u_sync_pix_alive/stage[]            2     0  0.001    100.0     100.0     100.0
u_control/u_tap          status_answer                       1     0  0.001    100.0     100.0     100.0
u_control/u_tap          tap_alive                           1     0  0.001    100.0     100.0     100.0
u_control/u_tap          tap_tdo                             1     0  0.001    100.0     100.0     100.0
u_control/u_tap          tap_tdo_en                          1     0  0.001    100.0     100.0     100.0
u_control/u_tap          start_toggle                        1     0  0.001    100.0     100.0     100.0
u_ink_counters           snap_saturated[]                    4     4  0.000      0.0         -         -
=======================  ==============================  =====  ====  =====  =======  ========  ========

Clock-pin estimate: sg13g2_dfrbpq_1 53.2 fJ an edge (median of 87 flops that never changed Q), sg13g2_sdfrbpq_1 43.3 fJ an edge (median of 419 flops that never changed Q), sg13g2_sdfrbpq_2 43.2 fJ an edge (median of 51 flops that never changed Q)
  5.044 mW of the clocked flops' 6.052 mW (83.3%) is clock-pin power
20 latches (0.057 mW) are registers but have no edges, so they are not in the shares

Delay cells by name, by where their output goes, and by kind

=============  ====================  =========  =============================  =====  =====
name           cell                  drives     kind                           cells     mW
=============  ====================  =========  =============================  =====  =====
hold           sg13g2_dlygate4sd3_1  other      data logic                       629  0.480
hold           sg13g2_dlygate4sd3_1  scan link  scan-link and ECO delay cells    133  0.018
hold_eco       sg13g2_dlygate4sd1_1  other      scan-link and ECO delay cells    149  0.077
scan_hold      sg13g2_dlygate4sd1_1  scan link  scan-link and ECO delay cells    251  0.015
scan_hold_eco  sg13g2_dlygate4sd1_1  scan link  scan-link and ECO delay cells     12  0.000
=============  ====================  =========  =============================  =====  =====

Activity: pix_clk 2.50090e+08 per s against 2 / 8.000 ns = 2.50000e+08; fab_clk 1.99976e+08 against 2.00000e+08; tck 2.49970e+07 against 2.50000e+07
Flop CLK and Q entries agree with every other pin of their nets (3642 nets); 0 flops change Q more often than they are clocked; idle flops see no clock edge in the window and are left out of the shares
