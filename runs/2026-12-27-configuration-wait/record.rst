Configuration copy wait: the data phase of a CTRL write that meets a crossing copy
==================================================================================

Probe simulation on RTL of commit 1277534 (the RTL of release 2.2, da90fda, unchanged since), by
``scripts/probe/config_wait.sh``. It gives the figures of the interface document's table "Data phase of each kind
of transfer" for a ``CTRL`` write with RUN = 1 that meets a configuration copy still crossing, answered or refused,
and the bound of that wait with every synchronizer a cycle late. The probe reports figures and judges nothing; it is
not part of the testbench or of the test command.

What runs
---------

``scripts/probe/config_wait_tb.sv`` drives ``csc_control``, whose AHB-Lite pins are wired straight to the top's
ports, so the data-phase cycles at its pins are those at the top's. ``fab_clk`` is 10 ns. Conversion is stopped,
``pipe_empty`` is tied 1, TABLES_VALID is 1 and STATUS reads 0x6 (CONFIG_PENDING 0) before each sequence, which the
bench checks. Each sequence is one to three pipelined, zero-wait writes of ``INK_LIMIT`` or ``TAG_MAP``, with 0 to 3
idle cycles before the second write and before the ``CTRL`` write and 0 to 7 idle cycles before the first, then a
``CTRL`` write of 0x3 (answered) or 0x1 (RUN without TABLES_VALID, refused). Each ``CTRL`` write is classed by
whether the pixel side held it for a copy (``config_behind`` high at a ``pix_clk`` edge while the command was
pending) and by its response. A figure is the number of data-phase cycles with ``ahb_readyout`` low, with an
ERROR's first cycle counted, as the table counts.

``pix_clk`` is 8.695 ns (35 phases) and 8.0 ns (32 phases), its first edge at 1 ps past each multiple of 250 ps.
``fab_clk``'s edges fall on multiples of 10 ns, so at both periods no ``pix_clk`` edge ever meets a ``fab_clk``
edge. In a simulation where they meet, a flop of one domain takes the old value at the edge that launches it, which
is a synchronizer a cycle late. A first trial of the probe, before its commit, used phases on the 250 ps grid itself
and gave up to one cycle more at 8.0 ns (a refused write 15 with the RTL's synchronizers, 17 and 18 in the
``late`` variant) at the phases on whole even ns, which is why the phases are off that grid.

Variant ``late`` compiles ``scripts/probe/config_wait_sync_late.sv`` in place of ``rtl/csc_sync.sv``: every
synchronizer of the design has one stage more than its instance asks for, which is each synchronizer resolving a
cycle late. In the run at 1277534 the stand-in was a copy of the RTL's synchronizer with the extra stage. From the
commit after 8248206 it instantiates the RTL's synchronizer itself, compiled under another name, with one stage
more; the probe run again on that gave the same 536 lines.

Figures
-------

``scripts/probe/config_wait_summary.py`` over the 134 runs (excerpt of its output, generated):

.. code-block:: text

   rtl  8.695 ns, 35 phases: CTRL held for a copy, ERROR: 9 to 15 cycles with ahb_readyout low, 14167 transfers
   rtl  8.695 ns, 35 phases: CTRL held for a copy, OKAY: 8 to 14 cycles with ahb_readyout low, 13869 transfers
   rtl  8.695 ns, 35 phases: CTRL not held for a copy, ERROR: 8 to 9 cycles with ahb_readyout low, 12713 transfers
   rtl  8.695 ns, 35 phases: CTRL not held for a copy, OKAY: 7 to 8 cycles with ahb_readyout low, 13011 transfers
   rtl  8.000 ns, 32 phases: CTRL held for a copy, ERROR: 9 to 14 cycles with ahb_readyout low, 12416 transfers
   rtl  8.000 ns, 32 phases: CTRL held for a copy, OKAY: 8 to 13 cycles with ahb_readyout low, 13056 transfers
   rtl  8.000 ns, 32 phases: CTRL not held for a copy, ERROR: 8 to 9 cycles with ahb_readyout low, 12160 transfers
   rtl  8.000 ns, 32 phases: CTRL not held for a copy, OKAY: 7 to 8 cycles with ahb_readyout low, 11520 transfers
   late 8.695 ns, 35 phases: CTRL held for a copy, ERROR: 11 to 19 cycles with ahb_readyout low, 17547 transfers
   late 8.695 ns, 35 phases: CTRL held for a copy, OKAY: 10 to 18 cycles with ahb_readyout low, 17530 transfers
   late 8.695 ns, 35 phases: CTRL not held for a copy, ERROR: 10 to 11 cycles with ahb_readyout low, 9333 transfers
   late 8.695 ns, 35 phases: CTRL not held for a copy, OKAY: 9 to 10 cycles with ahb_readyout low, 9350 transfers
   late 8.000 ns, 32 phases: CTRL held for a copy, ERROR: 11 to 17 cycles with ahb_readyout low, 15872 transfers
   late 8.000 ns, 32 phases: CTRL held for a copy, OKAY: 10 to 16 cycles with ahb_readyout low, 15872 transfers
   late 8.000 ns, 32 phases: CTRL not held for a copy, ERROR: 10 to 10 cycles with ahb_readyout low, 8704 transfers
   late 8.000 ns, 32 phases: CTRL not held for a copy, OKAY: 9 to 9 cycles with ahb_readyout low, 8704 transfers

What they show
--------------

- A ``CTRL`` write held for a copy stalls 8 to 14 cycles at 8.695 ns and 8 to 13 at 8.0 ns, answered or refused,
  and a refused one then takes the ERROR's first cycle. The release 2.2 testbench runs reached 12 (their run
  record), at fewer phases of the two clocks.
- The longest wait is a copy already sent that must come back before the newest is sent. Four synchronizers lie in
  series on it: the first copy's request (three ``pix_clk`` stages), its answer (three ``fab_clk`` stages), the
  newest copy's request (three ``pix_clk`` stages) and the command's answer (three ``fab_clk`` stages), then the
  registered ``ahb_readyout``. Counted with each a cycle late, the data phase ends within 18 cycles at 8.695 ns and
  16 at 8.0 ns; the ``late`` variant reaches exactly these.
- A ``CTRL`` write not held for a copy gives the table's 7 to 8 cycles when answered and 8 to 9 when refused, at
  both grades. The table's refused row gave 8 alone at 8.0 ns from the testbench runs; this probe reaches 9.
- No transfer of either variant passed 20 cycles with ``ahb_readyout`` low.

Checks of the probe itself
--------------------------

With ``pipe_empty`` tied 0 in a copy of the bench, the precondition check stopped the first run (STATUS 0x22
against 0x6) and the script stopped on the unfinished log. The summary script stopped on a line with a figure
that is not a number and on an empty file.

Not run
-------

- Loader writes refused by the pixel side were not probed; the refused row's 9 at 8.0 ns for them rests on their
  sharing the ``CTRL`` write's answer path (interface document, section AHB-Lite slave).
- Coincident clock edges and metastability are not simulated; the ``late`` variant stands for them.
- The probe is not among the testbench's runs, so CI does not repeat it.
