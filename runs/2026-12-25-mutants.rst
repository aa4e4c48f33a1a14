Mutants and their survivors
===========================

``signoff run --only mutants`` was run at both levels after each group of testbench changes, on 6 to 8 cores,
about 1 to 2 minutes a level. The first runs (RTL at commit 2c76d4f, testbench at commit 08799af) passed the bars
but left 7 survivors at the top and 8 in the lane. Each survivor was read in the RTL and given a directed check at
the block's ports where one exists. The design and the draw were not changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Verdict
   * - top
     - ink counter high-half clear stuck at 1
     - caught by ``table_load_errors``: a page of black text carries the K counter past 2^24 before a snapshot
       (testbench commit 7f4f9c3)
   * - top
     - ``command_zero_ctrl`` stuck at 0
     - caught by ``reset_pix``: a CTRL write of zeros during a pixel reset must end with OKAY (0da11cc)
   * - top
     - command word loaded outside the issue cycle
     - caught by ``reset_fab``: the master clears its write data at the fabric reset, and the node must keep the
       held word (246e8b9)
   * - top
     - data-phase word following the bus; NODE_INDEX written outside a write cycle
     - caught by ``table_load_errors`` with pipelined transfers and index registers read twice (d0878d3)
   * - top
     - divider step, ``chosen[4] & trial[4][1]``
     - proved equivalent by the tool: the trial's two low bits are always 0
   * - top
     - MBIST ``status_force`` stuck at 1
     - survives: the status word is resent while unchanged, which only delays a change by one round trip, within the
       11 ``tck`` cycles that the interface document allows before a capture shows an outcome
   * - lane
     - curve write enables stuck or inverted (entries 7 and 12, ``curve_write_q``)
     - caught by ``reset_pix``: pixel resets with the loader's last curve write still held, then a probe of the
       cleared curve (6e0e5cc, 3a8e4e0)
   * - lane
     - segment compare, ``minimum[1]`` stuck at 1
     - caught by ``ucr_floor``: grey probes at every segment start and the two values below it (3a8e4e0)
   * - lane
     - ``compare_pending`` never reset
     - survives: its inputs are reset, so it clears at the first clock edge inside any reset, and the lane's reset
       comes from the top's synchronizer and always spans edges
   * - lane
     - ``bist_access_q`` stuck at 1 (two draws)
     - survives: the SRAM acts on its BIST port only with a read or write enable, and the MBIST controller raises
       those only with the access enable; only the wrapper's guard assertion sees the difference, and mutant runs
       leave assertions out

Last runs, on RTL commit 07ce90e and testbench commit 3a8e4e0: top 30 of 30 over all modules and 19 of 20 in
control logic; lane 28 of 30 and 19 of 20. The four survivors above are the ones left, and no test was found for
them at the block's ports.
