rtl-03: the rtl check again, on signoff 1.6d
============================================

The rtl row is a 'tool:' row since run rtl-02, which found the check
passing on the power grid and tree repair databases and failing on the
others of the same layout. The sign-off command is now at version 1.6d, so
we ran the check again with ``signoff run --only rtl`` on the final
database of signoff-06 (commit 110f78f), with an output folder of its own.

The verdict is the same as in rtl-02, item for item::

    OPEN  rtl          4 of 6 items passed, 749 s
            fail outputs: 4 of 652 outputs differ from the RTL: fab_rsp_hdr[27], fab_rsp_hdr[28], fab_rsp_hdr[29], fab_rsp_hdr[31]
            fail registers: 641 of 26920 registers' next states differ from the RTL: u_rob.entry_slot, u_ctrl.u_port.csr_ack, ...
            note: 57 registers of the RTL have no partner: u_rob.g_tracker[0].u_sram.rd_data[19], ...
            note: 6 registers of the final netlist have no partner: _198092_, _198093_, ...

=====================  ==========  =======  =======
Run                    Registers   Outputs  Time
                       differing            (s)
=====================  ==========  =======  =======
rtl-02, 6_final        640         4        1,902
rtl-03, 6_final        641         4        749
rtl-03, 3_scan         639         4        760
=====================  ==========  =======  =======

rtl-02's time is that of the whole sign-off at ``-j 12``; rtl-03 ran the
check alone. The 3_scan line is the scan database of the new build of
signoff-07 (commit efea6c6), checked from a copy of the configuration that
names it: it fails as the scan database of signoff-06 did in rtl-02.

The row stays a 'tool:' row. The stand-in is unchanged: the check on the
synthesized netlist and on the power grid database, joined by equiv in
every sign-off run. The check was not run on the final database of
signoff-07, which did not exist yet.

Again on signoff-10's final database
------------------------------------

The check ran once more with ``signoff run --only rtl`` (signoff 1.6d) on
the final database of signoff-10 (the probe at commit 6051c5a, routed
database without ECO), 880 s. The verdict is item for item that of the
full sign-off run on the same database::

    FAIL  rtl          4 of 6 items passed, 880 s
            fail outputs: 4 of 652 outputs differ from the RTL: fab_rsp_hdr[27], fab_rsp_hdr[28], fab_rsp_hdr[29], fab_rsp_hdr[31]
            fail registers: 641 of 26920 registers' next states differ from the RTL: u_rob.entry_slot, u_ctrl.u_port.csr_ack, ...
            note: 57 registers of the RTL have no partner: u_rob.g_tracker[0].u_sram.rd_data[19], ..., u_rob.u_drain.g_stream[15].u_stream.looking_q[0] and 52 more
            note: 6 registers of the final netlist have no partner: _198092_, _198093_, u_rob.u_drain.g_stream[15].u_stream.looking_q[0], ...

A register of the same name (``u_rob.u_drain.g_stream[15].u_stream.looking_q[0]``)
is listed without partner on both sides, so the pairing by name does not
see registers that both netlists hold. The row stays a 'tool:' row with
the same stand-ins.

Again with signoff 1.6d on signoff-12's final database
------------------------------------------------------

Run rtl-05 ran ``signoff run --only rtl`` once more on signoff-12's final
database (861 s at four jobs). The verdict is item for item that of rtl-04
and of signoff-12's full run::

    OPEN  rtl          4 of 6 items passed, 861 s
            fail outputs: 4 of 652 outputs differ from the RTL: fab_rsp_hdr[27], fab_rsp_hdr[28], fab_rsp_hdr[29], fab_rsp_hdr[31]
            fail registers: 641 of 26920 registers' next states differ from the RTL: u_rob.entry_slot, u_ctrl.u_port.csr_ack, ...

Its list of points has 714 lines: the four outputs, six registers of the
address map left undecided, and the rest unmatched. The row stays a
'tool:' row with the same stand-ins.
