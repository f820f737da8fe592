Kirkland-AMX specification
==========================

Kirkland-AMX is the pseudo-channel address-match crossbar of an HBM3 controller front end. Eight
client ports deliver 46-bit commands on fab_clk. Each command is hashed to one of eight
pseudo-channels and a bucket, passed through an 8x8 crossbar to the match slice of that
pseudo-channel, checked against the pending reads and writes held by the slice, and sent over a
72-bit credit link to the scheduler on the pc_clk of that slice. Each accepted command is
acknowledged to its port in acceptance order. Four instances serve one HBM3 stack.

The block is built in ASAP7 at 1.0 GHz as two levels. The slice is hardened once and placed eight
times.

.. list-table::
   :header-rows: 1
   :widths: 10 14 22 30 24

   * - Level
     - Module
     - Instances
     - Clock ports
     - Planned cells
   * - Top
     - amx_top
     - 1
     - fab_clk, cfg_clk, scan_clk, pc_clk[7:0]
     - 60,000
   * - Slice
     - amx_slice
     - u_slice0 to u_slice7
     - fab_clk, pc_clk
     - 21,000 each (estimate)

The statement of work estimates 16,000 cells for the top. The dispatch windows and rejoin tables
that throughput and ordering need were not in that figure. The top's planned size is therefore
60,000 cells, set from the synthesis of the frozen RTL (62,910 cells at commit 26502ba, run:
synth-count-1), and the limits take twice that, since synthesis settings alone move the count by
half. The units of the synthesized top are as follows (Yosys cell counts from the synthesis
report, clock gates, buffers and ties included).

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
   * - Rejoin tables (u_hub/u_rejoin)
     - 1
     - 21,063
   * - Dispatch windows (u_hub/g_window)
     - 8
     - 16,480
   * - Lane hash and transport registers (u_hub/g_lane)
     - 8
     - 5,272
   * - Allocator (u_hub/u_allocator)
     - 1
     - 4,691
   * - Port columns (u_column)
     - 8
     - 3,832
   * - Crossbar (u_hub/u_crossbar)
     - 1
     - 3,087
   * - Register file (u_hub/u_regfile)
     - 1
     - 2,953
   * - Other hub logic (u_hub)
     - 1
     - 2,859
   * - Duplicate detection (u_hub/u_dup_detect)
     - 1
     - 1,918
   * - Register bridge (u_cfg_bridge)
     - 1
     - 698
   * - Clock muxes, reset synchronizers and top-level gates
     -
     - 57
   * - Total
     -
     - 62,910

The slice's planned size stays 21,000 cells (20,926 synthesized at EGRESS_DEPTH 17).

Ports, command formats and registers are given in the interface specification. What chip integration
must provide is given in the integration notes.

Data flow
---------

Each port has a column in the top strip, above its slice, which holds the input register, a 32-entry
port FIFO (fakeregfile_32x46) and the ready logic. Everything that must see all eight lanes at once
is gathered in a hub at the middle of the strip: the hash, duplicate detection, the dispatch
windows, the allocator, the crossbar multiplexers, the rejoin tables and the fab_clk register file.
Gathering these stages keeps the wires of each stage local, and each of the long wires (a column to
the hub, the hub to a slice) has a separate pipeline stage. Because a column sends to the hub on
window credits, no ready signal crosses the strip.

Pipeline
~~~~~~~~

All stages below are on fab_clk. An edge is counted from acceptance.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Edge
     - Stage
     - Place
   * - E0
     - Input register captures cl_valid and cl_cmd (acceptance)
     - column
   * - E1
     - Hub transport register, loaded straight from the input register when the port FIFO is empty
     - column to hub
   * - E2
     - Hash register: the 64-byte split and the XOR fold of each lane
     - hub
   * - E3
     - Duplicate detection, rejoin slot allocation, window write
     - hub
   * - E4
     - Allocation, granted entry moved to the launch register of its lane
     - hub
   * - E5
     - Crossbar multiplexer into the slice pin register
     - hub to slice
   * - E6
     - L0, the bucket address is applied and the four table SRAMs and the L1 command register sample
     - slice
   * - E7
     - L1, compare and decide, valid and generation flops and the outstanding counter updated, L2
       loaded
     - slice
   * - E8
     - L2 writes the SRAM words, the egress FIFO entry and the acknowledge register, and L3 takes
       the words of L2
     - slice
   * - E9
     - Rejoin slot update from the slice acknowledges
     - hub
   * - E10
     - cl_ack_valid, cl_ack_tag and cl_ack_status registered, sampled by the client at E11
     - hub

When the port FIFO holds older commands, a command is written at E1, read at E2, and reaches the hub transport register
at E3, two cycles later than on the bypass.

Without contention the FIFO is empty, and a 32-byte command is acknowledged 11 cycles after
acceptance. The second half of a 64-byte command follows one cycle behind, which makes 12 cycles for
a 64-byte command, against the limit of 13 in the statement of work. The plan had the fold, the
duplicate decision and the window write in one stage (10 and 11 cycles). The first placement of the
top missed fab_clk by 530 ps on exactly that path (run: top-place-1), so the fold got a register of
its own and one of the two spare cycles went to it. The longest top wires, about 290 um (estimate),
each take a full stage.

Throughput
~~~~~~~~~~

Each slice completes one lookup per fab_clk cycle and sends at most one command per pc_clk cycle.
The link is therefore the limit, and eight links at 800 MHz carry 8 x 0.8 = 6.4 commands per fab_clk
cycle when 32-byte traffic is hashed evenly. This is the goal of the workload run.

