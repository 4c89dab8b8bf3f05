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

Sign-off
--------

``make signoff THREADS=12`` ran on the routed block (the stages' keys
matched, so nothing was built again): the whole sign-off run, the own
checks on the final netlist and the floorplan check on the routed database,
side by side. Sign-off's verdict is SIGNOFF OPEN: 25 checks pass, slack,
clocks and electrical fail and stand on the pending list, and frozen,
antenna, rebuilt, levels, faults and record have nothing to judge (record
wrote its 16 figures to ``runs/signoff.csv``). The run took 8,138 s; the
constraint audit ran one mode after the other on one thread, about 45
minutes each.

=========================== ===================================================
check                       run 22
=========================== ===================================================
setup, SS                   -103.3 ps, 334 of 54,404 endpoints, 6.91 ns
hold, SS / TT / FF          -14.1 ps (10) / -18.2 ps (10) / -29.6 ps (31)
setup, TT / FF              87.0 ps / 141.0 ps
output setup and hold       27.2 ps (``ref_req_data[158]``, SS) / 25.0 ps (FF)
slew                        3 pins over 0.32 ns at SS (0.3209), 13 at FF (0.3288)
capacitance                 no pin over, worst 18.04 fF against 23.04
clock pin slew, TT          1 of 26,672 over 60 ps, 68.7 ps
port registers, SS          2 of 1,363 over 47.15 ps, worst 60.1 ps
static drop                 1.67% on VDD, 1.77% on VSS (at most 3%)
total power, TT             55.17 mW on ``test=workload``
equiv, gatesim, rtl         pass (6, 24 and 7 items)
bench, coverage, mutants    pass (16, 3 and 2 items)
drc, lvs, routing           pass (0 violations, 0 shorts, 0 opens)
=========================== ===================================================

The worst hold paths are lane 0's collocated address into its SRAM's
address pins at FF and the reset copy ``unit_reset[1]`` into the history
table's valid bits and a list-builder scan input at SS and TT.

Own checks on the final netlist and database:

- scan shift: 16 chains, every flop shifted through, pass (370 s).
- scan enable in shift mode: 26,869 of 26,869 pins timed, setup 3,891.8 ps
  at SS, hold 14.6 ps at FF, pass.
- four-state reset run: failed to start. Its simulator does not parse the
  implication operators of two assertions that the dispatch repair added
  (``a_handoff``, ``a_ready_enabled``). They were written again without
  them (commit 21aced2); the synthesized netlist is byte-identical, and the
  check then passes on the RTL and on run 22's final netlist (1,180 checked
  cycles each).
- power by load case: idle 10.7% and one lane busy 40.0% of full load
  (35.76 mW of standard cells at TT), pass; the power table in the
  documents is this run's.
- gating and Vt: 26,492 of 26,672 flops behind a clock gate (99.33%), 9,509
  of 153,542 cells SLVT (6.19%), pass.
- floorplan check on the routed database: fails on utilisation alone,
  58.92% against 53% + 4.
- hand-off views, read back (``make check-handoff`` on the views copied by
  hand into the hand-off folder): 6 of 6 steps pass; worst port margins
  45.9 ps (SS, output ``ref_req_data[158]``) and 30.4 ps (FF hold,
  ``ref_rsp_data[415]``).
