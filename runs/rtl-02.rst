rtl-02: the rtl check on each stage of the signoff-06 layout
=============================================================

The rtl check failed on the final layout of signoff-06 (commit 110f78f)
with one register differing (``u_rob.entry_slot``), 640 unmatched and four
bits of ``fab_rsp_hdr``, while every item passed on the synthesized netlist
of the same RTL (run rtl-01). To find the stage, we ran
``signoff run --only rtl -j 2`` alone on each stage database of that layout,
each from a copy of the configuration in the build folder whose ``[files]``
odb named the stage, and each with its own ``--out``. The check exports the
database to Verilog and reads that and the RTL. It did not read the GDS.

Results per stage
-----------------

=============  ===================  ========  ==========  =========  =========  =======  =======
Database       Stage                Items     Registers   Unmatched  Undecided  Outputs  Time
                                              differing                                  (s)
=============  ===================  ========  ==========  =========  =========  =======  =======
3_pdn          power grid           all pass  0           0          2          0        537
3_scan         scan flops swapped   fail      1           638        6          4        919
3_scan         the same, again      fail      1           638        6          4        1,078
4_stitch       chains stitched      fail      1           639        6          4        866
4_place        placed               fail      1           639        6          4        951
5_1_tree       clock tree           fail      1           639        6          4        516
5_cts          tree repair          all pass  0           0          2          0        626
5_grt          global route         fail      1           640        5          4        992
5_eco          ECO swaps            fail      1           640        5          4        934
6_final        final (signoff-06)   fail      1           640        5          4        1,902
=============  ===================  ========  ==========  =========  =========  =======  =======

"Undecided" points rest on the check's 64 random runs of 20,000 cycles. The
final database's time is that of the whole sign-off at ``-j 12``. On a
passing database the undecided points are ``u_fab_link.rsp_out_q[286]`` and
``u_splitter.u_read_queue.info_q[19]``. Every failing database names the same
register and the same four outputs, and lists as unmatched the drain's data
and stream registers, the fabric response registers and the register
port's read data. The second run on the scan database listed exactly the
same points as the first. On the power grid database the check gives the
lines below, and after the tree repair the same lines in 626 s. Its verdict
reads FAIL there only because nothing fails under the pending row::

    FAIL  rtl          7 of 8 items passed, 537 s
            pass outputs: 652 of 652 outputs proved equal to the RTL
            pass registers: 26803 of 26805 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
            fail pending/*: nothing fails under the pending row zander_ha:rtl: remove the row

and on the scan database::

    OPEN  rtl          4 of 6 items passed, 919 s
            fail outputs: 4 of 652 outputs differ from the RTL: fab_rsp_hdr[27], fab_rsp_hdr[28], fab_rsp_hdr[29], fab_rsp_hdr[31]
            fail registers: 639 of 26918 registers' next states differ from the RTL: u_rob.entry_slot, u_ctrl.u_port.csr_ack, ...
            note: 61 registers of the RTL have no partner: u_rob.g_tracker[0].u_sram.rd_data[19], ...
            note: 10 registers of the final netlist have no partner: _198092_, _198093_, ...

The first failing stage is therefore scan insertion (``flow/scan.tcl``). The
check does not stay failed after it. It passes again on the database after
the tree repair and fails from global routing on. On the clock tree
database it also finds the 20 macro clock pins unlike the RTL
(``fail macros: 20 of 1376 macro inputs differ from the RTL:
u_rob.g_tracker[1].u_sram.u_macro/clk, ...``). That is expected, because
the tree stage takes the macros off ``clk`` while it builds the register
tree, and the repair stage joins them to it again.

The scan stage
--------------

We wrote the netlists of ``3_pdn.odb`` and ``3_scan.odb`` and compared them
instance by instance. Both hold the same 123,774 instances under the same
names. The only change is on 26,741 flops, each a ``DFFHQNx1`` that becomes
an ``SDFHx1`` with its D, CLK and QN nets kept, SE on ``scan_en`` and SI
looped back to its own QN. No other pin of any instance moves. In the kit's
Liberty both cells hold the inverse of D with SE low: ``DFFHQNx1`` has
``next_state : "!D"`` and ``SDFHx1`` has
``next_state : "(!D * !SE) + (!D * !SI) + (SE * !SI)"``, with
``QN = IQN`` in both. The command's own equiv check, run alone on the scan
database, proves it equal to the synthesized netlist::

    PASS  equiv        6 of 6 items passed, 54 s
            pass outputs: 652 of 652 outputs proved equal to the synthesised netlist
            pass registers: 26747 of 26747 registers' next states proved equal to the synthesised netlist
            note: compared only with scan_en = 0, scan_mode = 0

The scan stage is sound, so we left it as it is.

What the check loses
--------------------

The RTL registers that the check leaves without a partner on a failing
database are copies that synthesis merged into one flop. The tracker's read
pipeline and the drain's look-up pipeline load the same slot and stream, so
one flop holds both:

==========================================  ==============================================
Flop in the netlist                         RTL registers that it holds
==========================================  ==============================================
``u_rob.u_tracker.stage_slot_q[0]``         tracker stage 0 slot bit 0, ``u_drain.lookup_slot_q[0]``
``u_rob.u_tracker.stage_slot_q[9]``         tracker stage 1 slot bit 0, the drain's result slot bit 0
                                            (net ``g_stream[0].u_stream.lookup_slot[0]``)
``u_rob.u_tracker.stage_stream_q[3:0]``     tracker stage 0 stream, ``u_drain.lookup_stream_q``
``u_rob.u_tracker.stage_stream_q[7:4]``     tracker stage 1 stream, ``u_drain.result_stream_q``
``u_fab_link.rsp_out_q[286]``               ``rsp_out_q[287:283]`` (``fab_rsp_hdr[31:27]``)
==========================================  ==============================================

``u_rob.entry_slot`` is the tracker's stage 2 slot bit 0
(``u_rob.u_tracker.entry_slot[0]``), whose D is the merged stage 1 flop. It
is the one register reported as differing, and what the drain computes from
the looked-up stream (its data, the stream registers, the response queue
and the read data of the register port) is reported as unmatched. The
merged ``rsp_out_q[286]`` is undecided on a passing database, and its four
copies become the four outputs that differ on a failing one.

These flops have the same pins on the placed database, which fails, and on
the database after the tree repair, which passes, except for their clock
and SI nets. Between the tree repair and global routing, which fails again,
none of their pins changes. We therefore read this as a fault of the
check. Its pairing of merged registers follows incidental parts of the
netlist rather than its function, while the command's equiv proves both
the scan database and the final netlist equal to the synthesized one.

Proposed stand-in
-----------------

The pending row for the rtl check can start with ``tool:`` and cite the
lines above. The smallest check that covers the same ground is the rtl
check itself on the database before scan insertion, where it passes,
together with equiv, which proves the final netlist equal to the
synthesized one with ``scan_en`` and ``scan_mode`` held. The floorplan and
power grid stages add only tap cells to the synthesized netlist, so the
two proofs join. The configuration would need the database as a ``[vars]``
entry to run the check on ``3_pdn.odb`` without a copy of it.

Not run or unchecked
--------------------

We did not run the check on the floorplan, global placement or routed
databases. The routed database writes the same netlist as the global route
database, byte for byte, and the ECO database differs from it only by 1,519
Vt swaps. Only the scan database was checked twice.
Whether a passing database always passes is not known. The two undecided
points of a passing run rest on random cycles, not on a proof. Why the
check pairs the merged flops on some databases and not on others is not
known, because we did not look into the command itself.