Top
---

Port column
~~~~~~~~~~~

cl_ready is a flop. It is high when CTRL.enable is 1 and the port FIFO has room for the command that
may arrive in the next cycle. The column sends one command to the hub when it holds a rejoin slot
credit (one per client command) and window credits (one per half, two for a 64-byte command). A
64-byte command occupies the transport register for two cycles, and the column sends nothing in the
cycle after it. A column starts with 8 window credits and 32 slot credits. The hub returns 0, 1 or 2
window credits per cycle (registered) and one slot credit when the head slot of the port retires.

Hash
~~~~

The hash is an XOR fold of the 36-bit address (in 32-byte units). Pseudo-channel bit k is the parity
of the address ANDed with mask k (k = 0 to 2), and bucket bit j is the parity of the address ANDed
with mask 3 + j (j = 0 to 5). The nine masks are registers. The reset value of mask k has bits k,
k+9, k+18 and k+27 set, which spreads a linear address stream over all pseudo-channels and buckets.

A 64-byte command (size64 set) becomes two halves at {A[35:1], 0} and {A[35:1], 1}. Because the fold
is linear, the hash of the second half is that of the first XOR bit 0 of each mask. Under the reset
masks the two halves differ in pseudo-channel bit 0 and always go to two slices. Both halves share
one rejoin slot.

Duplicate reads
~~~~~~~~~~~~~~~

Reads of one address that reach E3 in two lanes in the same cycle are combined. Let i be the lowest
such lane and j the second lowest. They are combined only when the window of lane j holds no entry
(markers and entries being granted included) for that pseudo-channel. Lane i then stores the entry
with the dup fields set to the port, slot and half of lane j, and lane j stores a marker. A marker
is never sent. It holds back the younger entries of lane j for that pseudo-channel until the entry
of lane i is granted. A third lane reading the same address is stored as an ordinary entry. When the
condition fails, each lane stores an ordinary entry.

The condition on lane j closes design review row S1. Without it, a read of lane j could be sent
ahead of an older write of the same lane to that address. Writes are never combined, because one
link command cannot carry the data of two ports.

Dispatch windows and allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has an 8-entry dispatch window. An entry may be sent when it is not a marker and no older
entry of the same lane (markers included) has the same pseudo-channel. The commands of one port to
one slice thus stay in order, while commands to other slices pass a blocked one. Each slice has a
round-robin arbiter, with its ingress credit counter in the hub, which grants one requesting lane
per cycle. Each lane takes the oldest of its grants, and an arbiter pointer moves only when its
grant is taken. A window credit returns when an entry leaves (granted, or a marker released).

Rejoin
~~~~~~

Each port has 32 rejoin slots, allocated in acceptance order at E3. A slot collects the completion
of each half from the slice acknowledges, by the main route or the dup route of a combined entry. Up
to 16 half-completions arrive per cycle. The head slot retires when all its halves are done, and
drives cl_ack_valid, cl_ack_tag and cl_ack_status for one cycle. The hub marks both slots of a
combined entry at E3, and both acknowledges report combined.

At the goal of 6.4 commands per cycle, each port averages 0.8 commands per cycle. By Little's law,
32 slots hold that rate up to an average acceptance-to-acknowledge time of 40 cycles, four times the
uncontended figure. Whether this holds under saturation is open (design review row D3) and is
settled by the workload run.

Match slice
-----------

Tables
~~~~~~

Each slice holds a pending-read table and a pending-write table. Each is two-way with 64 buckets,
and each way is one 64x64 two-port SRAM (u_rd_way0, u_rd_way1, u_wr_way0, u_wr_way1). A read-table
word holds the address in bits 35:0 and the mergeable flag in bit 36. A write-table word holds the
address in bits 35:0. Other bits are written 0, and SRAM writes are full words. The valid bit and
the 8-bit generation of all 256 entries (table, way, bucket) are flops, which L1 reads directly for
its bucket.

Lookup rules
~~~~~~~~~~~~

L1 compares the address with the four ways of its bucket (rd0, rd1, wr0, wr1). A way hits when it is
valid, not freed by the retire applied in this cycle, and holds the address.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Command
     - Hits
     - Action and link op
   * - read
     - a write way
     - RAW. A hitting read way is updated in place, else the read is inserted into a free read way.
       The link command names the read entry and, as its dependency, the hitting write way and its
       generation. mergeable is set.
   * - read
     - no write way, a mergeable read way
     - merge into that read entry. No SRAM write.
   * - read
     - no write way, a read way that is not mergeable
     - new, updated in place, mergeable set.
   * - read
     - none, a read way free
     - new, inserted into a free read way (way 0 first), mergeable set.
   * - read
     - none, both read ways valid
     - no entry. No SRAM write, and no valid bit, generation or outstanding count changes.
   * - write
     - a write way
     - merge into that write entry. A hitting read way has its mergeable flag cleared.
   * - write
     - no write way
     - new, inserted into a free write way (way 0 first). A hitting read way has its mergeable flag
       cleared.

Clearing the mergeable flag rewrites the read-table word and leaves its valid bit and generation
alone. An accepted lookup sends one link command while its link is up, merges included. Except for a
read without an entry, it sets the entry valid and advances its generation by one (modulo 256). The
flops are written from the L1 decision at the edge that loads L2, which lets a retire in the next
cycle meet the newest generation.

