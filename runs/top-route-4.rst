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
stays near 4,870 from the fourth iteration on, which points at a place that the router cannot
clear by rip-up alone. The first two iterations also ran slower than their eleven threads
suggest, beside a CI run and scratch timing sessions on the same machine.
