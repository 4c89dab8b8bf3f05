Integration notes
=================

``mrg`` is one flat ASAP7 block of 286.74 x 191.16 um with three lanes and
seven SRAMs. It runs on ``clk`` at 943 ps, and its register port runs on
``csr_clk``, asynchronous to ``clk``. These are the rules that the chip
around it must keep. The block meets its rate and its result latency only
when they hold, and its results stay right even when the fetch unit is
slower than stated here.

The block is not signed off yet. Every figure below that was measured names
the run it comes from, and each miss also stands in the sign-off pending
list.

Pins
----

Pins are spread evenly, in bit order, over the stretch of edge that faces the
logic they serve. They lie on M4 on the east and west edges and on M5 on the
north and south edges. Counts are for three lanes.

====================================== ===== ===== ===== ==================================================
group                                  edge  layer pins  stretch
====================================== ===== ===== ===== ==================================================
``ref_`` of lane i                     east  M4    235   i-th of three equal bands (63.0 um), lane 0 north
``csr_``, ``csr_clk``, ``csr_rst_n``   north M5    77    over the source pair
``mw_``                                north M5    140   over the motion banks
``clk``, ``rst_n``, ``scan_``          north M5    35    from the motion banks to 30% across the lanes
``shp_``                               north M5    66    the rest of the lanes, to the north-east corner
``src_``                               west  M4    130   beside the source banks
``col_``                               west  M4    66    beside the collocated bank
``res_``                               south M5    258   under the lanes
====================================== ===== ===== ===== ==================================================

The block has 1,477 signal pins. Signals inside use M1 to M7, and the supply
enters on M9 (Supply, below). The Floorplan and power grid document,
section Pins, gives the stretches in terms of the banks.

Clocks
------

Both clocks enter on the north edge. Each mode has its own constraints, and
the Constraints note gives every exception with its reason.

============= ================ ================ ==============================
clock         functional mode  shift mode       use
============= ================ ================ ==============================
``clk``       943 ps           10 ns            core, scan chains 0 to 14
``csr_clk``   4 ns             10 ns            register port, scan chain 15
============= ================ ================ ==============================

- ``scan_en`` is held at 0 in the functional mode. Shift mode leaves it
  free and times its transition from the port (Scan, below).
- Uncertainty is 30 ps for setup and 8 ps for hold on both clocks in both
  modes.
- On-chip variation is a derate of 5% early and late on cells and nets, and
  10% on the SRAMs, which have a typical view only.
- The clocks are asynchronous. Only the register port crosses between them,
  and its paths are bounded to 943 ps.

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pins (Port budgets, below). The chip must
therefore clock the flops at the far end of each port path with the block's
registers, that is at the block's clock pin plus the insertion delay below.

============= ====================================== ======== =============================
clock         late insertion at SS                   mean     run
============= ====================================== ======== =============================
``clk``       451.6 to 593.7 ps                      527.8 ps run 22, routed and extracted
``csr_clk``   142.6 to 150.3 ps                      146.3 ps run 22, routed and extracted
============= ====================================== ======== =============================

Port budgets
------------

Each budget is split into the time outside the block (the input or output
delay) and the time inside it, which must hold the block's own port
register, its wire to the pin and the margins. Every port is driven by a
``BUFx4_ASAP7_75t_L`` and loaded with 4 fF in the constraints, and the
minimum delay outside is 0 on every port. In shift mode every port has 4 ns
outside and 6 ns inside.

The last column is the margin that the hand-off check found in the timing
models of run 22 (``make check-handoff``, described under Hand-off views):
the budget inside less what the model needs from the mean clock arrival,
for the worst port of each group, at SS and at FF.

