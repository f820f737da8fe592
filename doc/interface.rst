Kirkland-AMX interface specification
====================================

amx_top has eight client command ports on fab_clk, eight scheduler links each on a separate pc_clk,
a register port on cfg_clk, and the clock, reset and test pins. All outputs are driven from flops. A
bus that serves ports or links holds port or link i in slice i of its width (for example
cl_cmd[46i+45:46i] and sch_cmd_data[72i+71:72i]).

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 16 56

   * - Port
     - Dir
     - Clock
     - Function
   * - cl_valid[7:0]
     - in
     - fab_clk
     - A command is offered on cl_cmd.
   * - cl_cmd[367:0]
     - in
     - fab_clk
     - Client command, 46 bits per port (see Client command).
   * - cl_ready[7:0]
     - out
     - fab_clk
     - The port accepts a command at this edge. A flop, independent of cl_valid.
   * - cl_ack_valid[7:0]
     - out
     - fab_clk
     - One-cycle acknowledge of the oldest unacknowledged command of the port.
   * - cl_ack_tag[63:0]
     - out
     - fab_clk
     - Tag of the acknowledged command, 8 bits per port.
   * - cl_ack_status[15:0]
     - out
     - fab_clk
     - Status of the acknowledged command, 2 bits per port (see Acknowledge).
   * - sch_cmd_valid[7:0]
     - out
     - pc_clk[i]
     - One-cycle valid of a link command. There is no ready, the link runs on credits.
   * - sch_cmd_data[575:0]
     - out
     - pc_clk[i]
     - Link command, 72 bits per link (see Link command).
   * - sch_credit[7:0]
     - in
     - pc_clk[i]
     - One-cycle pulse that returns one command credit.
   * - sch_rtr_valid[7:0]
     - in
     - pc_clk[i]
     - A retire is offered on sch_rtr_data.
   * - sch_rtr_data[127:0]
     - in
     - pc_clk[i]
     - Retire, 16 bits per link (see Retire).
   * - sch_rtr_ready[7:0]
     - out
     - pc_clk[i]
     - The link takes a retire at this edge if one is offered.
   * - sch_link_up[7:0]
     - out
     - pc_clk[i]
     - The link is up. Low while either end of the link is in reset.
   * - reg_req
     - in
     - cfg_clk
     - Register request, four-phase.
   * - reg_write
     - in
     - cfg_clk
     - 1 for a write, 0 for a read.
   * - reg_addr[15:0]
     - in
     - cfg_clk
     - Byte address of the register.
   * - reg_wdata[31:0]
     - in
     - cfg_clk
     - Write data.
   * - reg_ack
     - out
     - cfg_clk
     - Acknowledge, four-phase.
   * - reg_rdata[31:0]
     - out
     - cfg_clk
     - Read data, valid while reg_ack is high. 0 for a write or an error.
   * - reg_error
     - out
     - cfg_clk
     - The access was refused, valid while reg_ack is high.
   * - fab_clk
     - in
     -
     - Fabric clock, 1.0 GHz.
   * - fab_rst_n
     - in
     - asynchronous
     - Fabric reset, active low.
   * - pc_clk[7:0]
     - in
     -
     - Link clocks, 800 MHz, one per slice.
   * - pc_rst_n[7:0]
     - in
     - asynchronous
     - Link resets, active low, one per slice.
   * - cfg_clk
     - in
     -
     - Register port clock, 100 MHz.
   * - cfg_rst_n
     - in
     - asynchronous
     - Register port reset, active low.
   * - scan_clk
     - in
     -
     - Scan shift clock, 100 MHz.
   * - test_mode
     - in
     - static
     - 1 selects scan_clk at all clock multiplexers. 0 in functional mode.
   * - test_se
     - in
     - scan_clk
     - Scan enable, also SE of all clock gates. 0 in functional mode.
   * - test_si_top[7:0], test_so_top[7:0]
     - in, out
     - scan_clk
     - Top scan chains.
   * - test_si_slc[63:0], test_so_slc[63:0]
     - in, out
     - scan_clk
     - Slice scan chains, bits 8i+7:8i for slice i.

