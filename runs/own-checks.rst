Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed.

=========================  ==============================================  ==================================
Check                      Bad input                                       Result
=========================  ==============================================  ==================================
``flow/checks.tcl``        a placed database with one macro overlapping    8 FAIL lines and exit 1, with
                           its neighbour and off the site grid, a flop     STA-0363 and STA-0473, the
                           taken off VDD, and an SDC naming a pin that     unconstrained endpoints, the
                           does not exist and setting no port delays       overlap, the off-grid macro and
                                                                           the loose supply pin
``check_floorplan.tcl``    a placed database with one macro turned and     3 FAIL lines and exit 1
                           one pin moved to another edge
``tests/xcheck/run.sh``    both resets left unknown                        ``XCHECK FAIL: 400 cycles with an
                           (``+leave_reset_unknown``)                      unknown control output``, exit 1
``model/run.sh``           copies of the models with one rule broken:      each broken model fails, and the
                           the ordered write not waiting, the walker       script exits 1
                           rule removed, credits kept over a link
                           reset, head bits missing a same-cycle write,
                           no same-cycle bypass in the compare, a beat 0
                           head blocking an older head, a credit return
                           lost when taken in the same cycle
=========================  ==============================================  ==================================

The bad inputs for the flow checks are made from a placed database by
``tests/cases/flow_make_bad.tcl`` and ``tests/cases/flow_make_bad_checks.tcl``
(with ``flow_bad.sdc``), written to ``build/flow/bad/``; the model mutants by
``model/run.sh mutants``.
