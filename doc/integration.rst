Integration notes
=================

These are the rules that the chip around ``mrg`` must keep. The block meets its
rate and its result latency only when they hold, and its results stay right
even when the fetch unit is slower than stated here.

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
  never returns more credits than it has taken requests.
- Responses come back in request order, at most one a cycle, and the block
  never stalls them. The fetch unit echoes the request tag.
- The fetch unit's end of every channel is reset by the same ``rst_n`` as the
  block, so that no response or credit of a request from before a core reset
  arrives after it.
- The channel ports have 613 ps of the 943 ps period outside the block, 65%.
  The block registers them within about 20 um of the pins and adds nothing
  between its flops and the pins.

Pin sides
---------

================================================ =======
interface                                        edge
================================================ =======
reference channels, lane 0 northmost             east
shapes, decided motion, register port, clocks,   north
resets and scan
source and collocated loads                      west
results                                          south
================================================ =======

Pins are on M4 on the east and west edges and on M5 on the north and south
edges. Power enters on the M9 straps.

Clocks and resets
-----------------

- ``clk`` is the core clock at 943 ps. ``csr_clk`` runs the register port at
  up to 250 MHz and is asynchronous to ``clk``. In scan shift both run at
  10 ns with ``scan_en`` high.
- ``rst_n`` and ``csr_rst_n`` are synchronous to their own clocks. Each can
  be asserted alone. At power-up both must be asserted together for at least
  four cycles of the slower clock, since the register port's handshake levels
  in the core are cleared from the port side.
- After ``rst_n`` rises the block accepts nothing for three cycles.

Host rules
----------

- Shapes must lie inside the CTU (``x+w <= 16`` and ``y+h <= 16``).
- Motion words of 4x4 units that the encoder has not decided yet must hold
  ``dir`` = 0. Window refills are written with ``hist`` = 0.
- Source and collocated loads for a new CTU are sent before the shapes of that
  CTU. A shape accepted during a load sees only the beats accepted before it.
- A host that needs a register value to apply to a shape waits for the write's
  ``csr_ack`` before it offers the shape.
- Tags of shapes in flight should differ, since results leave in completion
  order and are matched by tag.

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
