Run 22: RTL repairs and the scan enable in shift mode
=====================================================

Run 22 builds from synthesis with the RTL of commit 303605e, which repairs
four defects of the RTL of run 20 and a lane-rate loss at five lanes, and
with shift constraints that time ``scan_en``. Run 21 (the restitch fix on
run 20's placement) was stopped during its repair at global route and left
no routed block.

RTL changes
-----------

Each case below failed in simulation of run 20's RTL (commit 0a3d79b) with
the bench of its own change, and passes now. With the whole new bench every
run fails on run 20's RTL, on the collocated decode alone.

+-----------------------------+-----------------------------------------------+--------------------------------------------+
| defect                      | cause and change                              | test, and what run 20's RTL gave           |
+=============================+===============================================+============================================+
| an accepted shape could     | ``shp_ready`` was registered from the lanes'  | ``test=regs`` (``CTRL`` churn with         |
| wait without bound          | promise of the cycle before. A ``CTRL``       | ``res_ready`` low): "decided-motion write  |
|                             | write in the acceptance cycle, or a history   | to 095 not accepted within 48 cycles".     |
|                             | write that delayed the hand-off past the      | ``test=handoff`` at five lanes, seeds 23   |
|                             | entry window, let the promise lapse. Now a    | and 30: a write not accepted within 48     |
|                             | register access waits for ``shp_ready`` low   | cycles                                     |
|                             | and no shape held, ``shp_ready`` stays low    |                                            |
|                             | while an access waits, and the entry window   |                                            |
|                             | is one cycle longer. A shape enters a lane    |                                            |
|                             | one or two cycles after acceptance            |                                            |
|                             | (asserted in the RTL).                        |                                            |
+-----------------------------+-----------------------------------------------+--------------------------------------------+
| a one-cycle core reset let  | the result unit sent in the one cycle in      | ``test=rst_core`` with one-cycle resets:   |
| a result out                | which its reset copy was high and             | "result of a shape ended by the core       |
|                             | ``reset_next`` had fallen; its own reset      | reset: tag 2e beat 0" at E1+3              |
|                             | now stops a send. No other unit acts in       |                                            |
|                             | that cycle.                                   |                                            |
+-----------------------------+-----------------------------------------------+--------------------------------------------+
| collocated motion decoded   | ``m << min(e, 12)`` in the list builder, the  | ``test=short_lists``, directed entries:    |
| as ``m << e``               | model and the Specification; now ``m`` for    | "collocated template request mvx=96        |
|                             | ``e`` = 0, else ``(m XOR 32) << (e - 1)``     | mvy=-96, expected 560 and -560"            |
|                             | with ``m`` sign-extended, clipped to 18 bits  |                                            |
+-----------------------------+-----------------------------------------------+--------------------------------------------+
| lanes 3 and 4 below one     | a debt slot called for its next shape too     | ``test=lane_rate`` at five lanes, seed 4:  |
| shape every 24 cycles at    | late, the lowest lane won every collision     | "lane 4 is 52 cycles behind one shape      |
| five lanes                  | in the dispatcher, and a shape that came      | every 24 cycles, more than 7"              |
|                             | with a waiting write held every motion read   |                                            |
|                             | of its list build. Now a debt slot times its  |                                            |
|                             | requests a cycle earlier and calls in slot    |                                            |
|                             | cycle 21, a lane whose entry window closes    |                                            |
|                             | goes first, and such a shape waits only for   |                                            |
|                             | the write's own word                          |                                            |
+-----------------------------+-----------------------------------------------+--------------------------------------------+

Over 3,000 shapes at five lanes (``lane_rate``, seed 4) the lanes now run
24.000, 24.000, 24.000, 23.995 and 24.003 cycles per shape, and over 3,000
shapes at four lanes 24.000 to 23.996. The three-lane workload figure stays
at 23.89. Sign-off's bench passes 16 of 16 items, coverage passes, and the
mutant check on commit 303605e catches 28 of 30 and 19 of 20 in control
logic (the survivors are in the Verification note).

Shift mode no longer holds ``scan_en`` at 1, so the net from the port to
every scan enable and clock gate test pin is timed against the 10 ns clock
with 4 ns outside. ``flow/scan_enable.tcl`` reports that slack and fails
when a pin has no timed path or a slack is negative. With the earlier shift
constraints it fails (no timed path at either corner), and with the new
ones it passes (26,869 of 26,869 pins, setup 4,186.1 ps and hold 3.7 ps),
both on a placed probe of run 20's RTL with placement parasitics and ideal
clocks. Sign-off's early run on that probe passes with the new file (9
exceptions, 136,690 timed endpoints).

