Run 18: clock gates opened on registered terms
==============================================

Once the tree balances the gates' branches (run 16), a gate's clock pin
arrives 100 to 200 ps ahead of the registers it clocks, and the paths into
gate enables led the setup misses: with placement parasitics on run 16's
tree stage, ``source.bank_gate`` -131.4 ps from the input port ``src_valid``,
lane 1's root gate -80.2 ps, the motion and collocated bank gates -58.5 and
-45.0 ps, and at global route lane 0's list entry gates -191 to -213 ps. The
RTL now opens each of these gates on a registered condition that covers its
exact load condition, with no port in a bank gate's enable, and loads the
registers behind it on the exact condition (the design review, "Clock gate
enables"). Run 18 builds that RTL (run 17's RTL with this change, commit 6f48148) with
the same flow, on 3 threads, to global route.

Synthesized netlist, SS, ideal clocks, unplaced (slack into the enable, ps;
the worst path that does not start at the reset register):

======================== ======================= ==========
gate                     before                  after
======================== ======================= ==========
``source.bank_gate``     293.9 (from src_valid)  587.8
``motion.bank_gate``     282.5 (from mw_valid)   532.2
``colloc.bank_gate``     310.1 (from col_valid)  552.4
lane ``root_gate``       403.8                   560.7
lane ``prediction_gate`` 644.7                   755.4
builder ``entry_gate``   325.8                   575.8
lane ``request_gate``    451.4                   734.2
======================== ======================= ==========

The cell count rose from 136,565 to 144,364 at synthesis (flops unchanged at
26,663), because registers that a gate used to load exactly now carry their
own load multiplexers. The own power check on the synthesized netlist (no
tree, no parasitics): full load 20.191 mW, idle 3.7%, one lane busy 35.7%
(run 17's RTL on its own netlist: 19.727 mW, 3.3%, 35.7%).

Tree stage, against run 17 (SS, placement parasitics):

=========================== =============== ===============
tree stage                  run 17          run 18
=========================== =============== ===============
before repair, setup / hold -187.5 / -107.2 -195.4 / -100.6
after repair, setup         -33.9 ps        -12.2 ps
after repair, TNS           -1.28 ns        -0.09 ns
after repair, hold          -5.5 ps         -0.4 ps
cell area                   31,310 um2      32,005 um2
late skew                   130.5 ps        112.6 ps
port flops beyond 30 ps     27              12
=========================== =============== ===============

Before repair the worst enables are now the lanes' stage gates (-195.4 ps),
and their paths start at the last stage of the reset tree: ``reset_tree[2]``
drives every gate enable that holds the registered reset, through an
inverter with 238 ps of slew and six buffer levels, about 700 ps in all, and
its own clock comes from a padded leaf. The repair mends them with placement
parasitics, but the reset fan-out is the next thing to split (copies of the
last reset stage beside each lane and shared unit).

Not done: global route figures (the stage was still running when the
session's results were written), detailed route, extraction and sign-off.
Sign-off's mutant check leaves one new survivor, ``rst`` stuck at 1 in a
lane's ``lane_load``, whose extra loads while the lane is idle reach no port;
the design review lists it.
