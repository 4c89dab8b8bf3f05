Run 7: first route
==================

The tree of run 5 (RTL of commit dd5c0ac, no timing repair) was routed
globally and in detail, to have a whole layout to sign off, however dirty.

Global routing
--------------

Global routing with the flow's 0.25 adjustment on M2 to M7 ended without
overflow::

    M2     986882   421266   42.69%   0 / 0 / 0
    M3    1404483   475039   33.82%   0 / 0 / 0
    M4    1111379   366616   32.99%   0 / 0 / 0
    Total 6470513  1561297   24.13%   0 / 0 / 0
    worst slack max -386.3
    worst slack min -214.1
    tns max -346170.8

Detailed routing
----------------

The router's first pass over the whole block took 84 minutes on 8 threads
and left 43,271 violations, most of them on M2 at pin access::

    Viol/Layer       M1     M2     M3     M4
    EOL               0   2073    458    311
    Metal Spacing   285   1049   2354    655
    Short             0   4486   2932    533
    eolKeepOut        0  11127   1498   1326

Halfway through the second pass, 53 minutes later, 32,382 were left. At
that rate the router would not have finished within the session, so it was
stopped. Global routing now leaves more of M2 and M3 to the detailed router
(adjustments of 0.5 and 0.35), which has not been tried yet.

To get a layout to sign off, the router ran again on 14 threads with
``ROUTE_ITERATIONS=1``, which the router takes as its last pass number, so
it ran two passes: 46 and 67 minutes, 1 h 56 min with pin access. It left
7,541 violations, a sixth of those after the first pass, still mostly short
and end-of-line rules on M2 and M3::

    Viol/Layer       M1     M2     M3     M4
    EOL               0    417     81     80
    Metal Spacing   134    135    880     79
    Short             0    263   1586     37
    eolKeepOut        0   1938    277    327
    Total wire length = 913699 um.

The layout is not clean, so routing, DRC and LVS cannot pass on it. It is
the layout that the finishing stage, the GDS and the sign-off take.

Finishing and GDS
-----------------

The finishing stage placed 713,182 filler cells (it needs the SLVT fillers
as well as the LVT ones), wrote the final database, DEF, netlists and the
SPEF from the kit's extraction rules, and the GDS was streamed from the DEF
(216 MB, the SRAMs as empty cells). The clock report on the extracted
parasitics::

    Clock clk: 26146 flops, late insertion 299.2 to 590.5 ps (mean 411.4),
               early 144.3 to 311.4 ps, late skew 291.2 ps
    Clock clk: 1344 port flops, worst 179.1 ps from the mean, 666 beyond 30 ps
    Clock csr_clk: 64 flops, late insertion 114.2 to 144.3 ps, late skew 30.1 ps

The same report read a worst setup slack of +1.2 ps and a worst hold slack
of -273.0 ps. The setup figure contradicts the -386.3 ps at global routing
on the same netlist and has not been explained, so it is not used anywhere.
The whole sign-off run did not start before the end of the session.

The picture that stood here was run 7's layout in ``mrg_route.png``, which
later runs have since drawn over; that file now shows the newest routed
layout (see the runs table).
