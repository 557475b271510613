eco-03: the ECO stage on signoff-04's routed database
=====================================================

``flow/eco.tcl`` as in eco-02 (commit ec48f52), run by hand at eight threads
on a copy of the routed database of signoff-04, with the flow's own
environment (``BUILD`` pointing at the copy's folder).

Repair
------

The stage read the routed wires through the platform's extraction rules::

    routed
    worst slack max -452.40        (flow SDC, scan_en free)
    worst slack min -26.34
       0* | ... | -162.462 |   -61991.9 |   -96159.3 |   2692 | u_splitter.u_write_queue.lines_q\[0\]$_DFFE_PP_/D
    final | ... |  -83.706 |   -58741.1 |   -24151.3 |   1486 | u_pw_order.g_queue\[1\].u_sram.u_port.u_wdata_gate.u_icg/ENA
    [INFO RSZ-0051] Resized 2403 instances: 0 up, 0 up match, 0 down, 2403 VT
    [INFO RSZ-0046] Found 964 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 839 hold buffers.
    [INFO RSZ-0038] Inserted 194 buffers in 187 nets.
    eco: 1033 new or resized cells, 2383 Vt swaps
    eco: wires of 993 nets removed

==============================  =======================  =======================
Figure                          eco-02 (route-02)        eco-03 (route-04)
==============================  =======================  =======================
setup WNS before, scan_en held  -149.1 ps                -162.5 ps
setup WNS after Vt swaps        -105.5 ps                -83.7 ps
failing setup endpoints after   2,770                    1,486
setup TNS after                 --                       -24.2 ns (from -96.2)
hold WNS after (estimate)       --                       +3.0 ps
hold buffers                    1,673                    839
slew buffers                    --                       194 on 187 nets
new cells                       1,914                    1,033
nets whose wires were removed   1,819                    993
==============================  =======================  =======================

Vt swaps change no wire, so the setup figures rest on the extracted
parasitics of unchanged nets; the new buffers' nets have none until they
are routed. The slack is the flow's (no OCV derate); signoff-04 read
-194.2 ps where the flow read -162.5 ps.

Routing
-------

The first attempt reached 20% of the router's first pass with no violation
and was then killed by the kernel for memory (the stage had been given the
highest OOM score on purpose), while the sign-off's routing check ran
beside it. The second attempt ran alone apart from the hand-off views and
the target scripts, each on one or two threads::

    Completing 10% with 0 violations.
    elapsed time = 00:02:18, memory = 31725.60 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:06:15, memory = 44728.93 (MB).
    Completing 30% with 2078902 violations.
    elapsed time = 00:15:19, memory = 45345.18 (MB).

It was stopped there, as eco-01 was at 40% with 2,091,653. eco-02's changes
were made so that no routed cell moves, and the count exploded all the same,
so the cause is not the moved cells that eco-01's record suspected.

A probe then ran the same stage from a scratch copy of the flow scripts with
the slew and hold repairs taken out, six threads: Vt swaps only, no new
cell and no wire removed::

    [INFO RSZ-0051] Resized 3723 instances: 0 up, 0 up match, 0 down, 3723 VT
    eco: 0 new or resized cells, 3723 Vt swaps
    eco: wires of 0 nets removed
    Completing 20% with 0 violations.
    elapsed time = 00:09:31, memory = 43684.13 (MB).
    Completing 30% with 2062583 violations.
    elapsed time = 00:18:40, memory = 46198.80 (MB).

With nothing changed, the same router pass had 1,792 violations at 40% (the
probe of eco-01). So the Vt swaps alone make the incremental router explode;
the new buffers are not needed for it. Why the router rejects wires on a
swapped cell was not traced. A swap changes no footprint or pin, so a next
stage can route the new buffers first and make the swaps afterwards, with
no router pass after them.

Not done: no ECO layout was written, extracted or signed off.