A read entry serves only later reads of its address, which merge into it. A write is never held back
by a pending read, and a read is ordered only against the write table. A read that hits no way while
both read ways of its bucket hold other addresses is therefore sent without an entry (op no entry).
It has no write to wait for, so it needs no dependency. A later write of the address finds no read
entry and has no mergeable flag to clear, and a later read of the address cannot merge into it and is
looked up by the same rules. The scheduler returns no retire for it, and the outstanding counter,
which bounds the generations of entries, does not count it. A read that hits a pending write still
needs a read entry and is replayed when both read ways are taken, because only a RAW command carries
the dependency.

A lookup is replayed when a write or a RAW read must insert and finds both ways of its table valid,
when the egress FIFO has no reserved space (its free count less the pending write of L2 is below 1),
or when the outstanding counter is at 255. While the link is down, L1 accepts each command,
acknowledges it with link_down, and neither changes the tables nor sends.

Retires
~~~~~~~

The scheduler returns one retire per link command that names an entry, carrying the table, way,
bucket and generation of that command. Retires are taken one per cycle from the retire FIFO into a
register. A retire frees its entry when the entry is valid, its generation equals that of the
retire, and L1 does not update that entry in the same cycle. When L1 does, the update wins and the
retire is dropped. A retire that frees an entry in the cycle of a lookup is seen by that lookup. The
outstanding counter counts up for each sent command that names an entry and down for each popped
retire.

The generation is eight bits. With at most 255 commands outstanding per slice and the retires of one
entry returned in command order, no two outstanding commands on one entry carry the same generation,
and a retire can match only the newest command of its entry. The counter covers the egress FIFO, L2
and the retire FIFO as well as the scheduler, which closes design review row 8.

Same-bucket bypass
~~~~~~~~~~~~~~~~~~

Back-to-back lookups to one bucket must see each other. The SRAM word written by the previous lookup
is still in L2, and the word before it is in L3, because a read and a write of one word at the same
edge give an undefined read. L1 takes, way by way, the newest of L2, L3 and the SRAM word. This
closes the loop from the L1 decision through L2 back into L1 in one cycle.

Ingress queue and replay
~~~~~~~~~~~~~~~~~~~~~~~~

The ingress queue holds 8 commands and has three pointers: head (oldest not accepted), issue (next
into L0) and write. When nothing older waits, the pin register drives L0 directly. An L1 accept
advances head and sends one slc_credit pulse to the hub. An L1 replay sets issue back to head, and
the command loaded into L1 at that edge is dropped. Both commands are then issued again in order.

The credit loop, from a grant at E4 to the hub counter update after the L1 accept, takes five to six
cycles. Eight credits therefore keep one command per cycle flowing into a slice, with two or three
to cover replays.

Egress and retire FIFOs
~~~~~~~~~~~~~~~~~~~~~~~

The egress FIFO (EGRESS_DEPTH entries of 72 bits, written on fab_clk, read on pc_clk) and the retire
FIFO (8 entries of 16 bits, written on pc_clk, read on fab_clk) are asynchronous FIFOs of flops,
built as in the reference article "CDC design and verification issues", section "Asynchronous FIFO".
Their pointers are Gray coded and pass two-flop synchronizers. EGRESS_DEPTH need not be a power of
two. The pointers therefore count through 2 x EGRESS_DEPTH states taken symmetrically from the
middle of a reflected Gray sequence, which keeps one bit change at the wrap.

Any depth above about eight entries covers the pointer round trip between the two clocks (about
three fab_clk and three pc_clk cycles, estimate). The egress depth is therefore chosen for size, not
for throughput. Synthesis of the slice gave 20,606 cells at a depth of 16, 20,926 at 17, 21,206 at 18
and 22,545 at 24, about 242 cells an entry, so EGRESS_DEPTH is 17, the depth whose count lies nearest
21,000 (run: synth-count-1).

Scheduler link
--------------

On the pc_clk side a command is sent when the egress FIFO is not empty and a credit is held. The
credit counter starts at SCH_CREDITS (16) each time the link comes up, and each sch_credit pulse
returns one. Each command carries a 4-bit sequence number, assigned at L1, which is 0 for the first
command after the link comes up. Retires enter through a valid and ready handshake, and
sch_rtr_ready falls early enough that the 8-entry retire FIFO cannot overflow.

Each link command carries its full address. The scheduler executes a merge into an entry that it no
longer holds as a new access, and treats a RAW dependency on a write it has already completed as
satisfied (design review row S4). The formats and the rules that the scheduler must follow are given
in the interface specification, section Scheduler link.

Resets
------

Flops reset synchronously to their clock, because no ASAP7 scan flop has an asynchronous reset. Only
control state is reset. Each raw reset enters each clock domain that uses it through amx_reset_sync,
two flops of the receiving clock, for both assertion and release. No reset edge therefore reaches
running logic asynchronously (design review row S2).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Synchronized into
     - Effect of this reset alone
   * - fab_rst_n
     - fab_clk at the top and in each slice, pc_clk in each slice
     - All fab_clk logic at both levels is reset, including the registers and the status counters.
       cl_ready is low. Commands accepted and not acknowledged are lost. All eight links go down.
   * - pc_rst_n[i]
     - pc_clk and fab_clk of slice i
     - Link i goes down. The other seven slices run on.
   * - cfg_rst_n
     - cfg_clk
     - The cfg_clk side of the register port is reset. An access in progress may complete on the
       fab_clk side, and its answer is dropped. The registers keep their values.

Link reset
~~~~~~~~~~