+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| interface                             | clock       | outside  | inside   | hand-off model margin, run 22                 |
+=======================================+=============+==========+==========+===============================================+
| reference responses and credits in    | ``clk``     | 613 ps   | 330 ps   | setup 92.9 ps at SS (``ref_rsp_data[126]``),  |
|                                       |             |          |          | hold 30.4 ps at FF (``ref_rsp_data[415]``)    |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| reference requests out                | ``clk``     | 613 ps   | 330 ps   | 45.9 ps at SS (``ref_req_data[158]``)         |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| shapes, results, ``rst_n``            | ``clk``     | 420 ps   | 523 ps   | setup 100.5 ps at SS (``res_ready``), hold    |
|                                       |             |          |          | 68.7 ps at FF (``rst_n``), outputs 298.0 ps   |
|                                       |             |          |          | at SS (``res_data[84]``)                      |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| loads, decided motion                 | ``clk``     | 470 ps   | 473 ps   | setup 116.3 ps at SS (``col_valid``), hold    |
|                                       |             |          |          | 59.7 ps at FF (``col_data[62]``), outputs     |
|                                       |             |          |          | 199.5 ps at SS (``col_ready``)                |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| chains 0 to 14                        | ``clk``     | 377.2 ps | 565.8 ps | setup 286.7 ps at SS (``scan_in[4]``), hold   |
|                                       |             |          |          | 47.1 ps at FF (``scan_in[10]``), outputs      |
|                                       |             |          |          | 169.8 ps at SS (``scan_out[1]``)              |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| register port                         | ``csr_clk`` | 1600 ps  | 2400 ps  | setup 2,118.7 ps at SS (``csr_rst_n``), hold  |
|                                       |             |          |          | 31.2 ps at FF (``csr_req``)                   |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+
| chain 15                              | ``csr_clk`` | 1600 ps  | 2400 ps  | setup 2,312.1 ps at SS, hold 42.1 ps at FF    |
+---------------------------------------+-------------+----------+----------+-----------------------------------------------+

The budgets hold only while every port register is clocked close to the
mean arrival. Sign-off's bar is 5% of the period, 47.15 ps for ``clk``, at
every corner, and the flow aims at 30 ps.

- On run 22, routed and extracted, the flow's clock report put the worst of
  1,344 ``clk`` port registers 37.5 ps from the mean and 23 of them beyond
  30 ps, and the worst of 62 ``csr_clk`` port registers 4.0 ps from it.
- Sign-off's clock check on run 22 found 2 of 1,363 ``clk`` port registers
  over the bar at SS, the worst lane 0's ``candidate_read[3]`` at 60.1 ps
  from the mean, and none at TT and FF.

The reference channels leave about a third of the cycle inside the block,
so their capture and launch flops stand in one column along the east edge
and nothing follows the launch flops. The source banks' gate still takes
``src_valid`` into its enable, which puts that input through five levels of
logic (run 16).

Reference channels
------------------

Each lane has its own channel to the fetch unit, which serves it from its
cache read path.

- The round trip from a request at the block's pins to its response beat at
  the pins is at most 16 cycles. The block keeps one shape every 24 cycles a
  lane for round trips up to 19 cycles. Beyond that the rate falls, and the
  results do not change.
- The fetch unit returns a credit (one cycle of ``ref_req_credit``) when it
  takes a request into its read pipeline, at most 14 cycles after the request
  at the pins. The block's own request and credit flops add two cycles, so the
  whole loop is 16 cycles, which ``REF_CREDITS`` = 16 covers. The fetch unit
  never returns more credits than it has taken requests. A pulse that would
  take a lane past 16 credits is ignored.
- Responses come back in request order, at most one a cycle, and the block
  never stalls them. The fetch unit echoes the request tag, which the block
  does not read.
- The fetch unit's end of every channel must be reset by the same ``rst_n``
  as the block. A core reset returns each lane's credits to 16 and drops
  its outstanding requests, so a credit or response beat of an older request
  that arrived after the reset would push the count past 16 or be taken as a
  template beat of the next shape.

Register port
-------------

The register port is a 32-bit request and acknowledge port on ``csr_clk``.
The host holds ``csr_req`` high, with ``csr_write``, ``csr_addr`` and
``csr_wdata`` stable, until ``csr_ack`` is high, which it is for one cycle
per request with ``csr_rdata`` valid. The Interface document lists the
registers.

Only this port crosses between the clocks, by a four-phase level handshake:

- The port side registers the request (``csr_write``, ``csr_addr`` and
  ``csr_wdata[15:0]``) and raises its request level.
- The level reaches ``clk`` through a two-flop synchroniser (``mrg_sync``).
  The core side then reads the held request once, holds the read data and
  raises its acknowledge level.
- That level returns to ``csr_clk`` through a second two-flop synchroniser.
  The port side then loads the read data, gives ``csr_ack`` and drops its
  level, and the core side drops its own once it sees that.
- The held request and read data have no reset and do not change while the
  level that qualifies them is up, so a reset of one side never changes them
  under the other.