In RTL the scan outputs are tied to 0. The flow stitches the chains.

Client port
-----------

Client command
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - address
     - Address in 32-byte units.
   * - 43:36
     - tag
     - Returned with the acknowledge. Tags may repeat.
   * - 44
     - size64
     - 64-byte command. Address bit 0 is ignored, and the halves are {A[35:1], 0} and {A[35:1], 1}.
   * - 45
     - write
     - 1 for a write, 0 for a read.

A command is accepted at a fab_clk edge where cl_valid and cl_ready are both high. cl_ready is low
while CTRL.enable is 0, while the port FIFO is full, and while fab_clk logic is in reset.

Acknowledge
~~~~~~~~~~~

Each accepted command gets one acknowledge, one cycle of cl_ack_valid with the command tag on
cl_ack_tag and its status on cl_ack_status. Acknowledges of one port come in acceptance order, at
most one per cycle, and cannot be held back by the client. A 64-byte command gets one acknowledge
after both halves are done. Without contention (the command takes the port FIFO's bypass, each
half is granted at its first allocation, no lookup ahead of it in the slice is replayed, and no
older command of the port is acknowledged late) a 32-byte command is acknowledged 11 cycles after
acceptance and a 64-byte command 12 cycles after, and the limit is 13 (the specification, section
Pipeline).

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Set when
   * - 0
     - link_down
     - Some half of the command was acknowledged by a slice whose link was down. That half was not
       sent to the scheduler.
   * - 1
     - combined
     - Some half of the command was served together with a same-cycle read of another port (a hub
       duplicate). Both ports of the duplicate see it. A duplicate whose link is down also reports
       combined. A merge at the slice is not reported.

Scheduler link
--------------

Link command
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - address
     - Full address of the command, also for a merge.
   * - 36
     - write
     - 1 for a write. Also names the table of the entry (1 = write table).
   * - 38:37
     - op
     - 0 new access (entry inserted or updated in place), 1 merge into the named entry, 2 read after
       write (RAW), 3 read without an entry (no entry).
   * - 39
     - way
     - Way of the entry.
   * - 45:40
     - bucket
     - Bucket of the entry.
   * - 53:46
     - generation
     - Generation given to the entry by this command. The first command that names an entry after the
       link comes up carries 1.
   * - 54
     - dep_way
     - For RAW, the way of the pending write entry in the same bucket.
   * - 62:55
     - dep_generation
     - For RAW, the generation of that write entry as the lookup saw it.
   * - 65:63
     - port
     - Port that owns the entry.
   * - 66
     - half
     - 1 for the second half of a 64-byte command.
   * - 67
     - dup
     - The read serves two ports (a hub duplicate).
   * - 71:68
     - sequence
     - Link sequence number modulo 16, 0 for the first command after the link comes up.

Bits 62:54 are 0 unless op is RAW. An entry is named by its table, way and bucket. A read without an
entry names none. Its way and generation are 0 and its bucket field carries the bucket of its
address, which the scheduler must not take as naming read way 0 of that bucket. It is sent only when
both read ways of its bucket hold other addresses and no write to its address is pending, so it has
no dependency.

Retire
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 15
     - table
     - 1 for the write table.
   * - 14
     - way
     - Way of the entry.
   * - 13:8
     - bucket
     - Bucket of the entry.
   * - 7:0
     - generation
     - Generation carried by the command that is retired.

Handshakes
~~~~~~~~~~

A link command is transferred in each pc_clk cycle where sch_cmd_valid is high. The link sends only
while it holds a credit. It holds SCH_CREDITS (16) each time sch_link_up rises, spends one per
command, and gets one back per sch_credit pulse. A retire is transferred at a pc_clk edge where
sch_rtr_valid and sch_rtr_ready are both high. sch_rtr_ready is low while the link is down and
whenever the retire FIFO of the slice could fill.

Scheduler rules
~~~~~~~~~~~~~~~

The slice relies on these rules. The testbench scheduler follows them and its link monitor reports a
break of any of them.