First try
---------

The first try (commit 76f789b) was stopped after placement, which read
-35.4 ps and -4.36 ns against -63.6 ps and -0.27 ns on run 20, with the
failing endpoints on the lanes' copies of the history table:

::

    g_lane[2].lane_unit.prediction_stage[1468]_reg/QN   73.6
    ... prediction_done, open_ahead, lane choice ...
    place8073/Y (BUFx3_ASAP7_75t_L), fanout 25         850.5
    g_lane[2].lane_unit.builder.history_store[475]_reg/D 925.4   slack -35.4

The dispatcher's choice of the closing lane read ``open_ahead``, which holds
the unregistered slot-end terms, and that choice feeds the list start and
its 510-bit history copy. Each lane now gives ``entry_closing`` from its
registers alone, which the dispatcher asserts to equal ``open`` and not
``open_ahead`` in every cycle.

Stage by stage
--------------

SS, functional mode; placement parasitics up to the tree stage, the
router's after it; 12 threads, ``make THREADS=12 gds views`` from an empty
build folder:

=============================== ============ ============ =========== ========== ========
stage                           WNS (ps)     TNS (ns)     hold (ps)   area (um2) minutes
=============================== ============ ============ =========== ========== ========
synthesis (137,212 cells)       n/a          n/a          n/a         27,032     2
placement                       -54.0        -0.17        not run     29,840     23
tree stage                      -13.6        -0.03        -0.5        31,288     13
global route, before balance    -189.9       -48.2        -82.4       31,288     9
balance, 130 buffers            -275.1       -79.3        -152.6      n/a
repair on the router's figures  -104.3       -2.60        -31.1       31,863     39
=============================== ============ ============ =========== ========== ========

Placement and the tree stage read better than run 20 (-63.6 and -34.5 ps).
The balance left a late skew of 234.5 ps (run 20: 191.0 ps) and cost setup
at global route. Global routing has no overflow. Inside the repair the
second setup pass ended at -25.5 ps, and the final incremental route took
the worst paths, the lanes' history copies of lane 0
(``builder.history_store``), back to -104.3 ps, as on run 20. Hold read
-31.1 ps against -68.2 on run 20.

Detailed routing and extraction
-------------------------------

The detailed route is clean after 21 passes in 1 h 34 min (target: 90
minutes), the first leaving 53,060 violations against a target of about
5,000 (run 20: 53,089, clean after nine passes in 73 minutes). From the
fifth pass on, one to three violations (a cut spacing on V3, a metal
spacing on M2, a short on M3) moved about for sixteen passes:

::

    53060 8234 5752 327 42 9 2 2 2 2 1 1 1 1 1 3 2 1 1 1 0

The finishing stage's extraction, SS, functional mode:

================================ =============== ===============
figure                           run 22          run 20
================================ =============== ===============
setup WNS                        -103.3 ps       -87.5 ps
setup TNS                        -6.57 ns        -6.33 ns
hold WNS                         -29.6 ps        -64.4 ps
``clk`` late skew                142.1 ps        185.8 ps
``clk`` late insertion           451.6-593.7 ps  482.5-668.3 ps
hold cells (``HB*``)             11,205          11,974
standard-cell area               31,863 um2      31,725 um2
================================ =============== ===============

The worst setup endpoints are lane 0's history copies
(``builder.history_store[329]``, -103.3 ps), whose list-start clock gate
leaf arrives late. Own checks on the final database:

- ``make check-scan-enable``: 26,869 of 26,869 scan enable pins timed in
  shift mode, setup 3,891.8 ps at SS and hold 14.6 ps at FF, pass.
- The floorplan check fails on utilisation alone, 58.92% against 53% + 4
  (run 20: 58.66%). The 16 chains run from port to port and hold all
  26,672 scan flops.

Not run
-------

Of sign-off's checks, only equiv, gatesim and rtl ran on run 22, as
``signoff run --only gatesim,equiv,rtl`` (PASS for all three: equiv 6 of 6
items, gatesim 24 of 24, rtl 7 of 7), so the final netlist equals the RTL
and the restitch fix holds. The whole sign-off (about 1 h 45 min) did not
run, nor did the own scan shift, four-state, power and gating checks, the
power table or the hand-off check.
