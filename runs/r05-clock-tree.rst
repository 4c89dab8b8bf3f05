Run 5: first clock tree
=======================

The tree was built on the placed database of run 4 (three lanes, the RTL
before the changes below). The seven SRAM clock pins were taken off their
nets before the tree was built and hung on the register tree afterwards, as
the floorplan notes plan. No timing repair ran, so the figures are those of
the tree alone, at SS with placement parasitics and the constraints read
again with propagated clocks::

    worst slack max -341.4
    worst slack min -175.9
    Clock clk: 26146 flops, late insertion 569.8 to 732.6 ps (mean 637.6),
               early 289.8 to 400.8 ps, late skew 162.8 ps
    Clock csr_clk: 64 flops, late insertion 167.6 to 184.2 ps (mean 175.6)

Of the 197 clock gate enables, 171 failed setup. The worst were the lane
root gates (-341 ps), the template and prediction stage gates (-263 ps), the
list setup gate (-200 ps), the tail gate (-163 ps) and the list field gate
(-130 ps).

Cause
-----

Two things added up.

- In the RTL every stage gate of a lane, and the gates inside the list
  builder, SAD units, sorter and ranker, hung below the lane's root gate, so
  a stage register sat two gates from the root. The tree builder balanced
  those branches against the one-gate and ungated branches with chains of
  delay buffers, up to 30 of them (17 ps each at SS) above the ungated
  flops. The root gate's clock pin arrived about 500 ps ahead of the lane's
  registers, and its enable (busy or the dispatcher's hand-off) came from
  registers at the full insertion delay::

      dispatch.held_q_reg/CLK           706.0   (launch, after 30 delay buffers)
      root_gate.kit_gate/CLK           1153.3   (capture, 210.3 ps after the edge)
      slack                            -341.4

- The stage gates' own enables were deep in logic. The template gate's
  enable is the stage advance, 745 ps of logic from the slot and burst
  registers, while the gate's clock pin arrives about 326 ps ahead of the
  registers it feeds (the gate and a tree for 1,495 registers). Moving the
  gate up or down the tree does not change that.

The SRAM write data missed hold by up to 176 ps at the collocated bank,
whose clock pin was hung from the level-1 net of its gate's tree through a
wire of 149 um, while its data registers sat behind a separate gate with
seven delay buffers fewer.

Fix
---

- Every stage gate and the lane's submodules moved onto the core clock
  beside the lane's root gate, which now clocks only the lane's control
  registers. No register is more than one gate from the root.
- The template, prediction and tail gates open on the registered slot count
  (``slot_over``) while their source stage is valid, and the stage registers
  load on ``advance``. The list field and list setup gates open while the
  dispatcher holds any shape, and their registers load on the lane's own
  hand-off. Each of these is a superset of the old enable, so the registers
  take the same values in every cycle. The bench passes unchanged (16 of 16,
  23.89 cycles per shape per lane).
- The change was checked by reading each new enable against the old one:
  no register changes state in a cycle where it did not before. The same
  reading showed that the gate's level in the tree does not by itself decide
  the enable slack, which led to the second item above.

Splitting each large gate into clones of at most 48 sinks was tried in a
scratch session on the same database. Without repair of the enable nets,
which then drive up to 32 clones, the template gate's enable missed by
1,087 ps and the late skew grew to 312 ps. It was not taken further.

Run 6 builds the tree on the changed RTL.
