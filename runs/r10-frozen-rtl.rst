Run 10: the frozen RTL to GDS and a whole sign-off
===================================================

Run 6 placed the lane's stage registers 198 ps short, because their load
enable (the slot's end, ``advance``) came out of 610 ps of logic and then
drove 3,310 registers a lane through five buffer levels. The RTL of commit
16bce27 builds the slot's end from registered copies of its terms, and the
stage registers load on ``stage_shift``, the slot's end of a lane that holds
a shape (specification, clocking). At synthesis with ideal clocks the worst
path into a stage register went from 617 ps to 338 ps, ``stage_shift``
arriving at 200 ps. Commit 55a2734 made the assertions readable by Icarus and
removed a wire with no reader; its RTL is the frozen RTL.

The run went through the make stages from synthesis with ``THREADS=12``,
``SKIP_REPAIR=1`` (no timing repair after the tree) and
``ROUTE_ITERATIONS=0`` (one pass of the detailed router), to have a whole
layout to sign off within the session.

Synthesis and floorplan
-----------------------

132,345 cells at synthesis (133,935 for commit a7faab4). The floorplan
stage measured::

    Cells 17536.5 um2, 26225 flops, scan 1911.8 um2, macros 9129.1 um2
    Die 286.740 x 191.160 um, core 53785.6 um2, utilisation 53.13%
    scan_swap: 26225 flops on scan flops, 197 clock gates on scan_en

Placement
---------

Placement took 43 minutes, most of it global placement. The load enables
no longer show among the worst paths::

    worst slack max -60.5
    tns max -12765.4
    g_lane[0].lane_unit.results_owed[1]_reg/D   890.29   950.83  -60.54 (VIOLATED)
    g_lane[2].lane_unit.result_entry[153]_reg/D 881.46   933.70  -52.24 (VIOLATED)

============================== ============ ============
figure                         run 6        run 10
============================== ============ ============
cells at synthesis             133,935      132,345
placed WNS (ps)                -198.2       -60.5
placed TNS (ns)                -405.8       -12.8
tree WNS (ps)                  -290.4       -196.3
tree TNS (ns)                  -1,413.1     -230.1
hold after the tree (ps)       -143.5       -158.5
============================== ============ ============

Clock tree
----------

The tree stage took 7 minutes::

    Clock clk: 26161 flops, late insertion 323.5 to 506.3 ps (mean 418.1),
               early 169.4 to 273.4 ps, late skew 182.8 ps
    Clock clk: 1344 port flops, worst 65.5 ps from the mean, 246 beyond 30 ps
    Clock csr_clk: 64 flops, late insertion 150.8 to 171.8 ps, late skew 20.9 ps

The worst setup paths are now clock gate enables: the list builder's entry
gates and the lanes' root gates, whose clock pins sit near the root and
arrive about 190 ps before the registers that drive their enables. The worst
hold paths are the write data of the collocated SRAM, whose clock pin hangs
at leaf level through a long wire, 158 ps short.

Of the port flops, the response sample registers (480, from 41 ps early to
55 ps late) and the request data registers (192, 11 to 46 ps late) are the
ones outside the window; the source and collocated load registers, the
result data and the dispatcher's shape register are inside it.

Global routing
--------------

Global routing took 13 minutes and ended without overflow, with M2 at 52%
and M3 at 40% of their reduced resources::

    worst slack max -247.1
    worst slack min -161.7
    tns max -374256.4

Timing repair probe
-------------------

Beside the run, ``repair_timing -setup`` ran on a copy of the tree database
(3 threads, placement parasitics) and was stopped after 28 minutes and 2,975
iterations. With ``-verbose`` it printed each iteration (the repairs of run
6 had no such option and printed nothing before they were stopped), and it
improved slack at once::

    Iter | Resized | Inserted | Cloned |  Area |     WNS |     TNS (endpoints)
       0 |       0 |        0 |      0 | +0.0% | -201.5  | -240744.7
     407 |     246 |       20 |      8 | +0.0% |  -96.6  | -107682.2
    2975 |     588 |      107 |     13 | +0.1% |  -96.6  |   -8658.6

From iteration 407 on, the worst endpoint was the enable of the source
banks' clock gate, which sizing and buffering cannot mend: like the builder's
entry gates, its clock pin arrives near the root, long before the registers
that drive its enable. Those gates need their clock pins later in the tree
(useful skew) or their enables from earlier registers.

Detailed routing
----------------

One pass of the router took 55 minutes on 12 threads (66 minutes with pin
access and track assignment, 33 GB at its peak). It left 43,036 violations,
nearly as many as the first pass of run 7 (43,271), so leaving more of M2 and
M3 to the detailed router changed little in the first pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   1917      0    307      0    242
    Metal Spacing      278    825      0   1960      0    696
    Recheck             31   7217      0   4853      0   1525
    Short                0   2696     95   2288      9    526
    eolKeepOut           0  13083      0    923      0   1001
    Total wire length = 1047866 um.

Finishing
---------

The finishing stage (4 minutes) filled the rows, wrote the final database,
netlists, DEF and SPEF, and drew the routed picture. Its report read setup
+72.4 ps and hold -111.5 ps, which a session of its own explained: the stage
extracts the parasitics but never reads them back, so it timed the block
without wires. With the SPEF read for each corner, the same database reads::

    worst slack max -286.5
    worst slack min -128.3
    tns max -315022.3
    Clock clk: 26161 flops, late insertion 302.0 to 489.1 ps (mean 401.6),
               early 159.3 to 292.5 ps, late skew 187.1 ps
    Clock clk: 1344 port flops, worst 76.6 ps from the mean, 263 beyond 30 ps

The stage now reads the SPEF before its reports. The same explains the
+1.2 ps of run 7.

make signoff
------------

``make signoff`` streamed the GDS and wrote the SS and FF views side by side,
then ran the whole sign-off run, the own checks on the final netlist and the
floorplan check on the routed database together. Its first attempt failed in
two of the three steps before any check ran, since both removed the same
temporary key file; the key files are now written through a file of each
process's own. The second attempt ran all three.

The own checks on the final netlist (the power check took 32 minutes with
the extracted parasitics):

===================================== ================== ===================
check                                 bar                run 10
===================================== ================== ===================
scan shift                            16 chains          pass, 26,225 flops
four-state reset, RTL                 no unknown output  pass
four-state reset, netlist             no unknown output  fail, then pass (below)
full load, standard cells             n/a                32.224 mW
idle / full load                      at most 15%        8.9%
one lane / full load                  at most 45%        17.2%
flops behind a clock gate             at least 90%       99.35%
SLVT cells                            at most 35%        6.44%
floorplan check, routed database      pass               pass
===================================== ================== ===================

The four-state run failed on the netlist with ``ref_req_valid`` and
``shp_ready`` unknown from cycle 1124. A trace of the first unknown led to
each lane's ``next_shape`` flop: synthesis merged its reset into a
multiplexer on the flop's own output, and Icarus keeps such a flop unknown
through reset although the reset clears either value. A netlist of commit
a7faab4, synthesized again, fails the same way, so the slot end change did
not cause it. The netlist run now sets those three flops to 1 in mid-reset
and fails unless they read 0 once the check starts. It then passed on this
netlist, and failed on a copy whose lane 0 flop was fed a constant 1. The
make step ran before that change, so its record stands as a fail, and the
power and gating checks, which make then skipped, ran on their own.

Repair at the tree
------------------

The tree stage with its repair (``SKIP_REPAIR=0``, 8 threads) ran on a copy
of run 10's placement beside the sign-off run. The tree came out exactly as
in the run on 12 threads (WNS -201.5 ps, hold -156.3 ps before repair).
Setup repair of the worst 5% of the 5,511 failing endpoints took WNS from
-201.5 to -71.8 ps and TNS from -240.4 to -44.4 ns (1,204 cells resized, 35
buffers, 11 clones), stopping on the source banks' gate enable. Hold repair
then found 22,742 endpoints (scan shift paths included, with ``scan_en``
free). It was stopped after 9,260 iterations and 13,806 buffers (+3.3% area),
with TNS from -239.3 to -83.3 ns but the worst endpoint unmoved, the
collocated SRAM's write data at -133.6 ps. That SRAM's clock pin hangs 185 um from its
leaf driver, so its clock arrives late; clocking the SRAMs earlier, not
buffering their data, is the fix to try next.

Whole sign-off run
------------------

The whole run (``signoff run signoff/mrg.toml --record``) of the second
``make signoff`` took 3 h 41 min, most of it the constraint audit of the
routed block, which runs one mode at a time on one thread (an hour a mode),
and the routing check's tiles. Its verdict::

    SIGNOFF FAIL mrg (not signed off): 13 passed; failed: rtl, macros, power,
    ir, corners, parasitics, sdc, constrained, exceptions, record; open:
    routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults

Every failed check passed all its own items and failed only because its
pending row had nothing left to excuse; those rows are removed. The open
checks, each with its row in the pending list::

    routing      4,489 shorts, 39 failing rule items (M2 end-of-line keep-out
                 12,939 the most), no open net
    drc          21 of 24 items fail on the sampled windows (116 of 580)
    lvs          1,896 shorts
    slack        setup -286.46 ps at SS, 5,159 of 53,510 endpoints, 314.9 ns;
                 hold -128.28 ps at SS, -116.21 at TT, -109.14 at FF
    clocks       6 of 1,354 port registers beyond 47.15 ps of port skew at SS
                 (colloc.ready_q, 75.2 ps); 31 clock pins over 60 ps of slew
                 at TT (185 ps at colloc.ready_q)
    electrical   237 pins over the slew limit at SS, worst 0.69 ns

Among the passes: static drop 0.53% on VDD and 0.62% on VSS (at most 3%),
power 52.86 mW at TT on the workload with every pin annotated, the bench on
the final netlist, and the final netlist proved equal to the synthesized one.
The run wrote 16 figures to ``runs/signoff.csv``.

Two probes at the tree moved each SRAM's clock buffer higher in the tree or
beside the driver of its source net (BUFx12f) to shorten the SRAM's clock
arrival. Neither helped: the worst hold slack at the SRAM write data came
out at -317.2 ps (one level higher, buffer beside the SRAM), and at -232.8
and -228.5 ps (buffer beside the source driver, at leaf level and one level
higher), against -156.3 ps as built. The flow keeps the buffer beside the
SRAM at leaf level.
