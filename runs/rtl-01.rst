rtl-01: why the rtl check fails, read on the synthesized netlist
===============================================================

The sign-off's rtl check compares the final netlist with the RTL register by
register. It failed in signoff-02 (1,010 registers differ) and signoff-03
(5,204 of 26,864 registers unmatched or undecided, four outputs and 120 macro
inputs). To tell synthesis from the back end, the command was run with
``--only rtl -j 4`` in a scratch copy of the repository whose ``[files]``
named the floorplan database (the synthesized netlist, before scan and
placement) in place of the final layout.

A. Commit ec48f52 (the RTL of a228b0d, synthesis of run signoff-04)::

    OPEN  rtl          3 of 6 items passed, 833 s
            fail outputs: 4 of 652 outputs differ from the RTL: fab_rsp_hdr[27], fab_rsp_hdr[28], fab_rsp_hdr[29], fab_rsp_hdr[31]
            fail registers: 2946 of 26868 registers' next states differ from the RTL: u_rob.entry_slot, u_ctrl.u_port.csr_ack, ...
            fail macros: 120 of 1376 macro inputs differ from the RTL: u_rob.g_bank[3].g_part[3].u_sram.u_macro/addr_in[0], ...
            note: 214 registers of the RTL have no partner: u_rob.g_tracker[0].u_sram.rd_data[19], ...

So the synthesized netlist already fails, and the layout adds little. Of the
2,946 registers, 2,945 are "unmatched" in the check's list of points, and the
214 registers without a partner are nearly all registers that synthesis
merged with an equal one: the address, chip-enable, write-enable and read
flags of parts 1 to 3 of each reorder bank, which load the same request as
part 0 (the 120 macro inputs are those parts' pins), and the east completion
address and error registers of banks 1 to 3, which load the same completion
as bank 0. The registers behind them (each bank's arrival and error bits, the
read data, the drain's data) could then not be matched either.

B. The same with ``(* keep *)`` on the three ``always_ff`` blocks that hold
those registers (the SRAM port's macro input registers and the bank's
completion registers), which stops synthesis from merging them::

    FAIL  rtl          7 of 8 items passed, 520 s
            fail pending/*: nothing fails under the pending row zander_ha:rtl: remove the row
            note: not a full proof: 2 of 82381 compare points rest on 20000 random cycles (u_fab_link.rsp_out_q[286], u_splitter.u_read_queue.info_q[19])

Every item passes; the one failure is the pending row, which says the rtl
check fails. Two compare points rest on the check's random runs. B ran twice
with the same lines: on a first edit (520 s), and on the RTL as committed,
with the floorplan database that CI's flow had built from it (506 s).

The flow through placement, run by CI on the committed RTL, gave:

=========================  ==========  ==========
Placement                  A           B
=========================  ==========  ==========
standard cells             116,805     119,255
standard-cell area (um2)   18,858      19,215
setup, func, SS            +18.2 ps    +21.8 ps
=========================  ==========  ==========

=========================  ==========  ==========
Synthesis                  A           B
=========================  ==========  ==========
cells                      113,255     115,310
flops                      26,588      26,747
cell area (um2)            28,570      28,839
=========================  ==========  ==========

The change is in the RTL of the commit that adds this record. Not yet
checked: the rtl check on a layout built from it, and the timing and routing
of that layout; run signoff-04 was built from the RTL before it.
