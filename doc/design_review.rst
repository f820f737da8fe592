Kirkland-AMX design review
==========================

The plan was reviewed before design work against the statement of work, by working concrete cases
through it and recomputing its budgets. Rows 1 to 12 are the findings of that review and rows S1 to
S4 those of a second review of the changed plan. Rows D1 to D3 are doubts that were raised and not
yet shown either way. Rows M1 and M2 come from mutants of the frozen RTL that no bench run caught.
Rows F1 to F11 work cases through the changes made after the RTL freeze (reads without an entry, the
removed acknowledge bit and the generation reset). Rows C1 to C7 come from the routed top, its
detailed routing and the workload run. Where a case holds, the fix column gives the
reason. Each fix is in the specification unless its row says it is open.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Port 1 sends W X then R X, and port 0 sends R X in the same cycle as the R X of port 1. The
       combined read is granted from lane 0 while W X still waits in lane 1 for a credit, so port 1
       reads old data. In the mirror case a later write of lane 1 passes the combined entry.
     - high
     - Only reads are combined. The higher lane stores a marker that holds back its younger entries
       for that pseudo-channel until the combined entry is granted.
     - bench: split_dup
   * - 2
     - W2 X merges into entry E and raises its generation in L2 only. The retire of W1 meets the old
       generation in the next cycle and frees E, so a following R X is sent without RAW while W2 is
       outstanding.
     - high
     - Valid and generation flops are written from the L1 decision at the edge that loads L2. When
       L1 updates an entry in the cycle of its retire, the update wins and the retire is dropped.
     - model: pipe, bench: hazards
   * - 3
     - W1 X, R1 X (RAW, mergeable), W2 X (merged into W1). R1 stays mergeable, W2 retires, and R2 X
       merges into R1 and gets the data of W1.
     - medium
     - Every write clears the mergeable flag of a pending read of its address, whether it is merged
       or inserted.
     - model: pipe, bench: hazards
   * - 4
     - The second half of a 64-byte command is acknowledged one cycle after a 32-byte command, and
       with both spare cycles used by repeaters it takes 14 cycles against the limit of 13.
     - medium
     - The port FIFO is bypassed when empty and the pipeline is rebuilt around the hub. With the hash
       register that the first top placement called for, 32-byte commands take 11 cycles and 64-byte
       commands 12.
     - bench: latency
   * - 5
     - fab_rst_n falls alone with an egress FIFO empty at pointer state 20. The write pointer jumps
       to 0, several bits at once, and the pc_clk side reads a torn code as 28 entries and sends
       stale commands. Under pc_rst_n alone, acknowledged commands are lost without a count.
     - high
     - Each end of a link is reset by either reset, each through a separate synchronizer, and
       sch_link_up rises only when both ends are released.
     - model: link, bench: reset_fab, bench: reset_pc
   * - 6
     - pc_rst_n[3] is held for 2 us. The oldest unacknowledged command of each port soon goes to
       slice 3, the rejoin slots fill behind it, and all ports stop after about 36 commands.
     - medium
     - While a link is down its slice acknowledges each command with link_down and sends nothing.
       The other slices run on.
     - bench: link_down
   * - 7
     - With CTRL.enable cleared, commands already in the port FIFOs are hashed under new masks. W(A)
       went to pseudo-channel 2 and R(A) goes to 5, whose tables never saw W(A).
     - medium
     - A mask write is done only while CTRL.enable is 0 and STATUS.idle is 1, else it sets
       reg_error.
     - bench: regs
   * - 8
     - 276 merges into one entry are outstanding, 240 in the scheduler and the rest in the FIFOs and
       registers of the slice. The 21st-oldest retire matches the current generation and frees the
       entry while 255 newer writes are outstanding.
     - medium
     - Each slice counts commands sent and not retired and replays at L1 at 255. Both models showed
       that the bound also needs the scheduler to return the retires of one entry in command order,
       which the interface specification now requires.
     - model: pipe, model: link, bench: hazards
   * - 9
     - Windows, rejoin tables, hash folds, launch and crossbar multiplexers and the rejoin decode
       come to about 25,000 cells before control logic, and about 34,000 in all, against 16,000
       planned for the top.
     - high
     - The planned top size is about 30,000 from the register count and is corrected from the first
       synthesis. The locked ceiling of 32,000 cells lets the size check accept up to 48,000. The
       first synthesis gave 62,871 cells and the current RTL 62,910, so the finding stands. The
       rejoin and the windows hold 60% of it.
     - run: synth-count-1 (open)
   * - 10
     - With the lanes in their columns, a request of lane 0 and its grant cross at least 496 um in
       the allocation cycle (998 ps at SS with LVT), and duplicate detection after the FIFO read
       takes 976 ps.
     - high
     - Hash, duplicate detection, windows, allocator, crossbar multiplexers and rejoin tables are
       gathered in a hub at the middle of the strip, and each long wire has a separate stage. At the
       first placement the hub still missed by 530 ps on the fold and duplicate decision, so the fold
       got a register of its own, and then by 248 ps on allocation into the launch mux, so only the
       taken entry's index is registered and its payload read in the next cycle.
     - run: top-place-1, run: top-place-2, run: top-place-3
   * - 11
     - M7 is vertical in this PDK, so only M4 and M6 run east-west in the top strip. With the lanes
       spread out, about 1,370 through wires need 1,460 to 1,640 horizontal tracks.
     - medium
     - With the hub, the busiest cut carries about 570 wires on about 1,440 tracks, and the mask
       broadcast stays inside the hub. With 64,000 cells the hub spread over most of the 42 um strip
       and global routing left 18,013 overflows around it, so the strip is 59.4 um tall.
     - run: top-place-2, run: top-place-3. After the tree, 532 overflows remain in one strip, where
       the fourth port FIFO obstructs M1 to M4 under 1,506 crossing nets; the routed top has no
       router marker after its ECO (run: top-route-2, run: top-route-3). With the FIFOs upright
       under a routing channel and M6 at its whole capacity, global route has no overflow (row C5,
       run: top-route-5).
   * - 12
     - The farthest fab_clk sinks, in slice 7, see 337 ps of top tree and 294 ps of slice tree at SS
       with LVT buffers, 632 ps against the limit of 600 ps.
     - medium
     - The trunk, the H-tree and both levels of tree use SLVT buffers (535 ps, estimate), with 300
       ps for the top and 260 ps for the slice.
     - run: slice-cts-1 (the slice's share: fab_clk insertion 216.7 to 260.4 ps at SS, skew 43.8 ps;
       pc_clk 144.8 to 165.1 ps, skew 20.3 ps). Across the routed hierarchy fab_clk spans 628.9 to
       867.6 ps at SS (skew 238.7 ps), so both limits are missed: the tree stage times its wires on
       M5, and the router puts the leaf nets on M2 to M4 (run: flat-timing-3, run: top-route-3).
   * - S1
     - Lane 1 holds an older W X for the pseudo-channel when ports 0 and 1 read X in the same cycle.
       The combined read, granted from lane 0, overtakes the write of port 1.
     - high
     - Reads are combined only when the window of the higher lane holds no entry for that
       pseudo-channel, markers and entries being granted included.
     - bench: split_dup
   * - S2
     - pc_rst_n, asserted asynchronously to fab_clk, resets the fab_clk end of a link while the rest
       of the slice keeps running. Its flops can go metastable or see the reset in different cycles.
     - high
     - Each reset synchronizer asserts and releases through two flops of the receiving clock.
     - model: link, bench: reset_fab, bench: reset_pc
   * - S3
     - A port with its oldest command held by a slow slice keeps accepting. Its 33rd command reuses
       the slot of an unacknowledged one, and acknowledges are lost or leave order.
     - high
     - Each column holds 32 slot credits, one per client command, returned when the head slot
       retires.
     - model: link, bench: slots
   * - S4
     - A merge or RAW command names an entry whose access the scheduler has already finished and
       dropped, so it has no address to execute the merge at or no write to wait for.
     - high
     - Each link command carries its full address. The scheduler executes such a merge as a new
       access and treats such a dependency as satisfied.
     - model: pipe, bench: hazards
   * - M1
     - The slice drives a second acknowledge status bit, set when a lookup merges, and the top never
       reads it. A mutant that inverts it survives every bench run, and the hardened slice carries a
       pin and a flop that serve no function.
     - low
     - The bit is removed. The slice acknowledges with slc_ack_link_down alone, and the top forms the
       combined status from its own duplicate marks.
     - bench: link_down for the bit that is left. The removed bit needs no test.
   * - M2
     - The generation of the entries after a link reset is not specified. A mutant that keeps the
       generations across a link reset survives, because the testbench scheduler drops its state at
       link-down and checks each generation only against the one before it.
     - low
     - Every link reset sets the generations to 0, as the RTL does, so the first command that names an
       entry after link-up carries generation 1.
     - bench: reset_pc, reset_fab and link_down (the link monitor checks generation 1 on the first
       command of each entry after link-up)
   * - F1
     - Bucket b holds Y in rd0 and Z in rd1. W X is inserted into wr0 at L1 in cycle t, and R X
       reaches L1 in cycle t+1. In a second sequence the retire of W X is applied in the cycle of
       R X.
     - holds
     - The valid flop of wr0 is written at the edge that loads L2, so R X hits wr0. It is a RAW
       read, needs a read entry and is replayed. In the second sequence the retire shows that W X
       has completed, so R X is rightly sent as op no entry without a dependency.
     - model: pipe_one_way, bench: hazards (the replay of the first sequence; the second sequence
       is not driven)
   * - F2
     - Bucket b holds Y in rd0 and Z in rd1. R X is sent as op no entry from L1 in cycle t, and a
       second R X reaches L1 in cycle t+1 with the first in L2, or in cycle t+2 with it in L3. Had
       the first offered a word for way 0 (its way field is 0), the second would hit rd0 and merge
       into the entry of Y, and the scheduler would join it to the read of Y.
     - holds
     - A read without an entry writes no SRAM word, so L2 and L3 offer nothing for it and the
       bypass gives Y and Z. The second R X is also sent as op no entry.
     - model: pipe_one_way (L2 and L3 with one read way). Not yet covered in the bench.
   * - F3
     - Bucket b holds Y and Z in its read ways. R1 X is sent as op no entry, W X is inserted into
       wr0, and R2 X follows.
     - holds
     - R2 X hits wr0 and is replayed until a retire frees a read way, when it is sent as RAW, or
       frees wr0, when it is sent as op no entry. R1 X left nothing to merge into, so no later read
       can take data from before W X. W X needs no read entry, because a write is never held back by
       a pending read.
     - model: pipe_one_way, bench: hazards (R2 X replayed behind W X)
   * - F4
     - Port 2 sends R X, which goes as op no entry, and then W X to the same slice. The scheduler
       executes W X first, and R X returns the data of the later write.
     - holds
     - The rule changes nothing here. A read with an entry never held back a later write either,
       and the scheduler rules leave the order of a read and a later write free. Only a read after a
       write is ordered.
     - Nothing to cover in the slice, since the order is free.
   * - F5
     - Ports 0 and 1 read Y and Z of bucket b without pause, so each retire of rd0 and rd1 meets a
       newer merge and is dropped. Port 2 then sends W X and R X.
     - holds
     - R X needs a read entry and is replayed at the head of the ingress queue, so no read of Y or Z
       reaches L1 behind it. The newest retires of Y and Z then free a way, or the retire of W X
       lets R X go as op no entry. The slice cannot livelock.
     - model: pipe_one_way (the pipeline drains), bench: hazards (a full bucket)
   * - F6
     - Ports 0, 1 and 2 read X in the same cycle at the hub while bucket b holds Y and Z in its
       read ways. The combined read of ports 0 and 1 and the read of port 2 reach the slice in
       either order.
     - holds
     - Both are sent as op no entry, the combined one with dup 1, and neither merges into the other.
       The marker of lane 1 is released at the grant, whatever the slice decides. Ports 0 and 1 get
       combined 1 and port 2 combined 0, because the top forms that bit from its own duplicate marks
       and never used the removed slice bit.
     - bench: split_dup for the combining and the status. Not yet covered with a full read bucket.
   * - F7
     - A read sent as op no entry gets no retire. A scheduler that returned credits with retires
       would stop the link after 16 such reads, the egress FIFO would fill and every lookup would
       replay. A scheduler that retired it would take the outstanding counter below the true count
       and loosen the generation bound.
     - holds
     - The scheduler rules return a credit whenever a command leaves the queue and forbid a retire
       for a read without an entry. Such a read neither advances a generation nor changes the
       outstanding counter, so the bound of 255 still covers every generation in flight. A lookup
       at 255 outstanding is replayed even when it would go without an entry, which is harmless.
     - all bench runs (link monitor) for credits and retires, model: pipe_one_way for the counter,
       bench: hazards for the limit of 255
   * - F8
     - A read without an entry carries write 0, way 0 and generation 0, and the interface
       specification does not give its bucket field (bits 45:40). If the field holds the bucket, the
       command carries the name of rd0 of that bucket. A scheduler that keys its accesses on table,
       way and bucket would then join a later merge into rd0 (a read of Y) to the read of X and
       return the data of X for Y. A reference model cannot check the field.
     - low
     - Open. The interface specification is to give the bucket field of a read without an entry and
       to state in the scheduler rules that a merge never joins such a read. A scheduler that
       follows the written rules is safe, since the command names no entry.
     - Not yet covered.
   * - F9
     - R X is sent as op no entry and is still held by the scheduler when STATUS.idle reads 1, and
       pc_rst_n[i] is then pulsed. The scheduler drops R X, and SLICE_i counter 2 does not grow. A
       read without an entry that is in the egress FIFO when the fab_clk end enters link reset has
       been acknowledged with status 0 and is also counted nowhere.
     - low
     - None. This holds as written, because STATUS.idle and counters 2 and 3 are specified to leave
       out reads without an entry. STATUS.idle now means that no retire is awaited, and counter 2
       counts the commands that get no retire, not every command that a link reset may lose. A mask
       write after STATUS.idle reads 1 is still safe, because a pending read leaves nothing that a
       later command checks.
     - bench: regs for commands with an entry. Not yet covered for reads without an entry.
   * - F10
     - pc_rst_n[i] is pulsed while W X is outstanding in wr0 with generation 1. The fab_clk end
       enters link reset first, and the scheduler retires W X while sch_link_up is still high. After
       link-up a new W X is inserted into wr0, again with generation 1, so the late retire would
       free it and a following R X would go without RAW.
     - holds
     - The late retire can only enter the retire FIFO before the pc_clk end enters reset, and that
       reset clears the write pointer before the reset pulse ends, since the pulse is held until
       every synchronizer has seen it. sch_rtr_ready is then low, the scheduler drops its state when
       sch_link_up falls, and the fab_clk end inserts nothing until it sees sch_link_up again.
       Resetting the generations to 0 makes the design depend on these points, where kept
       generations would usually have rejected such a retire.
     - model: link, bench: reset_pc with the link monitor's generation 1 check (row M2)
   * - F11
     - Bucket b holds Y and Z in its read ways, kept valid by steady reads of Y and Z from ports 0
       and 1. Port 2 reads X eight times. Each read of X is sent as op no entry, none merges, and
       the scheduler gets eight accesses to X. Before the change the first read of X was replayed
       until a way was freed, and the later ones merged into it. The statement of work has the
       lookup merge repeated reads and insert the entry, and it holds where another document
       disagrees.
     - medium
     - Open. No read returns wrong data, and the reason for the rule is the throughput given in the
       specification, section RTL freeze, which states the departure from the statement of work. It
       stays open for the owner of the requirement.
     - bench: hazards (reads into a full read bucket go without an entry, no replay)
   * - C1
     - The hub's gated branch has clock gates whose registers spread over up to 324 um, and the tree
       stage times every clock wire on M5. Routed, the gated leaf nets run on M2 to M4 and the trunk
       and H-tree nets detour through the rows above the slices, so the gated registers are clocked
       about 206 ps after the ungated ones they feed.
     - high
     - Clock gates are copied per 40 um cluster of their registers, hang on a tree of bounded leaves,
       the H-tree runs 50 um higher and the sink clusters are bounded. The global route stage reports fab_clk on global routes beside
       the tree stage's estimate. Open: fab_clk across the hierarchy still misses 600 ps and 100 ps.
     - runs: top-route-3 (the cause), top-cts-4 (placement and global-route estimates), top-cts-5,
       top-cts-8 (the gate branches on a bounded tree), top-route-5 (603.0 to 724.5 ps at the top's
       registers on global routes)
   * - C2
     - In shift every register runs on scan_clk, but the cfg_clk and pc_clk registers are clocked
       400 to 600 ps before the fab_clk ones, so the register bridge, the outputs referenced to the
       mean scan_clk arrival and the pc_clk to fab_clk paths in each slice miss hold.
     - high
     - Each pc_clk and cfg_clk mux's test input is delayed until its registers meet the fab_clk
       registers in shift (the slice's pc_clk pin by the difference of its two internal trees). The
       functional inputs are not touched. In shift a generated clock at each mux output gives each
       domain its own scan clock, and every port group and scan port counts its budget from its own
       domain's registers. The fabric's answer registers still reach cfg_clk registers' D pins
       about 220 ps early, and those 34 D pins carry a hold exception, since a scan flop stores SI
       alone while test_se is 1. The ECO times each corner's shift scene in a mode of its own. On the
       routed top of top-route-7 shift hold misses by -15.2 / -13.3 / -22.5 ps at SS / TT / FF, on
       the same scan hops as the functional mode, against -133.4 ps before. Open inside the slices
       in flat timing (fab_clk to pc_clk D pins).
     - runs: top-route-3 and flat-timing-3 (the misses), top-cts-5 (the legs on placement
       parasitics), shift-domains-1 (the domain clocks on top-route-5's routed database),
       top-route-7 (the sign-off), flat-timing-6
   * - C3
     - The scan_clk port drives the eight pc_clk muxes along the slice row unbuffered, 1.065 ns of
       slew, and neither the tree stage nor repair_design touches a clock net.
     - medium
     - scan_clk gets a buffer at its port and a spine down the west channel and along the link
       strip, with a tap for each pc_clk mux.
     - runs: top-route-3 (the slew), top-cts-5 (the spine)
   * - C4
     - Under linear streams a slice replayed 9% to 18% of its lookups on full buckets, which kept the
       workload under 6.4 commands per cycle.
     - high
     - A read into a full read bucket goes without an entry (rows F1 to F11). Writes into a full
       write bucket still replay, and they hold the workload at 6.2059, the lowest of 1,024 draws.
     - bench: workload and hazards, model: pipe_one_way; runs: bench-workload, workload-1
   * - C5
     - On its side (R90), a port FIFO blocks only 6.1 um of the strip, but its M4 pin stubs then lie
       0.096 um apart along its south edge, where M4 cannot reach them legally. Global route does not
       see pin access, and detailed routing kept 4,856 violations at the FIFOs' pins.
     - high
     - The FIFOs stand upright with their pins on M4 tracks, a channel free of cells above each, and
       M6 at its whole capacity in global route, since over a FIFO it carries only straight wires.
     - runs: top-route-4 (the cause), top-route-5 (global route without overflow, detailed routing)
   * - C6
     - The top's ECO routed the whole top again instead of its edits: in a session that opens a
       routed database, ``global_route -end_incremental`` took the wires off all 90,885 nets, edited
       or not, and the router then routed every net from its guides (48,778 violations after its
       first iteration, 3,604 after six, top-route-5).
     - high
     - The top's ECO detaches the wires when its incremental global route starts and attaches them
       again when it ends, to every net whose pins, places and cell footprints are unchanged
       (flow/scripts/top_eco_wires.tcl); threshold swaps keep their wires. The earlier guess, that
       the ECO's own rip-up of swapped cells' nets was the cause, was wrong. The slice's ECO still
       routes the whole slice again, which converges there. Open: with the wires kept the router's
       first pass still reroutes far more than the edited nets (34,002 violations after it in
       top-route-7, 729 nets edited); every net still gets a guide from the incremental global
       route, and whether that is the cause was not read.
     - runs: top-route-5 (the stopped ECO), top-route-6 (the diagnosis and the ECO with kept wires),
       top-route-7 (the ECO stopped in its second iteration)
   * - C7
     - The top's static drop sat on the first supply rails above and the last below the slice row,
       which met M5 only in the channels between slices (18 stacks, 70.8 um apart), since the taps'
       one-row halo left a row where the slice grid's 0.54 um halo had cut the M5 straps back.
     - high
     - Rows stop three rows from a macro's north and south edges, so no cell sits on those rails.
       The routed top of top-route-7 reads 2.05% on VDD and 1.71% on VSS in sign-off.
     - runs: ir-band-1 (the cause), top-route-7 (the sign-off)
   * - D1
     - In shift mode the fab_clk and pc_clk flops of a slice share scan_clk, and the functional D
       paths between them may fail hold.
     - open
     - The slice constraints put scan_clk on both clock ports in shift mode, so the flow times these
       paths and repairs their hold.
     - run: slice-cts-1 repairs hold with scan_clk on both clock ports (flow mode), +8.3 ps at FF
       over all clocks, on placement parasitics. Not yet read from flat shift-mode timing.
   * - D2
     - The slice may not reach the planned 21,000 cells, since one egress entry is only about 110
       cells.
     - open
     - EGRESS_DEPTH (16 to 26) is set at the first synthesis to bring the slice nearest 21,000
       cells. Depth 17 gives 20,926 cells.
     - run: synth-count-1
   * - D3
     - 32 rejoin slots per port may not hold full throughput under saturation.
     - open
     - None yet. The workload run measures the throughput with 32 slots. Counters added to a copy
       of the RTL traced its shortfall to full-bucket replays in the slices. Slot stalls were not
       counted.
     - bench: workload, bench: slots