1. One retire is returned for each link command that names an entry (op 0 to 2), with the table, way,
   bucket and generation of that command. A read without an entry gets no retire.
2. The retires that name one entry are returned in the order of their commands. Across entries the
   order is free.
3. A merge joins the newest access of its entry while the scheduler holds it. A merged read may take
   the data of that access after it has executed. A merged write whose access has already executed,
   and a merge naming an entry that the scheduler no longer holds, are executed as new accesses. A
   merge never joins a read without an entry.
4. A RAW read is executed after the write named by dep_way and dep_generation. A dependency on a
   write that the scheduler has already completed is satisfied.
5. Execution order is otherwise free.
6. A credit is returned when a command leaves the scheduler queue, at or before its retire. At most
   16 commands are queued.
7. While sch_link_up is low the scheduler drops all state for that link and sends no retire and no
   credit. After sch_link_up rises it expects sequence number 0.
8. Commands that arrive while sch_link_up is still high but the fab_clk end is already in link reset
   may be executed. Their retires are not needed and are discarded.

Register port
-------------

The register port is four-phase. The client raises reg_req with reg_write, reg_addr and reg_wdata
stable, holds them until reg_ack is 1, then drops reg_req and waits for reg_ack to fall before the
next request. reg_rdata and reg_error are valid while reg_ack is 1. reg_ack falls only after reg_req
has fallen and the fab_clk side has closed the access, so the time from reg_req falling to reg_ack
falling includes two synchronizer crossings.

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - CTRL
     - RW
     - 0x00000001
     - Bit 0 enable. When 0, all cl_ready outputs are low. Other bits read 0.
   * - 0x004
     - STATUS
     - RO
     -
     - Bit 0 idle. Bits 15:8 link_up[7:0], the fab_clk view of each link. Other bits read 0.
   * - 0x010 + 8k
     - MASK_k_LO, k = 0 to 8
     - RW
     - see below
     - Bits 31:0 of mask k.
   * - 0x014 + 8k
     - MASK_k_HI, k = 0 to 8
     - RW
     - see below
     - Bits 3:0 hold mask bits 35:32. Other bits read 0 and are ignored on write.
   * - 0x100 + 0x10s + 4c
     - SLICE_s counter c, s = 0 to 7
     - RO
     - 0
     - c = 0 lookups accepted at L1, including those acknowledged with link_down (a hub duplicate
       counts once), 1 replays, 2 commands discarded at link reset, 3 commands outstanding. Counters
       2 and 3 count only commands that name an entry. Counters 0 to 2 are 32 bits wide and wrap.

Masks 0 to 2 give the pseudo-channel bits and masks 3 to 8 the bucket bits. STATUS.idle is 1 when
the port columns (input register and FIFO), the hub (transport registers, windows, launch registers,
rejoin) and the slices (ingress queue, pipeline, valid entries, egress FIFO, outstanding counter)
are all empty. A read without an entry that the scheduler still holds does not keep STATUS.idle at
0. The discarded counter grows by the outstanding count of the slice each time the fab_clk end of
its link enters link reset, since no retire will return for those commands. The slice counters are
reset by fab_rst_n only.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 10 20 20

   * - Mask
     - MASK_k_LO reset
     - MASK_k_HI reset
     - Mask
     - MASK_k_LO reset
     - MASK_k_HI reset
   * - 0
     - 0x08040201
     - 0x0
     - 5
     - 0x00804020
     - 0x1
   * - 1
     - 0x10080402
     - 0x0
     - 6
     - 0x01008040
     - 0x2
   * - 2
     - 0x20100804
     - 0x0
     - 7
     - 0x02010080
     - 0x4
   * - 3
     - 0x40201008
     - 0x0
     - 8
     - 0x04020100
     - 0x8
   * - 4
     - 0x80402010
     - 0x0
     -
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Outcome
   * - Read or write of CTRL, read of STATUS, MASK or a counter
     - Done, reg_error 0.
   * - Mask write while CTRL.enable is 0 and STATUS.idle is 1
     - Done, reg_error 0. The new masks apply to commands accepted after it.
   * - Mask write while CTRL.enable is 1 or STATUS.idle is 0
     - reg_error 1, nothing changes.
   * - Write of STATUS or a counter
     - reg_error 1, nothing changes.
   * - Read or write of any other address
     - reg_error 1, reg_rdata 0, nothing changes.
   * - Write of CTRL.enable to 0 under traffic
     - Done. cl_ready falls at all ports, and commands already accepted are completed and
       acknowledged.

