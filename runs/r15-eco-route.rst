Run 15: run 14 through the ECO stage
====================================

Run 15 takes run 14's routed block (the frozen RTL of commit 55a2734) through
the ECO stage in its present form and finishes it. The ECO edits are those
that run 14's edit session wrote (``runs/r14-hold-before-route.rst``, "ECO
edits": 17 clock gates moved later, 122 port registers moved towards the mean
arrival, 743 hold cells, 2,294 cells added or resized). The edit step of the
ECO script has not changed since that session; only its route step has. The
route step now takes every signal wire away and routes the block again along
the guides of the incremental global route, as on runs 12 and 13.

How it was run
--------------

The build folder's stage keys could not be used as they stand: a call of the
sign-off steps with another thread count had written synthesis, the
floorplan and global placement again on 4 threads (the README, "Use"), so
make would have rebuilt the block from synthesis. The route step, the
finishing stage, the GDS and the views were therefore run on a checkout of
commit 0b93ac8 with the commands that the Makefile issues, 12 threads::

    ECO_STEP=route openroad -no_init -no_splash -exit -threads 12 flow/eco.tcl
    make final gds views THREADS=12 -j3 -o build/mrg/4_2_eco.odb

with the environment that the Makefile exports (``BUILD_DIR=build/mrg``,
``SDC=flow/mrg/func.sdc``, ``FINISH_FROM=4_2_eco``). A ``make eco`` from
that checkout would first write the same edits again (29 minutes), since
the edit key holds the whole ECO script; that was not run.

ECO route
---------

The session took 3 h 58 min, 3 h 47 min of it the router on 12 threads, with
a peak of 37.3 GB. The router reached no violation after eight passes:

==== ======= ========== =========
pass minutes violations peak (GB)
==== ======= ========== =========
0    68.2    43,593     34.0
1    70.2    6,799      37.3
2    50.4    5,182      37.3
3    26.2    173        37.3
4    3.6     21         37.3
5    1.2     6          37.3
6    0.4     6          37.3
7    7.1     0          37.3
==== ======= ========== =========