Each end of a link is reset by either reset. The fab_clk end (egress write side, retire read side,
valid and generation flops, outstanding counter, sequence counter) is reset by fab_rst_n or
pc_rst_n[i], each through a synchronizer in fab_clk, and the pc_clk end (egress read side, retire
write side, credit counter) by the same two resets synchronized into pc_clk. Both pointer ends are
thus held in reset before a new pointer code can pass, which closes design review row 5. The ingress
queue, the lookup pipeline, the acknowledges and the status counters are on fab_rst_n alone.

The link reset clears every valid bit and sets every generation to 0, so the first command that
names an entry after the link comes up carries generation 1. The scheduler drops its state for a
link that goes down and needs neither value. The generations are reset all the same, because a
retire compares them as control state, and a fixed value makes each link command after link-up a
known one (design review row M2).

The fab_clk end reports its release to the pc_clk end through a synchronizer. sch_link_up rises when
the pc_clk end is out of reset and has seen that report. The fab_clk end treats the link as up only
after sch_link_up has been synchronized back. Each of these two copies is reset by the link reset of
the end that holds it.

Link down
~~~~~~~~~

While a link is down, its slice acknowledges each command at L1 with the link_down status, inserts
nothing and sends nothing. The other slices and the ports keep flowing (design review row 6). When
the fab_clk end enters link reset, the discarded counter of the slice adds the outstanding count.
Discarded thus means that no retire will return for the command, not that it did not run. Under
pc_rst_n the fab_clk end can enter link reset before the pc_clk end, which can then still send
egress entries that are already counted as discarded while sch_link_up is high. The scheduler may
execute them, and no retire for them reaches the tables.

After fab_rst_n
~~~~~~~~~~~~~~~

The ingress credit counters of the hub reset to 0. Each slice sends its eight slc_credit pulses, one
per cycle, starting four fab_clk cycles after the slice reset synchronizer releases. The top and the
slice release up to one cycle apart, and a pulse that reached the hub while its counter was still in
reset would be lost. Until the pulses arrive, the hub sends nothing into the slice. During the reset
skew the hub can drive a command into a slice whose pin register is already in reset. The hub is
reset by the same pulse, and that command is lost with the other unacknowledged ones.

Configuration
-------------

The register port is a four-phase request and acknowledge port on cfg_clk. The registers are on
fab_clk in the hub. The cfg_clk side registers the request and holds address and data stable, a
request flag crosses into fab_clk through amx_sync, the fab_clk side performs the access and raises
an answer flag that crosses back, and the cfg_clk side then captures the read data and error and
raises reg_ack. This is the closed-loop handshake of the reference article "CDC design and
verification issues", section "Multi-cycle path formula".

A mask write is done only while CTRL.enable is 0 and STATUS.idle is 1, that is with the port
columns, the hub and the slices all empty. Clearing CTRL.enable alone does not make a mask write
safe, because commands already in the port FIFOs would be hashed under the new masks (design review
row 7). The slice counters are read over a registered sideband (csr_sel to all slices, csr_rdata
from each).

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 10 34

   * - Clock
     - Period
     - Source
     - Mode
     - Relation
   * - fab_clk
     - 1.0 ns
     - chip spine, northwest corner
     - func
     - main clock
   * - pc_clk[i]
     - 1.25 ns
     - HBM PHY, one per slice, south edge under slice i
     - func
     - asynchronous to fab_clk and to each other
   * - cfg_clk
     - 10 ns
     - management domain, west edge
     - func
     - asynchronous
   * - scan_clk
     - 10 ns
     - test controller, west edge
     - shift
     - scan shift only

Each functional clock passes an amx_clock_mux at the top, which selects scan_clk while test_mode is
high. All clock multiplexers are at the top, and a slice has only its fab_clk and pc_clk ports. The
fab_clk multiplexer (u_fab_clk_mux) sits at the northwest corner. A placed trunk runs from there to
the hub, and a three-level H-tree of placed buffers reaches eight leaves, one above the fab_clk pin
at the middle of the north edge of each slice. Each leaf also clocks the top logic of its column,
and the hub is clocked from the root through a delay matched to a leaf plus the slice tree. The SRAM
clock pins are taken off the macro tree and hung on the register tree.

The statement of work limits fab_clk insertion to 600 ps with 100 ps skew across the hierarchy, and
pc_clk to 350 ps with 80 ps skew within its slice. With LVT buffers the farthest fab_clk sinks, in
slice 7, were estimated at 632 ps at SS (design review row 12). With SLVT buffers in the trunk, the
H-tree and both levels of tree the estimate is 535 ps. The budget is 300 ps for the top and 260 ps
for the slice, 40 ps under the limit.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice holds four fakeregfile_64x64 macros of 8.36 x 28.0 um, 936 um2 together. The 21,000 cells
of the estimate at an average of 0.17 um2 (estimate) take 3,564 um2, and cells and macros come to
4,500 um2. At the utilization target of 53% this needs a core of 8,491 um2.

The width follows from the macros. Two SRAM columns of 8.36 um, two 5.4 um keep-outs in front of
their pin edges, and about 31 um of logic between them give a core 58.968 um wide (1,092 sites). The
core height is then 8,491 / 58.968 = 144.0 um, rounded to 533 rows (143.91 um). With a 0.54 um
margin on each side the slice outline is 60.048 x 144.99 um, and the utilization is 4,500 / 8,486 =
53.0%.

The flow keeps the width and the 53% target and takes the height from the synthesized cell area,
with the scan flops at their swapped size and 3% for growth in placement. At EGRESS_DEPTH 17 that
gives a slice of 60.048 x 140.94 um, which placed at 52% (run: slice-place-3). The table below is the
derivation from the estimate.

