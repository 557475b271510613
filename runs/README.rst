Runs
====

One row per run that decided something, newest last. WNS and TNS are setup at
the slow corner with the functional SDC unless the record says otherwise.
Hold, overflow and DRC are not measured before routing.

=========  ==========  ===============  =========  ==========  ====  ========  ===  ===========  =========================
Run        Commit      Stage reached    WNS (ps)   TNS (ns)    Hold  Overflow  DRC  Area (um2)   Record
=========  ==========  ===============  =========  ==========  ====  ========  ===  ===========  =========================
place-01   deb6150+    global place     -176       -124.6      --    --        --   31,660       place-01.rst
=========  ==========  ===============  =========  ==========  ====  ========  ===  ===========  =========================
