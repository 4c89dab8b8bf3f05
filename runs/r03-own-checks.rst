Run 3: the project's own checks, and each on a broken input
===========================================================

The four checks under ``tests/`` and the floorplan check of the flow were run
on the synthesized netlist of commit 57e76e3 (the placed netlist did not
exist yet), with the chains stitched by ``flow/scan_stitch.tcl`` on an
unplaced copy of the floorplan database. Each was then run on a broken input
and failed as it should. The broken inputs were made by hand under
``build/checks/bad/`` and are not kept.

+---------------------+----------------------------------------------+---------------------------------------------------+
| check               | result on the design                         | broken input and what the check printed           |
+=====================+==============================================+===================================================+
| scan shift          | 16 chains (14 of 1743, one of 1744, one of   | second flop's scan input tied to 0:               |
|                     | 64 on ``csr_clk``), every bit matched after  | ``FAIL scan_shift: chain 0 after 1 flops          |
|                     | the flush, 535 s                             | reaches nothing``; one flop's scan enable tied    |
|                     |                                              | low: ``SCAN FAIL (66 errors)``                    |
+---------------------+----------------------------------------------+---------------------------------------------------+
| four-state          | no control output unknown from cycle 20 of   | reset of ``csr.ack_q`` removed in a netlist:      |
|                     | 1200, RTL 1 s, netlist 65 s                  | ``FOUR STATE FAIL: control outputs unknown in     |
|                     |                                              | 1180 cycles``                                     |
+---------------------+----------------------------------------------+---------------------------------------------------+
| gating and Vt       | 26,159 of 26,210 flops behind a gate         | gates replaced by buffers: ``flops behind a       |
|                     | (99.81%), SLVT 10,366 of 109,980 cells       | clock gate: 0 of 26210`` and ``FAIL gating``;     |
|                     | (9.43%)                                      | every cell SLVT: ``FAIL gating: SLVT share``      |
+---------------------+----------------------------------------------+---------------------------------------------------+
| power per load case | full load 17.119 mW, one lane 1.715 mW,      | gates folded into hold multiplexers on the free   |
|                     | idle 0.347 mW: idle 2.0%, one lane 10.0%     | clock: idle 76.0%, one lane 76.2%,                |
|                     | of full load                                 | ``FAIL power: idle, one_lane``                    |
+---------------------+----------------------------------------------+---------------------------------------------------+
| floorplan and scan  | every item passes on the placed database     | ``res_data[7]`` moved north: ``FAIL 1712 ports on |
|                     |                                              | their planned edge and layer``; utilisation set   |
|                     |                                              | to 0.50: ``FAIL flow settings utilisation 0.50``  |
+---------------------+----------------------------------------------+---------------------------------------------------+

The power figures are standard cells at TT with the bench's activity over the
window that each run prints, with pin loads only: no clock tree and no
parasitics. The clock tree above the gates switches in every case, so idle
and one-lane power will rise against full load once the tree exists, and the
ratios are estimates until the final netlist is measured with its SPEF.
Verilator's SAIF output counted the time before a late dump start, so the
script traces VCD instead, with ``--trace-underscore`` (without it only 24%
of the pins had activity).
