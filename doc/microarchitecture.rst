Microarchitecture
=================

The top level ``mrg`` holds the shared units and ``LANES`` copies of
``mrg_lane``. Every unit is one module in one file under ``rtl/``.

Units
-----

==================== ==========================================================
module               job
==================== ==========================================================
``mrg``              top level, port registers, reset tree, lane clock roots
``mrg_dispatch``     shape port, lane choice, ordering against loads and writes
``mrg_lane``         list build, source gather, requests, scoring, ranking
``mrg_list``         merge list builder with pruning
``mrg_sad16``        16 absolute differences, adder tree and offset, two stages
``mrg_sorter``       linear systolic insertion array of ten cells, stable
``mrg_cost``         SAD plus an offset, saturated to 20 bits
``mrg_rank4``        single-cycle compare and insert over four entries
``mrg_motion``       four motion banks, bank arbiter, bank-to-lane crossbar, writes
``mrg_history``      six-entry history table
``mrg_colloc``       collocated bank, loader and read arbiter
``mrg_source``       two source banks, loader, read arbiter and midway register
``mrg_result``       result port, first beats before second beats
``mrg_csr``          register port, handshake, synchronizers and register file
``mrg_sram_256x128`` wrapper of ``fakeram_256x128``
``mrg_sram_256x64``  wrapper of ``fakeram_256x64``
``mrg_clock_gate``   wrapper of the kit's ICG cell, test enable on ``scan_en``
``mrg_sync``         two-flop synchronizer
==================== ==========================================================

Scoring pipeline
----------------

Each reference beat goes through the lane's one SAD unit, template and
prediction beats alike. The table follows the last prediction beat of a shape
from the cycle in which it is at the pins. Each row names the registers loaded
at the end of that cycle.

===== ================================== ==================================================
cycle registers loaded                   work
===== ================================== ==================================================
0     ``response_samples``,              beat captured; source samples chosen from the stage
      ``source_samples``                 that holds the beat's shape
1     ``sad_unit.first_total``           16 absolute differences, four group sums
2     ``sad_unit.total``                 group sums plus the offset, saturated to 20 bits
3     ``ranker.held``                    compare and insert over four entries
4     ``result_entry``, ``rs_valid``     result registers loaded from the ranker
5     result port output register        first beat chosen among the lanes
===== ================================== ==================================================

The offset is zero for a template beat, the candidate's rate term for
prediction beat 0, and beat 0's cost for beat 1. Beat 0's cost is still in
``sad_unit.total`` when beat 1 reaches the second stage, because the two
prediction beats of a candidate are requested one after the other and no
template request comes between them. The rate term is read by its own pointer
into the candidate queue, one candidate ahead of the entry that the ranker
reads, since a beat 0 can be in the second stage while the candidate before it
is inserted.

The source samples are chosen a cycle ahead from the stages as they stand
before a slot advance in that cycle. The advance moves every stage on together,
so the data is the same, provided that no template beat of an earlier slot and
no tail beat is still due at the advance. The slot end waits for every tail
beat, and the last prediction request of a shape waits for its sorted order and
so for all its template beats. The assertion ``a_source_stages`` checks this in
every bench run.

A finished ranking waits in the ranker (``ranked``) while the result registers
still hold an earlier result. The guard on prediction requests (fewer than two
results owed) keeps the next shape's first insert from overwriting it.

Lane ports
----------

The lane is the unit of parallel work, and its ports are fixed here so that
the lane and the shared units can be built apart. ``rst`` is the registered
core reset from the lane's own copy of the reset tree's last stage, active high, and ``quiet``
is the OR of the raw reset and every tree stage. Reads are granted in the cycle of
the request, and data returns a fixed number of cycles later in grant order.

===================== ====== ======== =========================================================
port                  dir    width    meaning
===================== ====== ======== =========================================================
``clk``               in     1        ungated core clock
``rst``               in     1        registered reset, active high
``scan_en``           in     1        test enable of the lane's clock gates
``quiet``             in     1        the core is in reset or entering it: ``ref_req_valid`` low
``open``              out    1        the lane can take a shape in this cycle
``open_ahead``        out    1        the lane will still take a shape two and three cycles from now
``entry_late``        out    1        list stage empty past slot cycle 3, open for a late shape (every lane open but not open ahead is late)
``slot_start``        out    1        the lane's slot starts in this cycle
``shape_valid``       in     1        take a shape in this cycle (only while ``open``)
``shape_data``        in     64       shape request
``shape_lambda``      in     16       ``LAMBDA`` at acceptance
``shape_rates``       in     120      ``RATE`` 0 to 9 at acceptance, index 0 in 11:0
``shape_hist``        in     510      history entries 0 to 5 (85 bits each, entry 0 lowest)
``shape_hist_valid``  in     6        valid bit of each history entry
``src_hold``          in     1        do not request source reads in this cycle
``col_hold``          in     1        do not request collocated reads in this cycle
``mo_pend``           out    9        motion reads still to be made by the list build
``mo_pend_addr``      out    90       their addresses, read ``i`` in bits ``10i+9:10i``
``src_pend``          out    1        source reads still to be made
``col_pend``          out    1        collocated reads still to be made
``mo_req``            out    1        motion read request
``mo_addr``           out    10       motion address
``mo_gnt``            in     1        granted in this cycle
``mo_rvalid``         in     1        read data valid, one cycle after the grant
``mo_rdata``          in     128      motion word
``col_req``           out    1        collocated read request
``col_addr``          out    8        collocated entry
``col_gnt``           in     1        granted in this cycle
``col_rvalid``        in     1        read data valid, one cycle after the grant
``col_rdata``         in     64       collocated entry
``src_req``           out    1        source read request
``src_addr``          out    9        bank in bit 8, word in 7:0
``src_gnt``           in     1        granted in this cycle
``src_rvalid``        in     1        read data valid, two cycles after the grant
``src_rdata``         in     128      source word
``ref_req_valid``     out    1        to the port, from a flop
``ref_req_data``      out    64       to the port, from flops
``ref_req_credit``    in     1        from the port, captured in a flop on ``clk``
``ref_rsp_valid``     in     1        from the port, captured in a flop
``ref_rsp_data``      in     168      from the port, captured in flops
``rs_valid``          out    1        a finished result is waiting
``rs_beat0``          out    256      its first beat
``rs_beat1``          out    256      its second beat
``rs_take0``          in     1        the first beat is taken in this cycle
``rs_take1``          in     1        the second beat is taken in this cycle
``busy``              out    1        the lane holds a shape or an outstanding request
===================== ====== ======== =========================================================

``rs_valid`` and both beats come from registers of the lane. The result port
loads its output register from them, so a beat that the lane completes in one
cycle is at the pins in the next. ``rs_take1`` never comes before
``rs_take0`` of the same result, and the lane keeps the result until both
beats are taken.

The motion read data of cycle ``g+1`` passes the bank's output and the
crossbar, and the lane registers it on arrival. The source read data passes a
register midway, so it arrives in cycle ``g+2``.
