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
``check_floorplan.tcl``    one scan flop's SI looped back to its own QN    FAIL scan chains: 26525 of 26586
(chains)                   (``tests/cases/flow_make_bad_chain.tcl``)       scan flops in 17 chains, exit 1
``check_floorplan.tcl``    the global-placement database, whose chains     FAIL scan chains: 0 of 26759
(no chains)                are not stitched yet, checked as the placed     scan flops in 17 chains, each
                           stage (``build/flow/4_gpl.odb``, no             chain ending away from its output
                           ``CHECK_STAGE``)                                after 0 flops, exit 1
``scripts/scan_shift.sh``  a netlist with two SI pins swapped              FAIL shift chain 3: 705 of 3702
                           (``tests/cases/scan_swap_inputs.py``)           bits wrong, exit 2
``clock_report.tcl``       eight buffers ahead of one ``csr_clk`` flop     ``FAIL csr_clk skew: 158.2 ps``
                           (``target_clock_detour.tcl``)
``hold_buffers.tcl``       hold buffers padded (``target_hold_padding``)   ``FAIL hold buffers: ... 13.72%``
``layout_targets.tcl``     half the cells swapped to SLVT                  ``FAIL SLVT share: 54.5%``
                           (``target_slvt_swap.tcl``)
``power_sources.tcl``      the VSS M9 straps removed                       FAIL power sources VSS: 0 M9
                           (``target_power_no_m9.tcl``)                    straps
``handoff_check.tcl``      damaged copies of the views                     8 FAIL lines and exit 1: each of
                           (``tests/cases/handoff_views_damaged.sh``):     the seven damages, and the GDS's
                           obstructions over every layer, two west pins    layer 31/0 as on the real views
                           swapped, a port left out of the netlist, a
                           port delay against a register inside the
                           block, a SPEF of another design, a hold arc
                           of one early model turned to setup, one cell
                           fewer in the GDS
``handoff_model_check``    a late model of ``func`` at SS with every       FAIL on 1,426 of 2,852 figures,
(``.tcl``)                 delay and constraint 20 ps lower                worst 20.0 ps, exit 1
                           (``tests/cases/handoff_model_shifted.py``)
``handoff_model_check``    the models of ``func`` at SS given as those     FAIL on 2,850 of 2,852 figures,
(``.tcl``)                 at FF                                           worst 230.8 ps (``adp_ready``
                                                                           latest clock-to-output), exit 1
``handoff_model_check``    the model that ``write_timing_model`` writes    FAIL on 2,810 of 2,852 figures,
(``.tcl``)                 for ``func`` at SS, before its arcs are moved   worst 92.1 ps (``scan_out[14]``
                           onto the flat timing                            earliest clock-to-output), exit 1
``vt_check.tcl``           signoff-12's routed ECO held against            ``FAIL vt: 1463 differences in
                           signoff-10's routed database (upsized, moved    all``, exit 1
                           and new cells, rerouted nets)
``model/run.sh``           the staging write counted in the compare        ``FAIL pipeline_reorder``, exit 1
                           cycle (the rule before the specification
                           change)
``tb/`` exemption rules    the reference model without the staging-write   latency 1 and 2 fail three checks
                           and start-to-staging exemptions                 each
egress gate assertions     the header gate's enable without the entry      all 12 bench runs fail with
(``rtl/zha_egress.sv``)    being issued (a copy of the RTL)                ``header push into a closed
                                                                           entry``
``flow/scan_reorder.tcl``  the first grt-02 attempt, whose scan_in[15]     ``scan chain 15 has no flops``,
                           wire had five repeaters against the four that   the stage stopped
                           the trace then followed
``flow/eco_check.tcl``     the routed database with the wires of           ``FAIL eco nets without wires: 1``
                           ``_016509_`` removed as the ECO's result, and   and ``FAIL eco router violations:
                           a router report with one violation more than    5281, more than the 5280 of the
                           route-05's (``tests/cases/eco_make_bad.tcl``)   routed database``, exit 1
bench ``region_change``    the address map of commit 7d293a5, which reads  at 12 in the registers run, 3
                           a region's granule and home table from the      reads of pages 0x100 to 0x1FF sent
                           live registers a cycle or more after its        to die 3 (``die 3 in cycle 36332,
                           match, at NUM_REGIONS 12 and 24                 but the settings in force give
                                                                           only 000000110``) and 7 lines of a
                                                                           region being disabled to die 0. At
                                                                           24 the same 3 and 7 lines, and 3
                                                                           and 5 run alone at 12 and 24
bench ``error_clear``      the control unit of commit 7d293a5, which       at 12 in the registers run 6 of 8
                           decides whether to log an error from            clears, at 24 all 8, and 7 run
                           ERR_STATUS before the same cycle's              alone at either count, each
                           write-1-to-clear, at NUM_REGIONS 12 and 24      ``ERR_STATUS 00000009`` with the
                                                                           first error still in ERR_INFO and
                                                                           ERR_PAGE
bench                      the control unit of commit 47b1e5e, which       in the registers run
``error_same_cycle``       sets only its own status bit for an error in    ``ERR_STATUS 00000003`` at offset
                           the cycle of the logged one, at NUM_REGIONS 12  4, where the unmapped read and
                                                                           the posted die error share a
                                                                           cycle, with the read in ERR_INFO
                                                                           (``00003716``), 1 error
``workload_draws.sh``      the first version of test ``workload_draws``,  ``FAIL ... does not pass`` for 2
                           whose idle check ran while the order queue      of 96 simulations, exit 1
                           was still retiring (run bench-03)
=========================  ==============================================  ==================================

The bad inputs for the flow checks are made from a placed database by
``tests/cases/flow_make_bad.tcl`` and ``tests/cases/flow_make_bad_checks.tcl``
(with ``flow_bad.sdc``), written to ``build/flow/bad/``; the ECO's by
``tests/cases/eco_make_bad.tcl``, written to ``build/flow/bad_eco/`` and
checked with ``BUILD=build/flow/bad_eco``; the model mutants by
``model/run.sh mutants``. The hand-off cases run after ``make handoff``: the
damaged views by their script, and a damaged model by ``make
handoff-model-check MODEL=func_ss MODEL_LATE=... MODEL_EARLY=...``.

The floorplan check takes its database to be stitched unless ``CHECK_STAGE``
names a stage ahead of ``4_stitch``. With ``CHECK_STAGE=4_gpl`` the same
global-placement database passes and prints ``NOTE  scan chains: not
stitched yet at 4_gpl, 26759 scan flops``, and the placed database of the
same build passes with 26759 of 26759 scan flops in 17 chains.

The three bench tests run inside the registers run, and alone with
``+test=region_change``, ``+test=error_clear`` and ``+test=error_same_cycle``.
The first two ran at NUM_REGIONS 12 in the sign-off's bench check with the
address map and control unit of commit 7d293a5 put back, and at 24 by hand,
since the bench cannot override a parameter: Verilator with the bench check's
command line at ``-O0``, on a copy of ``rtl/zander_ha.sv`` with NUM_REGIONS
set to 24. With the fixed RTL every bench run passes at both counts. The
third ran at NUM_REGIONS 12 in the sign-off's bench check with the control
unit of commit 47b1e5e put back. Its offset is the number of cycles from the
unmapped read's acceptance to the posted completion. The sweep finds the
shared cycle at offset 4 with either control unit, and with the sweep cut off
after offset 3 it fails with ``no offset put the unmapped line and the posted
error in one cycle``.