Run 13 (run 12's edits, same route step): eight passes, 3 h 44 min, 38.3 GB.
Run 14's routing stage over the block before the edits: eight passes, 4 h 27
min with pin access.

Finishing
---------

Fill, extraction, the report, the GDS and both views took 9 minutes. The
finishing report, with the extracted parasitics::

    Design area 31008 um^2 58% utilization.
    worst slack max -70.7
    worst slack min -36.4
    tns max -20056.4
    Clock clk: 26161 flops, late insertion 297.7 to 506.1 ps (mean 394.0),
               early 159.0 to 283.5 ps, late skew 208.4 ps
    Clock clk: 1344 port flops, worst 69.5 ps from the mean, 189 beyond 30 ps
    Clock csr_clk: 64 flops, late insertion 140.8 to 163.3 ps (mean 147.0),
               late skew 22.5 ps; 62 port flops, worst 16.3 ps from the mean

Against run 14 finished without the ECO stage (-94.6 ps, TNS -68.0 ns, hold
-54.2 ps, late skew 250.5 ps, port flops worst 156.0 ps and 298 beyond 30
ps): setup 23.9 ps better and its total 48 ns better, hold 17.8 ps better,
101 um2 more area. The worst hold endpoints in that report are a lane's
``response_samples`` registers, fed from the ``ref_rsp_data`` inputs.

The routed layout is ``runs/mrg_route.png``.

Sign-off
--------

Sign-off's checks ran on the finished block, each group a ``signoff run
--only`` with its own ``--out``, several side by side (logs and reports in
the build folder, not kept). Every check below ran on run 15's files:

- slack and electrical (48 minutes, in one run)::

    setup/func/SS  -70.7 ps, 1,245 of 53,510 endpoints, 20.15 ns in all,
                   g_lane[0].lane_unit.sample_select[3] to its sad_unit.first_total[44]
    hold/func/SS   -36.3 ps, 11 endpoints, ref_rsp_data[237] to
                   g_lane[1].lane_unit.response_samples[69]
    hold/func/TT   -29.0 ps, 14 endpoints, the same path
    hold/func/FF   -26.2 ps, 38 endpoints, g_lane[0].lane_unit.builder.address[70]
                   to the address input of motion.g_bank[1]'s SRAM
    shift mode     the same hold figures; setup met
    slew           12 pins over at SS in both modes, worst 0.336 ns against 0.32;
                   met at TT and FF; no pin over its capacitance limit

  Against run 14 without the ECO stage: setup 23.9 ps better on 1,652 fewer
  endpoints (68.3 to 20.15 ns), hold at FF 19.9 ps better on 237 fewer, slew
  from 62 pins to 12 and from 0.50 to 0.336 ns.
- drc (18 minutes): the kit's deck found nothing that sign-off judges on 116
  of the die's 580 windows; 67,204 markers lie in the 19 rules that it does
  not judge. lvs (9 minutes): pass.
- placement, grid, macros, parasitics, corners (up to 48 minutes, in one
  run): pass; antenna not applicable (the kit has no antenna rules).
- size, structure, equiv, crossings: pass.
- gatesim (24 items) and rtl (7 items; 80 of 80,076 compare points rest on
  random cycles, as on run 14): pass.
- power (53.44 mW at TT on ``test=workload``) and ir (0.62% at its worst):
  pass.
- routing: the first run stopped with an error, since the kernel killed one
  of its router processes for memory (8.9 GB) beside the other checks. Run
  again beside only the clocks check and the audit (17 minutes): 0 shorts, 0
  rule violations, 0 of 147,073 signal nets open, wire length 1.0644 million um:
  pass.
- clocks and the constraint audit (sdc, constrained, exceptions) were
  started beside the others at the start and had not finished two hours
  later, when this record was written (run 14's took 1 h 49 min and 1 h 42
  min). They have no result on run 15: the clocks row in signoff/pending
  keeps run 14's figures, and the audit passed last on run 14.

The setup misses by endpoint group (sign-off's timing table at SS in the
functional mode, read by a script that is not part of the project). The
last column subtracts each endpoint's clock skew (capture minus launch
arrival, from the table's clock sink arrivals) from its slack, ignoring the
change in pessimism removal, to see how much of a miss the tree makes:

=============================================== ========= ========== ==========
launch to capture                               endpoints worst (ps) total (ns)
=============================================== ========= ========== ==========
``sad_unit.out_side`` to ``ranker.held``        603       -58.8      -11.59
``sad_unit.out_side`` to ``result_entry``       389       -45.7      -5.68
``motion.write_q`` to ``history_table.table_q`` 69        -19.4      -0.56
``sample_select`` to ``sad_unit.first_total``   58        -70.7      -1.65
``candidate_read`` to ``result_entry``          58        -12.9      -0.18
``ref_rsp_data`` to ``response_samples``        45        -11.8      -0.21
others                                          23        -27.6      -0.28
=============================================== ========= ========== ==========

With zero skew 416 of the 1,245 endpoints would still miss, the worst by
70.8 ps; on run 14 (without the ECO stage) 2,277 of 2,897 would, the worst
by 112.6 ps. The lane's cost path is the one to shorten: a beat's SAD is
added to the candidate's cost and ranked, and the ranking goes on to the
result registers, in one cycle (``mrg_lane``, "COST" and "RANKING").

Own checks
----------

On run 15's final netlist and database: scan shift (16 chains, 26,225 of
26,225 flops), four-state (RTL and netlist), power (full load 33.057 mW of
standard cells, idle 9.1%, one lane 17.4%) and gating (99.35% of flops
gated, 7.78% SLVT) pass. The floorplan check fails on utilisation: 57.19%
against its bar of 53% plus 4 points (run 14: 57.00%); its other items pass.