Where requests meet
-------------------

Where two requests meet on one address, entry or resource, the outcome below holds. Same cycle at
the hub means that both commands reach E3 together, which for uncontended ports means accepted in
the same cycle. The second half of a 64-byte command reaches E3 one cycle after the first.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two ports read one address, same cycle at the hub
     - When the higher port has no older entry waiting for that pseudo-channel, the lower port
       carries both. One link command is sent with dup 1 and the port of the lower port. Each port
       is acknowledged in its acceptance order with combined 1.
   * - Three ports read one address, same cycle at the hub
     - The lowest two are combined as above. The third is sent as a separate command, normally a
       merge at the slice, and is acknowledged with combined 0.
   * - Duplicate read whose higher port has an older command waiting for that pseudo-channel
     - Not combined. Each read is sent separately, and the read of the higher port follows its older
       write, so it is sent as RAW when that write is still pending.
   * - Read of an address with a pending write (RAW)
     - Sent with op RAW, naming the read entry (updated in place or inserted) and the pending write
       as dependency.
   * - Read of an address with a pending mergeable read and no pending write
     - Sent with op merge, naming that read entry.
   * - Read of an address with a pending read that is not mergeable and no pending write
     - Sent with op new, updated in place, and the entry becomes mergeable again.
   * - Write of an address with a pending write
     - Sent with op merge, naming that write entry.
   * - Write of an address with a pending read
     - The read entry stops being mergeable. A later read of the address is sent as RAW while a
       write is pending, else as new, and is not merged into the older read.
   * - Write, or read of an address with a pending write, that must insert into a bucket whose two
       ways of that table are valid
     - Replayed at L1 until a retire frees a way. The commands behind it in that slice wait and stay
       in order. The replay counter counts each replay.
   * - Read of an address with no pending write, in a bucket whose two read ways hold other
       addresses
     - Sent with op no entry, without a replay. No entry is written, and no retire returns for it. A
       later read of the address is looked up afresh and never merges into it.
   * - Retire of an entry in the cycle where a lookup updates the same entry
     - The update wins and the retire is dropped. The entry stays valid with its new generation. The
       outstanding counter still decreases. Clearing the mergeable flag of a read entry is not an
       update. A retire that matches that entry in the same cycle frees it.
   * - Retire that frees an entry in the cycle of a lookup of that address
     - The lookup sees the entry as free.
   * - Back-to-back lookups to one bucket
     - Each lookup sees the table updates of the one before it.
   * - 255 commands outstanding in a slice
     - Lookups are replayed until a retire returns.
   * - Egress FIFO without free space
     - Lookups are replayed until the link sends.
   * - Merge or RAW naming an entry that the scheduler has completed
     - The scheduler executes the merge as a new access and treats the dependency as satisfied.
   * - Two writes to one address from two ports, same cycle at the hub
     - The order is free. The first granted is sent first, and the second is then a merge into its
       entry. Both are acknowledged.
   * - 64-byte command whose halves go to two slices
     - Each half is looked up and sent on the link of its slice. One acknowledge follows when both
       halves are done, with link_down or combined set when either half has it.
   * - Port with all 32 rejoin slots in use
     - The column sends nothing more to the hub until the head slot retires. Later commands wait in
       the port FIFO, and cl_ready falls when the FIFO is full.
   * - Port with no window credit
     - The column waits until an entry leaves the window of its lane.
   * - Link i down
     - Each command hashed to pseudo-channel i is acknowledged with link_down and not sent. The
       other links carry traffic as before. Commands with an entry that were outstanding on link i
       when it went down, in its egress FIFO or at the scheduler, get no retire, and their number is
       added to SLICE_i counter 2.

Resets
------

