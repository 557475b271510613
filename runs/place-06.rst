place-06: the CI flow from an empty build folder
================================================

Commit 2283157 (write walker first on a shared die queue, NUM_REGIONS = 12),
cloned into a new folder and run as CI runs it: ``.ci/run`` with an empty
HOME, then ``make ci-flow`` again after one fix. Eight threads.

The first attempt stopped at the end of the placement stage::

    Error: place.tcl, 96 peak density over 20 um windows: 55.7% at (255, 105) um

The picture script had run and printed its result, but Qt wrote a warning to
standard error, which Tcl's ``exec`` takes as a failure. The stage now sends
the script's standard error to its own. ``.ci/run`` also sets ``PYTHON_EXE``
when the environment lacks it. With that, ``make ci-flow`` passed::

    Setup under func.sdc: worst slack 2.6 ps, total negative slack 0 ps, failing endpoints 0
    SIGNOFF PARTIAL zander_ha (not signed off): 4 passed; not applicable: lock; ...

The early sign-off run passed placement (taps), sdc, constrained and
exceptions; lock was not applicable only because the clone had no lock folder
beside it. ``check_floorplan`` passed every item (outline 304.56 x 203.04 um,
utilisation 52.2%, macros flush and paired, channel keep-outs, pin edges and
layers) and printed the scan chains as not stitched yet.

=====================  ==========
Figure                 place-06
=====================  ==========
WNS, functional SDC    +2.6 ps
TNS, functional SDC    0
standard cells         115,163
cell area              18,431 um2
SLVT share of cells    6.8%
peak density, 20 um    55.7%
=====================  ==========

Stage times: synthesis 314 s, floorplan 14 s, power grid 12 s, scan swap 12 s,
global placement 403 s, placement 128 s, checks 39 s, early sign-off about
3 minutes. The function checks and the four-state check before them took
about 3 minutes, so the whole CI run takes about 23 minutes.

The worst functional paths run from the splitter's write queue to the tracker
holding register, 15 cells and about 105 um, with 2.6 to 3.7 ps to spare.
