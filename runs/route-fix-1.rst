route-fix-1: top-route-8's routed database with 185 nets routed again, and its sign-off
=======================================================================================

top-route-8's sign-off (runs/top-route-8.rst) failed routing and drc on one spot that the flow's
router had not counted: u_hub/u_rejoin/net17101's M4 wire 7 nm below the M4 landing of a VDD via
stack, against 24 nm. This run routes that net again on the routed database before the ECO and
judges the result.

Diagnosis
---------

Sessions outside the flow (openroad, 4 to 8 threads) on top-route-8's 5_2_route.odb:

* The router's checker on a 4 x 4 um box around the spot finds the two markers that sign-off
  reported (Metal Spacing and Lef58EolKeepOut on M4, VDD and net17101), so the spot is in the flow's
  database as written, not made by sign-off's export. The same checker over the whole die gives
  1,229 markers in 393 s, which were not read: sign-off leaves out the false markers that a bare
  check reports at its tiles' edges.
* With net17101's wires taken off, the router stopped at 10% of its first iteration::

     [ERROR DRT-1231] Pin u_hub/g_window\[2\].u_window/g_entry\[1\].cmd_stored\[38\]$_DFF_P_/SE does not have access point

  It stopped on the same pin with the default routing layers, with ``-no_pin_access``, with the
  flow's routing layers (M2 to M7), with the fill cells taken out, and with pin access run on the
  design with every wire detached followed by ``-no_pin_access`` with the wires back. Read from the
  database, pin access gives that pin one preferred access point. The pin's net, net17907, is one of
  the scan-enable nets of the hub's windows, whose wires were kept.
* With net17907's wires taken off too, the router passed that pin (3 violations at 20% of the first
  iteration, 21.7 GB). Why a kept net's pin has no access point in a new session, when the same pin
  was routed in the session that routed it, was not found.

The flow change (7ecbed7)
-------------------------

``make route-top-preeco`` now runs flow/scripts/top_route_fix.tcl ahead of the final stage of
build/flow/amx_top_preeco. It takes the wires off the nets named in flow/amx_top/reroute.txt, routes
again with every other net's wires kept (the iteration limit of top_route_limit.tcl), takes a
further net's wires off and routes again on each DRT-1231 (at most ten attempts, each after the
first with ``-no_pin_access``; that a later attempt then reads the first one's access points is
assumed and was not exercised, since this run needed one attempt), places the fill cells again and
fails on any net left without wires. The script's comment, which had stated that a later attempt
reads those access points, was corrected after this run; the change is to the comment alone, but it
changes the preeco folder's content stamp, so the next ``make route-top-preeco`` runs the reroute
and the final stage again. The list names net17101 and the nets of the SE pins of the hub's windows
(``pins u_hub/g_window* SE``, 184 nets): a first run that listed only net17101 and net17907 stopped
on DRT-1231 at 30% of its first iteration on another window's SE pin,
u_hub/g_window[6].u_window/g_entry[7].cmd_stored[23]/SE, and was stopped. The reroute's script, the
list and top_route_limit.tcl are inputs of the preeco folder's content stamp.

The run
-------

``make route-top-preeco TOP_CORES=8`` with the files of 7ecbed7 (the top's stages kept from
top-route-8)::

   [INFO FLW-0128] 185 listed nets lose their wires and are routed again
   [INFO DRT-0199]   Number of violations = 3705.
   [INFO DRT-0199]   Number of violations = 606.
   [INFO DRT-0199]   Number of violations = 324.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:16:27, elapsed time = 00:37:11, memory = 21444.10 (MB), peak = 24361.10 (MB)

One attempt, no DRT-1231. Wire length 900,258 um (900,254 um before), 1,082,275 vias (1,082,727).
The final stage reads 0 router markers (from the reroute's report) and 0 antenna nets. On the flow's
extraction::

   slow    setup wns   -231.1 ps  tns   -51858.5 ps  failing endpoints 851
   slow    hold  wns    -24.0 ps  tns      -47.1 ps  failing endpoints 5
   typical setup wns     71.4 ps  tns        0.0 ps  failing endpoints 0
   typical hold  wns    -21.8 ps  tns      -71.1 ps  failing endpoints 10
   fast    setup wns    199.1 ps  tns        0.0 ps  failing endpoints 0
   fast    hold  wns    -24.1 ps  tns     -253.6 ps  failing endpoints 45

Sign-off
--------

``signoff run signoff/amx_top.toml -D top_run=amx_top_preeco -j 10 --record`` with the files of
7ecbed7 (3,191 s for its last group, beside flat timing, the views and a slice trial), which wrote
runs/signoff.csv::

   FAIL  routing      6 of 7 items passed, 2197 s
         fail pending/*: nothing fails under the pending row amx_top:routing: remove the row
   FAIL  drc          3 of 4 items passed, 3191 s
         fail pending/*: nothing fails under the pending row amx_top:drc: remove the row
         note: the deck ran on 244 of the die's 1218 windows; --seed draws others
   SIGNOFF FAIL amx_top (not signed off): 23 passed; failed: routing, drc; open: slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults, record

Routing and drc now pass on the layout; each failed only on its pending row, which had nothing left
to fail, and both rows are removed. Run again with the rows removed (``signoff run
signoff/amx_top.toml -D top_run=amx_top_preeco --only routing,drc -j 8 --out
build/signoff/amx_top-rd``)::

   PASS  routing      6 of 6 items passed, 905 s
   PASS  drc          3 of 3 items passed, 2194 s
         note: the deck ran on 244 of the die's 1218 windows; --seed draws others
         note: 669530 markers lie in 19 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL amx_top (not signed off): 2 passed; not run: lock, design, bench, ... record

With the two rows removed, every group that failed in the whole run is on the pending list (slack,
clocks, electrical, goals). The whole run was not repeated with the rows removed, so this database
has no whole-run verdict of its own other than the one above.

The open groups, against top-route-8's sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - top-route-8
     - route-fix-1
   * - setup, SS
     - -231.8 ps (848)
     - -231.1 ps (850)
   * - output budget, cl_ack_tag[1]
     - -25.2 ps
     - -25.4 ps
   * - hold SS / TT / FF, func (shift)
     - -24.0 / -21.8 / -24.1 ps (5 / 10 / 41; shift 42 at FF)
     - the same
   * - slew pins over 320 ps, SS / TT / FF
     - 55 / 32 / 31, worst 442.5 / 402.2 / 400.1 ps
     - 55 / 32 / 31, worst 445.3 / 402.5 / 400.5 ps
   * - port-register spread, clock slew at TT
     - 68.0 ps, 135.04 ps on 50 pins
     - 68.1 ps, 135.05 ps on 50 pins
   * - power, static drop
     - 393.61 mW, 2.05% / 1.71%
     - 393.61 mW, 2.05% on the worse net
   * - wire length
     - 900,255 um
     - 900,258 um

The slew at the register file's _4315_/B rose by 2.8 ps with the scan-enable nets routed again
beside it; the counts did not change. The hand-off views of this database are views-4.
