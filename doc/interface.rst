Interface
=========

The block has eight interfaces, two clocks and the scan ports. Every port
is registered inside the block, and all but the register port and
``csr_clk``/``csr_rst_n`` are on ``clk``. Lane signals are packed vectors with
lane 0 in the lowest bits, for example ``ref_rsp_data[LANES*168-1:0]``. With
three lanes the east edge carries 705 pins.

Ports
-----

================== ====== =========== ===== ===============================================
port               dir    width       edge  meaning
================== ====== =========== ===== ===============================================
``clk``            in     1           north core clock, 943 ps
``rst_n``          in     1           north core reset, synchronous, active low
``csr_clk``        in     1           north register port clock, 4 ns
``csr_rst_n``      in     1           north register port reset, synchronous to ``csr_clk``
``scan_en``        in     1           north scan shift enable
``scan_in``        in     16          north scan chain inputs
``scan_out``       out    16          north scan chain outputs
``shp_valid``      in     1           north shape request valid
``shp_ready``      out    1           north shape request ready
``shp_data``       in     64          north shape request
``mw_valid``       in     1           north decided-motion write valid
``mw_ready``       out    1           north decided-motion write ready
``mw_data``        in     138         north motion word in 127:0, motion address in 137:128
``csr_req``        in     1           north register request
``csr_write``      in     1           north 1 for a write
``csr_addr``       in     8           north register address
``csr_wdata``      in     32          north write data
``csr_ack``        out    1           north acknowledge, one cycle per request
``csr_rdata``      out    32          north read data, valid with ``csr_ack``
``src_valid``      in     1           west  source load valid
``src_ready``      out    1           west  source load ready
``src_data``       in     128         west  source word
``col_valid``      in     1           west  collocated load valid
``col_ready``      out    1           west  collocated load ready
``col_data``       in     64          west  collocated entry
``ref_req_valid``  out    LANES       east  reference request valid, one per lane
``ref_req_data``   out    64*LANES    east  reference request
``ref_req_credit`` in     LANES       east  one credit returned per cycle high
``ref_rsp_valid``  in     LANES       east  reference response valid
``ref_rsp_data``   in     168*LANES   east  reference response
``res_valid``      out    1           south result beat valid
``res_ready``      in     1           south result beat ready
``res_data``       out    256         south result beat
================== ====== =========== ===== ===============================================

Valid/ready ports transfer a beat in each cycle in which both are high. A
source holds valid and data until the transfer. The reference channel has no
ready: a request goes out in each cycle with ``ref_req_valid`` high, and the
fetch unit must take every response beat's slot itself, since responses are
never stalled.

The scan outputs are tied low in the RTL and connected by scan insertion.

Registers
---------

Registers are 32 bits wide and addressed by word. Reads of unlisted addresses
return 0, and writes to them or to read-only fields are acknowledged and have
no effect. Bits that hold no field read 0.

========= =========== ====== ========== ================================================
address   name        access reset      fields
========= =========== ====== ========== ================================================
0x00      ``ID``      RO     0x4D521003 15:8 ``REF_CREDITS``, 7:0 ``LANES``, 31:16 0x4D52
0x01      ``CTRL``    RW     0x00000007 ``LANES``-1:0 ``lane_enable``; 8 ``hist_clear`` (write 1, reads 0)
0x02      ``LAMBDA``  RW     0          15:0 ``lambda``, unsigned Q12.4
0x03      ``STATUS``  RO     0          ``LANES``-1:0 lane busy; 15:8 shapes accepted; 23:16 results sent
0x10-0x1F ``RATE``    RW     0          11:0 rate of merge index ``addr - 0x10``
========= =========== ====== ========== ================================================

The ``ID`` and ``CTRL`` reset values are those of three lanes. The ``STATUS``
counts wrap at 256. A result counts as sent when its second beat is
transferred. A lane is busy while it holds a shape, awaits a response, has a
credit out, or holds a result whose second beat is not yet on ``res_data``.

