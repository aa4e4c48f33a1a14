Release 1.0
===========

Release 1.0 is the clean build of commit 5a728e5 (RTL 07ce90e): an empty build folder, a clean checkout and one
``make signoff`` at 8 threads (runs/2026-12-25-closure/record.rst). Its sign-off record, written by ``signoff run
--record`` on that build, is in runs/signoff.csv as of commit 82f2b3a.

Verdicts
--------

``signoff run --release`` on the same build, each level with an output folder of its own, after the record::

   SIGNOFF PASS csc_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS csc_top: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` itself gave SIGNOFF PASS at the lane and, at the top, failed only the record, whose figures were
those of an earlier build; the record run then passed (closure record, section Verdicts). signoff/pending is empty.

Views
-----

``make views`` copies into build/views, for csc_lane and csc_top: the GDS, the abstract with each pin's antenna gate
and diffusion areas (the top's obstructions leave the notch free), Liberty for func, shift, capture and mbist at the
slow, typical and fast corners plus the flow's view per corner, the SDC that each mode and corner session read, the
netlist with antenna diodes and without fill, SPEF per corner, and the scan chain definition of each level written
from its final database.

``make views-check`` (scripts/views/check_views.py) read them back on this build, with the scripts of commit 0a0b498:

* each GDS has one top cell with the LEF's name and bounding box, and the lane inside the top's GDS matches the
  lane's own GDS four times;
* all 30 Liberty views parse, with the LEF's cell, pins and directions, and their corner's voltage and temperature;
* every instance, net and port that each SPEF names is in the netlist;
* the top's netlist, read in OpenROAD with the lane's LEF and per-mode Liberty, the top's SPEF and the hand-off SDC,
  with the sign-off's port drivers, gives setup within 3.6 ps and hold equal to the top's sign-off in every mode at
  the slow and fast corners.

47 of 47 items pass, and the self-test catches 10 of 10 damaged inputs. The scan shift simulation reads its chains
from the scan chain definition and refuses one that disagrees with the netlists.

Simulations on the final netlists
---------------------------------

* Scan shift: all 12 chains give the pattern back after 832 to 833 shift cycles, and every element holds the bit of
  its stage and edge (Verilator); the damaged netlists fail the chains they should.
* MBIST: the ``mbist`` run passes in the sign-off's gate-level simulation of the final netlists (gatesim 24 of 24),
  5,203 cycles from start to DONE against 30,000.

Not run or not met
------------------

* Two gates of the top over the stricter antenna deck's 220 (closure record, section Antennas at the lanes' edges).
* Five mutant survivors without an observation point (runs/2026-12-25-mutants.rst).
* No simulation of leaving scan test.
