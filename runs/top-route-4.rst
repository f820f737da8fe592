top-route-4: detailed routing of top-cts-8, not finished
========================================================

Flow: ``python3 flow/run_stages.py amx_top detail_route`` at 2fb1ea7 on the global routes of
top-cts-8, eleven threads, started at 00:27 UTC. The session ended before the router did, so there
is no routed top on the changed RTL yet, and no ECO, final stage, sign-off run, views or
hold-buffer report of one.

.. list-table::
   :header-rows: 1

   * - Iteration
     - violations, top-route-4
     - minutes, top-route-4
   * - 0
     - 58,261
     - 35
   * - 1
     - 18,109
     - 33
   * - 2
     - 16,077
     - 28
   * - 3
     - 5,590
     - 7
   * - 4
     - 4,978
     - 6
   * - 5
     - 4,921
     - 5
   * - 6 to 8
     - 4,872 to 4,864
     - 17 in all

Top-route-1 went from 52,291 after its first iteration to 6 after its fifteenth. Here the count
stays near 4,870 from the fourth iteration on (4,856 after the tenth). The router's report of the
tenth iteration places every one of them at the port FIFOs' pins::

   2760 Lef58EolKeepOut, 922 Metal Spacing, 920 Lef58SpacingEndOfLine, 251 Min Area, 3 Short
   4851 on M4 and 5 on M5, all at y = 200.6 um; 540 to 752 on each FIFO's nets

Upright, each FIFO's pins are M4 stubs on its west edge, 0.096 um apart, which M4 reaches along
its own horizontal tracks. With the FIFO on its side (R90, from top-cts-7) the same stubs lie
along its south edge 0.096 um apart, where they can be reached only through vias from M5 or by
M4 running the wrong way, and the end-of-line and spacing rules of M4 do not allow that at this
pitch. The orientation that cleared the congestion over the fourth FIFO therefore leaves its pins
unroutable. top-cts-7 had judged it only at global route, which does not see pin access. The FIFOs
need an orientation that keeps their pins on horizontal M4 (R0, MY or R180 with the channel kept
free beside the pin edge), or a pin-access check at placement before the next route. The first two iterations also ran slower than their eleven threads
suggest, beside a CI run and scratch timing sessions on the same machine.
