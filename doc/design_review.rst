Design review
=============

Before design work the specification was read against the requirements
for faults in ordinary operation, at limits, errors and mode changes, and against the budgets. Each
finding below was shown with a worked case. The fix is part of the specification, and the last column names the
bench run or flow run that covers it. A run named here exists in the bench's
run list unless the row says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Prediction requests one slot after the templates with a fetch round trip longer than a shape stretch the slot to 28 cycles at L = 30, and credits returned with responses carry only 16 requests per L.
     - high
     - Round trip bounded at 16 cycles and credit loop at 14 cycles at the pins (16 inside), with the credit returned when the request enters the fetch pipeline. Requests go T(n+1) then P(n), so the rate holds to L = 19.
     - ``test=workload`` (rate at the nominal round trip), ``test=rt19`` (holds 24 at 19 cycles), ``test=slow_fetch`` (results right at a lower rate)
   * - 2
     - Lanes started in adjacent cycles, one result port and results in ticket order make the third and fourth shapes wait 9 and 10 cycles, and a short list 14.
     - high
     - Lanes start at least two cycles apart, the last prediction beat falls at a fixed slot cycle, results leave in the order in which they reach the result port, with the tag, and the lane path is 5 cycles (second review, case 3).
     - 8-cycle assertion in every run, with short lists and shapes at CTU and picture edges in ``test=short_lists``, and back-to-back shapes in ``test=workload``
   * - 3
     - Writes held while any shape still reads wait for the whole burst, and a consumer that holds ``res_ready`` low until its writes go through deadlocks the block.
     - medium
     - Writes come first. A write waits only for an earlier shape's read of the same address, and a lane finishes its reads even when stalled downstream.
     - ``test=stalls`` (source and collocated reloads and decided-motion writes into a full-load stream with ``res_ready`` stalls, wait bound asserted)
   * - 4
     - A synchronous reset cannot reach flops behind a closed clock gate, so ``res_valid`` can keep a random 1 after reset.
     - high
     - Every gate enable includes its domain's registered reset, and the reset tree and gate enables run on the ungated clock.
     - Gate-level bench runs from random starts and all ones (sign-off's ``gatesim``, pass on runs 14 and 15), and our four-state Icarus reset run (pass on run 15's RTL and final netlist)
   * - 5
     - ``rst_n`` in mid-traffic while the fetch unit still answers old requests pushes credits to 28, and a credit pulse is lost while a lane's gate is closed.
     - high
     - The fetch unit's channel end is reset by the same ``rst_n``. Credit counter and credit input flop on the ungated clock. A lane is idle only with all credits back.
     - ``test=rst_core`` with the fetch model reset alongside, ``test=one_lane`` with late credits, credit assertion in every run
   * - 6
     - A toggle handshake replays the last write after ``rst_n`` alone and acknowledges a new request early after ``csr_rst_n`` alone.
     - medium
     - A four-phase level handshake. The core's levels are not reset by ``rst_n``, and the port side waits for the acknowledge to be low for two cycles after its own reset. Each reset has one stated outcome.
     - ``test=rst_csr`` and ``test=rst_core``, each with an access in the first cycle after the reset

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - ``csr_rst_n`` during a toggle handshake reloads the request toggle from a stale synchronized value, so the access is repeated and a new one is acknowledged early.
     - medium
     - Replaced by the four-phase level handshake of the first review's case 6. A request that the port has taken is performed exactly once and never acknowledged.
     - ``test=rst_csr``
   * - 2
     - Window refills written as decided motion push the previous CTU row's motion into the history table.
     - medium
     - Bit 85 of the motion word (``hist``) selects a history update, and refills are written with ``hist`` = 0.
     - ``test=workload`` and ``test=stalls`` (most writes carry ``hist`` = 0, and every shape's history candidates are checked)
   * - 3
     - Round trips of 16, 14, 12 and 10 cycles on lanes started two cycles apart make four last beats coincide, and two shapes wait 10 and 12 cycles for their first result beat.
     - high
     - The lane path is 5 cycles and the result port sends every waiting first beat before any second beat, so four coinciding shapes see 5 to 8 cycles.
     - ``test=skew`` (round trips of 16, 14 and 12 cycles on the three lanes)
   * - 4
     - Each decided-motion burst stops dispatch for about 24 cycles, which costs about two shapes per 16x16 block.
     - medium
     - Dispatch goes on while writes wait. A write waits only for an earlier shape's read of the same address, and a later shape reads after it.
     - ``test=workload`` (writes interleaved, rate figure at most 24)
   * - 5
     - The one-lane power case sent one shape at a time and waited for every lane to be idle, so the lane did about a third of its busy work and the figure read low (an assumed 47.5% reads as about 22%).
     - medium
     - Lane 0 alone is enabled through ``CTRL.lane_enable`` and takes shapes back to back. The bench fails the run when the lane finishes fewer than one shape per 24 cycles in the power window.
     - ``test=one_lane`` (rate check in the power window) and the power check on it, below

The power window of ``test=one_lane`` now opens when the fourth shape
finishes, with every stage of the lane full, and closes when the last shape
is accepted. In it the lane finished 93 shapes at 24.00 cycles per shape, and
the bench never left the shape port idle. Single gaps reach 27 cycles, because
a late fetch response delays one result without slowing the lane. The check
therefore allows the k-th shape k slots plus the spread of the round trip (4
cycles). The late-credit part of the run follows the window and is unchanged.
The check was seen to fail in two scratch runs, one with the bound at 23
cycles and one with the shape feed stopped for 60 cycles in the window.

We measured both forms of the run with the project's power check on a netlist
synthesized from this checkout. It has no clock tree and no parasitics, so
its figures are lower than a routed run's and are not comparable with them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - standard cells (mW)
     - share of full load
     - limit
   * - ``test=workload`` (full load)
     - 19.727
     - 100%
     -
   * - ``test=one_lane``, one shape at a time
     - 2.395
     - 12.1%
     - 45%
   * - ``test=one_lane``, shapes back to back
     - 7.033
     - 35.7%
     - 45%
   * - ``test=idle``
     - 0.642
     - 3.3%
     - 15%

The first measurement of the new run, on the netlist before the lane's cost
path change, read idle at 20.9%. OpenSTA took the value line of one of the
bench's real variables (``r0 #5``) for a time stamp and gave constant nets
duties up to 2.95. The power check now drops real variables from the trace,
and the figures above come from it.

On run 19's routed block, with its parasitics and propagated clocks at TT
(the power table, ``make power-table``), one lane busy reads 14.83 mW of
35.74 mW at full load (41.5%, within 45%) and idle 4.05 mW (11.3%, within
15%). The clock tree carries most of the idle figure.

Clock gate review
-----------------

The first clock tree (run 5) showed the lane's stage gates hanging below the
lane gate and most gate enables missing setup. The change that followed
moves the stage gates beside the lane gate and opens the large stage gates
on registered conditions. It was reviewed in the same way as the specification.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The template gate's enable is the stage advance, 745 ps of logic, while its clock pin arrives about 326 ps before its 1,495 registers. The slack does not depend on the gate's level in the tree, so moving the gates up alone leaves these enables failing.
     - high
     - The template, prediction and tail gates open on ``slot_over`` while their source stage is valid, and the registers load on ``advance``. The list field and list setup gates open while the dispatcher holds a shape, and the registers load on the lane's hand-off.
     - Run 6 (enable slack after the tree); the bench, unchanged, for equal behaviour
   * - 2
     - Each lane keeps 46 flops on the ungated clock (credits, builder control, SAD valids, sorter tokens), so some branches still get delay buffers.
     - low
     - None needed. The RTL comment no longer claims that the tree needs no delay chains.
     - Run 6 (insertion delay and skew)
   * - 3
     - The dispatcher's shape gate, and the gates in front of the load, write, result and register-port data registers, have no reset in their enable, so those registers are unknown through reset.
     - low
     - None. These registers have no reset and are read only after their own transfer. The rule that every enable includes the reset exists so that reset reaches every flop that has one.
     - Our four-state reset run, no control output unknown after reset (pass on run 15's RTL and final netlist)

Slot end review
---------------

Run 6 placed the stage registers' load enable 198 ps short: the slot's end
(``advance``) took 610 ps of logic, then five buffer levels to about 3,300
registers a lane. We now build the slot's end from registered copies of its
terms and load the stage registers on ``stage_shift``, the slot's end of a
lane that holds a shape. We checked the change in two ways: every copied
update rule was read against the register that it copies, and the old and new
lane ran side by side under random traffic and resets (39 M cycles, 27,539
resets) without a difference at the outputs or in the stage registers.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The four-state reset run no longer compiled, since Icarus reads no concurrent assertion and rejects the implication operator even with assertions off.
     - medium
     - The ``stage_shift`` assertion is a plain expression, and the four-state run compiles with assertions off. The bench checks the assertions.
     - Our four-state reset run with assertions off (pass on the RTL of runs 10 and 15)
   * - 2
     - ``reset_seen`` has no way to fall, so from a random start the assertions may check before the first reset and raise a false alarm.
     - low
     - None. It cannot hide a mismatch, and the bench's reset acts from time 0. A comment says so.
     - Sign-off's bench check, 16 of 16 items (run 14)
   * - 3
     - ``list_ready`` had no reader left.
     - low
     - Removed.
     - Synthesis of the frozen RTL without it (run 10)
   * - 4
     - With the combinational ``tail_done`` feeding only the lane's early call for a shape, a mutant of it survived: a waiting shape entered a lane one cycle late.
     - low
     - A bench check that a shape waiting for a busy lane is taken before the lane's next slot starts, after slots of 24 cycles.
     - ``test=regs`` (the mutated lane fails it)

Cost path review
----------------

Run 15 missed setup at SS mostly on one lane path: a beat's SAD, the cost
addition, the ranker's compare and insert and the result load, all in one
cycle. Its worst miss ran from the source sample select through the source
mux into the SAD unit's first stage. We moved the cost addition into the SAD
unit's second stage, load the result registers from the ranker's registers a
cycle after the last insert, and register the source operand a cycle ahead
(Microarchitecture, Scoring pipeline). The change was reviewed by reading. The
lane, SAD, cost and ranker RTL were read before and after against the
Specification's Costs and Result timing sections, following the last
prediction beat cycle by cycle, candidates whose beats come back to back, a
slot advance in the cycle before a beat, a result waiting behind an untaken
one, and a core reset in mid-shape. Cases 2 and 3 were also checked by
breaking the RTL on purpose in a copy that was not kept, and running the
bench.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The lane path grows from 5 to 6 cycles. Three coinciding shapes (second review, case 3) now see 6 to 8 cycles, and with four lanes the fourth would see 9, over the limit.
     - medium
     - None with three lanes. The Specification gives the bound as ``5 + LANES`` and says that a larger lane count needs a shorter path.
     - Bound asserted in every run; ``test=skew`` reaches 8 cycles and fails the former bound of 7
   * - 2
     - With beats back to back, a candidate's beat 0 reaches the second SAD stage in the cycle in which the candidate before it is inserted, so the queue head still names that candidate and beat 0 would add its rate term.
     - high
     - The rate term has its own read pointer, which moves on as each beat 0 leaves the SAD unit.
     - Every result compared with the model; with the term read at the queue head, 11 of the 12 runs fail on result mismatches
   * - 3
     - The source operand is chosen from the stages as they stand before a slot advance in the same cycle. A template beat of an earlier slot, or a tail beat, still due at the advance would take the wrong samples.
     - low
     - None needed. The slot end waits for every tail beat, and a shape's last prediction request waits for its sorted order, so for all its template beats. The assertion ``a_source_stages`` checks it.
     - Assertion in every run; it fires in ``test=slow_fetch`` with the tail term taken out of the slot end
   * - 4
     - Beat 1 takes beat 0's cost from the SAD unit's output register, which holds only while no other beat passes between them.
     - low
     - None needed. A candidate's two prediction requests go out one after the other, and every template request of a slot goes before its first prediction request.
     - ``test=costs``, ``test=short_lists`` and ``test=workload`` (every cost checked)
   * - 5
     - A finished ranking now waits at least one cycle in the ranker, and longer while an earlier result is untaken. The next shape's first insert must not overwrite it.
     - low
     - None needed. Prediction requests still start only while fewer than two results are owed.
     - ``test=stalls`` (``res_ready`` stalls at full load)
   * - 6
     - The ranker's worst input is now the candidate queue's head (merge index into the compare), 544.3 ps on the synthesized netlist at SS against 512.7 ps from the cost register. On run 15 the same source missed setup into the result registers by 12.9 ps.
     - low
     - None before the next layout run.
     - Run 17, to global route only. After the tree stage none of the lane's cost, ranker or result registers is among the worst endpoints, and at global route lane 0's list builder leads. No routed and extracted timing of this RTL exists yet, so no run closes the case.
   * - 7
     - Synthesis counts 136,565 cells against 132,345 for 462 more flops. The rate term multipliers, whose RTL did not change, map to about 530 more cells each in every lane.
     - low
     - None in the RTL.
     - Synthesis of run 17 (136,565 cells, 26,663 flops)

Gate enable change
------------------

Once the tree balanced the gates' branches (run 16), paths into clock gate
enables led the setup misses. We opened the large gates on registered
conditions that cover their loads, kept the exact conditions on the
registers, and reviewed the change by reading in the same way. One case of
that review decided it, and the change was backed out after run 18, so the
RTL is that of run 17.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The exact conditions then select the loads of the list entries (2,550 flops), and the pruning compare ends at that load select, so the compare path gains only the gate's clock lead.
     - high
     - Change backed out. The gate enables that miss setup once the branches are balanced stay open, with no fix in the RTL yet.
     - Run 18: -12.2 ps at the tree stage with placement parasitics, but -358.3 ps and TNS -508.8 ns at global route, against run 17's -230.8 ps and -34.1 ns. No run covers the open enables yet.

Reset copy change
-----------------

On run 19 the worst setup path at sign-off ran from ``reset_tree[2]``, whose
one flop reset every unit, through its buffer tree into lane 2's list entry
gate enables (-70.5 ps at SS). Every gate enable includes its unit's reset,
and the gates' clock pins lead the registers by their branch's depth. We
copied the tree's last stage once for each unit (``unit_reset``, nine copies
with three lanes), each loaded from ``reset_tree[1]``, so that each copy's
fanout stays inside its unit. The register file and ``quiet`` still take
``reset_tree[2]``. The change was reviewed by reading the top level and every
unit's use of ``rst`` before and after, against the Specification's Reset
section.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 35 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A copy that changed in another cycle than ``reset_tree[2]`` would let its unit leave reset early or late against ``reset_next``, which the ready and valid flops take.
     - high
     - None needed. Every copy and ``reset_tree[2]`` load ``reset_tree[1]`` at the same edge.
     - Bench, 16 of 16 items, with ``test=rst_core`` (core reset in mid-shape); sign-off's equivalence check on each netlist
   * - 2
     - Synthesis merges equal flops, which would give one flop again.
     - low
     - None needed. Every opt pass runs with ``-keepdc``.
     - Synthesis of run 20: nine flops ``unit_reset[0]`` to ``unit_reset[8]``, 26,672 flops in all (run 19: 26,663)
   * - 3
     - The copies are scan flops, so after a shift the units can capture different reset values.
     - low
     - None needed. That happens in test mode only, where the capture values come from the pattern.
     - Scan shift check on the final netlist of run 20
   * - 4
     - A copy stuck low would leave its unit out of a core reset.
     - medium
     - None in the RTL.
     - Sign-off's mutant check on this RTL catches 27 of 30, the same three survivors as before the change (none in the reset copies); ``test=rst_core`` resets in mid-shape
