Run 17: the pipelined lane on the new floorplan, to global route
================================================================

Run 17 builds the RTL of commit a3978fe, in which the lane's cost addition
and result load have left the ranker's cycle and the SAD unit's source
operand is registered a cycle ahead (the design review, "Cost path review").
The change answers run 15's sign-off slack check: 992 of its 1,245 setup
misses ran from a lane's SAD output through the cost addition, the ranker's
compare and insert and the result load, and the next group from a lane's
sample select register into its SAD unit's first total. The floorplan, grid
and tree are those of run 16. The run stopped at global route, on 3 threads
beside run 16's router::

    make BUILD_DIR=build/rtl16 THREADS=3 build/rtl16/4_1_global_route.odb

Synthesis gave 136,565 cells and 26,663 flops (frozen RTL: 132,345 and
26,225). OpenSTA on the synthesized netlist at SS with ideal clocks, before
and after the change (unplaced, so only the difference counts):

=================================== ========== ==========
path                                before     after
=================================== ========== ==========
SAD unit to ``ranker.held``         699.7 ps   512.7 ps
SAD unit to ``result_entry``        699.7 ps   no path
``candidate_read`` to ``held``      704.9 ps   544.3 ps
select to ``first_total``           719.0 ps   619.7 ps
=================================== ========== ==========

Against run 16, stage by stage (SS, functional mode; placement parasitics up
to the tree stage, the global router's after it):

========================= ==================== ====================
stage                     run 16 (frozen RTL)  run 17
========================= ==================== ====================
placement WNS / TNS       -63.0 / -2.2 ns      -78.1 / -1.6 ns
tree stage WNS / TNS      -124.5 / -29.2 ns    -33.9 / -1.3 ns
tree stage hold           -10.0 ps             -5.5 ps
tree stage area           30,954 um2           31,310 um2
late skew after the tree  124.2 ps             130.5 ps
port flops beyond 30 ps   9 (worst 42.7)       27 (worst 72.9)
global route WNS / TNS    -212.6 / -193.4 ns   -230.8 / -34.1 ns
global route hold         -49.5 ps             -61.4 ps
global route overflow     0                    0
========================= ==================== ====================

At the end of the tree stage the worst endpoints are the lanes' root gate
enables (-33.9 and -19.8 ps), a lane's ``results_owed`` (-25.0 ps) and a rate
register of the register port (-21.3 ps); none of the lane's cost, ranker or
result registers is among the worst. At global route the list builder of
lane 0 leads (``history_open`` -230.8 ps, entry gate enables -162 to -200 ps).
Those paths met with placement parasitics after the tree stage's repair, so
most of that is the router's estimate, which on run 14 lost 58 ps against
the tree stage and gave 25 ps back once extracted. Only an extracted layout
will tell how much is real.

The balance brought the gates' groups within 26 ps of each other (529
buffers), but registers on their own buffers inside the groups stay early,
which leaves 27 port flops more than 30 ps from the mean.

Not done: detailed routing, extraction and sign-off of this RTL.

The earliest registers of run 17's tree (about 26 at 440 to 455 ps, against a
bulk of 470 to 540 ps and some 300 at 540 to 580 ps) sit on the builder's
nets of the free clock that also feed gates or further buffers, where the
balance cannot pad them alone. A probe that moved the early registers of
such nets onto buffers of their own (118 nets, on run 16's tree) took the
late skew from 101.3 to 94.4 ps but put 51 port flops beyond 30 ps of the
mean (none before), since the split nets below gates formed no group of
their own; it was not taken into the flow.
