Constraints
===========

The block is timed in two modes. In the functional mode ``clk`` runs at
943 ps and ``csr_clk`` at 4 ns, with ``scan_en`` held low. In shift mode the
tester runs both clocks at 10 ns and raises ``scan_en``. Each mode has its
own constraint file (``flow/mrg/func.sdc`` and ``flow/mrg/shift.sdc``), in ps
and fF, arranged by clock and then by interface. Both modes are timed at the
slow corner (SS, 0.63 V, 100 C) and for hold at the typical and fast corners
as well.

The files hold no full false path, no clock group and no multicycle path.
Both hold the two bounds and two hold false paths of the register port
crossing, each with its comment, and the functional file also holds the case
analysis of ``scan_en``.

Clocks and margins
------------------

============ ============ ========= ============= ==============
clock        functional   shift     setup margin  hold margin
============ ============ ========= ============= ==============
``clk``      943 ps       10 ns     30 ps         8 ps
``csr_clk``  4 ns         10 ns     30 ps         8 ps
============ ============ ========= ============= ==============

The margins are the uncertainties of the specification, set on both clocks
in both modes. Clocks are ideal until the tree is built. The flow then sets
``clock_tree_built`` and reads the file again, which propagates the clocks
and measures the port budgets from the tree.

Derates
-------

- Every cell and net carries a derate of 5% early and late, the on-chip
  variation of the specification.
- The SRAMs (``fakeram_256x128`` and ``fakeram_256x64``) have a typical
  view only, so their cells carry 10% early and late instead. A typical
  view says nothing about the spread of the slow and fast corners, and twice
  the cells' derate stands in for it. Every slack through an SRAM is
  therefore an estimate.

Sign-off's constraint check holds both figures as bars, and it passed on
run 14.

Port budgets
------------

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF. Each
budget below is the time taken outside the block, as an input or output
delay. It counts from the mean clock arrival at the block's registers, so the
insertion delay of the tree is not charged to the port. The delays are set
through sign-off's ``at_mean_arrival``, which refers them to the clock alone
before the tree and to the mean arrival at every corner after it.

=================================== =========== ========== ========== =========
interface                           clock       outside    inside     shift
=================================== =========== ========== ========== =========
reference channels (``ref_``)       ``clk``     613 ps     330 ps     4 ns
shapes, results, ``rst_n``          ``clk``     420 ps     523 ps     4 ns
loads, decided motion               ``clk``     470 ps     473 ps     4 ns
scan chains 0 to 14                 ``clk``     377.2 ps   565.8 ps   4 ns
``scan_en``                         ``clk``     not timed  not timed  4 ns
register port (``csr_``)            ``csr_clk`` 1600 ps    2400 ps    4 ns
scan chain 15                       ``csr_clk`` 1600 ps    2400 ps    4 ns
=================================== =========== ========== ========== =========

The reference channels are served from the fetch unit's cache read path
across the die, which leaves 65% of the cycle outside. The 330 ps inside
must still cover 30 ps of margin, the derate, the pad-to-flop wire and the
setup time, so their capture and launch flops stand in one column along the
east edge, and nothing follows the launch flops. Shapes, results, loads and
decided motion have one register at each port. ``rst_n`` is synchronous and
registered at the port, so it is timed as a data input with the shapes. The
register port and the scan ports get 40% of their own clock outside. In
shift mode every port gets 40% of 10 ns. ``scan_en`` is held at 0 in the
functional mode, so its functional input delay of 377.2 ps is set but times
no path, and its transition is timed in shift mode alone.

The minimum delay is 0 on every port. The hold time of the port registers is
therefore met inside the block, by hold buffers where needed.

Scan chain 15 holds the register port flops alone, so ``scan_in[15]`` and
``scan_out[15]`` are timed on ``csr_clk`` and the other chains on ``clk``.

