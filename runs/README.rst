====
Runs
====

Each row is one run of the flow or of a sign-off subset that decided something.
The figures are at SS, 0.63 V, 100 C with 5% OCV, and rest on the typical-only
SRAM model, so they are estimates until the SRAMs have slow and fast views.
Placement figures use estimated wire parasitics. A record of each run is in
this folder under the run's name.

=====  ==========  ==========================  ========  ========  ==========  ========  =====  ===========  =========
Run    Commit      Stage reached               WNS (ps)  TNS (ns)  Hold (ps)   Overflow  DRC    Cells        Util. (%)
=====  ==========  ==========================  ========  ========  ==========  ========  =====  ===========  =========
s01    5cc43ad*    synthesis, TAPS 3 and 4     -116      -52.4     n/a         n/a       n/a    41,915 /     n/a
                                                                                                49,606
p01    10f463f     detailed placement          +45.6     0.0       not run     not run   n/a    52,765       52.0
=====  ==========  ==========================  ========  ========  ==========  ========  =====  ===========  =========

The synthesis slacks of s01 are the synthesis tool's estimate at TAPS 3 with
ideal clocks, before any repair.
Run s01 used the RTL of 5cc43ad before its fold rounded (marked ``*``).