The 53% is the floorplan's target: synthesized cells with their scan flops, the taps and the four
SRAMs, over the core. It fixes the outline and is not a limit on the built slice. The same ratio is
reported for the placed slice (52%, run: slice-place-3) and the routed slice (59.2%, runs:
slice-route-3 and slice-route-4), where the clock tree, timing repair and hold buffers make the
difference.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Slice figure
     - Value
     - Basis
   * - Outline
     - 60.048 x 144.99 um
     - derived above
   * - Core
     - 58.968 x 143.91 um, 8,486 um2
     - 0.54 um margin
   * - Table SRAMs
     - 4 x 234.08 um2 = 936 um2
     - macro LEF
   * - Cells
     - 3,564 um2
     - estimate
   * - Utilization
     - 53.0%
     - target 53%
   * - SRAM stack height
     - 2 x 28.0 + 2.7 = 58.7 um
     - 2.7 um gap
   * - Keep-outs in front of pin edges
     - 2 x 5.4 x 58.7 = 634 um2
     - at least 5 um
   * - Area left for cells
     - about 6,900 um2
     - estimate
   * - Local cell density
     - about 52%
     - estimate

The ingress register and acknowledge logic sit at the north edge. The four table SRAMs stand in two
columns of two in the upper part, the read table in the west column mirrored (MY) and the write
table in the east column (R0), so that all four pin edges face the lookup logic between them. Way 0
sits above way 1. The egress FIFO fills the middle. The pc_clk logic and the link registers sit at
the south edge. The SRAM pins are all on one edge on M4 and their inputs need hold buffers after
clock tree synthesis, so the 5.4 um (100 sites) in front of each pin edge is kept free of other
logic.

The north pins (about 124, on M5) stand between the two keep-outs, where M5 is not over a macro. At
a spacing of two tracks (0.096 um) they need about 12 um of the 31.4 um there. fab_clk is at the
middle of the north edge and pc_clk at the middle of the south edge. The link, pc_rst_n and scan
pins (about 110) are on the south edge.

Top outline
~~~~~~~~~~~

The eight slices stand in a row along the south edge with a 10.8 um channel between each pair and at
both ends. Each channel is 200 sites wide, 1.2 um under the limit of 12 um. It holds the 0.54 um
halo of each slice, the tap cells and end caps of the top rows, and the few top nets that run from
the top strip to the strip under the slices (test_mode and scan_clk to the pc_clk multiplexers, in
the west channel).

The width of the die is 8 x 60.048 + 9 x 10.8 = 577.584 um. Its height is the 8.1 um strip under the
slices (30 rows, the scheduler-link port buffers and the pc_clk multiplexers), the 144.99 um slice,
and a 42.12 um top strip above, 195.21 um in all. The outline is 2.96:1.

The top has about twice the cells of this estimate (62,910 synthesized). In the 42.12 um strip its
hub spread over most of the width and into the channels, and global routing left 18,013 overflows
(run: top-place-2). The strip is therefore 59.4 um (220 rows) tall. With the 140.94 um slice the die
is 577.584 x 208.44 um, 2.77:1, and global routing leaves 160 overflows (run: top-place-3). The
figures below are those of the estimate.

The height of the top strip is set by its east-west wiring, not by its area. M7 is vertical in this
PDK, so only M4 (0.048 um pitch) and M6 (0.064 um pitch) run along the strip, and M6 also carries a
VDD and VSS strap pair every 5.4 um, which takes about 14% of its tracks. One micron of strip height
gives about 20.8 M4 and 13.4 M6 tracks. The 42.12 um strip (156 rows) thus has about 1,440 east-west
tracks. The busiest cut, beside the hub, carries about 570 wires (estimate). The through wires take
about 40% of the tracks and leave the rest to the local wiring of the hub. By area, about 30,000
cells at 0.17 um2 and the eight fakeregfile_32x46 macros (6.08 x 16.8 um, 817 um2 together) fill
about 24% of the 24,330 um2 strip (estimate).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top figure
     - Value
     - Basis
   * - Die
     - 577.584 x 195.21 um
     - derived above
   * - Outline ratio
     - 2.96:1
     - about 3:1
   * - Channel width
     - 10.8 um
     - at most 12 um
   * - South strip
     - 8.1 um
     - 30 rows
   * - Top strip
     - 42.12 um
     - 156 rows
   * - East-west tracks in the top strip
     - about 1,440
     - M4 and M6 less straps
   * - Wires across the busiest cut
     - about 570
     - estimate
   * - Top strip area used by cells and macros
     - about 24%
     - estimate

Each port column lies above its slice, and the hub at the middle of the strip. Each port FIFO stands
upright at the north edge, at the end of its column away from the hub (ports 0 to 3 at the west end,
mirrored, ports 4 to 7 at the east end), with its pin edge facing the column logic and a 5.4 um soft
keep-out in front of it. Its M4 pin stubs lie 0.096 um apart on that edge, on M4 tracks, and must be
reached along M4. On its side the stubs faced south, where M4 cannot reach them, and detailed routing
kept 4,856 violations there (top-route-4). Upright, a FIFO blocks M2 and M4 over 16.8 um of the
strip's height, and the one beside the hub took 329 of the 332 global-route overflows of top-cts-6,
where the hub's nets cross with M6 alone. A channel of at least twelve rows (3.24 um) is therefore kept free
of cells between each FIFO and the core's north edge, which gives the crossing nets about 110 M2 and
M4 tracks against the 47 that were missing there. The first row below that puts the FIFO's pins on M4
tracks leaves 5.34 um. Client port i has its pins on the north edge above slice i, and
link i with the scan pins of slice i on the south edge below it. The register port, cfg_clk,
scan_clk, the resets other than pc_rst_n and the top test pins are on the west edge within the
height of the top strip. fab_clk enters on M4 at the northwest corner, where the spine tap is, and
pc_clk[i] on M5 directly under the pc_clk pin of slice i.

