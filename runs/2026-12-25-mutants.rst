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
     - survives: equivalent, since ``trial[4][1]`` is always 0, which the tool's proof does not decide in time
   * - top
     - MBIST ``status_force`` stuck at 1
     - survives: it only delays a status change by one round trip, within what the interface document allows
   * - lane
     - curve write enables stuck or inverted (entries 7 and 12, ``curve_write_q``)
     - caught by ``reset_pix``: pixel resets with the loader's last curve write still held, then a probe of the
       cleared curve (6e0e5cc, 3a8e4e0)
   * - lane
     - segment compare, ``minimum[1]`` stuck at 1
     - caught by ``ucr_floor``: grey probes at every segment start and the two values below it (3a8e4e0)
   * - lane
     - ``compare_pending`` never reset
     - survives: every legal reset spans a clock edge, which clears it through its reset inputs
   * - lane
     - ``bist_access_q`` stuck at 1 (two draws)
     - survives: no BIST read or write is ever raised without it, so only the macro's enable in idle cycles differs

Remaining survivors
-------------------

We looked at each remaining survivor again for an input that shows it at an observation point: the ports, the TAP's
data registers, a capture through the scan chains and the MBIST status. The mutant runs simulate the RTL, which has
no chains yet (the scan script stitches them after placement), so a scan capture cannot show any mutant there. For
the five below no test exists, and the steps give the reason.

Divider step, ``chosen[4]`` stuck at 0 (top, survivor 31)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant sits in ``u_lane2.u_ink_limit.u_divider.u_step12`` (3 quotient bits, 17-bit trials), in the term
``remainder_terms[1][4] = chosen[4] & trial[4][1]``. The netlist that the tool simulates shows the mutated AND on
bit 1 of ``trial[4]``.

#. ``trial[4]`` is ``{2'b00, remainder, 3'b000}`` minus 4 times the divisor.
#. Both operands have 0 in bits 1 and 0, so the difference has 0 there too.
#. The term is 0 with and without the mutant, for every remainder and divisor, and ``next_remainder[1]`` never
   differs. No input can show the mutant.

A proof on the step module alone agrees. ``yosys`` with ``read_slang rtl/csc_lane_divider_step.sv -G BITS=3``,
``proc``, ``flatten`` and ``sat -prove trial[69] 0 -prove trial[68] 0 -prove remainder_terms[12] 0`` (bits 1 and
0 of ``trial[4]``, and the term) ends with "SAT proof finished - no model found: SUCCESS!". As a control, the same
command on ``trial[70]`` (bit 2) finds a counterexample (divisor 2041, remainder 256).

The tool's own proof runs on the whole top under a CPU limit of 20 s. It found this mutant equivalent in 3 s at
08:06, on the RTL before commit 07ce90e (drawn as number 30 then), and the record's first version took that
verdict over. On the frozen RTL it stopped at the limit in all five runs since, with nothing in
``proof31.log``. We ran one of them with ``-j 1`` so that the proof had a core of its own
(``build/ci/mutants-top-j1``). The machine carried a load of 8 to 16 from other work, but the limit is on CPU time,
and the proof stopped there as in the runs on 3 and 8 cores. Load is therefore not the cause.

