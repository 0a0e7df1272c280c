=================================================
Run 21: revision A routed with spare cells
=================================================

Run 21 routes run 20's global-route database (spare cells with the change
order's own types on the head side) through the detailed route, the ECO round
and the finish stage of main, whose scripts the spare work does not change,
at 8 threads and 12 for the routes. The stage scripts ran directly in the
trial's build folder, after release 1.1 had ended. It then tried revision B as
a metal-only change on the routed base three times.

The spare stage, the tap buffers, the spare trial and the metal-only flow
left main after commit 6d2424a, the last commit that holds them; the scripts
and targets named in this record are read there.

Revision A with spares
======================

The detailed route ended with 0 violations, and the ECO round at +20.9 ps of
setup at SS and +3.1 ps of hold at FF::

    figures after round 1
      worst setup slack at the slow corner      20.9 ps
      worst hold slack at the fast corner        3.1 ps
      clock pins over 58 ps                      0
    SIGNOFF PASS int_issue: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A first sign-off run failed size, equiv, gatesim and record only because the
trial folder held no synthesized netlist; the netlist of the release 1.1
build, byte for byte equal to run 18's, was copied in and the whole run
repeated, with the verdict above. The lock check reads not applicable because
the trial's checkout lies outside the project's folder.

=====================================  ==========================  ==========================
Figure                                 Release 1.1 (run 19)        Run 21, with spares
=====================================  ==========================  ==========================
setup SS / TT / FF (ps)                +20.7 / +255.9 / +309.9     +20.9 / +262.0 / +315.1
hold FF / TT / SS (ps)                 +3.1 / +9.9 / +14.8         +3.3 / +7.2 / +15.1
clock latency, skew (ps)               288.8, 40.0                 289.2, 34.9
skew over all clock pins SS/TT/FF      41.2 / 31.3 / 30.7          37.0 / 32.7 / 33.1
port registers from the mean (ps)      13.3                        16.1
own port-clock window SS/TT/FF (ps)    25.3 / 18.4 / 18.7          26.0 / 24.3 / 25.4
clock slew at TT (ps)                  47.4                        50.8
clock power, power at TT (mW)          5.05, 36.0                  5.11, 36.1
placed cells, cell area (um2)          71,074, 8,850               71,773, 8,933
hold buffers (input port, register)    722, 341                    730, 395
scan link delay cells                  914                         911
=====================================  ==========================  ==========================

The spares add 82 um\ :sup:`2` (0.93% of release 1.1's cell area, bound 2%)
inside the same outline; the placed cells rise by 699, of which 584 spares
and 55 ties. The 40 spare flops
add 40 clock pins (7,033 in all) on existing buffer leaves and 5 flip-flops to
each chain (886 a chain); the scan shift simulation passes over 2,709 cycles,
and the four-state reset and SLVT checks pass. Clock power rises by 0.06 mW
to 5.11 mW, 0.03 mW under its bound. The five worst setup paths at SS are
lane bypass paths again, at +20.9 to +22.2 ps with 45 to 53 ps of skew against
them. Every target of revision A with spares is met.

Revision B as a metal-only change
=================================

The mapping (``flow/eco_spares.tcl``) took 35 spares, checked the five-entry
compare and the three slot matches by their truth tables, and routed 89
touched nets globally. No cell was added, moved or resized. The route did not
end in a database:

==========================================  ===============================================
Try                                         Result
==========================================  ===============================================
1: route in the mapping's session, clock    routed clean (1,585 violations after the
nets held as special wires                  first pass, 0 after the fifth, 11.4 minutes), then
                                            signal 11 in ``dbITerm::setAccessPoint`` while
                                            the router wrote its access points back
2: route in a session of its own on the     894 violations from the third pass through
mapped DEF (on main since 5616dac)          the tenth: 795
                                            ``Lef58EolKeepOut``, 64
                                            ``Lef58SpacingEndOfLine``, 35 metal spacing,
                                            each between a signal wire and a held clock
                                            wire; stopped
3: as try 1, with ``-no_pin_access``        stopped at once in ``GuideProcessor::coverPins``
                                            (an assertion on the pin access index)
==========================================  ===============================================

Before the first try the router also stopped with DRT-0218 on the guides of
the held nets; the held nets now lose their guides (67d9d4e). In try 2 the
held clock wires stand as separate rectangles, whose ends the router's
end-of-line rules read against the signal wires beside them, while in try 1
the same held wires let the route converge. Why the two sessions differ was
not traced.

What was not run
================

Revision B's metal-only form is not routed into a database, so it has no
sign-off, no accept path on extraction, no own checks and no check of its
clock wires. The placement form's own configuration and the release 1.2 build
were not run. The spare setting stays off on main.

.. figure:: 21_routed_spares.png
   :alt: routed layout of run 21 with the spare groups framed

   Run 21's routed revision A, with the 55 spare groups framed in orange.