Each reset alone has the outcome below. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Client ports
     - Scheduler links
     - Register port
   * - fab_rst_n
     - cl_ready is low. Commands accepted and not acknowledged get no acknowledge. cl_ready rises at
       the third fab_clk edge that samples fab_rst_n high, so a command offered from the first cycle
       after release is accepted at the fourth.
     - All sch_link_up outputs fall. Each link comes up again after release, with 16 credits and
       sequence number 0.
     - CTRL, the masks and the counters return to their reset values. An access in progress is
       answered once, either from before the reset or by a repeat of the access after it, against
       the reset values.
   * - pc_rst_n[i]
     - Commands to pseudo-channel i are acknowledged with link_down until the link is up again on
       the fab_clk side. Other commands are not affected.
     - sch_link_up[i] falls, sch_rtr_ready[i] is low, credits are ignored. The link comes up after
       release with 16 credits and sequence number 0. The other links run on. sch_link_up rises only
       after both ends of the link are out of reset, and no earlier than the third pc_clk edge after
       the fab_clk end leaves reset, which is the first fab_clk edge at which its flops run (the
       third with both raw resets high).
     - SLICE_i counter 2 grows by the outstanding count. STATUS shows link i down.
   * - cfg_rst_n
     - Not affected.
     - Not affected.
     - reg_ack and reg_error are low. An access in progress may complete on the fab_clk side, and
       its answer is dropped. The registers keep their values. A request raised in the first cfg_clk
       cycle after release is served.

Slice ports
-----------

amx_slice is the hardened partition, placed eight times. Its inputs are registered at the pins and
its outputs come from flops.

.. list-table::
   :header-rows: 1
   :widths: 24 6 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - fab_clk, pc_clk
     - in
     -
     - Clocks, passed from the top clock multiplexers.
   * - fab_rst_n, pc_rst_n
     - in
     - asynchronous
     - Raw resets, synchronized inside.
   * - test_se
     - in
     - scan_clk
     - Scan enable.
   * - test_si[7:0], test_so[7:0]
     - in, out
     - scan_clk
     - Scan chains.
   * - slc_in_valid, slc_in_cmd[61:0]
     - in
     - fab_clk
     - Command from the hub (see Hub to slice command). Sent only on an ingress credit.
   * - slc_ack_valid, slc_ack_route[18:0], slc_ack_link_down
     - out
     - fab_clk
     - Acknowledge of one command. The route is bits 61:43 of the command. slc_ack_link_down is set
       when the link was down at L1 and the command was not sent.
   * - slc_credit
     - out
     - fab_clk
     - One-cycle pulse per ingress queue entry freed. Eight pulses, one per cycle, starting four
       cycles after the fab_clk reset of the slice is released.
   * - slc_idle
     - out
     - fab_clk
     - Ingress queue, pipeline, valid entries and egress FIFO empty, outstanding counter 0.
   * - slc_link_up
     - out
     - fab_clk
     - fab_clk view of the link state.
   * - csr_sel[1:0], csr_rdata[31:0]
     - in, out
     - fab_clk
     - Counter select and value. csr_sel c returns SLICE_s counter c of section Register port.
   * - sch_cmd_valid, sch_cmd_data[71:0], sch_credit, sch_rtr_valid, sch_rtr_data[15:0],
       sch_rtr_ready, sch_link_up
     - in, out
     - pc_clk
     - Scheduler link, as at the top.

Hub to slice command
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 35:0
     - addr
     - Address of the half.
   * - 36
     - write
     - 1 for a write.
   * - 42:37
     - bucket
     - Bucket from the hash.
   * - 45:43
     - port
     - Port that owns the entry.
   * - 50:46
     - slot
     - Rejoin slot of that port.
   * - 51
     - half
     - 1 for the second half of a 64-byte command.
   * - 52
     - dup
     - The entry also serves a duplicate read of another port.
   * - 55:53
     - dup_port
     - Port of the duplicate.
   * - 60:56
     - dup_slot
     - Rejoin slot of the duplicate.
   * - 61
     - dup_half
     - Half of the duplicate.