MBIST ``status_force`` stuck at 1 (top, survivor 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. ``status_force`` only enters ``status_send``. Stuck at 1, the pixel side sends the status word again each time
   the TAP has answered the last one, so there is always a word crossing.
#. A resent word equals the one before, and the word is still loaded only with a send, so the TAP's copy goes
   through the same values as without the mutant. A change can only wait for the word in flight, which is one
   round trip of 3 to 4 ``tck`` cycles and about 4 pixel cycles.
#. The copy reaches a port only as TDO after Capture-DR of MBIST_STATUS. The interface document, section TAP,
   requires the start's outcome at a capture 11 or more ``tck`` cycles after the Update-DR, and says that an earlier
   capture may show the previous status.
#. After an Update-DR of MBIST_CTRL the instruction must change before MBIST_STATUS can be captured. Select-DR,
   Select-IR, Capture-IR, four cycles of Shift-IR, Exit1-IR, Update-IR, Select-DR and Capture-DR put the earliest
   capture at the 11th rising edge after the edge that leaves Update-DR, and it sees the copy as of the 10th.
#. A throwaway bench (not kept in the repository) started the MBIST 40 times, each after a pixel reset and 40 to
   79 idle ``tck`` cycles, and counted the ``tck`` edges from the Update-DR to the copy's BUSY. The RTL took
   5 edges in all 40 trials. A copy of ``csc_mbist`` with 1 in place of ``status_force`` in ``status_send`` took
   6 to 9 (7 in 11 trials, 9 in 15). Both are earlier than the first possible capture.
#. A change that the TAP does not request, such as DONE at a run's end, can be polled with one capture about every
   four ``tck`` cycles. The same section gives it the same 11 cycles, which the mutant's 9 meet.
#. After a pixel or TAP reset both designs send a word anyway, since the reset sets ``status_force``.

A test would therefore have to hold the TAP to a latency that the interface document does not give.

``compare_pending`` never reset (lane, survivor 6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. ``compare_pending`` is formed from ``bist_access_q``, ``bist_read_q`` and ``bist_check_q``, which the same
   ``reset_n`` clears at once.
#. Without its own reset it takes 0 at the first ``pix_clk`` edge inside the reset. ``compare``, which it feeds,
   is held at 0 by the reset meanwhile.
#. The lane's ``reset_n`` is the top's synchronized pixel reset, which rises only at the second ``pix_clk`` edge
   after ``pix_rst_n`` rises. The interface document asks for ``pix_rst_n`` low for at least 100 ns with the clocks
   running. Every reset therefore spans clock edges, and both flip-flops leave it at 0 with and without the mutant.
#. A reset with no edge in it would need ``scan_mode`` raised while ``pix_rst_n`` is low, which the document rules
   out. Even then a stray compare could only set a fail bit if a start were accepted two cycles later, since the
   same reset clears the MBIST's BUSY.

``bist_access_q`` stuck at 1 (lane, survivors 24 and 90)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The MBIST controller registers ``bist_access`` as "state is RUN", and ``bist_write`` and ``bist_read`` as RUN
   with and without a write, in one process with one reset. The bank registers all three again in one process
   with one reset. So ``bist_write_q`` and ``bist_read_q`` are never 1 while ``bist_access_q`` is 0.
#. Survivor 90 leaves out ``bist_access_q`` only in ``bist_access_q & bist_read_q`` of ``bist_capture``, which has
   the same value in every reachable state.
#. Survivor 24 also holds the macro's ``A_BIST_MEN`` at 1. The kit's model acts on its enable only together with a
   read or write enable, and it uses the functional port while ``A_BIST_EN`` is low. What remains is the enable
   high without a read or write in the MBIST's entry and exit cycles. The datasheet forbids that, and only the SRAM
   wrapper's assertion checks it. Mutant runs leave assertions out, and the bench cannot reach the macro's pins.
#. The MBIST status shows the same fail bits, since reads, writes and compares are unchanged.

Last runs
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Folder
     - RTL
     - Testbench
     - Over all modules
     - Control logic
     - Survivors
   * - top
     - ``build/ci/mutants-top-j1`` (``-j 1``)
     - 07ce90e
     - 266b047
     - 29 of 30
     - 19 of 20
     - 31, 97
   * - top
     - ``build/ci/mutants-final/mutants-top`` (``-j 3``)
     - 07ce90e
     - 6dbac31
     - 29 of 30
     - 19 of 20
     - 31, 97
   * - lane
     - ``build/ci/mutants-final/mutants-lane`` (``-j 3``)
     - 07ce90e
     - 6dbac31
     - 28 of 30
     - 19 of 20
     - 6, 24, 90

The bars are 26 of 30 and 14 of 20, and both levels pass them. No testbench change came out of this review, so the
bench and coverage were not run again for it.