The port takes a new request only after it has seen the acknowledge level
low for two ``csr_clk`` cycles. A write also waits while a shape waits in
the dispatcher for a lane or ``shp_ready`` is high, and ``shp_ready`` drops
while a write waits, so that every shape copies the registers as they
stood when it was accepted. A read does not wait. A host that needs a new register value for a
shape therefore waits for the write's ``csr_ack`` before it offers the
shape.

Host rules
----------

- Shapes must lie inside the CTU (``x+w <= 16`` and ``y+h <= 16``).
- Motion words of 4x4 units that the encoder has not decided yet must hold
  ``dir`` = 0. Window refills are written with ``hist`` = 0.
- Source and collocated loads for a new CTU are sent before the shapes of that
  CTU. A shape accepted during a load sees only the beats accepted before it.
- Tags of shapes in flight should differ, since results are matched by tag.

Resets
------

Both resets are synchronous and active low, each to its own clock, and each
can be asserted alone. ``rst_n`` passes one flop at the port and then a tree
of two more stages, and the units are reset by the last. Let E0 be the first
``clk`` edge that samples ``rst_n`` low and E1 the first that samples it high
again. The ready and valid flops take the raw ``rst_n`` and the tree, so no
port transfers at the edges from E0+1 to E1+2, and the first transfer after
the reset can happen at E1+3.

+-------------------+-----------------------------------------------+--------------------------------------------------+
| reset             | during                                        | after                                            |
+===================+===============================================+==================================================+
| ``rst_n`` alone   | ``shp_ready``, ``mw_ready``, ``src_ready``,   | A shape, write or load beat offered at E1 is     |
|                   | ``col_ready``, ``res_valid`` and              | held off and can be accepted at E1+3. Every lane |
|                   | ``ref_req_valid`` are low from E0 on.         | is enabled, ``LAMBDA`` and ``RATE`` are 0, the   |
|                   | Shapes in flight end without a result, and    | history table is empty and the load counters     |
|                   | each lane's credits return to 16. No          | start again from beat 0. The SRAMs keep their    |
|                   | register access is performed from E0+1 to     | contents.                                        |
|                   | E1+2.                                         |                                                  |
+-------------------+-----------------------------------------------+--------------------------------------------------+
| ``csr_rst_n``     | ``csr_ack`` is low, and the core and its      | The port takes a new request at the fourth       |
| alone             | traffic go on. A request already taken is     | ``csr_clk`` edge that samples ``csr_rst_n`` high |
|                   | performed once and never acknowledged. One    | at the earliest, once the core's acknowledge     |
|                   | not yet taken is dropped.                     | level reads low.                                 |
+-------------------+-----------------------------------------------+--------------------------------------------------+
| both, at power-up | Asserted together for at least four cycles    | As for each alone.                               |
|                   | of ``csr_clk``, since the core's handshake    |                                                  |
|                   | levels are cleared from the port side.        |                                                  |
+-------------------+-----------------------------------------------+--------------------------------------------------+

A register access caught by ``rst_n`` alone is performed once and
acknowledged once. If the core had not performed it when ``rst_n`` fell, it is
performed after the core leaves reset, on the reset values. A write that it
performed before is cleared by the reset like any earlier write. A source or
collocated load cut short by ``rst_n`` must be sent again from its first
beat.

Supply
------

VDD and VSS enter on the M9 straps, which run north to south across the
whole block in pairs of 1.2 um straps 0.6 um apart, every 18.9 um. They are
the block's supply pins, and every strap must be connected, since the
block's drop analysis feeds the supply at every one of them. Under them an
M8 mesh joins the straps, and via stacks reach the M1 and M2 rails and the
SRAMs' M4 stripes.

The block is flat, so it takes the whole static drop budget of the
specification, 3% of the supply on each rail. The drop of the chip's grid up
to the M9 straps comes on top and must be budgeted at the chip level.

================================ ==================================== ===============================
item                             figure                               source
================================ ==================================== ===============================
budget inside the block          3% of the supply on each rail        specification
measured, worst rail             1.77% (12.4 mV, ``VSS``)             run 22, sign-off's drop check
SRAM power in the analysis       3 mW per 256x128, 2 mW per 256x64    specification
================================ ==================================== ===============================

The drop rests on the SRAMs' assumed power, so it is an estimate.

SRAM models
-----------

