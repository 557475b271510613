grt-05: global-route estimate raised to the extraction's wire delay
====================================================================

Setup had lost 100 to 166 ps between the flow's repair at global routing
and the extracted layout in every full run (grt-04 to signoff-04: -27.7 ps
to -194.2 ps). Two causes were measured on route-04's databases (commit
ec48f52) before this run.

Legalisation after repair. The repair table of grt-04 ended at -27.7 ps,
but the same ``5_grt.odb`` read back with the same global-route estimate
gave -99.9 ps with ``scan_en`` held. Repair had worked on 1,352 long-wire
buffers that ``repair_design`` left unlegalised, and the final
``detailed_placement`` moved them by up to 18.3 um (HPWL +2%).

Wire resistance. The 400 worst endpoints were reported with their nets'
capacitance and wire delay, once on the read-back estimate of ``5_grt.odb``
and once on ``5_route.odb`` with the platform's extraction rules (the
netlist is the same). Matched driver and load pins:

=================  =====  ================  ==================================
Net capacitance    Pins   Capacitance,      Wire delay, extraction over
(extracted)               extraction over   estimate (median; sum)
                          estimate
=================  =====  ================  ==================================
0 to 5 fF          1,732  0.85              0.74 (5 pins above 3 ps)
5 to 10 fF         233    0.96              0.90; 550 / 527 ps
10 to 20 fF        185    1.04              1.38; 1,397 / 1,012 ps
20 to 40 fF        88     0.99              1.06; 1,220 / 902 ps
40 fF and more     4      1.23              1.39; 258 / 183 ps
=================  =====  ================  ==================================

The long nets carry the estimate's capacitance but 1.37 times its wire
delay in sum (2,875 against 2,097 ps), so the resistance is what the
estimate misses. On the worst path (``u_splitter.u_read_queue.upper_q[0]``
to ``u_rob.u_drain.g_stream[7].u_stream.entry_q[43]``) the estimate read
-95.2 ps and the extraction -194.2 ps; two wires of about 150 um each, out
to x = 257 um and back to x = 125 um, went from 66.9 to 96.7 ps and from
57.2 to 79.7 ps, and the clock skew between the two leaves from 85.2 to
96.9 ps.

Fix (commit d020503): the global-route stage raises the platform's layer
and via resistance for M1 to M7 by 1.37 before it estimates, legalises the
long-wire buffers before setup repair, and reports setup with ``scan_en``
held after the final legalisation and route. The run here is the global
route of signoff-05 (commit bfe52e0, RTL of afcc1f5 with the kept
registers), eight threads::

    [INFO RSZ-0038] Inserted 1230 buffers in 1095 nets.
           0* | ... |  -69.290 |   -60002.2 |   -44417.2 |   2355 | u_pw_order...
        final | ... |  -34.118 |   -58995.9 |   -10431.9 |   1072 | u_rob.g_tracker\[0\]...u_icg/ENA
    after repair, scan_en held
    worst slack max -37.87
    [INFO GRT-0018] Total wirelength: 1517688 um

=============================  ===================  ===================
Figure                         grt-04 (ec48f52)     grt-05 (bfe52e0)
=============================  ===================  ===================
RTL                            a228b0d              afcc1f5 (kept regs)
wire resistance in estimate    platform's           1.37 times
setup at repair start          -96.6 ps             -69.3 ps
setup at repair end            -27.7 ps             -34.1 ps
setup after legalise, route    -99.9 ps (read back) -37.9 ps
failing endpoints at end       506                  1,072
overflow                       0                    0
extra router iterations        5                    13
wire length                    1.475 m              1.518 m
hold, flow SDC, scan_en free   -29.0 ps             -43.0 ps
stage time                     2,235 s              2,425 s
=============================  ===================  ===================

The setup figure that the flow now reports after global routing stands on
a resistance estimate fitted to one layout; signoff-05 shows how close it
comes to the extraction. Hold after global routing reads 14 ps worse; the
cause was not traced. The congestion picture was not redrawn for this run.