Routing and power
~~~~~~~~~~~~~~~~~

Slices route signals up to M5 and carry power on M5 and M6, with their supply pins on M6. The top
routes signals up to M7, and its grid adds M7 straps every 2.7 um, M8 every 4.8 um and M9 every 50
um. The M9 straps run under 16 um bump pads on a 50 um pitch for each rail, and the slices take
their supply from M7 onto their M6 pins. Each table SRAM and each port FIFO has M5 straps of its own every
1.08 um across its M4 supply bars, tied to the M6 straps above. Global route at the top keeps the whole capacity of M6,
because over a port FIFO M6 is the only layer that crosses and carries straight wires alone. M7 and M8 are dense because
the port FIFOs and table SRAMs each draw about 10 mA in sign-off's power analysis, and a sparser grid left 8.5% of drop at
the top's FIFOs and 1.3% at the slice's SRAMs (runs: top-route-3, slice-route-3, power-grid-1).
The top's M5 straps stop 0.54 um from each slice, and the grid tool ends a cut strap at its last
via, so the top's rows stop three rows (0.81 um) from a macro's north and south edges. With one row,
the first rails above and the last below the slice row met M5 only in the channels and carried
most of the top's drop (run: ir-band-1).

The 3% static IR-drop limit is split into 2.4% for the top and 0.6% inside a slice, because the
drops of the two levels add. For IR analysis each 64x64 macro draws 1.5 mW and each 32x46 macro 1.0
mW, so the SRAMs of one slice draw 6 mW and those of the top 8 mW.

Scan
----

The block has full scan with clock gating, eight chains per slice and eight at the top. Chains stay
within one clock domain, and a chain that must cross one gets a lockup latch. No chain ends on the
first stage of a synchronizer. The chains of slice i are brought straight to test_si_slc[8i+7:8i]
and test_so_slc[8i+7:8i], and no scan path runs between the top and a slice. Clock gates are ICG
cells behind amx_clock_gate, with SE tied to test_se. Scan flops replace plain ones after floorplan
and are stitched by location after global placement. In RTL the scan outputs are tied to 0.

Between flops on different clock leaves the derates act on the unshared part of both clock paths,
and hold repair had to buffer most such hops (top-cts-9). The tree stage of each level therefore
stitches every chain again once the tree is built, so that flops on one leaf follow one another. A
chain keeps its flops, ports, length and first and last flop, and a hop whose scan input already
reaches the right flop, directly or through buffers that setup repair put there, is kept. Slew and
capacitance are repaired right after, since a flop drives its logic and its next scan input from
one QN pin. This halved the hold buffers at both levels (top-route-7: 5.51% against 10.03%;
slice-route-7: 3.14% against 7.29%).

In shift mode test_mode is 1 and all clock multiplexers pass scan_clk. The fab_clk and pc_clk flops
of a slice then share one clock. The slice constraints therefore place scan_clk on both clock ports
in shift mode, so that the paths between the two groups are timed and their hold is repaired (design
review row D1).

At the top, shift mode puts a generated clock on each multiplexer's output (scan_clk_fab,
scan_clk_cfg and scan_clk_pc0 to scan_clk_pc7), so that each domain's share of scan_clk has a name.
Each functional port group keeps its 3.0 ns shift budget but counts it from the registers of the
domain it meets in func, and each scan port from the domain of its chain, since the chains are
stitched within one domain. The register port's answer crosses from fabric registers into cfg_clk
registers' D pins, which the cfg_clk tree reaches about 220 ps later in shift. A scan flop stores SI
alone while test_se is 1, so those D pins, and only they, carry a hold exception in shift (design
review row C2). Both signed-off modes hold test_se by case analysis, so the flow mode, which leaves
it free, gives it no budget either.

Protocol models
---------------

The ordering and replay rules of the lookup pipeline and of the link were model-checked in Murphi
ahead of the lookup RTL. Two models are kept in model/, and make model runs them with rumur, the
pipeline model at two sizes. make -C model variants removes each fix of the design in turn and
expects a counterexample for each.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - pipe
     - 2 addresses, 1 bucket, 2 ways per table, 4 generations with an outstanding limit of 3,
       ingress depth 2, egress depth 2, scheduler depth 2, retire FIFO depth 1
     - 3,129,449
     - 11,841,087
     - 180 s
   * - pipe_one_way
     - as pipe, with 1 read way
     - 2,365,147
     - 9,199,799
     - 136 s
   * - link
     - 1 port, 1 reset pulse per run, 2 addresses, 1 bucket with 2 ways per table, 3 generations
       with at most 2 outstanding, 2 each of scheduler credits, ingress credits, egress and retire
       entries and rejoin slots
     - 6,515,575
     - 31,889,717
     - 87 s

The figures are from make model, each run on 4 threads (6 min 56 s in all). All three runs found no
error, and the liveness property of each (pipeline drains, link up and drained) holds.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (model: pipe) steps the slice cycle by cycle on fab_clk, with the ingress queue,
L1, L2, L3, both tables and their valid and generation state, the egress FIFO, a scheduler and the
retire FIFO. It checks that no table holds one address twice, that a pending access is always held
by its entry, that the outstanding counter is exact, that writes to one address execute in link
order, and that no read returns data older than a write sent before it. The generation is scaled
down with the outstanding limit (4 generations and a limit of 3, against 256 and 255 in the design).