Counting from the mean is right only while every port register is clocked
near it. Sign-off's clock check holds each port register to 5% of the period
(47.15 ps for ``clk``) at every corner. The tree stage's balance and the ECO
stage's moves bring port registers towards the mean. That check last ran on run 14 and
failed, with 44 of 1,371 port registers over at SS and the worst at
150.7 ps, so the assumption behind these budgets is not yet proven on a
routed block. The Integration notes, section Port budgets, give the latest
figures by port group.

The hand-off timing models are written with the functional constraints less
the driving cell, which the model would otherwise count into every arc from
the clock port.

Exceptions
----------

+------------------------------------+--------------+-----------------------------------------------------+
| exception                          | mode         | reason                                              |
+====================================+==============+=====================================================+
| ``scan_en`` at 0                   | functional   | scan shift is off                                   |
+------------------------------------+--------------+-----------------------------------------------------+
| maximum delay of 943 ps, without   | both         | register port handshake, below                      |
| clock latency, and no hold check   |              |                                                     |
+------------------------------------+--------------+-----------------------------------------------------+

Case analysis of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional file holds ``scan_en`` at 0, so functional paths are timed
without the shift arcs of the scan flops. The shift file leaves it free. Its
transition from the port to every scan enable pin and every clock gate's test
pin is then timed against the 10 ns clock with 4 ns outside, and the shift
paths with it. ``make signoff`` reports that slack on the routed block
(``flow/scan_enable.tcl``, setup at SS and hold at FF), which fails if any
scan enable pin has no timed path from the port or any slack is negative.
The flow lifts the functional case analysis for
two steps only. The placement stage's ``repair_design`` sees the enable free,
or it would take the net as a constant and leave every scan enable pin on one
driver (run 2). The hold repairs of the tree and ECO stages also see it free,
so that shift paths get their hold cells with the rest. Functional timing is
read with the enable held, as sign-off reads it (run 4). Sign-off's
equivalence check holds ``scan_en`` at 0 in the same way.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port crosses between ``csr_clk`` and ``clk`` by a four-phase
level handshake. The port side raises its request level with the request held
in registers (``request_write_q``, ``request_addr_q``, ``request_wdata_q``).
The core side sees the level through a two-flop synchroniser and only then
uses the held request. It answers with the read data held in ``read_hold_q``
and its acknowledge level, which the port side synchronises in turn before it
takes the read data. The held values do not change while their level is up.

A held value is therefore used at least one full period of the capturing
clock after the level that qualifies it has reached the synchroniser. We bound
each crossing path, from the two levels and the held registers, to 943 ps
without clock latency. That is one functional ``clk`` period, below the
synchroniser's delay in either direction, and it also keeps the levels' wires
short. The handshake relies on no phase between the clocks, so these paths
have no hold check. The exceptions name the source registers and the
capturing clock, so they cover exactly the crossing paths, and any other path
between the clocks stays timed and shows up as a failure. The same bounds
apply in shift mode, where the chains do not cross between the clocks.

What shows that these exceptions are true:

- The structure. Only the two levels pass a synchroniser (``mrg_sync``, two
  flops without reset), and the held request and read data are loaded only
  on the handshake steps that raise their level (the request on the port's
  take, the read data when the core performs the access). Sign-off's crossing
  check, with the levels declared as synchronised and the held values as
  qualified by them, passed on runs 14 and 15.
- The bench checks the handshake from the ports. With ``csr_clk`` at 4 ns
  against ``clk`` at 943 ps the phase between them moves from access to
  access, and every run fails on an acknowledge during a port reset, an
  acknowledge with no request waiting (repeated, stale or early), or a
  register value that differs from the model. ``test=rst_csr``,
  ``test=rst_core`` and ``test=regs`` aim at the handshake with each reset.
- No assertion in the bench or the RTL checks the crossing itself, that is
  that a held value stays stable while its level is up, or that it is read
  only after the level has been synchronised. That rests on the RTL's
  structure and on sign-off's crossing check.
