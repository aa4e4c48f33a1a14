Trial synthesis of the lane: choice of CURVE_ENTRIES
=====================================================

The lane was synthesized with the flow's own settings (hierarchical, ``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``,
slow corner Liberty), once for each curve size, to set ``CURVE_ENTRIES`` nearest the planned 18,000 cells per
lane. Logic cells are all standard cells of ``1_2_yosys.v`` less buffers and tie cells. The four SRAMs are counted
as cells. The RTL is that of commit 167c114 with only the package's ``CURVE_ENTRIES`` changed, and the runs were made
with ORFS ``do-1_synth`` on 2 to 4 threads.

.. list-table::
   :header-rows: 1

   * - CURVE_ENTRIES
     - all cells
     - buffers and ties
     - logic cells
     - against 18,000
   * - 21
     - 18,185
     - 942
     - 17,243
     - -757
   * - 22
     - 18,553
     - 964
     - 17,589
     - -411
   * - 23
     - 18,675
     - 985
     - 17,690
     - -310
   * - 24
     - 18,840
     - 983
     - 17,857
     - -143
   * - 25
     - 18,489
     - 950
     - 17,539
     - -461
   * - 26
     - 19,231
     - 1,001
     - 18,230
     - +230
   * - 27
     - 19,181
     - 993
     - 18,188
     - +188
   * - 28
     - 19,632
     - 1,022
     - 18,610
     - +610
   * - 29
     - 19,355
     - 1,037
     - 18,318
     - +318
   * - 30
     - 19,705
     - 1,048
     - 18,657
     - +657
   * - 31
     - 19,554
     - 1,031
     - 18,523
     - +523
   * - 33 (planned)
     - 19,557
     - 1,048
     - 18,509
     - +509

The count does not grow evenly with the curve size, because the curve position ``m * (N - 1)`` is a shift for
N - 1 a power of two and a constant multiplier otherwise, and the multiplier's cost depends on the constant. We set
``CURVE_ENTRIES = 24``, the nearest to 18,000 in the range 17 to 65 among the sizes tried, 143 cells below the plan.
Sizes above 33 were not synthesized. Each extra entry adds 20 curve flip-flops and their write enables, so
every size above 33 lies further over the plan than 33 itself. The vectors in tests/cases were regenerated for 24
entries.

Second trial after the curve lookup was rebuilt
-----------------------------------------------

The placement run showed the curve lookup as the lane's worst path, and the lookup was rebuilt (commit 6ba7acc:
the segment found by comparison with the segment starts, entries read as even and odd halves). This made the lane
smaller at every size, so the sweep was repeated at commit efe366e in the same way.

.. list-table::
   :header-rows: 1

   * - CURVE_ENTRIES
     - logic cells
     - against 18,000
   * - 24 (set before)
     - 17,402
     - -598
   * - 26
     - 17,523
     - -477
   * - 27
     - 17,443
     - -557
   * - 28
     - 17,777
     - -223
   * - 29
     - 17,732
     - -268
   * - 30
     - 17,927
     - -73
   * - 31
     - 17,964
     - -36
   * - 32
     - 18,172
     - +172
   * - 33
     - 17,058
     - -942
   * - 34
     - 18,453
     - +453
   * - 35
     - 18,315
     - +315
   * - 36
     - 18,316
     - +316
   * - 37
     - 17,905
     - -95

Sizes 33 and 37 come out small because N - 1 is a power of two or near one, so the position multiply is cheap. We
set ``CURVE_ENTRIES = 31``, 36 cells below the plan, and regenerated the vectors. The counts move by a few hundred
cells between ABC runs of nearly the same logic, so 30, 31 and 37 are all within that spread of the plan.