With two addresses and two read ways, a read bucket that is full always holds the address of the
read, so a read without an entry cannot occur at that size. pipe_one_way is the same model with one
read way, where a second address fills the read bucket. There the scheduler executes a read without
an entry with the same check and drops it without a retire, and the outstanding counter is held to
the commands that name an entry.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Fix removed
     - Counterexample
     - Test
   * - L2 bypass
     - Back-to-back lookups to one bucket insert one address twice.
     - bench: hazards
   * - L3 bypass
     - The read that meets a write of the same word at one SRAM edge is undefined, and one address
       is inserted twice.
     - bench: hazards
   * - Generation written at L1
     - A retire meets the old generation and frees an entry whose newer access is pending (design
       review row 2).
     - bench: hazards
   * - Write clears mergeable
     - A merged read returns data older than a write sent before it (design review row 3).
     - bench: hazards
   * - Outstanding limit
     - A retire frees an entry whose newest command is outstanding (design review row 8).
     - bench: hazards
   * - Retires of one entry in command order
     - The same failure as the outstanding limit, however the outstanding count is bounded.
     - all bench runs (link monitor)
   * - RAW read needs an entry (pipe_one_way)
     - R A0 fills the read way, W A1 is inserted, and R A1 finds the read way taken and is sent
       without an entry and so without a dependency. The scheduler executes it before W A1, and the
       read returns data older than a write sent before it.
     - bench: hazards

Writing the model required two decisions on the scheduler. A merge joins the newest access of its
entry while the scheduler holds it. A read that joins an access already executed takes its data, and
a write that would join one is executed as a new access. The retires that name one entry are
returned in command order.

The pipeline model leaves out more than one bucket, link down and its discard, acknowledges and
status, hub duplicates, 64-byte halves, the delay of the credit pulse, the synchronizer delay of the
egress free count, a third scheduler entry and a second retire FIFO entry. pipe_one_way also leaves
out a second read way.

Link model
~~~~~~~~~~

The link model (model: link) follows the messages between a client port, the hub, the fab_clk end
and the pc_clk end of one slice and the scheduler, with the reset synchronizers of each domain. A
message that a state does not expect is an error. It checks that no slot is reused before its
acknowledge, that acknowledges come in order, that credits, slots and link commands are conserved,
that no command, credit or retire crosses a link that is down, that sequence numbers neither skip
nor repeat, and that the link comes up and drains after any ordering of the fab_rst_n and pc_rst_n
edges.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Finding
     - Counterexample and decision
     - Test
   * - Slot credit
     - A port accepts W A0 (slot 0) and R A0 (slot 1), the hub sends W A0, and the next R A0 gets
       slot 0 while W is unacknowledged. Each column holds 32 slot credits (design review row S3).
     - bench: slots
   * - Discard count
     - A write held by the scheduler is lost at a reset, but a count of the egress FIFO and L2
       records 0. The discarded counter adds the outstanding count when the fab_clk end enters link
       reset.
     - bench: regs
   * - Initial credits
     - The slice synchronizer releases before the top one, and the first slc_credit pulse reaches
       the hub while its counter is still in reset. The pulses start four cycles after release.
     - bench: reset_fab
   * - Entry order
     - The scheduler retires a merged write before the write it merged into, and a following read is
       sent as new with no RAW. With 2 outstanding, a held retire also meets a wrapped generation.
       The scheduler returns the retires of one entry in command order.
     - all bench runs (link monitor)

The link model also settled the following points, which are written into this specification and the
interface specification.

- The pc_clk end can send egress entries that are already counted as discarded.
- The hub can drive a command into a slice pin register that is already in reset.
- Each copy of the link state is reset by the end that holds it.
- The scheduler returns a credit when a command leaves its queue, at or before its retire.
- The sequence number is 0 after link-up and neither skips nor repeats.
- A reset pulse is held until all synchronizers have seen it.

The link model leaves out a second client port (with two ports the run passed 55 million states at
300 s without finishing), a second reset pulse in one run, overlapping fab_rst_n and pc_rst_n
pulses, 64-byte halves, hub duplicates and markers, window credits, the RAW dependency fields, reads
without an entry (its read buckets never fill with other addresses) and the cycle timing of the
pipeline.

RTL freeze
----------

The RTL was frozen at commit d0ef163, and the slice was built from that RTL to GDS (runs:
slice-route-2, slice-route-3). A later change needs a reason from a report, a review finding
or a failing test, which is then given here beside it. The slice's retire match, which missed setup
at SS by 18.5 ps in slice-route-2 and seemed to need a register stage, meets it by +138.5 ps once the
ECO swaps its path to SLVT cells (run: slice-route-3), so no change was made for it.

Three changes followed the freeze.

- The workload run missed the throughput goal because L1 replayed 9% to 18% of the lookups of a
  slice under linear streams, each time an insert found both ways of its bucket valid (run:
  bench-workload). A read that finds both read ways held by other addresses and hits no pending
  write is now sent without an entry (section Lookup rules). This adds op 3 to the link command and
  drops the retire for it (interface specification, section Scheduler link), and pipe_one_way checks
  the rule. A write in a full write bucket is still replayed. Its entry is what a later read checks
  for RAW, so it cannot go without one, and holding it at L1 instead of replaying it would stall the
  slice for just as long. The rule departs from the statement of work, by which a lookup merges
  repeated reads and inserts the entry: repeated reads of an address whose bucket is full of other
  reads are each sent to the scheduler instead of merging (design review row F11). No data is
  wrong, and the departure stays open for the owner of the requirement.
