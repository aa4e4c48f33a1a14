Release 1.2 model and testbench for near-neutral text
=====================================================

Text from the compositor's renderer arrives as gray with R, G and B unequal in bit 0. Release 1.1 compares all ten
bits for the neutral-text rule, so such text misses it and prints through the table with colored fringes. The ECO's
lattice unit compares bits 9:1. We changed the reference model to the same rule (a black-only pixel with R, G and B
equal in bits 9:1 leaves with C = M = Y = 0 and K = 1023 - R, all ten bits of R), regenerated the vectors, and gave
the testbench a ``near_neutral`` run. All three are patches in eco/ on top of the lattice patch.

The model's tests now take (300, 300, 301) as neutral, and check the straddling pairs (201, 202, 201), (511, 512,
511) and (767, 768, 768), channels apart in bit 1 or above, the near-gray pairs at both ends of the range, and K
from R where R holds the odd value. The test with (1023, 1022, 1023) leaves the ink limit open, because the
neutral-text configuration's limit of 0 also gives C = M = Y = K = 0 on the normal path. The generator's new
``near_neutral`` scenario (2,048 pixels, two lines) starts with those pairs and with single-bit moves of each channel
in every tag, then mixes exact gray, near gray, straddling pairs and color. It refuses a black-only pixel whose
normal path gives the neutral result, since that pixel could not tell the two rules apart. The regenerated ``tags``
expectations change in 228 pixels.

The ``near_neutral`` run checks the model's vectors against its own reading of the rule, then sends the page at
full rate with the sink always ready, checks every beat and the latency of 17 cycles, and requires 256 cycles for
each line to enter. It then loads what the ``tags`` page adds and converts that page. The sign-off allows twelve
bench runs, so the ECO's design files drop ``tags_neutral`` and keep ``near_neutral``, which converts the same
``tags`` page. The ECO's bench reads its vectors from the patched copy (build/eco/src/tests/cases), since the bench
runs from the project's root.

Release 1.1 RTL
---------------

The same run was made on a copy of rtl/, model/, tb/ and tests/ with the model and bench patches and without the
lattice patch, outside the repository, with a design file that lists ``+test=near_neutral`` alone
(``signoff run ... --only bench``). It fails on the first near-gray black-only pixel, (200, 201, 200) with tag 1::

   FAIL  bench        0 of 1 items passed, 25 s
           fail run/test=near_neutral: BENCH FAIL: near_neutral: output beat 1 pixel 2 is tag 1 C 465 M 453 Y 436
           K 443, expected tag 1 C 0 M 0 Y 0 K 823 at 138477.2 ns
   SIGNOFF FAIL csc_top_eco (not signed off): 0 passed; failed: bench

With the vectors made by the release 1.1 model instead, the bench's own check stops the run before any pixel is
sent::

   BENCH FAIL: near_neutral: near_neutral pixel 6 (R 200 G 201 B 200, black only) is expected as tag 1 C 465 M 453
   Y 436 K 443

Five hand-made changes of the ECO's compare, each in its own copy, all fail the run: bits 9:2 compared, bits 8:1
compared, the G-to-B compare left out, K from G, and the black-only flag left out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (release sign-off)
     - ECO (make eco-bench, eco-coverage, eco-mutants, 4 cores)
   * - bench runs
     - 12 of 12 pass
     - 12 of 12 pass, ``near_neutral`` in place of ``tags_neutral``
   * - coverage (top)
     - 98.9% of lines, 94.5% of branches
     - 98.9% of lines (699 of 707), 94.5% of branches (312 of 330), the same points uncovered
   * - mutants, top
     - 29 of 30 and 19 of 20, survivors 31 and 97
     - 29 of 30 and 19 of 20, survivors 31 and 97
   * - mutants, lane
     - 28 of 30 and 19 of 20, survivors 6, 24 and 90
     - 28 of 30 and 19 of 20, survivors 6, 25 and 90

The lane's draw now holds a mutant of the new compare (number 14, the first term of the compare inverted), which
is caught, and the draw's numbers after it move by one. Survivor 25 is the mutant that release 1.1 drew as 24
(``u_bank1.bist_access_q`` stuck at 1). Every survivor is one of release 1.1's, with the reasons in the mutants
record, and none lies in the lattice unit.

Not run
-------

Gate-level simulation, the ECO's layout and the rest of its sign-off were not run here. The specification's
section Neutral text was not changed with these patches.