A disabled lane takes no new shape and finishes the shapes that it holds.
With every lane disabled, ``shp_ready`` stays low.

Where requests meet
-------------------

+------------------------------------------+-------------------------------------------------------+
| case                                     | outcome                                               |
+==========================================+=======================================================+
| shape and write or load in one cycle     | the write or load beat counts as earlier and the      |
|                                          | shape sees it                                         |
+------------------------------------------+-------------------------------------------------------+
| write to an address that an earlier      | the write waits until that read is done, then         |
| shape still has to read                  | applies; ``mw_ready`` is low meanwhile; shapes go on  |
|                                          | being accepted and read after it                      |
+------------------------------------------+-------------------------------------------------------+
| source or collocated load beat while     | the beat waits until those reads are done; no shape   |
| shapes read that store                   | is accepted meanwhile                                 |
+------------------------------------------+-------------------------------------------------------+
| two lanes on one bank in one cycle       | one is served, the other the next cycle; which lane   |
|                                          | goes first is free, and results do not depend on it   |
+------------------------------------------+-------------------------------------------------------+
| write and read on one bank in one cycle  | the write goes first                                  |
+------------------------------------------+-------------------------------------------------------+
| two writes in a row                      | applied in order of acceptance                        |
+------------------------------------------+-------------------------------------------------------+
| ``hist`` writes and shapes               | a shape uses the history table as it was when the     |
|                                          | shape was accepted                                    |
+------------------------------------------+-------------------------------------------------------+
| register write during traffic            | ``lambda``, ``RATE`` and the history table are taken  |
|                                          | by each shape when it is accepted; whether that is    |
|                                          | before or after the write is free, and a host that    |
|                                          | needs the new value waits for ``csr_ack`` first       |
+------------------------------------------+-------------------------------------------------------+
| ``CTRL.lane_enable`` during traffic      | takes effect for the next shape dispatched            |
+------------------------------------------+-------------------------------------------------------+
| ``CTRL.hist_clear`` during traffic       | shapes accepted after the access see an empty table   |
+------------------------------------------+-------------------------------------------------------+
| one write of both ``CTRL`` fields        | each takes effect on its own, as in the two rows      |
|                                          | above                                                 |
+------------------------------------------+-------------------------------------------------------+
| two shapes finish in one cycle           | their first beats leave before either second beat,    |
|                                          | the lower lane first                                  |
+------------------------------------------+-------------------------------------------------------+
| ``res_ready`` low                        | results wait in their lanes; a lane with a waiting    |
|                                          | result stops sending prediction requests for a        |
|                                          | further shape, and loads and writes go on             |
+------------------------------------------+-------------------------------------------------------+

Resets in mid-traffic
---------------------

================================== ==========================================================
case                               outcome
================================== ==========================================================
``rst_n`` low, shapes in flight    every shape in flight ends without a result; the lanes'
                                   credits return to ``REF_CREDITS``; history, registers,
                                   load counters and waiting beats are cleared; SRAM
                                   contents stay
``rst_n`` low                      ``shp_ready``, ``mw_ready``, ``src_ready``, ``col_ready``,
                                   ``res_valid`` and ``ref_req_valid`` low; no register access
                                   is performed
first cycle after ``rst_n`` rises  a shape, write or load offered then is held off until the
                                   reset tree releases (three cycles) and is then accepted as
                                   usual
``rst_n`` during a register access the access is performed once and acknowledged once, before
                                   the reset or after the core leaves it
``csr_rst_n`` low                  ``csr_ack`` low; the core's registers and traffic go on
``csr_rst_n`` during an access     an access already taken is performed once and never
                                   acknowledged; one not yet taken is dropped
first cycle after ``csr_rst_n``    a request then is taken once the handshake is idle, within
                                   four ``csr_clk`` cycles, and acknowledged as usual
================================== ==========================================================