The block holds six ``fakeram_256x128`` and one ``fakeram_256x64`` of the
kit behind the wrappers ``mrg_sram_256x128`` and ``mrg_sram_256x64``. Their
Liberty has a typical view only, so the constraints derate them by 10% early
and late, twice the 5% on the standard cells, at every corner. Every timing
figure through an SRAM (the motion, collocated and source reads and the bank
inputs' setup and hold) is therefore an estimate, and so is the drop figure
above. The GDS holds the SRAMs as empty cells (run 7), and
sign-off's DRC and LVS took them as black boxes (run 13). The chip must
supply the real memories and time the block again with their models.

Scan
----

The block has full scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Chain 15 holds the 64 register port flops on ``csr_clk``
alone, and chains 0 to 14 share the 26,608 flops on ``clk`` (run 22), about
1,774 each. Every flop is an ``SDFH`` of the kit, which has only an inverted
output, so the data inverts at every flop of a chain, and a pattern must
allow for each chain's length. The tree stage orders each chain again by clock
arrival, so the final netlist holds the order.

- In shift mode both clocks run at 10 ns with ``scan_en`` high. ``scan_en``
  is also the test enable of every clock gate, so every gated flop shifts.
- ``scan_en`` is held at 0 in the functional mode and timed in shift mode
  alone, with 4 ns of the 10 ns outside, from the port to every scan enable
  pin and clock gate test pin. A tester must therefore change it with both
  clocks at the shift period.
- No chain ends on a synchroniser's first stage.
- Our own scan shift check shifted all 16 chains through the final netlist
  of run 22 (26,672 flops). In sign-off's run on run 22, shift mode met
  setup (87.1 ps at SS), and its hold misses were those of the functional
  mode.

Power by load case
------------------

.. include:: power_table.rst

Hand-off views
--------------

``make handoff`` writes the views of the routed block into one folder
(``build/mrg/handoff``) and then reads them all back with
``make check-handoff``. The check reads the abstract and both models in
OpenROAD and the models in OpenSTA, links the integration netlist against the
kit's LEF and SS libraries with the SPEF and both mode files, and opens the
GDS in KLayout, whose cells must match the layout netlist one for one. A
missing file, a tool error or warning, or an empty result fails it.

================= ===========================================================
file              contents
================= ===========================================================
``mrg.gds``       layout with fill and tap cells, SRAM cells empty
``mrg.lef``       abstract: signal pins on M4 and M5 at the edges, ``VDD``
                  and ``VSS`` on the M9 straps, M1 to M9 blocked over the
                  whole outline
``mrg.v``         netlist for integration, without fill and tap cells
``mrg_lvs.v``     netlist of the GDS, with every cell and the supply pins
``mrg_ss.lib``    timing model at SS (0.63 V, 100 C)
``mrg_ff.lib``    timing model at FF (0.77 V, 0 C)
``mrg.spef``      extracted parasitics, used at both corners
``func.sdc``      functional constraints, as the block was closed
``shift.sdc``     scan shift constraints, as the block was closed
================= ===========================================================

The GDS is filled with the kit's filler cells only. The ASAP7 PDK has no
metal fill rules, so no density fill was added. The SRAMs are the kit's
``fakeram_256x128`` and ``fakeram_256x64``, which have no layout, so their
cells in the GDS are empty.

The kit has one RC set, so there is one extraction. Both models were timed
with it, and the FF model is therefore not timed with fast-corner wires.

Each model was written in a session of its own with only that corner's cell
libraries, from the functional constraints without the input driving cell.
Port times count from the ``clk`` or ``csr_clk`` pin and include the clock
tree. The minimum and maximum clock tree paths on the clock pins give the
insertion delay. The port budgets (see Constraints, Port budgets) count from
the mean clock arrival at the block's registers, so they hold only when the
chip's tree reaches the block's clock pin early by that insertion. The check
takes the midpoint of the two clock tree paths as the mean arrival and fails
when a port needs more than its share:

- an input's setup time plus the insertion must fit in the period less the
  outside budget,
- an input's hold time less the insertion must not exceed the minimum input
  delay (0),
- an output's clock-to-output time at 4 fF less the insertion must fit in the
  period less the outside budget.

The SRAM arcs inside the models come from the kit's typical view with the
10% derate of the constraints, so figures that rest on them are estimates.

The mode constraints source the sign-off tools' ``sdc.tcl``, which places the
port budgets at the register nearest the mean clock arrival. They are
therefore read with the routed block (``mrg.v`` and ``mrg.spef``) and not at
the chip level.