- The slice acknowledged with a second status bit, set on a merge, which the top never used. The bit
  is removed, and the acknowledge carries slc_ack_link_down alone (design review row M1).
- The generations after a link reset were not specified. They are 0, as the RTL already set them
  (section Link reset, design review row M2), so the RTL is unchanged for this point.

The slice database of slice-route-4 was built from the frozen RTL and must be built again from the
changed one, and the timing of the changed L1 decision has not been checked.

The outlines at freeze follow from the slice's 53% utilization target and the slice row of the top.

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 36

   * - Level
     - Outline
     - Die area
     - Basis
   * - Slice
     - 60.048 x 140.94 um
     - 8,463.2 um2
     - synthesized cells with scan flops and the four SRAMs at 53%, 3% for growth (52% after
       placement, run: slice-place-3)
   * - Top
     - 577.584 x 208.44 um
     - 120,391.6 um2
     - eight slices and nine 10.8 um channels wide, the 8.1 um south strip, the slice and the
       59.4 um top strip tall, 2.77:1

A 3:1 outline of the same width is 192.53 um tall, which leaves a top strip of 43.5 um. At 42.12 um
the hub's east-west wiring overflowed global routing 18,013 times (run: top-place-2), so the strip
keeps 59.4 um and the outline is 2.77:1.

Verification
------------

The self-checking top-level testbench (tb/) drives the client ports, a scheduler model on each link
and the register port. A transaction-level reference model checks each link command and each
acknowledge. The scheduler model follows the rules of the interface specification, and a link
monitor flags any break of them (sequence number, credits, retire order per entry). Each run ends in
BENCH PASS or BENCH FAIL.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Stimulus and checks
     - Figure
   * - workload
     - All eight ports, 32-byte commands in linear streams from random offsets, 30% writes. The rate
       is counted on each link over the same number of pc_clk cycles of that link and scaled by the
       period ratio, and the figure is the lowest over draws of offsets. Sign-off's run has four
       draws of 800 pc_clk cycles. The goal is judged on 1,024 draws of 3,000 (make workload). Its
       activity is used for power analysis.
     - commands_per_cycle, goal at least 6.4
   * - latency
     - Uncontended 32-byte and 64-byte commands. The largest acceptance-to-acknowledge count.
     - ack_latency_cycles, limit 13
   * - random
     - Independent random addresses, then hot buckets with each port on separate addresses.
     - random_commands_per_cycle, reported
   * - hazards
     - RAW, repeated reads, overlapping writes, a write after a pending read, back-to-back lookups
       to one bucket, one bucket and one address from four ports, a retire racing a merge, a merge
       or RAW naming a completed entry, a full bucket, the outstanding limit of 255.
     -
   * - split_dup
     - 64-byte commands split over two slices, duplicate reads on two and three ports, a duplicate
       whose higher port has an older write waiting, a combined entry behind older commands of the
       same port.
     -
   * - slots
     - One link held without credits, the oldest command of a port sent to that slice and later ones
       elsewhere. cl_ready falls, and all acknowledges come in order with their tags once credits
       resume.
     -
   * - reset_fab
     - fab_rst_n in mid-traffic and commands offered from the first cycle after it. Registers return
       to reset values, links come up, and traffic resumes.
     -
   * - reset_pc
     - pc_rst_n of one link in mid-traffic. The other links keep carrying commands, and the link
       carries commands again after it comes up.
     -
   * - reset_cfg
     - cfg_rst_n during a register read and while reg_ack is high, a request in the first cycle
       after each. The registers and the traffic are not disturbed.
     -
   * - link_down
     - One link held down for 1,600 cycles under traffic. All ports keep receiving acknowledges,
       with link_down for that slice, and the link carries commands again after it comes up.
     -
   * - regs
     - Reset values, unknown and read-only addresses, mask writes while enabled and while busy, the
       slice counters (lookups, outstanding, discarded), cl_ready following CTRL.enable, a new hash
       with traffic that follows it. STATUS.idle read at a sweep of offsets after one acceptance, and
       the discard count after a pc_rst_n pulse with one retire held.
     -
   * - scan_clock
     - test_mode high and test_se low, so every clock comes from scan_clk, with traffic, register
       reads and two link resets. No output changes across a falling edge of scan_clk, and
       sch_link_up rises no earlier than the third pc clock edge after the fab end leaves reset.
     -

A second bench, tb/amx_scan_ports_tb.sv (run scan_ports), holds every scan output, test_so_top and
test_so_slc, at 0 in each half cycle of each clock, in functional mode and in shift mode with the
scan inputs, scan enable and resets moving, as the interface specification states for the RTL
(section Top ports). The main bench also runs on the netlists, where the stitched chains drive these
outputs, so this bench runs on the RTL alone: sign-off runs it in its coverage and mutants checks,
and a release run counts only the main bench.

The flow runs are recorded under runs/ (run: synth-count-1 for the first synthesis and its cell
counts, run: slice-place-1 and run: top-place-1 for the first placements). Sign-off is the signoff
command at both levels. The project scripts cover a scan shift simulation through all chains, a
four-state simulation in which no control output is unknown after reset, flat timing across the
hierarchy, hold-buffer area (at most 8% of standard-cell area per level), clock insertion and skew,
the SLVT share (at most 32% of cells), utilization and channel widths.

The table SRAMs and port FIFOs have only a typical timing view, so they carry a 10% derate each way,
and all timing figures that rest on them are estimates.
